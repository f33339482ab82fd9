# =============================================================================
# sge_engine.shift.sdc
# Engine constraints in scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set shift_period 4000.0

create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# Each root multiplexer passes its group's tap of the stagger line, so every
# tree is named at its root. The clocks keep scan_clk as master, so the taps'
# delays count in their latencies and all five groups are timed together.

# Group 0, the top's core_clk tree, on the first tap
create_generated_clock -name shift_clk_top   -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_top.u_cell/Y]
# Group 0, the top's cfg_clk tree, on the first tap
create_generated_clock -name shift_clk_cfg   -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_cfg.u_cell/Y]
# Group 1, tile 0, one stagger step behind group 0
create_generated_clock -name shift_clk_tile0 -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_tile0.u_cell/Y]
# Group 2, tile 1, two stagger steps behind group 0
create_generated_clock -name shift_clk_tile1 -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_tile1.u_cell/Y]
# Group 3, tile 2, three stagger steps behind group 0
create_generated_clock -name shift_clk_tile2 -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_tile2.u_cell/Y]
# Group 4, tile 3, four stagger steps behind group 0
create_generated_clock -name shift_clk_tile3 -source [get_ports scan_clk] -divide_by 1 [get_pins u_clocking.u_mux_tile3.u_cell/Y]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan mode on, one of the two terms that select the shift taps
set_case_analysis 1 [get_ports scan_mode]
# Shift on, the other term, which also opens every clock gate and blocks the macros
set_case_analysis 1 [get_ports scan_en]
# Memory BIST off, as the test controller never mixes it with scan
set_case_analysis 0 [get_ports mbist_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their cells carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Reference points
# -----------------------------------------------------------------------------
# Every port register sits in group 0, so budgets count from its trees.
source /opt/signoff/sdc.tcl
set top [at_mean_arrival shift_clk_top]
set cfg [at_mean_arrival shift_clk_cfg]

set port_budget [expr {0.4 * $shift_period}]

# -----------------------------------------------------------------------------
# shift_clk_top: scan ports
# -----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$top -max $port_budget $scan_inputs
set_input_delay  {*}$top -min 0            $scan_inputs
set_output_delay {*}$top -max $port_budget $scan_outputs
set_output_delay {*}$top -min 0            $scan_outputs

# -----------------------------------------------------------------------------
# shift_clk_top: stream and BIST ports
# -----------------------------------------------------------------------------
# Their registers shift with the top, so the 40% budget applies to them too.
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast mbist_done mbist_fail}]

set_input_delay  {*}$top -max $port_budget $core_inputs
set_input_delay  {*}$top -min 0            $core_inputs
set_output_delay {*}$top -max $port_budget $core_outputs
set_output_delay {*}$top -min 0            $core_outputs

# -----------------------------------------------------------------------------
# shift_clk_cfg: register port and interrupt
# -----------------------------------------------------------------------------
set register_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

set_input_delay  {*}$cfg -max $port_budget $register_in
set_input_delay  {*}$cfg -min 0            $register_in
set_output_delay {*}$cfg -max $port_budget $register_out
set_output_delay {*}$cfg -min 0            $register_out

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# The resets and the BIST start enter two-flop synchronizers, so they carry
# no budget. Each is bounded to one shift period instead, with clock latency
# ignored, so the synchronizer's settling time stays whole.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n cfg_rst_n mbist_start}]
# An asynchronous edge may come at any time, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n mbist_start}]

# -----------------------------------------------------------------------------
# Group 0 into the tiles
# -----------------------------------------------------------------------------
# Functional paths from group 0 end in each tile on D pins that scan_en
# deselects, under a clock one to four stagger steps later (up to 2.7 ns at
# SS), so their hold check guards nothing that shift can capture. Only the
# tiles' functional inputs are named, never scan_in, so every chain hop into
# a tile keeps its hold check. The tile is a macro here, so its input pins
# are the path endpoints and are named with -to.
set tile_functional_inputs [get_pins {u_tile*/rst u_tile*/cmd_valid u_tile*/cmd_op[*] u_tile*/bcast_valid
                                      u_tile*/bcast_data[*] u_tile*/drain_credit u_tile*/mbist_start}]
set_false_path -hold -from [get_clocks {shift_clk_top shift_clk_cfg}] -to $tile_functional_inputs
