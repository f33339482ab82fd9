# =============================================================================
# scan_in_false_path.sdc
# Wrong shift exception through a tile scan input
# =============================================================================

set_false_path -hold -from [get_clocks {shift_clk_top shift_clk_cfg}] \
  -through [get_pins {u_tile0/scan_in[3]}]
