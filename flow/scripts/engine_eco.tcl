# =============================================================================
# engine_eco.tcl
# Post-route hold and slew ECO at the top, with setup reported
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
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
set before_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { [env_var_equals ECO_STEP extract] } {
  extract_spef $before_spef
  exit
}

proc violating_ends { corner side } {
  find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0
}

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

set figures [dict create]
read_corners $before_spef
count_figures before
print_figures

# -----------------------------------------------------------------------------
# Existing cells
# -----------------------------------------------------------------------------
remove_fillers

proc cell_signature { inst } {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr { $net eq "NULL" ? "-" : [$net getName] }
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [cell_signature $inst]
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
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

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
    insert_buffer -buffer_cell $slew_buffer -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr slew_buffers
  }
}

# A miss at a load behind a long wire gets a buffer on the wire's own guides,
# at the guide nearest to halfway and clear of the macros. The net from that
# buffer to the load is routed in the guides of the net it was split from.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { $x >= $x_min - 2000 && $x <= $x_max + 2000 && $y >= $y_min - 2000 && $y <= $y_max + 2000 } {
      return 1
    }
  }
  return 0
}

set split_parents [dict create]
foreach pin [slew_pins] {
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
}
puts "eco: $slew_buffers slew buffers, [dict size $split_parents] of them on long wires"

# Margins
# Against sign-off on engine-11, the extraction here read setup 4 ps
# pessimistic and FF hold 2.4 ps optimistic.
set setup_margin [sta::time_ui_sta 5]
set hold_margin  [sta::time_ui_sta 5]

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

set clock_nets 0
dict for { net_name net } $changed_nets {
  if { [$net getSigType] eq "CLOCK" } {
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
destroy_wires [dict values $changed_nets]

log_cmd global_route -end_incremental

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
  dict set guide_sources $net_name [dict get $original_guides $parent_name]
}

set restored_nets 0
set bridges       0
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

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net's wires are destroyed as well and the
# route is run once more.
utl::teeStringBegin
set failed [catch { log_cmd detailed_route {*}$route_args } message]
set route_log [utl::teeStringEnd]
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
    error $message
  }
  set nets {}
  foreach { line pin_name } $pins {
    set iterm [$block findITerm $pin_name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  puts "eco: DRT-1231, rerouting [llength $nets] more nets in their guides"
  destroy_wires $nets
  log_cmd detailed_route {*}$route_args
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

set after_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
extract_spef $after_spef
read_corners $after_spef
count_figures after

puts ""
print_figures
puts "eco: $new_cells cells added ($slew_buffers for slew, $hold_buffers extra for hold),\
  $violations router violations, [expr { [clock seconds] - $eco_start }] s"
