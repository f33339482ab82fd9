# =============================================================================
# tile_outline.tcl
# Tile outline sized from cell and macro area
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Area census
# -----------------------------------------------------------------------------
# Flip-flops are counted at the size of the SDFH flop that replaces them when
# scan is inserted after the floorplan.
proc master_area { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master $dbu]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive vt] } {
    set scan_master [$db findMaster SDF${edge}${drive}_${vt}]
    set scan_area [expr { $scan_area + [master_area $scan_master $dbu] - $area }]
    incr flops
  }
}

# -----------------------------------------------------------------------------
# Outline derivation
# -----------------------------------------------------------------------------
# Utilization is (cells + scan growth + taps + macros) over the core. The die
# is aspect_ratio wide for each unit of height, and the core sits inside it
# by margin_x and margin_y. Taps are one per 25 um of row plus two end caps.
set utilization  [expr { $::env(TILE_UTILIZATION) / 100.0 }]
set aspect_ratio $::env(TILE_ASPECT_RATIO)
set margin_x     0.864
set margin_y     1.08
set row_height   0.27
set width_step   0.432
set height_step  0.54
set tap_area     [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]

set tap_count 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set core_area [expr { ($cell_area + $scan_area + $tap_count * $tap_area + $macro_area) / $utilization }]
  set b [expr { 2.0 * $margin_x + 2.0 * $aspect_ratio * $margin_y }]
  set c [expr { 4.0 * $margin_x * $margin_y - $core_area }]
  set die_height [expr { ($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio) }]
  set die_width  [expr { $aspect_ratio * $die_height }]
  set rows       [expr { int(($die_height - 2.0 * $margin_y) / $row_height) }]
  set tap_count  [expr { $rows * (2 + int(($die_width - 2.0 * $margin_x) / 25.0)) }]
}

set die_width  [expr { ceil($die_width / $width_step) * $width_step }]
set die_height [expr { ceil($die_height / $height_step) * $height_step }]

# The outline was fixed at RTL freeze, and the derivation above is only
# reported beside it. After the macro hold change the derived die came out
# one width step narrower (161.568 um), under the outline goal, and the
# engine's outline, which follows the tile's, with it.
if { [info exists ::env(TILE_OUTLINE)] && $::env(TILE_OUTLINE) ne "" } {
  puts "tile outline: derived die [format %.3f $die_width] x [format %.3f $die_height] um, fixed $::env(TILE_OUTLINE)"
  lassign $::env(TILE_OUTLINE) die_width die_height
}
set core_area  [expr { ($die_width - 2.0 * $margin_x) * ($die_height - 2.0 * $margin_y) }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

puts "tile outline: cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_area] um2 ($flops flops),\
      taps about $tap_count ([format %.1f [expr { $tap_count * $tap_area }]] um2), macros [format %.1f $macro_area] um2"
puts "tile outline: die [format %.3f $die_width] x [format %.3f $die_height] um\
      (ratio [format %.3f [expr { $die_width / $die_height }]]), core $::env(CORE_AREA)"
puts "tile outline: planned utilization [format %.1f [expr { 100.0 * ($cell_area + $scan_area + $tap_count * $tap_area + $macro_area) / $core_area }]]%"
