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
# The tree builder built only below the region roots, the multiplexers and
# the gates. The branches are balanced to the latest one with delay cells,
# never at the leaves: at a tile multiplexer's output, at the head of a
# region's branch, or at the configuration multiplexer's output, so that the
# shift clocks keep the spacing of the line's taps. The gates are then
# brought to their regions, and the branches balanced once more.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -- Long leaf nets ------------------------------------------------------------
# The tree builder gave some gates' leaf nets sinks over 80 to 100 um of the
# spine (the reduction's entries in tile 2's column, the stream output's skid
# and output leaves), whose register clock pins then read up to 163.5 ps of
# slew at TT against sign-off's 60 ps (engine-26). On engine-27 the
# post-route ECO split 26 such nets after the tree had been balanced, and
# the registers behind them came 40 to 50 ps after their branches (skew
# 119.0 to 163.6 ps, runs/engine-27.rst). The leaf buffers of those nets
# stood 30 to 80 um from their sinks: the tree builder's branch points lie
# at the middle of a gate's registers, which for the reduction's entries in
# tile 2's column stand in two groups, along the spine and in the east
# strip. Here, ahead of the balancing, each leaf buffer that stands more than
# ENGINE_CLOCK_LEAF_MOVE um from the centre of its sinks moves there, which
# keeps every register at its depth. Then, once, each leaf net with a
# register or gate clock pin still over ENGINE_CLOCK_LEAF_SLEW at SS on the
# calibrated estimate has its sinks cut into two halves across the longer
# side of their box, each half fed by a clock buffer at its centre. A first
# trial split in two rounds and without the moves: 88 buffers, and the
# reduction's gates in tile 2's column spread their registers over 90 ps on
# the estimate (4_cts skew 104.5 ps, against 82.7 on engine-27). The
# estimate reads these nets higher than the extraction: on engine-27's tree
# it put 61 clock nets over 64 ps at SS, where the ECO found 26 over 55 ps
# on the route's extraction, so the threshold lies above the ECO's.
set unit        [expr { [get_property [get_clocks core_clk] period] / 1111.0 }]
set leaf_limit  [expr { $::env(ENGINE_CLOCK_LEAF_SLEW) * $unit }]
set split_cell  $::env(ENGINE_CLOCK_SPLIT_CELL)

proc leaf_net_over { net limit } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit } {
      return 1
    }
  }
  return 0
}

# The sinks of a net that drives a register or gate clock pin, or none
proc leaf_sinks { net } {
  set sinks {}
  set leaf  0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![$master isBlock] } {
      set leaf 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return [expr { $leaf ? $sinks : {} }]
}

set move_limit [expr { round($::env(ENGINE_CLOCK_LEAF_MOVE) * [$block getDbUnitsPerMicron]) }]
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set sinks [leaf_sinks $net]
  if { [llength $sinks] == 0 } {
    continue
  }
  set cx [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks])) }]
  set cy [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])) }]
  lassign [$driver getAvgXY] found dx dy
  set distance [expr { abs($cx - $dx) + abs($cy - $dy) }]
  if { $distance > $move_limit } {
    set inst [$driver getInst]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved_leaves
    puts [format "post CTS: leaf buffer %s moved %.1f um to the centre of its %d sinks" [$inst getName] \
            [ord::dbu_to_microns $distance] [llength $sinks]]
  }
}
estimate_parasitics -placement
puts "post CTS: $moved_leaves leaf buffers moved to their sinks"

