# =============================================================================
# engine_post_cts.tcl
# SRAM clocks, tree balancing and repair at the engine top level
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------
# Each SRAM joins the leaf net of the nearest top register on its own clock,
# so it is clocked with the registers that drive and read it.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_x [lindex [$iterm getAvgXY] 1]
  set pin_y [lindex [$iterm getAvgXY] 2]
  set old_root [clock_root [$block findNet $old_net_name]]

  set best_net  ""
  set best_dist 1e18
  foreach reg [$block getInsts] {
    set reg_master [$reg getMaster]
    if { ![$reg_master isSequential] || [$reg_master isBlock] } {
      continue
    }
    set clk_term [$reg findITerm CLK]
    if { $clk_term eq "NULL" || [$clk_term getNet] eq "NULL" } {
      continue
    }
    lassign [$reg getLocation] reg_x reg_y
    set dist [expr { abs($reg_x - $pin_x) + abs($reg_y - $pin_y) }]
    if { $dist >= $best_dist } {
      continue
    }
    set reg_net [$clk_term getNet]
    if { [clock_root $reg_net] ne $old_root } {
      continue
    }
    set best_dist $dist
    set best_net  $reg_net
  }
  if { $best_net eq "" } {
    utl::error FLW 991 "post CTS: no register on the tree of $old_root near $inst_name"
  }
  $iterm connect $best_net
  puts [format "post CTS: %s/%s on %s, %.1f um from its register" $inst_name $pin_name [$best_net getName] \
          [ord::dbu_to_microns $best_dist]]
}

# -----------------------------------------------------------------------------
# Register file clock buffers
# -----------------------------------------------------------------------------
# A register file's read and write clocks put 50 fF on one leaf, twice the
# load of a single-port SRAM, and slowed the edges of the registers on that
# leaf past the clock slew limit. Each such macro gets a leaf buffer of its
# own, of the same cell and fed from the same net as the leaf it was put on,
# so that it keeps the latency of its registers.
set macro_clock_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_clock_pins $inst_name $pin_name
}

set macro_buffers 0
dict for { inst_name pin_names } $macro_clock_pins {
  if { [llength $pin_names] < 2 } {
    continue
  }
  set inst        [$block findInst $inst_name]
  set leaf_net    [[$inst findITerm [lindex $pin_names 0]] getNet]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  set cell        [[$leaf_driver getMaster] getName]
  set feed_net    $leaf_net
  if { [string match BUF* $cell] } {
    set feed_net [[$leaf_driver findITerm A] getNet]
  }

  # Made in the database: the pins moved above are unknown to the estimated
  # parasitics, and insert_buffer stops on that (EST-0104).
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clock_buffer_$macro_buffers]
  set net    [odb::dbNet_create $block macro_clock_net_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set count [llength $pin_names]
  $buffer setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
}
if { $macro_buffers > 0 } {
  global_connect
}
puts "post CTS: $macro_buffers register file clock buffers inserted"

# -----------------------------------------------------------------------------
# Balancing at the top
# -----------------------------------------------------------------------------
# The tree builder balances each root multiplexer's tree alone. The earlier
# groups get delay buffers at their multiplexer's output, one at a time,
# until every group's mean register arrival (a tile's: its clock pin plus its
# own tree, which the top cannot see) is within the tolerance of the group
# that was latest before any was added.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if { [info exists ::env(ENGINE_TILE_LATENCY_PS)] } {
  # Early arrivals at the slow corner are compared, the corner at which the
  # tile's latency is measured and the hierarchy's insertion delay and skew
  # are held. With both corners loaded, a pin's arrival_min_rise property is
  # the fast corner's, which the balancing read up to engine-12 against the
  # tile's slow-corner figure. Only the group's own clock counts: behind the
  # root multiplexers a register is also reached from the stagger line. The
  # times are in the user's time unit, so settings in ps are scaled by the
  # core_clk period of 1111 ps.
  set ps           [expr { [get_property [get_clocks core_clk] period] / 1111.0 }]
  set tile_latency [expr { $::env(ENGINE_TILE_LATENCY_PS) * $ps }]
  # One delay cell moves a group by about 23 ps at the slow corner, so a
  # group within half of that of the target is left alone
  set tolerance    [expr { 12.0 * $ps }]
  set delay_cell   $::env(ENGINE_CLOCK_DELAY_CELL)

  proc slow_early_arrival { pin clock } {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time rise]
    set best ""
    set paths [$vertex path_iterator rise min]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> scene name]
           || $scene ne "slow" || $name ne $clock } {
        continue
      }
      set time [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
      if { $best eq "" || $time < $best } {
        set best $time
      }
    }
    $paths finish
    if { $best eq "" } {
      utl::error FLW 992 "post CTS: no slow-corner $clock arrival at [get_full_name $pin]"
    }
    return $best
  }

  proc mean_register_arrival { clock } {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(fake|sge_tile)} [get_property $cell ref_name]] } {
        continue
      }
      set total [expr { $total + [slow_early_arrival $pin $clock] }]
      incr count
    }
    return [expr { $total / $count }]
  }

  set roots [dict create \
               top   u_clocking.u_mux_top.u_cell   cfg   u_clocking.u_mux_cfg.u_cell \
               tile0 u_clocking.u_mux_tile0.u_cell tile1 u_clocking.u_mux_tile1.u_cell \
               tile2 u_clocking.u_mux_tile2.u_cell tile3 u_clocking.u_mux_tile3.u_cell]
  set inserted 0

  for { set round 0 } { $round < 40 } { incr round } {
    report_worst_slack -max -digits 1
    set arrivals [dict create top [mean_register_arrival core_clk] cfg [mean_register_arrival cfg_clk]]
    foreach tile {0 1 2 3} {
      set pin_arrival [slow_early_arrival [get_pins u_tile$tile/clk] core_clk]
      dict set arrivals tile$tile [expr { $pin_arrival + $tile_latency }]
    }
    puts [format "post CTS: round %d, mean arrivals in ps: %s" $round \
            [join [lmap { group arrival } $arrivals { format "%s %.1f" $group [expr { $arrival / $ps }] }]]]

    # The target is the latest group as the tree builder left it. Measured
    # against the latest group of each round instead, the groups overtook
    # each other by a delay cell at a time and every one moved about 100 ps
    # later in 30 rounds (engine-13's first tree, with a tolerance of 6 ps).
    if { $round == 0 } {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set earliest $target
    set earliest_group ""
    dict for { group arrival } $arrivals {
      if { $arrival < $earliest } {
        set earliest       $arrival
        set earliest_group $group
      }
    }
    if { $target - $earliest <= $tolerance } {
      break
    }

    set root [$block findInst [dict get $roots $earliest_group]]
    set net  [[$root findITerm Y] getNet]
    lassign [$root getLocation] root_x root_y
    insert_buffer -buffer_cell $delay_cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
      -buffer_name clock_delay_${earliest_group}_$round -net_name clock_delay_${earliest_group}_net_$round
    incr inserted
    estimate_parasitics -placement
  }
  puts "post CTS: $inserted delay buffers inserted"
  detailed_placement
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival, which balancing has moved
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold repair at the top met its default cap of buffers (RSZ-0060)
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1
