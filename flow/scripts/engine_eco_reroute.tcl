# =============================================================================
# engine_eco_reroute.tcl
# The ECO's database to 5_route.odb, with a whole detailed route where the
# ECO's own route left violations
# =============================================================================
# On engine-13 the ECO's route of its 1,084 changed nets ended with 186
# violations in the spine. A detailed route of every net from the guides on
# that database (fillers removed, the ECO's cells in place) ended with none
# at its first pass, in about ten minutes. Its timing was not signed off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]

set marker $::env(RESULTS_DIR)/5_4_eco.violations
if { ![file exists $marker] } {
  error "eco reroute: $marker is missing"
}
set file [open $marker]
set violations [string trim [read $file]]
close $file

# Router violations that the route and the ECO both left: the nets named in
# them lose their wires and are routed again with the violation's layer and
# the one above it blocked around the marker. On the release build after
# the macro hold change, the router and the ECO both left one short on M6
# between a hold buffer's net and u_tile2's obstruction, where the net
# dropped from M7 over the tile's corner into the 0.86 um that the tile's M6
# obstruction leaves free at its edge, and a whole detailed route of every
# net (21 minutes, 64 iterations) left it too.
proc blocked_reroute { drc_report route_args out_report } {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set report [open $drc_report]
  set text [read $report]
  close $report
  set nets [dict create]
  set obstructions {}
  set margin [ord::microns_to_dbu 1.5]
  foreach { all sources x1 y1 x2 y2 layer_name } [regexp -all -inline -line \
      {srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach { token name } [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets $name $net
      }
    }
    set layer [$tech findLayer $layer_name]
    set above [$tech findRoutingLayer [expr { [$layer getRoutingLevel] + 1 }]]
    foreach blocked [list $layer $above] {
      if { $blocked eq "NULL" } {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block $blocked \
        [expr { [ord::microns_to_dbu $x1] - $margin }] [expr { [ord::microns_to_dbu $y1] - $margin }] \
        [expr { [ord::microns_to_dbu $x2] + $margin }] [expr { [ord::microns_to_dbu $y2] + $margin }]]
    }
  }
  if { [dict size $nets] == 0 } {
    return -1
  }
  dict for { name net } $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco reroute: $name routed again around its violation"
  }
  log_cmd detailed_route {*}$route_args -output_drc $out_report -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left 0
  if { [file exists $out_report] } {
    set report [open $out_report]
    set left [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  return $left
}

if { $violations > 0 } {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/5_5_eco_reroute_drc.rpt
  remove_fillers
  set left [blocked_reroute $::env(REPORTS_DIR)/5_4_eco_drc.rpt $route_args $drc_report]
  if { $left != 0 } {
    puts "eco reroute: $left violations left around the blocked markers, routing every net again"
    log_cmd detailed_route {*}$route_args -output_drc $drc_report -verbose 1
    set left 0
    if { [file exists $drc_report] } {
      set report [open $drc_report]
      set left [regexp -all -line {^violation type} [read $report]]
      close $report
    }
  }
  if { ![design_is_routed] || $left > 0 } {
    error "eco reroute: $left router violations left, see $drc_report"
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
# Routed length of the ECO's nets. A net next to an ECO cell whose wire is
# over twice its pins' half-perimeter and 40 um longer stops the stage:
# engine-14's gate clock line and a slew buffer's net were routed as
# detours of several times their length and were only found at sign-off.
proc wire_length { wire } {
  set total 0
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { ![$box isVia] } {
        set total [expr { $total + max([$box getDX], [$box getDY]) }]
      }
    }
  }
  return $total
}

set detours 0
set checked 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set eco 0
  foreach iterm [$net getITerms] {
    if { [string match eco_* [[$iterm getInst] getName]] } {
      set eco 1
      break
    }
  }
  if { !$eco } {
    continue
  }
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x; lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x; lappend ys $y
  }
  set hpwl [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set length [wire_length [$net getWire]]
  incr checked
  if { $length > 2 * $hpwl + 40000 } {
    puts [format "eco reroute: detour on %s, %.1f um routed for %.1f um of pins" [$net getName] \
            [expr { $length / 1000.0 }] [expr { $hpwl / 1000.0 }]]
    incr detours
  }
}
puts "eco reroute: $checked nets of the ECO's cells checked, $detours detours"
if { $detours > 0 } {
  error "eco reroute: $detours of the ECO's nets were routed as detours"
}

# ECO_REROUTE_OUT names the result: 5_4_eco_pass1.odb and 5_4_eco_pass2.odb
# after the first two passes, which the next pass reads, and 5_route.odb
# after the last
set out [expr { [info exists ::env(ECO_REROUTE_OUT)] ? $::env(ECO_REROUTE_OUT) : "5_route.odb" }]
write_db $::env(RESULTS_DIR)/$out
