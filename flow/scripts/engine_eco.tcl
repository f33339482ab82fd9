# =============================================================================
# engine_eco.tcl
# Post-route ECO at the top: clock wires, the register port gate's clock,
# useful skew and moves at setup misses, slews and hold
# =============================================================================
# Sections, in order: extraction (a session of its own, ECO_STEP=extract);
# clock nets split where their slews are high; a buffer at each input pin far
# from its loads; a buffered clock line of their own for the register port's
# gate flops; delay cells on the clock pins of registers that miss setup;
# slew buffers; hold repair at both corners; legalization of the new cells;
# a detailed route of the changed nets in their original guides. With
# ECO_STEP=probe it stops before the slew buffers and prints the timing.
#
# Run records: engine-15 (runs/engine-15.rst) ran the corridor guides, the
# reroute between the passes and the reroute's detour check. engine-16
# (runs/engine-16.rst) added the cfg_clk delay cells on the multiplexer's
# functional input, the delay cells at the end of the gate flops' line, the
# Vt swap at setup misses, the 290 ps slew target and the clock splits in the
# second pass. The third pass, the SDC read again on the extraction and the
# Vt swap of hold buffers at setup misses followed engine-16.
#
# Later passes (ECO_PASS=2 and 3) start from the pass before's database and
# its extraction, and repair clock and signal slews and hold again. On
# engine-14's trial the first pass left 83 hold misses at FF (to -37.1 ps)
# once extracted, at registers behind the split leaf nets of the reduction,
# where the estimates of the new clock nets had served its repair. On
# engine-16 the second pass left 23 at FF (-14.7 ps) and 81 slew pins over
# 290 ps at SS, again on the estimates of its own new nets, which its
# extraction and sign-off then read alike: a third pass repairs them.
#
# A fourth pass (ECO_PASS=4) splits no clock net, adds no slew buffer on a
# long wire and repairs hold to a wider margin. Each of engine-22's three
# passes split clock nets again, whose new buffers made the hold misses that
# the next pass repaired (21 at FF, -15.2 ps, after the third), and its
# long-wire buffers were put on the split net's own guides: 38 of its 44
# slew pins at SS, up to 0.51 ns, were the inputs of such buffers, the six
# worst behind nets of 173 to 184 um (the worst routed on M2 along the
# spine), and each pass's new buffers met the same. Rerouting those nets in corridors on M4 to M7 over
# their pins' bounding box (engine-23's first trial) crashed the detailed
# router (DRT-0255, no path for net6023, wire6024 to a long-wire buffer, then
# an abort): that net's box, 131 by 74 um, crosses tile 0, whose
# obstructions cover those layers.
#
# A fifth pass (ECO_PASS=5) is the fourth with the first pass's useful skew
# at setup misses again: after the fourth pass (engine-23) sign-off's only
# slack miss was m_axis_tready into the stream output's remaining count
# (-8.4 ps at SS, two endpoints).
#
# A sixth pass (ECO_PASS=6) is the fifth with the slews that engine-24's
# sign-off found behind their nets repaired (see Slews at loads).
#
# A seventh pass (ECO_PASS=7) is the sixth again, on the sixth's database
# after its reroute (5_4_eco_pass6.odb) and its extraction. On engine-29 the
# sixth pass, read from the route, left setup -18.9 ps at SS at five of the
# stream output's remaining count registers from m_axis_tready, which were
# not among its misses before it (its own extraction after the pass).

source $::env(SCRIPTS_DIR)/load.tcl
set eco_pass [expr { [info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1 }]
if { $eco_pass ni {1 2 3 4 5 6 7} } {
  error "eco: ECO_PASS must be 1 to 7"
}
set previous_pass [expr { $eco_pass - 1 }]
# A later pass starts from the pass before's database after its reroute
# (engine_eco_reroute.tcl with ECO_REROUTE_OUT=5_4_eco_passN.odb), so that
# its extraction holds no router violation and no route that the reroute
# then changes. On engine-14 the second pass read the first's own route,
# with 337 violations, and buffered hold misses that the reroute removed.
# The placement's SDC has no reference pins, so that the flow SDC can be read
# over it on the extraction below (see Port budgets)
# With ECO_FROM_ROUTE=1 a pass reads the router's database as the first
# pass does, so that a later pass's repairs alone can follow the route.
# ECO_INPUT names the route's database when the clock trim has run on it
# (5_4_clock_trim.odb).
set from_route [expr { $eco_pass == 1 || [env_var_equals ECO_FROM_ROUTE 1] }]
set route_db   [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb" }]
load_design [expr { $from_route ? $route_db : "5_4_eco_pass${previous_pass}.odb" }] 3_place.sdc
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set eco_start [clock seconds]

# -----------------------------------------------------------------------------
# Extraction and figures
# -----------------------------------------------------------------------------
# One extraction serves both corners, as in sign-off
proc extract_spef { spef } {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc read_corners { spef } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Extraction rewrites the wires in the database, and the detailed router then
# found violations everywhere (187,000 at a fifth of its first pass on the
# unchanged base run). The extraction before the ECO therefore has a session
# of its own (ECO_STEP=extract), and the one after it follows write_db.
set before_spef $::env(RESULTS_DIR)/[expr { $from_route ? "5_4_eco_before.spef" : "5_4_eco_pass${previous_pass}.spef" }]
if { [env_var_equals ECO_STEP extract] } {
  extract_spef $before_spef
  exit
}

proc violating_ends { corner side { below 0 } } {
  find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $below
}

# Setup ends under SETUP_TARGET ps at SS take the Vt swaps and the hold
# buffers' swaps below. On engine-31 the ECO left -0.0 ps on its own
# extraction, and ends between -0.5 and 0 ps were not swapped at all; the
# specification's sign-off margin is 5 ps.
set setup_target 5

proc slew_pins { } {
  set names {}
  foreach corner $::env(CORNERS) {
    with_output_to_variable report "report_check_types -max_slew -violators -scenes $corner"
    foreach { line name } [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
      lappend names $name
    }
  }
  get_pins -quiet [lsort -unique $names]
}

proc count_figures { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    with_output_to_variable report "report_check_types -max_slew -violators -scenes $corner"
    dict set ::figures $stage $corner [list \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [llength [violating_ends $corner max]] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
      [llength [violating_ends $corner min]] \
      [regexp -all -line {\(VIOLATED\)$} $report]]
  }
}

proc print_figures { } {
  puts [format "%-8s %-6s %10s %6s %10s %6s %6s" stage corner "setup ps" ends "hold ps" ends slews]
  dict for { stage corners } $::figures {
    dict for { corner values } $corners {
      lassign $values setup setup_ends hold hold_ends slews
      puts [format "%-8s %-6s %10.1f %6d %10.1f %6d %6d" $stage $corner $setup $setup_ends $hold \
              $hold_ends $slews]
    }
  }
}

# The flow's SDC has no driving cell on the inputs, because the engine's views
# are written from it. Sign-off's port constraints put a BUFx4 on every input,
# which cost the m_axis_tready paths 32 ps of setup in engine-11, so it is set
# here too, for this session only.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# Slews are repaired to 290 ps against sign-off's 320 ps: engine-15's second
# pass left two pins at 354 and 394 ps once extracted, on nets that its
# estimates had put under the limit.
set_max_transition 290 [current_design]

set figures [dict create]
read_corners $before_spef

# Port budgets
# Port budgets count from the mean clock arrival at the registers, and the
# SDC written after the tree names the register that was nearest to the mean
# of the tree's estimates (u_sequencer.cmd_op[0] for core_clk). Sign-off
# picks its own on its extraction (u_reduce.g_pair[0].u_low.sum[24], 712 ps
# at SS on engine-16), where scan_in[13] missed setup by 37.4 ps while the
# flow's final report did not list it. The flow SDC is read on the
# extraction, so that both count from the same mean, and the extraction
# again after it, as a load set in a session is timed wrongly until then.
# OpenSTA cannot replace an input delay that has a reference pin, so the
# session starts from the placement's SDC, which has none.
# The flow SDC leaves setup at the scan inputs untimed, so that repair does
# not buffer the chain hops for 900 MHz, but sign-off's functional modes time
# it, and scan_in[13]'s miss above lay there. The ECO adds no buffer for
# setup, so it reads a copy without that false path (OpenSTA has no
# reset_path) and times them as sign-off does.
set file [open $::env(FLOW_SDC_FILE)]
set sdc_text [read $file]
close $file
set scan_input_path {set_false_path -setup -to [get_pins -quiet -hierarchical */SI]}
if { [string first $scan_input_path $sdc_text] < 0 } {
  error "eco: the flow SDC no longer holds the scan inputs' setup false path"
}
set eco_sdc $::env(OBJECTS_DIR)/eco_flow.sdc
set file [open $eco_sdc w]
puts -nonewline $file [string map [list $scan_input_path ""] $sdc_text]
close $file
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_max_transition 290 [current_design]
read_corners $before_spef
puts "eco: port budgets count from [lsort [array names ::clock_arrival::chosen]]"
count_figures before
print_figures

# -----------------------------------------------------------------------------
# Existing cells
# -----------------------------------------------------------------------------
remove_fillers

# A cell's master, place and nets. The master is taken without its Vt
# flavour, as a swap between flavours keeps the footprint and the pins.
proc cell_signature { inst } {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr { $net eq "NULL" ? "-" : [$net getName] }
  }]
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} master
  list $master [$inst getLocation] [$inst getOrient] $nets
}

