# =============================================================================
# sge_tile.ports.sdc
# Tile derates and port budgets
# =============================================================================

# The mode file creates the clock on port clk, stores its name and period in
# clock_name and clock_period, then sources this.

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
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every tile port is registered next to its pin on both sides of the boundary,
# and the top takes 60% of the period for its register and the spine. An
# input therefore arrives 60% of the period after the mean clock arrival, and
# an output leaves 60% to the top, so the tile keeps 40% from pin to register
# (444 ps at 900 MHz).
source /opt/signoff/sdc.tcl
set clock [at_mean_arrival $clock_name]

set tile_budget [expr {0.6 * $clock_period}]

set_input_delay  {*}$clock -max $tile_budget [all_inputs -no_clocks]
set_input_delay  {*}$clock -min 0            [all_inputs -no_clocks]
set_output_delay {*}$clock -max $tile_budget [all_outputs]
set_output_delay {*}$clock -min 0            [all_outputs]
