# =============================================================================
# engine_post_global_place.tcl
# The engine's hook after global placement
# =============================================================================
# Registers that engine_pre_global_place.tcl held beside their ports go back
# to PLACED, for detailed placement to legalize; the SRAM wrappers' failure
# flags move beside their compare trees; then the scan stitch and port
# buffers of post_global_place.tcl, which the tile uses as it is.

if { [info exists ::engine_pin_registers] } {
  foreach name $::engine_pin_registers {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  }
  puts "post global place: [llength $::engine_pin_registers] registers beside their ports released"
}
# -----------------------------------------------------------------------------
# SRAM wrappers' failure flags beside their macros
# -----------------------------------------------------------------------------
# A top-level SRAM wrapper compares its macro's read data with the BIST's
# expected bit and registers the result in its bist_fail flop. The placer
# drew that flop to its one load, the BIST in the west strip, while its
# compare tree stands at the macro: on engine-27 the output buffer's flag
# sat at x = 33 um and its compare tree at x = 389 um, 370 um apart, so the
# path crossed the die twice (BIST, compare, flag) and missed setup by
# 59.7 ps at SS with 0.33 ns of wire back to the flag. Each flag now goes
# where its D input's driver stands, for detailed placement to legalize, so
# that only the registered flag crosses the die.
set block [ord::get_db_block]
set moved_flags 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || [string match u_tile* [$macro getName]] } {
    continue
  }
  set prefix [regsub {\.u_macro$} [$macro getName] {}]
  foreach inst [$block getInsts] {
    if { ![string match "${prefix}.bist_fail*" [$inst getName]] || ![[$inst getMaster] isSequential] } {
      continue
    }
    # Up through the placer's repeaters, each with the flag's path as its
    # only load, to the compare tree's last gate. The repeaters, laid along
    # the way to the flag's old place, are removed, and the flag takes the
    # gate's net.
    set d_term [$inst findITerm D]
    set d_net  [$d_term getNet]
    set chain  {}
    for { set depth 0 } { $depth < 40 } { incr depth } {
      set driver [expr { $d_net eq "NULL" ? "NULL" : [$d_net getFirstOutput] }]
      if { $driver eq "NULL" } {
        utl::error FLW 994 "post global place: [$inst getName] has no driven D input"
      }
      set loads [llength [lsearch -all -inline -not [lmap iterm [$d_net getITerms] { $iterm isOutputSignal }] 1]]
      if { ![string match BUF* [[[$driver getInst] getMaster] getName]] || $loads != 1 } {
        break
      }
      lappend chain [$driver getInst]
      set d_net [[[$driver getInst] findITerm A] getNet]
    }
    if { [llength $chain] > 0 } {
      set old_net [$d_term getNet]
      $d_term disconnect
      $d_term connect $d_net
      foreach buffer $chain {
        set out_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if { [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0 } {
          odb::dbNet_destroy $out_net
        }
      }
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "post global place: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %s, %d repeaters removed" \
            [$inst getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [[$driver getInst] getName] [llength $chain]]
    incr moved_flags
  }
}
puts "post global place: $moved_flags SRAM failure flags beside their compare trees"

source flow/scripts/post_global_place.tcl