set original_cells   [dict create]
set original_masters [dict create]
foreach inst [$block getInsts] {
  dict set original_cells   [$inst getName] [cell_signature $inst]
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route rewrites the guides of every net, and it put
# the rerouted long nets on M2 and M3 (slews over 2 ns on the base run). The
# guides are kept here, and every net that existed before gets them back.
proc guide_entries { net } {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }
}

set original_guides [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set original_guides [$net getName] [guide_entries $net]
  }
}

# The incremental global route starts before the first edit
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# On engine-13 the tree's longest wires were its slowest parts: two nets of
# the top's register tree each ran about 260 um from one BUFx24 to the branch
# of the southwest corner (0.48 ns of slew at wire6307/A, the electrical
# limit is 0.32 ns), which put the register port's gate flops and the reset
# synchronizers 85 ps after the port registers' mean (sign-off port skew, and
# the AXI4-Lite output misses); the core_clk and cfg_clk trunks from the
# southwest pins carried about 190 um each at 0.28 ns; and leaf nets of the
# reduction's gated clocks gave up to 98 ps of slew at their registers at TT,
# where the limit is 60 ps. Each clock net with a buffer input over
# CLOCK_TRUNK_SLEW or a register or gate input over CLOCK_LEAF_SLEW (SS,
# extracted) is split: its sinks are cut into two groups across the longer
# side of their bounding box where that is over CLOCK_GROUP_SPAN, and each
# group gets a buffer, on the net's own guides halfway to the group where the
# group lies more than CLOCK_FAR from the driver, and at the group's centre
# otherwise. A round is repeated on the new nets' estimates, and the second
# pass splits again on the first's extraction: engine-15, which split in its
# first pass only, left 5 skid register clock pins at 76.9 ps at TT.
set clock_trunk_slew 250
set clock_leaf_slew  55
set clock_group_span 40000
set clock_far        80000
set clock_buffer     BUFx16f_ASAP7_75t_SL

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_macro { x y { margin 2000 } } {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { $x >= $x_min - $margin && $x <= $x_max + $margin && $y >= $y_min - $margin && $y <= $y_max + $margin } {
      return 1
    }
  }
  return 0
}

# The guide nearest to a point, clear of the macros, in microns
proc guide_point { entries x y } {
  set best_distance 1e18
  set location {}
  foreach entry $entries {
    lassign $entry layer via_layer x_min y_min x_max y_max
    set gx [expr { ($x_min + $x_max) / 2 }]
    set gy [expr { ($y_min + $y_max) / 2 }]
    set distance [expr { abs($gx - $x) + abs($gy - $y) }]
    if { $distance < $best_distance && ![inside_macro $gx $gy] } {
      set best_distance $distance
      set location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
    }
  }
  return $location
}

proc pin_slew { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    return 0
  }
  expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }
}

proc clock_net_over { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set limit [expr { [string match BUF* [$master getName]] ? $::clock_trunk_slew : $::clock_leaf_slew }]
    if { [$master isBlock] } {
      set limit $::clock_trunk_slew
    }
    if { [pin_slew $iterm] > $limit } {
      return 1
    }
  }
  return 0
}

# New clock nets are estimated at 35 ohm/um: engine-13's extracted top
# registers (mean 612 ps at SS) lay between the tree builder's M5 figures
# (19 ohm/um, 536 ps) and the platform's clock estimate (51 ohm/um, 686 ps).
set_wire_rc -clock -resistance 3.5e-2 -capacitance 1.44549e-1

