# =============================================================================
# engine_pre_grt.tcl
# Clock nets without their wide rule before global routing
# =============================================================================

# The spine carries the broadcast, drain, BIST and scan hops of all four tiles
# beside the clock trunks. With the tree's double-spacing rule on every clock
# net it overflowed by one or two tracks in about a hundred cells, and the
# router then dropped the rule one net at a time, restarting each time
# (engine-09). The rule is taken off all clock nets here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre global route: non-default rule taken off $cleared nets"

# The trunks keep twice the spacing. The kit's width table allows only
# 0.032 or 0.160 um on M6 and M7, so they keep the default width.
# The ECO sources this again on a database that has the rule
if { [[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL" } {
  create_ndr -name clock_trunk -spacing {M4:M7 *2}
}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if { [string match clock_trunk_* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "pre global route: [set trunks] trunk nets at twice the spacing"

# The platform reserves 25% of every layer's tracks. With that the spine
# still overflowed, and the flow's incremental routes, which cannot accept
# congestion, stopped the step (GRT-0116). 12% served engine-09. With the
# clock nets kept to M4 and above, engine-10's middle channel overflowed by
# one or two horizontal tracks in about a hundred cells at 12%, and by one
# track in one cell at 6%. With M8 open to signals (below) the adjustment is
# set in config.mk.
set_global_routing_layer_adjustment M2-M7 $::env(ENGINE_GRT_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# The tree is sized for M5 wires (pre_cts.tcl), but the router laid half of
# its length on M2 and M3, at about twice M5's resistance, and the extracted
# top tree came out about 200 ps later than the tree builder's estimate
# (engine-09). engine-10 kept clock nets to M4 and above, and the spine, the
# top's only east-west path under the limit's top layer M7 (the tiles block
# M1 to M6), then overflowed or took hours to route. engine-11 opened M8,
# which routed in 18 minutes but breaks the specification's top signal layer.
# The layers are set in config.mk.
set_routing_layers -signal $::env(ENGINE_SIGNAL_LAYERS) -clock $::env(ENGINE_CLOCK_LAYERS)

# -----------------------------------------------------------------------------
# Slew margin of the repair after global routing
# -----------------------------------------------------------------------------
# On engine-27 and engine-28 sign-off read 46 pins over the 0.32 ns slew
# limit at SS (0.397 ns the worst), all on the BIST's expected-bit net at the
# output buffer's compare tree, which the flow's repairs and the post-route
# ECO had not brought under the limit. The repair after global
# routing (repair_design in the flow's global_route.tcl, which reads
# SLEW_MARGIN) aims ENGINE_GRT_SLEW_MARGIN percent inside the limit. It is set
# here so that the stages before keep their repair as it was.
set ::env(SLEW_MARGIN) $::env(ENGINE_GRT_SLEW_MARGIN)
puts "pre global route: slew margin $::env(SLEW_MARGIN)% for the repair after global routing"
