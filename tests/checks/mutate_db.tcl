# =============================================================================
# mutate_db.tcl
# Write a database with one planted floorplan or scan fault
# =============================================================================

read_db $::env(MUTATION_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc first_macro { block } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] eq "NULL" } {
      return $inst
    }
  }
  error "no macro in the database"
}

switch $::env(MUTATION) {
  chain_break {
    # The first flop of chain 5 loses its scan input.
    set net [[$block findBTerm "scan_in\[5\]"] getNet]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] in {SI D} } {
        $iterm disconnect
        puts "mutation: [[$iterm getInst] getName] disconnected from scan_in\[5\]"
      }
    }
  }

  pin_edge {
    # clk moves to the middle of the south edge.
    set die   [$block getDieArea]
    set bterm [$block findBTerm clk]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set depth [$box getDY]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr { $x + $width }] [expr { [$die yMin] + $depth }]
    $bpin setPlacementStatus PLACED
    puts "mutation: clk moved to the south edge"
  }

  macro_orient {
    set macro [first_macro $block]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setPlacementStatus FIRM
    puts "mutation: [$macro getName] turned to R90"
  }

  macro_flip {
    # Mirrored about its vertical axis, the macro turns its pins away.
    set macro [first_macro $block]
    set x [[$macro getBBox] xMin]
    set y [[$macro getBBox] yMin]
    set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
    $macro setPlacementStatus PLACED
    $macro setOrient $flipped
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    puts "mutation: [$macro getName] mirrored to $flipped"
  }

  keepout {
    # A tap cell moves against the macro's east edge, inside its keep-out.
    set macro [first_macro $block]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if { [$inst getSourceType] eq "DIST" } {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus $status
        puts "mutation: [$inst getName] moved into the keep-out of [$macro getName]"
        break
      }
    }
  }

  utilization {
    # Two points of decap cells on the netlist's side of the count
    set core   [$block getCoreArea]
    set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
    set area   [expr { double([$master getWidth]) * [$master getHeight] }]
    set count  [expr { int(ceil(0.02 * [$core dx] * double([$core dy]) / $area)) }]
    for { set i 0 } { $i < $count } { incr i } {
      odb::dbInst_create $block $master "mutation_decap_$i"
    }
    puts "mutation: $count decap cells added"
  }

  aspect {
    # The outline widens by 5%.
    set die [$block getDieArea]
    set wider [expr { [$die xMax] + [$die dx] / 20 }]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
    puts "mutation: outline widened to [expr { double($wider - [$die xMin]) / $units }] um"
  }

  channel {
    # The south-east tile moves 5 um east, widening the south channel.
    set tile [$block findInst u_tile3]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr { $x + 5 * $units }] $y
    puts "mutation: u_tile3 moved 5 um east"
  }

  tile_orient {
    set tile [$block findInst u_tile1]
    set x [[$tile getBBox] xMin]
    set y [[$tile getBBox] yMin]
    $tile setPlacementStatus PLACED
    $tile setOrient R0
    $tile setLocation $x $y
    puts "mutation: u_tile1 turned to R0"
  }

  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_db $::env(MUTATION_OUT)