set split_parents  [dict create]
set clock_split    [dict create]
set clock_buffers  0
est::set_parasitics_src placement
# ECO_CLOCK_SPLIT_ROUNDS sets the rounds of any pass
set split_rounds [expr { [info exists ::env(ECO_CLOCK_SPLIT_ROUNDS)] ? $::env(ECO_CLOCK_SPLIT_ROUNDS) : ($eco_pass >= 4 ? 0 : 3) }]
for { set round 0 } { $round < $split_rounds } { incr round } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] && [clock_net_over $net] } {
      lappend nets $net
    }
  }
  puts "eco: clock round $round, [llength $nets] nets over"
  if { [llength $nets] == 0 } {
    break
  }
  foreach net $nets {
    set net_name [$net getName]
    puts "eco: clock net $net_name split"
    # Guides of the net as routed, or of the net it was split from
    set root_name $net_name
    set seen [dict create $net_name 1]
    while { [dict exists $split_parents $root_name] && ![dict exists $seen [dict get $split_parents $root_name]] } {
      set root_name [dict get $split_parents $root_name]
      dict set seen $root_name 1
    }
    set entries [expr { [dict exists $original_guides $root_name] ? [dict get $original_guides $root_name] : {} }]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { [llength $sinks] > 1 && max($width, $height) > $clock_group_span } {
      set axis [expr { $width >= $height ? 1 : 2 }]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr { [llength $sorted] / 2 }]
      set groups [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
    } else {
      set groups [list $sinks]
    }
    foreach group $groups {
      set cx [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
      set cy [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
      set distance [expr { abs($cx - $driver_x) + abs($cy - $driver_y) }]
      set location {}
      if { $distance > $clock_far && [llength $entries] > 0 } {
        set location [guide_point $entries [expr { ($cx + $driver_x) / 2 }] [expr { ($cy + $driver_y) / 2 }]]
      }
      if { $location eq {} } {
        set location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      }
      set pins {}
      foreach sink $group {
        set iterm [lindex $sink 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set name eco_clock_$clock_buffers
      insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer may append a number to the names given
      set new_net [[lindex $group 0 0] getNet]
      $new_net setSigType CLOCK
      if { [$new_net getName] ne $net_name } {
        dict set split_parents [$new_net getName] $net_name
      }
      dict set clock_split [$new_net getName] 1
      dict set clock_split $net_name 1
      incr clock_buffers
    }
  }
}
puts "eco: $clock_buffers clock buffers on [dict size $clock_split] clock nets"

# -----------------------------------------------------------------------------
# Input ports
# -----------------------------------------------------------------------------
# Sign-off drives every input from a BUFx4. m_axis_tready reached its input
# buffer over the die (38 fF on the pin, 89 ps at SS on engine-13), since the
# flow, which has no driving cell, saw no cost in that wire. An input whose
# farthest load lies over PORT_FAR from its pin gets a buffer at the pin.
set port_far     60000
set port_buffer  BUFx12f_ASAP7_75t_L
set port_buffers 0
foreach bterm [expr { $eco_pass == 1 ? [$block getBTerms] : {} }] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set far [expr { max($far, abs($x - $pin_x) + abs($y - $pin_y)) }]
  }
  if { $far <= $port_far } {
    continue
  }
  set name eco_port_$port_buffers
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_net
  # The port's side and the loads' side of the buffer: whichever of them is
  # new takes the old net's guides
  set buffer_inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  foreach side { A Y } {
    set side_net [[$buffer_inst findITerm $side] getNet]
    if { [$side_net getName] ne [$net getName] && ![dict exists $original_guides [$side_net getName]] } {
      dict set split_parents [$side_net getName] [$net getName]
    }
  }
  puts "eco: [$bterm getName] buffered at its pin ([expr { $far / 1000.0 }] um to its farthest load)"
  incr port_buffers
}

# -----------------------------------------------------------------------------
# Register port gate
# -----------------------------------------------------------------------------
# The register port's gate flops (sge_engine.sv, port handshakes) launch on
# core_clk into the s_axil outputs, whose budget is timed against cfg_clk's
# registers: one core_clk period less the 900 ps budget, 178 ps after
# uncertainty. Both trees reach the southwest corner from the multiplexers at
# the spine's centre, cfg_clk's as a buffered line (640 ps at SS) and the top
# register tree's through its H-tree (811 ps on engine-13, 746 ps after the
# wire split above, estimated). The flops that launch into the s_axil outputs
# on core_clk therefore get a buffered line of their own, along the spine and
# down the west strip as cfg_clk's runs, from the register tree's root net
# (below clkbuf_regs_*). In a trial on engine-13 that line reached them at
# 693 ps, extracted (-20.7 ps at s_axil_awready, before the cfg_clk delay
# below), next to the port registers' mean of 695 ps, which sign-off's port
# register skew measures them against (within 55.6 ps). engine-14 started
# the line from clk_top, above the root buffers, for about 645 ps, which
# leaves 5 ps of that skew limit.
set gate_step   80000
set gate_buffer BUFx16f_ASAP7_75t_SL
# The net below a clkbuf_regs_* buffer above a register's clock pin, or NULL
proc register_tree_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return NULL
    }
    if { [string match clkbuf_regs_* [[$driver getInst] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set gate_flops {}
set gate_names [dict create]
foreach path_end [expr { $eco_pass > 1 ? {} : [find_timing_paths -to [get_ports {s_axil_*ready s_axil_*valid}] -path_delay max \
                    -scenes slow -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] }] {
  # The path's pins run from the endpoint back to the clock's source; the
  # launching register is the one whose CLK pin lies on it
  set inst NULL
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && $iterm ne "" && [[$iterm getMTerm] getName] eq "CLK" } {
      set inst [$iterm getInst]
      break
    }
  }
  set name [expr { $inst eq "NULL" ? "" : [$inst getName] }]
  if { $inst eq "NULL" || [dict exists $gate_names $name] } {
    continue
  }
  dict set gate_names $name 1
  set clk [$inst findITerm CLK]
  if { $clk ne "NULL" && [register_tree_root $clk] ne "NULL" } {
    lappend gate_flops $inst
  }
}
puts "eco: [llength $gate_flops] core_clk flops launch into the s_axil outputs:\
  [lmap inst $gate_flops { $inst getName }]"
if { [llength $gate_flops] > 0 } {
  # The register tree's root: up the tree from the first flop to the net
  # that a clkbuf_regs_* buffer drives
  if { [register_tree_root [[lindex $gate_flops 0] findITerm CLK]] eq "NULL" } {
    error "eco: the gate flops are not on the top's register tree"
  }
  set root_net [register_tree_root [[lindex $gate_flops 0] findITerm CLK]]
  lassign [[$root_net getFirstOutput] getAvgXY] found root_x root_y
  set xs {}; set ys {}
  foreach inst $gate_flops {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend xs $x; lappend ys $y
  }
  set target_x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set target_y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  # Points along the L from the root: along the spine, then down the strip
  set points [list [list $root_x $root_y]]
  set run_x [expr { $target_x - $root_x }]
  set run_y [expr { $target_y - $root_y }]
  set length [expr { abs($run_x) + abs($run_y) }]
  for { set d $gate_step } { $d < $length - $gate_step / 4 } { incr d $gate_step } {
    if { $d <= abs($run_x) } {
      lappend points [list [expr { $root_x + ($run_x > 0 ? $d : -$d) }] $root_y]
    } else {
      set dy [expr { $d - abs($run_x) }]
      lappend points [list $target_x [expr { $root_y + ($run_y > 0 ? $dy : -$dy) }]]
    }
  }
  lappend points [list $target_x $target_y]
  # The flops move onto the root net, and each buffer of the line is then
  # put between that net and them, from the root outwards
  dict set clock_split [$root_net getName] 1
  set gate_pins {}
  foreach inst $gate_flops {
    set clk [$inst findITerm CLK]
    dict set clock_split [[$clk getNet] getName] 1
    $clk disconnect
    $clk connect $root_net
    lappend gate_pins [get_pins "[$inst getName]/CLK"]
  }
  set index 0
  foreach point $points {
    lassign $point x y
    set name eco_gate_clock_$index
    insert_buffer -buffer_cell $gate_buffer -load_pins $gate_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set net [[[lindex $gate_flops 0] findITerm CLK] getNet]
    $net setSigType CLOCK
    dict set clock_split [$net getName] 1
    incr index
  }
  # Delay cells at the flops: engine-15's line from the root reached them at
  # 580.8 ps at SS, extracted, 94.5 ps before the port registers' mean of
  # 675.3 ps (sign-off port register skew, 55.6 ps allowed), after the clock
  # wire splits above had sped up the tree's upper levels.
  set gate_delay_cells [expr { [info exists ::env(ECO_GATE_DELAY)] ? $::env(ECO_GATE_DELAY) : 0 }]
  for { set k 0 } { $k < $gate_delay_cells } { incr k } {
    set name eco_gate_delay_$k
    insert_buffer -buffer_cell $::env(ENGINE_CLOCK_DELAY_CELL) -load_pins $gate_pins \
      -location [list [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]] \
      -buffer_name $name -net_name ${name}_net
    set net [[[lindex $gate_flops 0] findITerm CLK] getNet]
    $net setSigType CLOCK
    dict set clock_split [$net getName] 1
  }
  puts "eco: the gate flops' line has $index buffers over [expr { $length / 1000.0 }] um and\
    $gate_delay_cells delay cells"
}

# -----------------------------------------------------------------------------
# cfg_clk delay
# -----------------------------------------------------------------------------
# The gate flops' s_axil paths launch at core_clk and are timed against the
# mean cfg_clk arrival at the register port (640 ps at SS on engine-13):
# their clock-to-output and gates (about 150 ps at SS) must fit in 178 ps
# after that mean for setup, and their shortest path must reach 8 ps past it
# for hold. Sign-off's port register skew holds the gate flops within 55.6 ps
# of core_clk's port registers' mean. ECO_CFG_DELAY delay cells on the
# cfg_clk multiplexer's functional input (A1) move every cfg_clk register
# about 25 ps each at SS in the modes that run on cfg_clk; the port budgets
# on cfg_clk count from its mean arrival and move with it. In shift and
# capture the multiplexer passes scan_clk, which they do not delay: engine-15
# put them on the multiplexer's output, and sign-off found shift-mode hold
# misses from core_clk's registers into cfg_clk's (-49.5 ps at SS) and at the
# s_axil outputs (-62.1 ps), which the ECO's repair on the flow's functional
# SDC does not see.
set cfg_delay_cells [expr { $eco_pass == 1 && [info exists ::env(ECO_CFG_DELAY)] ? $::env(ECO_CFG_DELAY) : 0 }]
set cfg_mux [$block findInst u_clocking.u_mux_cfg.u_cell]
if { $cfg_delay_cells > 0 && $cfg_mux eq "NULL" } {
  error "eco: no cfg_clk multiplexer u_clocking.u_mux_cfg.u_cell"
}
for { set k 0 } { $k < $cfg_delay_cells } { incr k } {
  set net [[$cfg_mux findITerm A1] getNet]
  dict set clock_split [$net getName] 1
  lassign [$cfg_mux getLocation] x y
  set name eco_cfg_delay_$k
  insert_buffer -buffer_cell $::env(ENGINE_CLOCK_DELAY_CELL) -load_pins [get_pins u_clocking.u_mux_cfg.u_cell/A1] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}
# Every net next to the new cells is a clock net and may change
foreach inst [$block getInsts] {
  if { [string match eco_cfg_delay_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        $net setSigType CLOCK
        dict set clock_split [$net getName] 1
      }
    }
  }
}
puts "eco: $cfg_delay_cells delay cells at the cfg_clk multiplexer"

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period
# (55.6 ps) of core_clk's mean arrival at each corner. Each core_clk port
# register's offset from that mean at SS, midway between early and late as
# sign-off takes it, in ps. Clocks, resets and the test controls, which
# sign-off holds by case analysis, reach no port register.
set port_keep 45
proc port_register_offsets { } {
  lassign [::clock_arrival::measure core_clk] clock_name latencies means
  if { ![dict exists $means slow] } {
    error "eco: no core_clk arrivals at the slow corner"
  }
  set mean [dict get $means slow]
  set registers [dict create]
  foreach port [all_inputs] {
    if { [get_full_name $port] in {core_clk cfg_clk scan_clk core_rst_n cfg_rst_n scan_en scan_mode mbist_mode} } {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "NULL" && $iterm ne "" && [[$iterm getMTerm] getName] ne "SE" } {
        dict set registers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "NULL" && $iterm ne "" } {
        dict set registers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set offsets [dict create]
  dict for { name inst } $registers {
    if { [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set pin [get_pins "$name/CLK"]
    if { [dict exists $latencies $pin slow] } {
      dict set offsets $name [expr { ([dict get $latencies $pin slow] - $mean) * 1e12 }]
    }
  }
  puts [format "eco: %d core_clk port registers, mean %.1f ps at SS" [dict size $offsets] [expr { $mean * 1e12 }]]
  return $offsets
}

# -----------------------------------------------------------------------------
# Late clock arrivals
# -----------------------------------------------------------------------------
# The cells also count against the insertion delay limit. On engine-27 they
# moved the west strip's latest register from 552.3 to 595.0 ps, under the
# tiles' latest (606.6 ps). A register's late clock arrival at SS, with the
# derate, plus its cells (about 26 ps each there) stays under the latest
# register's as the pass finds it (a tile's clock pin plus the top of
# ENGINE_TILE_LATE_PS, or a top register), so that useful skew never raises
# the insertion delay. A fixed bound of 580 ps, tried on engine-29, was
# under the tiles' latest registers (609.1 ps) and only cost room.
proc slow_late_clock { pin } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths  [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $scene eq "slow"
         && $name in {core_clk cfg_clk} } {
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $name] time rise] }]]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc latest_register { } {
  report_worst_slack -max -digits 1
  set latest -1e9
  lassign $::env(ENGINE_TILE_LATE_PS) tile_low tile_high
  foreach tile {0 1 2 3} {
    set pin_late [slow_late_clock [get_pins u_tile$tile/clk]]
    if { $pin_late eq "" } {
      error "eco: no slow-corner clock arrival at u_tile$tile/clk"
    }
    set latest [expr { max($latest, $pin_late + $tile_high) }]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"
         || [string match ICG* [$master getName]] } {
      continue
    }
    set time [slow_late_clock [get_pins [$inst getName]/CLK]]
    if { $time ne "" } {
      set latest [expr { max($latest, $time) }]
    }
  }
  return $latest
}


