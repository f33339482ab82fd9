# =============================================================================
# tile_floorplan.tcl
# Tile scan swap, macro placement and pin placement
# =============================================================================

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
if { ![file exists $::env(SCAN_SWAP_TCL)] } {
  utl::error FLW 950 "tile floorplan: scan swap script $::env(SCAN_SWAP_TCL) is missing"
}
source $::env(SCAN_SWAP_TCL)

# -----------------------------------------------------------------------------
# Core geometry
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set die_y1  [ord::dbu_to_microns [$die yMax]]

# Macro pins sit 0.06 um above a multiple of 0.048 um, so macros are placed
# on 0.048 um in y to put their M4 pins on the routing tracks.
proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}
proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc macro_by_name { block pattern } {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] isBlock] && [regexp $pattern $name] } {
      return $inst
    }
  }
  utl::error FLW 951 "tile floorplan: no macro matches $pattern"
}

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc put_macro { inst x y orientation } {
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "tile floorplan: %-48s %-18s %8.3f %8.3f %s" [$inst getName] \
          [[$inst getMaster] getName] $x $y $orientation]
}

# -----------------------------------------------------------------------------
# Walker macros
# -----------------------------------------------------------------------------
# Every fakeram has its pins on its west edge (M4). The even nonzero macro and
# the pointer macro sit against the west core edge mirrored (MY) so their pins
# face east, and the odd nonzero macro faces them unmirrored across the
# walker's channel.
set pointer_ram  [macro_by_name $block {u_walker.*u_pointer_ram}]
set nonzero_even [macro_by_name $block {u_walker.*u_nonzero_even}]
set nonzero_odd  [macro_by_name $block {u_walker.*u_nonzero_odd}]

set walker_channel 20.0

put_macro $nonzero_even $core_x0 [snap_up $core_y0 0.048] MY
put_macro $pointer_ram  $core_x0 [snap_down [expr { $core_y1 - [macro_height $pointer_ram] }] 0.048] MY

set odd_x [expr { $core_x0 + [macro_width $nonzero_even] + $walker_channel }]
put_macro $nonzero_odd $odd_x [snap_up $core_y0 0.048] R0

# -----------------------------------------------------------------------------
# Bank regfiles
# -----------------------------------------------------------------------------
# Banks go in face-to-face pairs, a mirrored bank with its pins east and a
# plain one with its pins west, the pair's adders in the channel between them.
# Pairs abut back to back against the east core edge in two rows. The channel
# leaves 14 um of row after the row halo on both sides, or its rows get no tap.
set banks {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  lappend banks [macro_by_name $block "g_bank\\\[$bank\\\]\\.u_bank.*u_ram"]
}

set bank_width   [macro_width [lindex $banks 0]]
set bank_height  [macro_height [lindex $banks 0]]
set pair_channel [snap_up [expr { 14.0 + 2.0 * $::env(MACRO_ROWS_HALO_X) }] 0.054]
set pair_width   [expr { 2.0 * $bank_width + $pair_channel }]
set row_gap      15.0
set banks_x0     [expr { $core_x1 - 2.0 * $pair_width }]

for { set bank 0 } { $bank < 8 } { incr bank } {
  set row  [expr { $bank / 4 }]
  set pair [expr { ($bank / 2) % 2 }]
  set side [expr { $bank % 2 }]
  set x [expr { $banks_x0 + $pair * $pair_width + $side * ($bank_width + $pair_channel) }]
  set y [expr { $core_y0 + $row * ($bank_height + $row_gap) }]
  if { $side == 0 } {
    put_macro [lindex $banks $bank] $x [snap_up $y 0.048] MY
  } else {
    if { $pair == 1 } {
      set x [expr { $core_x1 - $bank_width }]
    }
    put_macro [lindex $banks $bank] [snap_down $x 0.054] [snap_up $y 0.048] R0
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin is on the north edge, which faces the spine. Broadcast pins lie
# over the walker, drain pins over the banks, the clock at the middle, and
# control, BIST and scan pins between them. Pins use M5 tracks, every tenth.
set pin_layer  M5
set pin_pitch  0.48
set pin_size   [list 0.024 0.24]
set track_x0   0.012
set track_step 0.048

proc bus_bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_pin_row { names x_start } {
  upvar pin_layer layer pin_pitch pitch pin_size size track_x0 x0 track_step step die_y1 y
  set x $x_start
  foreach name $names {
    set track_x [expr { $x0 + round(($x - $x0) / $step) * $step }]
    place_pin -pin_name $name -layer $layer -location [list $track_x $y] \
      -pin_size $size -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  return $x
}

set broadcast_pins [concat bcast_valid [bus_bits $block {bcast_data*}] bcast_credit]
set control_pins   [concat rst cmd_valid [bus_bits $block {cmd_op*}] status_done status_ready]
set test_pins      [concat scan_en [bus_bits $block {scan_in*}] [bus_bits $block {scan_out*}] \
                      mbist_start mbist_done mbist_fail [bus_bits $block {mbist_macro*}] \
                      [bus_bits $block {mbist_element*}] [bus_bits $block {mbist_address*}]]
set drain_pins     [concat drain_credit drain_valid [bus_bits $block {drain_data*}]]

set middle [expr { $die_x1 / 2.0 }]
place_pin_row clk $middle

set broadcast_x [expr { $core_x0 + [macro_width $pointer_ram] + 4.0 }]
place_pin_row $broadcast_pins $broadcast_x

set control_x [expr { $middle - 2.0 - [llength $control_pins] * $pin_pitch }]
place_pin_row $control_pins $control_x

place_pin_row $test_pins [expr { $middle + 2.0 }]

set drain_x [expr { $core_x1 - 4.0 - [llength $drain_pins] * $pin_pitch }]
place_pin_row $drain_pins $drain_x

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
       && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 952 "tile floorplan: pins without a place: $unplaced"
}
