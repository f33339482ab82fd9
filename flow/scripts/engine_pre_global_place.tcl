# =============================================================================
# engine_pre_global_place.tcl
# Registers held beside a port during global placement
# =============================================================================
# ENGINE_PIN_REGISTERS is a list of PORT:PATTERN entries. The registers that
# match PATTERN are put on free sites in the rows nearest to PORT's pin, on
# the core's side of it, and set FIRM for the global placement, so that the
# placer draws their logic to them; post_global_place.tcl sets them PLACED
# again, and detailed placement legalizes them with the rest.
#
# The stream output's beat count, slot count and m_axis_tvalid register sat
# in the west strip and at x = 90 um on engine-13, beside the output buffer
# that they read, while m_axis_tready and m_axis_tvalid are pins on the east
# edge 340 to 410 um away with half a period each (sign-off setup -101.7 ps
# from m_axis_tready, engine-13).
#
# It ran first as a trial from the command line on engine-15's floorplan,
# with m_axis_tready and the stream output's m_axis_tvalid, remaining*,
# slots*, read_valid and done registers: 16 registers were held, and global
# routing after the clock tree then stopped on congestion (GRT-0232) at the
# spine's east end with a 12% track reserve (runs/engine-15.rst). The
# flow's config holds the counters that read m_axis_tready (config.mk,
# Placement), on the designed distribution with a 5% reserve.

set ::engine_pin_registers {}
if { ![env_var_exists_and_non_empty ENGINE_PIN_REGISTERS] } {
  return
}

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Cells already fixed (taps, macros) and the ones put here, per row
proc overlaps_fixed { row_box x width } {
  foreach box $::pin_register_taken {
    lassign $box x_min y_min x_max y_max
    if { $y_min < [$row_box yMax] && $y_max > [$row_box yMin] && $x < $x_max && $x + $width > $x_min } {
      return 1
    }
  }
  return 0
}

set ::pin_register_taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::pin_register_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows [$block getRows]
foreach entry $::env(ENGINE_PIN_REGISTERS) {
  lassign [split $entry :] port pattern
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 970 "pre global place: no port $port"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set insts {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend insts $inst
    }
  }
  if { [llength $insts] == 0 } {
    utl::error FLW 971 "pre global place: no register matches $pattern"
  }
  # Row segments by their distance from the pin, across and along: the
  # strips and the spine break a row at one height into segments, and the
  # segment at the pin's end of the row comes first (engine-30 ordered by
  # height alone and held the counters in the west strip's segment, about
  # 400 um from m_axis_tready)
  set row_order [lsort -real -index 0 [lmap row $rows {
    set box [$row getBBox]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y) }]
    set dx [expr { max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax]) }]
    list [expr { $dx + $dy }] $row
  }]]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach item $row_order {
      set row [lindex $item 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      # From the pin's side of the row towards the core's middle
      set toward_west [expr { $pin_x > ([$core xMin] + [$core xMax]) / 2 }]
      set start [expr { $toward_west ? [$box xMax] - $width - 2 * $site : [$box xMin] + 2 * $site }]
      set start [expr { [$box xMin] + (($start - [$box xMin]) / $site) * $site }]
      for { set k 0 } { $k < 2000 } { incr k } {
        set x [expr { $toward_west ? $start - $k * $site : $start + $k * $site }]
        if { $x < [$box xMin] || $x + $width > [$box xMax] } {
          break
        }
        if { ![overlaps_fixed $box $x $width] } {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::pin_register_taken [list $x [$box yMin] [expr { $x + $width }] [$box yMax]]
          set placed 1
          break
        }
      }
      if { $placed } {
        break
      }
    }
    if { !$placed } {
      utl::error FLW 972 "pre global place: no free site for [$inst getName] near $port"
    }
    lappend ::engine_pin_registers [$inst getName]
  }
  puts "pre global place: [llength $insts] registers of $pattern held beside $port"
}