# -----------------------------------------------------------------------------
# Useful skew at setup misses
# -----------------------------------------------------------------------------
# m_axis_tready reaches the stream output's beat counter from the east edge
# (-101.7 ps at SS on engine-13), and the counter's registers were clocked
# about 70 ps before the top's mean. A register that misses setup at SS takes
# delay cells on its clock pin where the paths it launches have the slack for
# them, less SKEW_MARGIN: one cell a SKEW_STEP of the miss, rounded up, as
# far as that slack allows, and for a port register as far as PORT_KEEP
# after the mean. On engine-16, without that bound, the stream output's
# remaining count came 66.9 ps after the mean. Hold repair below takes the
# hold they cost.
set skew_cell   $::env(ENGINE_CLOCK_DELAY_CELL)
set skew_step   25
set skew_margin 15
set skew_groups [dict create]
# The bound is also held under the trim's insertion target. On engine-31
# the latest register read 611.6 ps here, over the 595 ps limit, and the
# record's useful skew went up to it.
set clock_latest [latest_register]
set clock_bound  [expr { min($clock_latest, 595.0 - $::env(ENGINE_CLOCK_TRIM_MARGIN)) }]
puts [format "eco: latest register at %.1f ps, useful skew bounded at %.1f ps" $clock_latest $clock_bound]

# A search frees the path ends of the one before, so the misses are read first
set misses [dict create]
foreach path_end [expr { $eco_pass in {1 5 6 7} ? [violating_ends slow max] : {} }] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if { $iterm ne "NULL" && $iterm ne "" } {
    set inst [$iterm getInst]
    set need [expr { -[sta::time_sta_ui [$path_end slack]] }]
    if { ![dict exists $misses $inst] || [dict get $misses $inst] < $need } {
      dict set misses $inst $need
    }
  }
}
# An SRAM that misses setup at an input takes the same cells on its clock
# pin. On engine-26 the output buffer's write data missed by 36 ps from the
# BIST enable in the west strip, the macro being on the east strip's early
# leaves.
set port_offsets [expr { [dict size $misses] > 0 ? [port_register_offsets] : {} }]
dict for { inst need } $misses {
  set clk_name CLK
  if { [string match fake* [[$inst getMaster] getName]] } {
    set clk_name clk
  } elseif { [[$inst getMaster] isBlock] } {
    continue
  }
  set clk [$inst findITerm $clk_name]
  if { $clk eq "NULL" || [$clk getNet] eq "NULL" } {
    continue
  }
  set launch [find_timing_paths -from [get_pins "[$inst getName]/$clk_name"] -path_delay max -scenes slow \
                -group_path_count 1]
  set room [expr { [llength $launch] ? [sta::time_sta_ui [[lindex $launch 0] slack]] - $skew_margin : 1e9 }]
  if { [dict exists $port_offsets [$inst getName]] } {
    set room [expr { min($room, $port_keep - [dict get $port_offsets [$inst getName]]) }]
  }
  set cells [expr { min(int(ceil($need / $skew_step)), int(floor($room / ($skew_step + 1)))) }]
  set late  [slow_late_clock [get_pins "[$inst getName]/$clk_name"]]
  if { $late eq "" } {
    error "eco: no slow-corner clock arrival at [$inst getName]/$clk_name"
  }
  set cells [expr { min($cells, int(floor(($clock_bound - $late) / 26.0))) }]
  if { $cells < 1 } {
    puts "eco: [$inst getName] misses by [format %.1f $need] ps, its launch slack or the latest register leaves no room"
    continue
  }
  dict lappend skew_groups [list [[$clk getNet] getName] $cells] "[$inst getName]/$clk_name"
}
set skew_cells 0
dict for { key names } $skew_groups {
  lassign $key net_name cells
  set pins [lmap name $names { get_pins $name }]
  dict set clock_split $net_name 1
  for { set k 0 } { $k < $cells } { incr k } {
    set name eco_skew_$skew_cells
    insert_buffer -buffer_cell $skew_cell -load_pins $pins -buffer_name $name -net_name ${name}_net
    set new_net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    [$block findNet $new_net] setSigType CLOCK
    dict set clock_split $new_net 1
    if { $new_net ne $net_name } {
      dict set split_parents $new_net $net_name
    }
    incr skew_cells
  }
  puts "eco: $cells delay cells ahead of [llength $names] registers on $net_name"
}
puts "eco: $skew_cells delay cells for useful skew"

# -----------------------------------------------------------------------------
# Port register skew
# -----------------------------------------------------------------------------
# On engine-16 the stream output's skid registers came 76.2 ps before the
# mean at SS (sign-off port register skew, 12 of 809 over) once the first
# pass had split their leaf nets. A port register more than PORT_KEEP before
# the mean at SS takes delay cells on its clock pin, one a SKEW_STEP of the
# excess, rounded up. One that is late by as much is only reported, as no
# cell makes it earlier.
set port_cells     0
set late_registers 0
set early_groups   [dict create]
dict for { name offset } [port_register_offsets] {
  if { $offset > $port_keep } {
    puts [format "eco: port register %s %.1f ps after the mean" $name $offset]
    incr late_registers
  } elseif { $offset < -$port_keep } {
    set cells [expr { int(ceil((-$offset - $port_keep) / $skew_step)) }]
    set clk [[$block findInst $name] findITerm CLK]
    dict lappend early_groups [list [[$clk getNet] getName] $cells] "$name/CLK"
  }
}
dict for { key names } $early_groups {
  lassign $key net_name cells
  set pins [lmap name $names { get_pins $name }]
  dict set clock_split $net_name 1
  for { set k 0 } { $k < $cells } { incr k } {
    set name eco_port_skew_$port_cells
    insert_buffer -buffer_cell $skew_cell -load_pins $pins -buffer_name $name -net_name ${name}_net
    set new_net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    [$block findNet $new_net] setSigType CLOCK
    dict set clock_split $new_net 1
    if { $new_net ne $net_name } {
      dict set split_parents $new_net $net_name
    }
    incr port_cells
  }
  puts "eco: $cells delay cells ahead of [llength $names] port registers on $net_name"
}
puts "eco: $port_cells delay cells ahead of early port registers, $late_registers registers late"

