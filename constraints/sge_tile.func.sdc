# =============================================================================
# sge_tile.func.sdc
# Tile constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_name   core_clk
set clock_period 1111.0

create_clock -name $clock_name -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift off, so scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sge_tile.ports.sdc]
