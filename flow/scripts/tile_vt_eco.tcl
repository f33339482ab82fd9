# =============================================================================
# tile_vt_eco.tcl
# Post-route Vt swaps at the tile's near-critical setup ends
# =============================================================================
# tile-16, hardened again after the macro hold change, missed setup at
# sign-off by 0.8 fs at SS (u_walker.off[0] to u_walker.entry[234]), where
# tile-15 had kept +3.0 ps. The tile's repair stops at the flow's estimates,
# and the routed extraction reads a few ps worse. Cells on paths under
# TILE_VT_TARGET at SS take the SLVT cell of the same footprint, so the
# routing stays as it is.
#
# Three sessions (TILE_VT_STEP). extract: the routed extraction alone.
# measure: the swaps on that extraction and their list. apply: the listed
# swaps on the router's database, written as 5_5_vt.odb. No session that
# extracted writes the database (see engine_clock_trim.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set vt_step    [expr { [info exists ::env(TILE_VT_STEP)] ? $::env(TILE_VT_STEP) : "" }]
set spef       $::env(RESULTS_DIR)/5_5_vt.spef
set swaps_file $::env(RESULTS_DIR)/5_5_vt_swaps.txt
if { $vt_step ni {extract measure apply} } {
  error "tile vt: TILE_VT_STEP must be extract, measure or apply"
}
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------
if { $vt_step eq "apply" } {
  if { ![file exists $swaps_file] } {
    error "tile vt: $swaps_file is missing"
  }
  set file    [open $swaps_file]
  set applied 0
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] eq "" || [string match #* $line] } {
      continue
    }
    lassign $line name target
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $target]
    if { $inst eq "NULL" || $master eq "NULL" } {
      error "tile vt: cannot swap $name to $target"
    }
    $inst swapMaster $master
    incr applied
  }
  close $file
  puts "tile vt: $applied swaps applied"
  write_db $::env(RESULTS_DIR)/5_5_vt.odb
  exit
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
if { $vt_step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
set target $::env(TILE_VT_TARGET)

proc ends_under { corner side below } {
  find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $below
}

proc worst { corner side } {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

puts [format "tile vt: before, setup %.1f ps at SS, hold %.1f ps at FF" [worst slow max] [worst fast min]]

# Hold buffers keep their Vt, as their delay is what they are there for.
# Registers and every cell of a port's cone keep theirs too, and so do the
# cells that load a net of such a cone, so that the tile's timing views,
# which the engine's tree was balanced and repaired on, stay as they are.
set port_cells [dict create]
set port_nets  [dict create]
set forward    {}
set backward   {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} } {
    continue
  }
  dict set port_nets [$net getName] $net
  if { [$bterm getIoType] eq "INPUT" } {
    lappend forward $net
  } else {
    lappend backward $net
  }
}

# Input cones, up to the registers
set visited [dict create]
while { [llength $forward] > 0 } {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [dict exists $visited [$inst getName]] } {
      continue
    }
    dict set visited [$inst getName] 1
    dict set port_cells [$inst getName] 1
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if { [$output isOutputSignal] && $next ne "NULL" && ![dict exists $port_nets [$next getName]] } {
        dict set port_nets [$next getName] $next
        lappend forward $next
      }
    }
  }
}

# Output cones, back to the registers
set visited [dict create]
while { [llength $backward] > 0 } {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [dict exists $visited [$inst getName]] } {
    continue
  }
  dict set visited [$inst getName] 1
  dict set port_cells [$inst getName] 1
  if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach input [$inst getITerms] {
    set next [$input getNet]
    if { [$input isInputSignal] && $next ne "NULL" && [$next getSigType] ni {CLOCK POWER GROUND} } {
      dict set port_nets [$next getName] $next
      lappend backward $next
    }
  }
}

set port_loads [dict create]
dict for { name net } $port_nets {
  foreach load [$net getITerms] {
    dict set port_loads [[$load getInst] getName] 1
  }
}
puts "tile vt: [dict size $port_cells] cells and [dict size $port_nets] nets on the ports' paths,\
  [dict size $port_loads] cells on those nets kept"

set swaps {}
for { set round 0 } { $round < 3 } { incr round } {
  set cells [dict create]
  foreach path_end [ends_under slow max $target] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] } {
        continue
      }
      set net  [$iterm getNet]
      set inst [$iterm getInst]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match hold* [$inst getName]]
           || [[$inst getMaster] isSequential] || [dict exists $port_cells [$inst getName]]
           || [dict exists $port_loads [$inst getName]] } {
        continue
      }
      if { [regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]
           && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL" } {
        dict set cells [$inst getName] ${base}_ASAP7_75t_SL
      }
    }
  }
  if { [dict size $cells] == 0 } {
    break
  }
  dict for { name cell } $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    lappend swaps [list $name $cell]
  }
  puts [format "tile vt: round %d, %d cells, setup %.1f ps at SS, hold %.1f ps at FF" $round [dict size $cells] \
          [worst slow max] [worst fast min]]
}
puts "tile vt: [llength $swaps] cells swapped to SLVT"

# Slews over the limit on the routed extraction: each driver of such a pin
# takes SLVT too, on the ports' paths as well, since the views are written
# after this stage. A tile on the frozen outline (the probe after tile-16)
# read 11 scan enable pins of the walker at 0.328 ns at SS at sign-off
# (limit 0.32 ns), with no post-route repair of its own.
proc slew_drivers { } {
  set drivers [dict create]
  with_output_to_variable report "report_check_types -max_slew -violators -scenes slow"
  foreach { line name } [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if { [regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]
         && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL" } {
      dict set drivers [$inst getName] ${base}_ASAP7_75t_SL
    }
  }
  return $drivers
}
# The limit is held 10% inside the kit's 320 ps in this session, which
# never writes the database, since sign-off read that probe a few percent
# above the flow's extraction.
set_max_transition 290 [current_design]
set slew_swaps 0
for { set round 0 } { $round < 2 } { incr round } {
  set drivers [slew_drivers]
  if { [dict size $drivers] == 0 } {
    break
  }
  dict for { name cell } $drivers {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    lappend swaps [list $name $cell]
    incr slew_swaps
  }
  puts "tile vt: slew round $round, [dict size $drivers] drivers swapped to SLVT"
}
with_output_to_variable report "report_check_types -max_slew -violators -scenes slow"
puts "tile vt: $slew_swaps drivers swapped for slew, [regexp -all -line {\(VIOLATED\)$} $report] slew pins left at SS"

set file [open $swaps_file w]
puts $file "# Tile Vt swaps, written by flow/scripts/tile_vt_eco.tcl (measure): instance and master"
foreach swap $swaps {
  puts $file $swap
}
close $file