if { [env_var_equals ECO_STEP probe] } {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -to [get_ports {s_axil_awready m_axis_tready}] -fields {slew cap fanout}
  report_checks -path_delay max -from [get_ports m_axis_tready] -fields {slew cap fanout}
  report_checks -path_delay max -through [get_pins u_sync_cfg_port.q\$_DFF_P_/QN] -path_group cfg_clk \
    -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay max -from [get_pins u_stream_out.remaining*/CLK] -fields {slew cap fanout}
  report_checks -path_delay max -from [get_pins u_stream_out.slots*/CLK] -fields {slew cap fanout}
  count_figures clock
  print_figures
  exit
}

# -----------------------------------------------------------------------------
# Hold buffers at setup misses
# -----------------------------------------------------------------------------
# engine-13's repair put 20 hold buffers between scan_in[13] and the gate
# flop u_sync_cfg_port.q while that flop was clocked 85 ps after the mean. On
# the gate flops' own line it came before the mean, and sign-off found the
# chain 37.4 ps over setup at SS in func and mbist (engine-16). On a path
# that misses setup at SS, hold buffers take the SLVT cell one at a time,
# nearest the endpoint first, until its setup slack reaches HOLD_SETUP_KEEP
# or its hold slack at the fast corner falls below HOLD_KEEP. Removing them
# instead stopped the incremental global route (GRT-0703).
set hold_keep       30
set hold_setup_keep 10
set hold_swapped    0
set hold_chains     {}
foreach path_end [violating_ends slow max $setup_target] {
  set names {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match hold* [$inst getName]] && [string match BUF*_ASAP7_75t_L [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  # Sign-off holds scan_en by case analysis, so scan enable pins are left
  set end_iterm [sta::sta_to_db_pin [$path_end pin]]
  if { $end_iterm ne "NULL" && $end_iterm ne "" && [[$end_iterm getMTerm] getName] eq "SE" } {
    continue
  }
  if { [llength $names] > 0 } {
    lappend hold_chains [list [$path_end pin] $names]
  }
}
# A search frees the path ends of the one before, so each slack is read at once
proc end_slack { pin side corner } {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner] 0]
  expr { $path_end eq "" ? 1e9 : [sta::time_sta_ui [$path_end slack]] }
}
foreach chain $hold_chains {
  lassign $chain end_pin names
  foreach name $names {
    if { [end_slack $end_pin max slow] >= $hold_setup_keep || [end_slack $end_pin min fast] < $hold_keep } {
      break
    }
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr hold_swapped
  }
  puts [format "eco: hold buffers before %s, setup %.1f ps at SS, hold %.1f ps at FF" \
          [get_full_name $end_pin] [end_slack $end_pin max slow] [end_slack $end_pin min fast]]
}
puts "eco: $hold_swapped hold buffers swapped to SLVT at setup misses"

# -----------------------------------------------------------------------------
# Vt swap at setup misses
# -----------------------------------------------------------------------------
# The m_axis_tvalid register lies between two half-period budgets (from
# m_axis_tready and to the m_axis_tvalid pin), 340 um from the pins, and
# useful skew has no room there (engine-15: -29.7 ps at its D pin, -2.4 ps at
# the pin, SS, flow extraction). Each LVT cell that drives a net of a path
# that misses setup at SS, its launching register included, takes the SLVT
# cell of the same footprint, in two rounds. The routes stay as they are.
# Hold buffers keep their Vt, as their delay is what they are there for.
proc swap_setup_vt { stage } {
  set swapped 0
  for { set round 0 } { $round < 2 } { incr round } {
    set swaps [dict create]
    foreach path_end [violating_ends slow max $::setup_target] {
      if { [sta::time_sta_ui [$path_end slack]] >= $::setup_target } {
        continue
      }
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        set inst [$iterm getInst]
        if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match hold* [$inst getName]] } {
          continue
        }
        if { [regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] } {
          dict set swaps [$inst getName] ${base}_ASAP7_75t_SL
        }
      }
    }
    if { [dict size $swaps] == 0 } {
      break
    }
    dict for { name cell } $swaps {
      if { [[ord::get_db] findMaster $cell] eq "NULL" } {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      incr swapped
    }
    puts "eco: Vt round $round $stage, [dict size $swaps] cells on setup misses"
  }
  return $swapped
}
set vt_swaps [swap_setup_vt "at the misses"]
puts "eco: $vt_swaps cells swapped to SLVT"

# -----------------------------------------------------------------------------
# Slews at loads (sixth pass)
# -----------------------------------------------------------------------------
# engine-24's sign-off left 48 slew pins at SS (0.32 ns) and two clock pins
# over 60 ps at TT, each found behind its net rather than at its driver:
# - a BUFx5 (place5843) driving a scan enable net of 51 loads, 37 of them
#   the earlier passes' slew buffers, at 288 ps on its own output and up to
#   362 ps at its loads;
# - two-pin nets of 170 to 250 um between the earlier passes' buffers along
#   the spine, routed on M2 or M4 (up to 0.513 ns from a BUFx12f whose own
#   output is at 11 ps);
# - a reduction clock net of 104 um, mostly on M2 and M3, whose far register
#   pins came at 82 ps at SS.
# The sixth pass (ECO_PASS=6) therefore cuts such a net's loads into groups
# under new buffers where its driver is over LOAD_SPLIT_SLEW and its loads
# LOAD_SPLIT_MIN or more; puts repeaters on the routed wire up to a load over
# REPEATER_SLEW, so that no segment is over REPEATER_SEGMENT; and gives a
# register's clock pin over CLOCK_PIN_SLEW at SS a small buffer of its own
# beside it (at the worst pin on engine-24 sign-off read 79.5 ps at TT against
# 60 ps, and the flow's extraction 82.0 ps at SS). It adds no other clock
# buffer. The earlier passes' long-wire buffers went on the guides of the net
# they split, halfway between its driver and the load, which on a net along
# the whole spine left 170 um to the next.
set load_split_min     8
set load_split_group   12
set load_split_slew    150
set repeater_segment   80000
set repeater_far       40000
set repeater_slew      310
set clock_pin_slew     62
set clock_pin_radius   10000
set clock_pin_buffer   BUFx4f_ASAP7_75t_SL
set load_buffer        BUFx12f_ASAP7_75t_L
set load_groups        0
set repeaters          0
set clock_pin_buffers  0

