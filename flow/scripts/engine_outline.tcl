# =============================================================================
# engine_outline.tcl
# Engine outline sized from the tile array and strips
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tile size
# -----------------------------------------------------------------------------
set tile_master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sge_tile" } {
    set tile_master [$inst getMaster]
    break
  }
}
if { $tile_master eq "" } {
  utl::error FLW 970 "engine outline: no sge_tile instance"
}
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# -----------------------------------------------------------------------------
# Outline derivation
# -----------------------------------------------------------------------------
# Width: west strip, two tiles, the channel between them, east strip and the
# core margins. Height follows from the aspect ratio. The tiles sit against the
# core's south and north edges with the spine of one channel between them, so
# whatever height is left over goes to the core margins.
set aspect_ratio $::env(ENGINE_ASPECT_RATIO)
set west_strip   $::env(ENGINE_WEST_STRIP)
set east_strip   $::env(ENGINE_EAST_STRIP)
set channel      $::env(ENGINE_CHANNEL)
set margin_x     0.864
set width_step   0.432
set height_step  0.54

set die_width  [expr { 2.0 * $margin_x + $west_strip + 2.0 * $tile_width + $channel + $east_strip }]
set die_width  [expr { ceil($die_width / $width_step) * $width_step }]
set die_height [expr { ceil($die_width / $aspect_ratio / $height_step) * $height_step }]
set margin_y   [expr { ($die_height - 2.0 * $tile_height - $channel) / 2.0 }]
set margin_y   [expr { floor($margin_y / 0.27) * 0.27 }]
if { $margin_y < 1.08 } {
  utl::error FLW 971 "engine outline: [format %.3f $die_height] um leaves no core margin around two tiles"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

puts "engine outline: tile [format %.3f $tile_width] x [format %.3f $tile_height] um,\
      strips $west_strip and $east_strip um, channel $channel um"
puts "engine outline: die [format %.3f $die_width] x [format %.3f $die_height] um\
      (ratio [format %.3f [expr { $die_width / $die_height }]]), core $::env(CORE_AREA)"