set split_buffers 0
for { set round 0 } { $round < 1 } { incr round } {
  set over {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_name [[$driver getInst] getName]
    set driver_cell [[[$driver getInst] getMaster] getName]
    if { !([string match clkbuf_* $driver_name] || [string match clock_split_* $driver_name]
           || [string match ICG* $driver_cell]) } {
      continue
    }
    if { [leaf_net_over $net $leaf_limit] } {
      lappend over $net
    }
  }
  puts "post CTS: leaf round $round, [llength $over] leaf nets over [expr { $leaf_limit / $unit }] ps"
  if { [llength $over] == 0 } {
    break
  }
  foreach net $over {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis   [expr { $width >= $height ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr { [llength $sorted] / 2 }]
    puts [format "post CTS: leaf net %s split, %d sinks over %.1f x %.1f um" [$net getName] [llength $sinks] \
            [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      set cx [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
      set cy [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
      set pins [lmap sink $group { get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]" }]
      set name clock_split_$split_buffers
      insert_buffer -buffer_cell $split_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr split_buffers
    }
  }
  estimate_parasitics -placement
}
puts "post CTS: $split_buffers clock buffers on split leaf nets"

# Early arrivals at the slow corner are compared, the corner at which the
# tile's latency is measured and the hierarchy's insertion delay and skew
# are held. With both corners loaded, a pin's arrival_min_rise property is
# the fast corner's. Only the group's own clock counts: behind the root
# multiplexers a register is also reached from the stagger line. Times are in
# the user's time unit, so settings in ps are scaled by core_clk's 1111 ps.
set ::ps         [expr { [get_property [get_clocks core_clk] period] / 1111.0 }]
set ::tile_latency [expr { $::env(ENGINE_TILE_LATENCY_PS) * $::ps }]
# Half a delay cell
set ::tolerance  [expr { 12.0 * $::ps }]
set ::delay_cell   $::env(ENGINE_CLOCK_DELAY_CELL)

# The arrivals are read from the timer's paths, which only a report brings up
# to date after a change
proc update_arrivals {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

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

# The group of a register: its clock gate, region root or multiplexer,
# found by walking up through the tree's buffers
proc register_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell   [$driver getInst]
    set name   [$cell getName]
    set master [[$cell getMaster] getName]
    if { [string match clock_region_* $name] } {
      return region:[string range $name [string length clock_region_] end]
    }
    if { [string match ICG* $master] } {
      return gate:$name
    }
    if { [string match AO22* $master] } {
      return mux:$name
    }
    if { ![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master] } {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set ::group_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set group [register_group $inst]
  if { $group ne "" } {
    dict lappend ::group_registers $group [get_pins [$inst getName]/CLK]
  }
}

# Each gate's region, fixed before any gate moves
set ::gate_region [dict create]
foreach group [dict keys $::group_registers] {
  if { [string match gate:* $group] } {
    dict set ::gate_region $group [register_group [[ord::get_db_block] findInst [string range $group 5 end]]]
  }
}

proc pins_mean { pins clock } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [slow_early_arrival $pin $clock] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc group_mean { group } {
  set clock [expr { $group eq "mux:u_clocking.u_mux_cfg.u_cell" ? "cfg_clk" : "core_clk" }]
  return [pins_mean [dict get $::group_registers $group] $clock]
}

# A region's registers, its gates' included
proc region_pins { region } {
  set pins [dict get $::group_registers $region]
  dict for { gate gate_region } $::gate_region {
    if { $gate_region eq $region } {
      lappend pins {*}[dict get $::group_registers $gate]
    }
  }
  return $pins
}

proc net_arrival { net } {
  set driver [$net getFirstOutput]
  return [slow_early_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] core_clk]
}

# -- Branches ------------------------------------------------------------------
# Every branch lands on the latest one as the tree builder left it: the
# tiles' registers (a tile's clock pin plus its own tree, which the top cannot
# see), the top's regions and the configuration registers. A region's delay
# cells go at the head of its branch, where it leaves the trunk, so that they
# also delay the gates hung on the branch.
proc branch_arrivals { with_gates } {
  set arrivals [dict create]
  foreach tile {0 1 2 3} {
    dict set arrivals tile$tile [expr { [slow_early_arrival [get_pins u_tile$tile/clk] core_clk] + $::tile_latency }]
  }
  foreach group [dict keys $::group_registers] {
    if { [string match region:* $group] } {
      set pins [expr { $with_gates ? [region_pins $group] : [dict get $::group_registers $group] }]
      dict set arrivals $group [pins_mean $pins core_clk]
    } elseif { $group eq "mux:u_clocking.u_mux_cfg.u_cell" } {
      dict set arrivals $group [group_mean $group]
    }
  }
  return $arrivals
}

proc add_delay_cell { branch index } {
  set block [ord::get_db_block]
  set name  clock_delay_[string map {: _ . _} $branch]_$index
  if { [string match tile* $branch] } {
    set cell [$block findInst u_clocking.u_mux_$branch.u_cell]
    set args [list -net [get_nets [[[$cell findITerm Y] getNet] getName]]]
  } elseif { $branch eq "mux:u_clocking.u_mux_cfg.u_cell" } {
    set cell [$block findInst u_clocking.u_mux_cfg.u_cell]
    set args [list -net [get_nets [[[$cell findITerm Y] getNet] getName]]]
  } else {
    # The head of the branch: up from the root through its delay cells
    set cell [$block findInst clock_region_[string range $branch 7 end]]
    while { 1 } {
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
      if { ![string match clock_delay_* [[$driver getInst] getName]] } {
        break
      }
      set cell [$driver getInst]
    }
    set args [list -load_pins [get_pins [$cell getName]/A]]
  }
  lassign [$cell getLocation] x y
  insert_buffer -buffer_cell $::delay_cell {*}$args \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
}

proc balance_branches { target with_gates } {
  set inserted 0
  update_arrivals
  set arrivals [branch_arrivals $with_gates]
  for { set round 0 } { $round < 6 } { incr round } {
    puts [format "post CTS: round %d, target %.1f ps, mean arrivals in ps: %s" $round [expr { $target / $::ps }] \
            [join [lmap { branch arrival } $arrivals { format "%s %.1f" $branch [expr { $arrival / $::ps }] }]]]
    # One delay cell moves a branch by about 23 ps at the slow corner
    set added 0
    dict for { branch arrival } $arrivals {
      set cells [expr { int(round(($target - $arrival) / (23.0 * $::ps))) }]
      if { $target - $arrival <= $::tolerance || $cells < 1 } {
        continue
      }
      for { set k 0 } { $k < $cells } { incr k } {
        add_delay_cell $branch $::branch_cells
        incr ::branch_cells
        incr inserted
        incr added
      }
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
    update_arrivals
    set arrivals [branch_arrivals $with_gates]
  }
  return $inserted
}

set ::branch_cells 0
update_arrivals
set target [tcl::mathfunc::max {*}[dict values [branch_arrivals 0]]]
puts "post CTS: [balance_branches $target 0] delay cells on the branches"

# -- Clock gates ---------------------------------------------------------------
# The tree builder starts a gate's tree at the gate, so its registers come
# after the region's own by the gate and its tree. Each gate is brought to
# its region's mean: its clock pin moves up the region's tree, through the
# root and the branch's delay cells as far as the trunk's tap that feeds the
# branch but no further along the trunk, to the first net that leads it by
# the excess, and what that net leads by beyond the excess is made up by
# delay cells ahead of the gate. A gate never lands on a net that a delay
# cell drives: on engine-27, 31 gates moved onto the delay cells' nets of
# their branches, whose BUFx4 cells then drove the gates' wires, and the
# branches came 6 to 36 ps later, which the second balancing passed on to
# every branch (its target rose from 482.5 to 520.7 ps). An early gate takes
# delay cells only. Every move is found on one timing update and then made.
update_arrivals
set moves {}
dict for { group region } $::gate_region {
  if { ![string match region:* $region] } {
    continue
  }
  set gate   [[ord::get_db_block] findInst [string range $group 5 end]]
  set excess [expr { [group_mean $group] - [group_mean $region] }]
  if { $excess > $::tolerance } {
    set wanted [expr { [slow_early_arrival [get_pins [$gate getName]/CLK] core_clk] - $excess }]
    set net    [[$gate findITerm CLK] getNet]
    set best   $net
    for { set depth 0 } { $depth < 40 } { incr depth } {
      set driver [[$net getFirstOutput] getInst]
      if { ![string match clock_delay_* [$driver getName]] && [net_arrival $net] <= $wanted + $::tolerance } {
        set best $net
        break
      }
      if { [string match clock_trunk_* [$driver getName]] || [string match u_clocking.u_mux_* [$driver getName]] } {
        set best $net
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set cells [expr { max(0, int(round(($wanted - [net_arrival $best]) / (23.0 * $::ps)))) }]
    if { $best ne [[$gate findITerm CLK] getNet] } {
      lappend moves [list $gate up $best]
    }
    if { $cells > 0 } {
      lappend moves [list $gate delay $cells]
    }
  } elseif { -$excess > $::tolerance } {
    lappend moves [list $gate delay [expr { int(round(-$excess / (23.0 * $::ps))) }]]
  }
}

# Delay cells go in first: insert_buffer stops (EST-0104) once pins have been
# moved in the database behind the estimated parasitics' back
set pulled  0
set delayed 0
foreach move [lsort -index 1 $moves] {
  lassign $move gate kind value
  if { $kind eq "up" } {
    # The move takes the head of the gate's own delay cells, if it has any
    set pin [$gate findITerm CLK]
    while { 1 } {
      set driver [[[$pin getNet] getFirstOutput] getInst]
      if { ![string match clock_delay_gate_* [$driver getName]] } {
        break
      }
      set pin [$driver findITerm A]
    }
    $pin disconnect
    $pin connect $value
    incr pulled
    continue
  }
  lassign [$gate getLocation] x y
  for { set k 0 } { $k < $value } { incr k } {
    set name clock_delay_gate_$delayed
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr delayed
  }
}
estimate_parasitics -placement
puts "post CTS: $pulled clock gates moved up their trees, $delayed delay cells ahead of gates"

# The gates' moves load their regions' upper nets, which made every region
# 6 to 27 ps later in a trial, so the branches are balanced again, now with
# the gates' registers counted, to the latest branch as it then stands
update_arrivals
set target [tcl::mathfunc::max {*}[dict values [branch_arrivals 1]]]
puts "post CTS: [balance_branches $target 1] delay cells on the branches after the gates"


foreach group [lsort [dict keys $::group_registers]] {
  puts [format "post CTS: %-60s %5d registers, mean %.1f ps" $group \
          [llength [dict get $::group_registers $group]] [expr { [group_mean $group] / $::ps }]]
}
foreach tile {0 1 2 3} {
  puts [format "post CTS: u_tile%d/clk %.1f ps" $tile [expr { [slow_early_arrival [get_pins u_tile$tile/clk] core_clk] / $::ps }]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Long signal nets
# -----------------------------------------------------------------------------
# The spine's broadcast, drain and scan nets run up to 250 um. Left alone,
# the router laid some on M2 and slews reached 0.513 ns over 174 um, repaired
# only after routing (engine-25). Repeaters now go in at a fixed pitch.
repair_design -max_wire_length $::env(ENGINE_MAX_WIRE_LENGTH)
detailed_placement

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