# Points every WIRE_STEP along a net's routed wire, on the centre line of
# each of its wire shapes (vias left out)
set wire_step 2000
proc wire_points { net } {
  set points {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        continue
      }
      set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
      if { $x1 - $x0 >= $y1 - $y0 } {
        set y [expr { ($y0 + $y1) / 2 }]
        for { set x $x0 } { $x <= $x1 } { incr x $::wire_step } {
          lappend points [list $x $y]
        }
      } else {
        set x [expr { ($x0 + $x1) / 2 }]
        for { set y $y0 } { $y <= $y1 } { incr y $::wire_step } {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

# The wire's points on the way from one pin to another: those whose distance
# to both, added, is within 10% of the least such sum, which leaves out the
# net's other branches. Each point carries its share of the way from the
# first pin. Points inside a macro are left out: the spine's wires run
# within a micron of the tiles' edges.
proc wire_way { net from_x from_y to_x to_y } {
  set candidates {}
  set least 1e18
  foreach point [wire_points $net] {
    lassign $point x y
    set a [expr { abs($x - $from_x) + abs($y - $from_y) }]
    set b [expr { abs($x - $to_x) + abs($y - $to_y) }]
    lappend candidates [list $x $y $a $b]
    set least [expr { min($least, $a + $b) }]
  }
  set way {}
  foreach candidate $candidates {
    lassign $candidate x y a b
    if { $a + $b <= 1.1 * $least && $a + $b > 0 && ![inside_macro $x $y 0] } {
      lappend way [list $x $y [expr { double($a) / ($a + $b) }]]
    }
  }
  return [list $least $way]
}

if { $eco_pass >= 6 } {
  # Every miss is read before the first edit
  set slew_names [lmap pin [slew_pins] { get_full_name $pin }]
  set split_nets [dict create]
  set far_nets   [dict create]
  set wire_pins  {}
  foreach name $slew_names {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    # A tile's input has no slew limit in its timing view, and sign-off
    # lists none; the flow's limit here reaches it
    if { [$iterm isOutputSignal] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"
         || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    set driver_slew [pin_slew $driver]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set near [expr { abs($driver_x - $load_x) + abs($driver_y - $load_y) < $repeater_far }]
    # A load near its driver that is over the limit is slowed by the net's
    # own wire and loads, which a repeater ahead of it cannot mend. On
    # engine-31 the 64 AOI21 loads of a BUFx10 within 23 um, and that
    # buffer's input on a 5-load net to 78 um, were left over 0.32 ns.
    if { $loads >= $load_split_min && ($driver_slew > $load_split_slew || $near) } {
      dict set split_nets [$net getName] $net
    } elseif { $near && [pin_slew $iterm] > $repeater_slew } {
      dict set far_nets [$net getName] $net
    } elseif { [pin_slew $iterm] > $repeater_slew } {
      lappend wire_pins $name
    }
  }
  set clock_pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]
           || [string match INV* [$master getName]] } {
        continue
      }
      if { [pin_slew $iterm] > $clock_pin_slew } {
        dict lappend clock_pins [$net getName] $iterm
      }
    }
  }
  puts "eco: loads behind their nets: [dict size $split_nets] nets to cut, [dict size $far_nets] nets with far\
    loads to move, [llength $wire_pins] pins behind long wires, [dict size $clock_pins] clock nets with pins over\
    $clock_pin_slew ps"

  # Far loads of a net whose near load is over the limit move to a buffer
  # beside the driver, which leaves the driver a short net
  set far_buffers 0
  dict for { net_name net } $far_nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { ![$iterm isOutputSignal] && abs($x - $driver_x) + abs($y - $driver_y) >= $repeater_far } {
        lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { [llength $far_pins] == 0 } {
      puts "eco: $net_name left, every load lies near its driver"
      continue
    }
    set name eco_far_$far_buffers
    insert_buffer -buffer_cell $load_buffer -load_pins $far_pins \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] -buffer_name $name \
      -net_name ${name}_net
    set new_net [[[sta::sta_to_db_pin [lindex $far_pins 0]] getNet] getName]
    dict set split_parents $new_net $net_name
    incr far_buffers
    puts "eco: $net_name's [llength $far_pins] far loads moved to $name"
  }

  # Loads cut into groups along the longer side of their box
  dict for { net_name net } $split_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr { int(ceil([llength $sorted] / double($load_split_group))) }]
    set size [expr { int(ceil([llength $sorted] / double($groups))) }]
    for { set g 0 } { $g < $groups } { incr g } {
      set group [lrange $sorted [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
      if { [llength $group] == 0 } {
        continue
      }
      set cx [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
      set cy [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
      set name eco_load_$load_groups
      set pins [lmap sink $group { get_pins [lindex $sink 0] }]
      insert_buffer -buffer_cell $load_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] -buffer_name $name -net_name ${name}_net
      set new_net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
      dict set split_parents $new_net $net_name
      incr load_groups
    }
    puts "eco: $net_name's [llength $sinks] loads cut into $groups groups"
  }
  # Repeaters along a long wire, from the load back towards the driver, each
  # segment at most REPEATER_SEGMENT of the way, at the wire's point nearest
  # to its share of the way and clear of the macros
  foreach name $wire_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set net_name [$net getName]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    if { abs($driver_x - $load_x) + abs($driver_y - $load_y) < $repeater_far } {
      puts "eco: $name left, its driver lies near"
      continue
    }
    lassign [wire_way $net $driver_x $driver_y $load_x $load_y] length way
    if { [llength $way] == 0 } {
      puts "eco: $name left, no point of its wire clear of the macros"
      continue
    }
    set count [expr { max(1, int(ceil($length / double($repeater_segment))) - 1) }]
    set load_pin [get_pins $name]
    set placed 0
    for { set k $count } { $k >= 1 } { incr k -1 } {
      set share [expr { double($k) / ($count + 1) }]
      set best {}; set best_error 1e18
      foreach point $way {
        set error [expr { abs([lindex $point 2] - $share) }]
        if { $error < $best_error } {
          set best_error $error; set best $point
        }
      }
      if { $best_error > 0.1 } {
        puts [format "eco: no repeater at %.2f of %s's way" $share $net_name]
        continue
      }
      lassign $best x y
      set buffer_name eco_repeater_$repeaters
      insert_buffer -buffer_cell $load_buffer -load_pins $load_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set new_net [[sta::sta_to_db_pin $load_pin] getNet]
      dict set split_parents [$new_net getName] $net_name
      # The next repeater goes in front of this one's input
      set new_inst [[$new_net getFirstOutput] getInst]
      set load_pin [get_pins "[$new_inst getName]/A"]
      incr repeaters
      incr placed
    }
    puts [format "eco: %s %.1f um from its driver on %s, %d repeaters" $name [expr { $length / 1000.0 }] \
            $net_name $placed]
  }

  # A copy of the net's driver beside each clock pin over the limit, on the
  # driver's own input, for it and the net's other sinks within
  # CLOCK_PIN_RADIUS of it. The copy keeps the sinks at their depth in the
  # tree. A buffer below the net, as before engine-33, put a level under
  # clock arrivals that the trim had already balanced: on engine-32 two of
  # them at tile 2's reduction gates (71.2 and 74.7 ps at SS) made their
  # registers the latest of the top, 616.7 ps (insertion limit 595 ps,
  # skew 114.2 ps), and cut the stagger spacing from the top to tile 0 to
  # 232.2 ps at FF. A driver that is not a buffer still gets a buffer below.
  dict for { net_name iterms } $clock_pins {
    set net [$block findNet $net_name]
    set taken [dict create]
    foreach iterm $iterms {
      if { [dict exists $taken $iterm] } {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set pin_ps [pin_slew $iterm]
      set group {}
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] || [dict exists $taken $other] } {
          continue
        }
        set master [[$other getInst] getMaster]
        if { [$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
          continue
        }
        lassign [$other getAvgXY] found x y
        if { abs($x - $px) + abs($y - $py) <= $clock_pin_radius } {
          lappend group $other
          dict set taken $other 1
        }
      }
      set cx [expr { round([tcl::mathop::+ {*}[lmap o $group { lindex [$o getAvgXY] 1 }]] / double([llength $group])) }]
      set cy [expr { round([tcl::mathop::+ {*}[lmap o $group { lindex [$o getAvgXY] 2 }]] / double([llength $group])) }]
      set pins [lmap o $group { get_pins "[[$o getInst] getName]/[[$o getMTerm] getName]" }]
      set name eco_clock_pin_$clock_pin_buffers
      set driver_inst [[$net getFirstOutput] getInst]
      set driver_in   [$driver_inst findITerm A]
      set driver_out  [$driver_inst findITerm Y]
      if { [string match BUF* [[$driver_inst getMaster] getName]] && $driver_in ne "NULL" && $driver_out ne "NULL"
           && [$driver_in getNet] ne "NULL" } {
        set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [$driver_in getNet]
        dict set clock_split [[$driver_in getNet] getName] 1
        set new_net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm Y] connect $new_net
        foreach o $group {
          $o disconnect
          $o connect $new_net
        }
      } else {
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pins \
          -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] -buffer_name $name -net_name ${name}_net
        set new_net [[lindex $group 0] getNet]
      }
      $new_net setSigType CLOCK
      dict set split_parents [$new_net getName] $net_name
      dict set clock_split [$new_net getName] 1
      dict set clock_split $net_name 1
      puts [format "eco: clock pins %s at up to %.1f ps get %s" [lmap o $group { [$o getInst] getName }] \
              $pin_ps $name]
      incr clock_pin_buffers
    }
  }
  puts "eco: $load_groups load groups, $far_buffers far load buffers, $repeaters repeaters,\
    $clock_pin_buffers clock pin buffers"
}

