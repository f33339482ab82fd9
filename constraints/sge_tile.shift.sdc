# =============================================================================
# sge_tile.shift.sdc
# Tile constraints in scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_name   scan_clk
set clock_period 4000.0

create_clock -name $clock_name -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift on, which opens every clock gate and holds the SRAMs disabled
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sge_tile.ports.sdc]
