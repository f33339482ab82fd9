# =============================================================================
# tile_latency.tcl
# Mean early clock arrival at the routed tile's registers, from its clock pin
# =============================================================================
# The top cannot see the tile's own tree in the tile's timing views, so its
# balancing (post_cts.tcl) adds this figure to each tile's clock pin arrival
# (ENGINE_TILE_LATENCY_PS in the engine's config.mk). Run through the flow
# with one corner loaded (make tile-latency), on the final database and its
# extracted parasitics. It prints the mean, the spread and the count, and
# fails if the database, the parasitics or the registers are missing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "tile latency: $spef is missing"
}
read_spef $spef
set_propagated_clock [all_clocks]
# Arrivals from the clock pin: the SDC's source latency is left out
set_clock_latency -source 0 [all_clocks]

set total 0.0
set count 0
set low   1e9
set high  -1e9
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if { [regexp {^fake} [get_property $cell ref_name]] } {
    continue
  }
  set arrival [get_property $pin arrival_min_rise]
  if { $arrival eq "" || $arrival eq "INF" } {
    continue
  }
  set total [expr { $total + $arrival }]
  set low   [expr { min($low, $arrival) }]
  set high  [expr { max($high, $arrival) }]
  incr count
}
if { $count == 0 } {
  error "tile latency: no register clock pin with an arrival"
}
puts [format "tile latency: corner %s, %d register clock pins, mean early arrival %.1f ps, from %.1f to %.1f ps" \
        $::env(CORNERS) $count [expr { $total / $count }] $low $high]