# Clock nets take no buffers
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that repair changes are estimated from Steiner trees, the others keep
# their extracted parasitics. The router's parasitics, which repair_timing
# selects on a routed design, rebuild every net from global routes that this
# database does not hold intact (RSZ-0074, RSZ-0075 on engine-11).
est::set_parasitics_src placement

# Slew misses
# Each net with a slew miss at its driver gets a buffer beside the driver.
# repair_design would also resize the existing drivers.
set slew_buffer  BUFx12f_ASAP7_75t_L
set slew_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  foreach pin [slew_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm isOutputSignal] && ![[$iterm getNet] isDoNotTouch]
         && ![string match eco_slew_* [[$iterm getInst] getName]] } {
      lappend drivers $pin
    }
  }
  if { [llength $drivers] == 0 } {
    break
  }
  puts "eco: slew round $round, [llength $drivers] drivers"
  foreach pin $drivers {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set name eco_slew_$slew_buffers
    set old_name [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $slew_buffer -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # The buffer's new net takes the guides of the net it was split from. On
    # engine-14 such a net (eco_slew_3, to m_axis_tready's input buffer) kept
    # the incremental global route's guides and was routed as a detour.
    set driver_net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$driver_net getITerms] {
      set inst [$iterm getInst]
      if { [string match ${name}* [$inst getName]] } {
        foreach side { A Y } {
          set side_net [[$inst findITerm $side] getNet]
          if { [$side_net getName] ne $old_name && [dict exists $original_guides $old_name] } {
            dict set split_parents [$side_net getName] $old_name
          }
        }
      }
    }
    incr slew_buffers
  }
}

set long_wire_buffers 0
# A miss at a load behind a long wire gets a buffer on the wire's own guides,
# at the guide nearest to halfway and clear of the macros. The net from that
# buffer to the load is routed in the guides of the net it was split from.
# The fourth pass leaves these misses (see the header).
foreach pin [expr { $eco_pass >= 4 ? {} : [slew_pins] }] {
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  set net_name [$net getName]
  if { [$iterm isOutputSignal] || [$net isDoNotTouch] || ![dict exists $original_guides $net_name] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set middle_x [expr { ($driver_x + $load_x) / 2 }]
  set middle_y [expr { ($driver_y + $load_y) / 2 }]
  set best_distance 1e18
  foreach entry [dict get $original_guides $net_name] {
    lassign $entry layer via_layer x_min y_min x_max y_max
    set x [expr { ($x_min + $x_max) / 2 }]
    set y [expr { ($y_min + $y_max) / 2 }]
    set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
    if { $distance < $best_distance && ![inside_macro $x $y] } {
      set best_distance $distance
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if { $best_distance == 1e18 } {
    continue
  }
  set name eco_slew_$slew_buffers
  insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location $location \
    -buffer_name $name -net_name ${name}_net
  dict set split_parents [[$iterm getNet] getName] $net_name
  incr slew_buffers
  incr long_wire_buffers
}
puts "eco: $slew_buffers slew buffers, $long_wire_buffers of them on long wires"

# The slew pass's cells and clock pin copies move arrivals after the first
# swaps. On engine-32's route the pass with the copies left -1.1 ps at 5
# ends on its own extraction, so the ends under the target are swapped again.
set late_swaps [swap_setup_vt "after the slew pass"]
incr vt_swaps $late_swaps
puts "eco: $late_swaps more cells swapped to SLVT after the slew pass"

# Margins
# Against sign-off on engine-11, the extraction here read setup 4 ps
# pessimistic and FF hold 2.4 ps optimistic.
set setup_margin [sta::time_ui_sta 5]
# The fourth pass adds no clock buffer, so that its hold repair is timed on
# extracted clocks, and takes 10 ps.
set hold_margin  [sta::time_ui_sta [expr { $eco_pass >= 4 ? 10 : 5 }]]

# Hold
# The resizer's hold repair is called below repair_timing, which would select
# the router's parasitics. Setup is not repaired here: on the base run its
# misses need about 50 ps on paths where new buffers, clones and pin swaps
# gained 1.3 ps, and the clones and buffers added long nets.
log_cmd rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 1

# Hold repair can stop with a few endpoints left (RSZ-0064). Each of them gets
# a buffer of its own in front of the pin.
set hold_buffer  BUFx2_ASAP7_75t_L
set hold_buffers 0
for { set round 0 } { $round < 4 } { incr round } {
  set names {}
  foreach corner $::env(CORNERS) {
    foreach path_end [violating_ends $corner min] {
      lappend names [get_full_name [$path_end pin]]
    }
  }
  set pins [get_pins -quiet [lsort -unique $names]]
  if { [llength $pins] == 0 } {
    break
  }
  puts "eco: hold round $round, [llength $pins] endpoints left"
  foreach pin $pins {
    set name eco_hold_$hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr hold_buffers
  }
}

foreach net $held_nets {
  $net setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Every existing cell is locked, so that legalization moves only new ones
set locked_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $original_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}

log_cmd detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------
# A net is rerouted where it gained or lost a pin, and every net of a new
# cell. An existing cell's other nets, its clock among them, keep their wires.
set changed_nets  [dict create]
set new_cells     0
set rewired_cells 0
set moved_cells   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set iterms [$inst getITerms]
  if { ![dict exists $original_cells $name] } {
    incr new_cells
    foreach iterm $iterms {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] $net
      }
    }
    continue
  }
  set old_signature [dict get $original_cells $name]
  set new_signature [cell_signature $inst]
  if { $old_signature eq $new_signature } {
    continue
  }
  if { [lrange $old_signature 0 2] ne [lrange $new_signature 0 2] } {
    incr moved_cells
  }
  incr rewired_cells
  foreach old_name [lindex $old_signature 3] new_name [lindex $new_signature 3] {
    if { $old_name eq $new_name } {
      continue
    }
    foreach net_name [list $old_name $new_name] {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets $net_name $net
      }
    }
  }
}

# Only the clock nets split above may change
set clock_nets 0
dict for { net_name net } $changed_nets {
  if { [$net getSigType] eq "CLOCK" && ![dict exists $clock_split $net_name] } {
    incr clock_nets
  }
}
puts "eco: $new_cells new cells, $rewired_cells existing cells rewired,\
  $moved_cells moved or resized, [dict size $changed_nets] nets to reroute, $clock_nets of them clock nets"
if { $moved_cells > 0 || $clock_nets > 0 } {
  error "eco: existing cells or clock nets were changed"
}

proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
# Wires that the router may meet off their pins' access points. The router
# computes every cell's access points afresh, and an untouched net whose old
# wire reaches a pin away from them stops it with DRT-1231 once a later
# iteration's worker takes the wire but not the point (engine-17 and
# engine-18, at scan enable pins of the stream input among the hold buffers
# by the west edge). A cell swapped to another Vt flavour has its nets
# rerouted, and with ECO_NEIGHBOUR_WIRES = 1 so has every existing cell whose
# outline touches a new cell's, in its row or the rows above and below.
# Clock nets keep their wires.
proc add_cell_nets { inst nets_name } {
  upvar 1 $nets_name nets
  set added 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
         || [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    incr added
  }
  return $added
}
set extra_nets [dict create]
set swapped_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original_masters $name] && [dict get $original_masters $name] ne [[$inst getMaster] getName] } {
    add_cell_nets $inst extra_nets
    incr swapped_cells
  }
}
set neighbour_cells 0
if { [env_var_equals ECO_NEIGHBOUR_WIRES 1] } {
  set bin   5000
  set bloat 100
  set bins  [dict create]
  set new_insts {}
  foreach inst [$block getInsts] {
    if { ![dict exists $original_cells [$inst getName]] } {
      lappend new_insts $inst
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]" $inst
  }
  set neighbours [dict create]
  foreach inst $new_insts {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $bloat }]; set x1 [expr { [$box xMax] + $bloat }]
    set y0 [expr { [$box yMin] - $bloat }]; set y1 [expr { [$box yMax] + $bloat }]
    for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
        if { ![dict exists $bins "$bx,$by"] } {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [$other getBBox]
          if { [$other_box xMin] <= $x1 && [$other_box xMax] >= $x0
               && [$other_box yMin] <= $y1 && [$other_box yMax] >= $y0 } {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  dict for { name other } $neighbours {
    add_cell_nets $other extra_nets
  }
  set neighbour_cells [dict size $neighbours]
}
# Each DRT-1231 of engine-17 to engine-21 was at a scan enable pin
# (engine-21, with the cells beside new ones rerouted, stopped at one of the
# stream output's). With ECO_SCAN_ENABLE_WIRES = 1 every net on a scan
# enable pin, the clock gates' tied ones included, is rerouted too: 185 nets,
# and engine-22's first route met no DRT-1231.
set scan_enable_nets 0
if { [env_var_equals ECO_SCAN_ENABLE_WIRES 1] } {
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if { $iterm eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
         && ![dict exists $extra_nets [$net getName]] } {
      dict set extra_nets [$net getName] $net
      incr scan_enable_nets
    }
  }
}
set extra_count 0
dict for { net_name net } $extra_nets {
  if { ![dict exists $changed_nets $net_name] } {
    incr extra_count
  }
}
puts "eco: $swapped_cells cells of another Vt, $neighbour_cells cells beside new ones and\
  $scan_enable_nets scan enable nets, $extra_count more nets rerouted"
destroy_wires [dict values $changed_nets]

log_cmd global_route -end_incremental

# The other nets lose their wires only now: destroyed ahead of the
# incremental global route, engine-20's 4,677 of them kept that route going
# for over an hour. They keep their original guides (below).
destroy_wires [dict values $extra_nets]

# Guides
# Every net that existed before, and every net split off a long wire, takes
# the original guides. A changed net also gets, from each new pin outside
# them, a bridge to the nearest guide on every layer from M1 up to that
# guide's layer and at least M3. Only the other new nets keep the guides of
# the incremental global route.
set tech [ord::get_db_tech]
set gcell 570

proc add_guide { net layer_level via_level box to_term } {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findRoutingLayer $layer_level] \
               [$tech findRoutingLayer $via_level] [odb::new_Rect {*}$box] 0]
  $guide setIsConnectedToTerm $to_term
}

set guide_sources $original_guides
dict for { net_name parent_name } $split_parents {
  set seen [dict create $net_name 1]
  while { [dict exists $split_parents $parent_name] && ![dict exists $seen $parent_name] } {
    dict set seen $parent_name 1
    set parent_name [dict get $split_parents $parent_name]
  }
  if { ![dict exists $original_guides $parent_name] } {
    error "eco: no original guides for $net_name (from $parent_name)"
  }
  dict set guide_sources $net_name [dict get $original_guides $parent_name]
}
dict for { net_name entries } $guide_sources {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $entries {
    lassign $entry layer via_layer x_min y_min x_max y_max congested jumper to_term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
                 [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  incr restored_nets
  if { ![dict exists $changed_nets $net_name] || [llength $entries] == 0 } {
    continue
  }

  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set best_distance 1e18
    foreach entry $entries {
      lassign $entry layer via_layer x_min y_min x_max y_max
      set near_x [expr { min(max($x, $x_min), $x_max) }]
      set near_y [expr { min(max($y, $y_min), $y_max) }]
      set distance [expr { abs($x - $near_x) + abs($y - $near_y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list [[$tech findLayer $layer] getRoutingLevel] $near_x $near_y]
      }
    }
    if { $best_distance == 0 } {
      continue
    }
    lassign $best top near_x near_y
    set top [expr { max($top, 3) }]
    set box [list [expr { min($x, $near_x) - $gcell }] [expr { min($y, $near_y) - $gcell }] \
                  [expr { max($x, $near_x) + $gcell }] [expr { max($y, $near_y) + $gcell }]]
    for { set level 1 } { $level <= $top } { incr level } {
      add_guide $net $level [expr { min($level + 1, $top) }] $box [expr { $level == 1 }]
    }
    incr bridges
  }
}

# A changed net with no guides to take (the gate flops' line, the cfg_clk
# delay cells, hold buffers) keeps the incremental global route's guides where
# its pins lie within SHORT_NET of each other. A longer one gets guides of its
# own: a corridor over its pins' bounding box on M4 to M7, and at each pin a
# stack from M1 to M4. On engine-14 the line's first hop (80 um) took the
# incremental guides and was routed at 67.6 fF and 18.2 kOhm (622 ps at SS).
set short_net  20000
set corridor   3000
set pin_margin 1500
set corridor_nets 0
dict for { net_name net } $changed_nets {
  if { [dict exists $guide_sources $net_name] || [$net isSpecial] } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list $x $y]
  }
  if { [llength $points] < 2 } {
    continue
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]; set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]; set y_max [tcl::mathfunc::max {*}$ys]
  if { $x_max - $x_min + $y_max - $y_min <= $short_net } {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set box [list [expr { $x_min - $corridor }] [expr { $y_min - $corridor }] \
             [expr { $x_max + $corridor }] [expr { $y_max + $corridor }]]
  for { set level 4 } { $level <= 7 } { incr level } {
    add_guide $net $level [expr { min($level + 1, 7) }] $box 0
  }
  foreach point $points {
    lassign $point x y
    set box [list [expr { $x - $pin_margin }] [expr { $y - $pin_margin }] \
               [expr { $x + $pin_margin }] [expr { $y + $pin_margin }]]
    for { set level 1 } { $level <= 4 } { incr level } {
      add_guide $net $level [expr { $level + 1 }] $box [expr { $level == 1 }]
    }
  }
  incr corridor_nets
}
puts "eco: $corridor_nets new nets over [expr { $short_net / 1000 }] um given corridor guides on M4 to M7"

set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "eco: original guides back on $restored_nets nets, $bridges bridges, $unguided nets without guides"
if { $unguided > 0 } {
  error "eco: nets without guides"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1

# DRT-1231 can still come. The nets of the pins that it names then lose
# their wires too (the remedy in 'signoff help closing'), and the route runs again with
# the next seed, up to three more times. engine-18 instead destroyed every
# signal wire at the first stop: that whole route stalled at 902 violations,
# 132 of them on the m_axis_tready buffer's net over u_tile2.
set seed [expr { [info exists ::env(OR_SEED)] ? $::env(OR_SEED) : 0 }]
for { set attempt 0 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3 } {
    write_db $::env(RESULTS_DIR)/5_4_eco_stopped.odb
    error $message
  }
  set nets {}
  foreach { line pin_name } $pins {
    set iterm [$block findITerm $pin_name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  incr seed
  set at [lsearch -exact $route_args -or_seed]
  if { $at >= 0 } {
    set route_args [lreplace $route_args $at [expr { $at + 1 }]]
  }
  lappend route_args -or_seed $seed
  puts "eco: DRT-1231 at [lmap { line pin_name } $pins { set pin_name }],\
    [llength $nets] nets rerouted, seed $seed"
  destroy_wires $nets
}

if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
set violations 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
check_antennas

# -----------------------------------------------------------------------------
# Fill and result
# -----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The patched database goes to the reroute session (engine_eco_reroute.tcl),
# which writes 5_route.odb: directly where this route ended clean, after a
# whole detailed route from the guides where it did not. engine-13's ECO
# ended with 186 violations in the spine, after a second route that DRT-1231
# started.
write_db $::env(RESULTS_DIR)/5_4_eco.odb
set marker [open $::env(RESULTS_DIR)/5_4_eco.violations w]
puts $marker $violations
close $marker

set after_spef $::env(RESULTS_DIR)/[expr { $eco_pass == 1 ? "5_4_eco_after.spef" : "5_4_eco_after${eco_pass}.spef" }]
extract_spef $after_spef
read_corners $after_spef
count_figures after

puts ""
print_figures
puts "eco: $new_cells cells added ($slew_buffers for slew, $hold_buffers extra for hold),\
  $violations router violations, [expr { [clock seconds] - $eco_start }] s"
