# =============================================================================
# sge_tile.capture.sdc
# Tile constraints in scan capture mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_name   core_clk
set clock_period 10000.0

create_clock -name $clock_name -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift off for the capture pulse, so scan flops take D
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sge_tile.ports.sdc]
