# =============================================================================
# engine_post_global_place.tcl
# The engine's hook after global placement
# =============================================================================
# Registers that engine_pre_global_place.tcl held beside their ports go back
# to PLACED, for detailed placement to legalize; then the scan stitch and
# port buffers of post_global_place.tcl, which the tile uses as it is.

if { [info exists ::engine_pin_registers] } {
  foreach name $::engine_pin_registers {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  }
  puts "post global place: [llength $::engine_pin_registers] registers beside their ports released"
}
source flow/scripts/post_global_place.tcl
