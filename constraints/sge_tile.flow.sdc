# =============================================================================
# sge_tile.flow.sdc
# Tile constraints for synthesis, placement and routing
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_period 1111.0

create_clock -name core_clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan_en is left free, so shift paths through the scan pins are timed on
# core_clk and get hold repair. Sign-off holds it per mode.

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their cells carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# No driving cell is set, because the tile's timing views are written from
# this file and write_timing_model would add the driver's delay to every arc.
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# 60% of the period to the top's spine on each side, as in sign-off
source /opt/signoff/sdc.tcl
set clock [at_mean_arrival core_clk]

set tile_budget [expr {0.6 * $clock_period}]

set_input_delay  {*}$clock -max $tile_budget [all_inputs -no_clocks]
set_input_delay  {*}$clock -min 0            [all_inputs -no_clocks]
set_output_delay {*}$clock -max $tile_budget [all_outputs]
set_output_delay {*}$clock -min 0            [all_outputs]
