# =============================================================================
# engine_clock_trim.tcl
# Branch delay cells trimmed on the routed engine's extraction
# =============================================================================
# The branches were balanced on placement estimates. On the first engine
# routed on the distribution (t1), the extraction put the east strip, which
# takes no delay cell, about 30 ps earlier than the rest, and tile 0 one
# delay cell later than tiles 1 to 3: skew across the hierarchy 117.7 ps and
# insertion 595.9 ps (make clock-report). Here the latest branch's delay
# cells are swapped to SLVT, one at a time, until the spread and the latest
# arrival are within the targets. A swap keeps the cell's footprint and pins,
# so the routing stays as it is.

# Two sessions (ENGINE_CLOCK_TRIM_STEP). measure: extraction, the swaps and
# their list (5_4_clock_trim_swaps.txt). apply: the listed swaps on the same
# database, written as ENGINE_CLOCK_TRIM_OUT. The extraction's session never
# writes the database: on engine-27 the database written after extraction
# carried router faults over the whole top (spacing, minimum area, via
# enclosure), where the ECO's database had none.
#
# The trim runs on the router's database, ahead of the post-route ECO, so
# that the ECO repairs setup and hold on the clock arrivals that the final
# layout keeps. On engine-31 it ran after the ECO, took the ECO's useful
# skew at the BIST record for the west strip's latest register, made that
# branch 17.4 ps earlier, and left setup -14.5 ps at SS at the record.
source $::env(SCRIPTS_DIR)/load.tcl
set trim_step  [expr { [info exists ::env(ENGINE_CLOCK_TRIM_STEP)] ? $::env(ENGINE_CLOCK_TRIM_STEP) : "" }]
set trim_in    [expr { [info exists ::env(ENGINE_CLOCK_TRIM_IN)] ? $::env(ENGINE_CLOCK_TRIM_IN) : "5_3_fillcell.odb" }]
set trim_out   [expr { [info exists ::env(ENGINE_CLOCK_TRIM_OUT)] ? $::env(ENGINE_CLOCK_TRIM_OUT) : "5_4_clock_trim.odb" }]
set swaps_file $::env(RESULTS_DIR)/5_4_clock_trim_swaps.txt
if { $trim_step ni {measure apply} } {
  error "clock trim: ENGINE_CLOCK_TRIM_STEP must be measure or apply"
}
load_design $trim_in 5_route.sdc
set block [ord::get_db_block]

if { $trim_step eq "apply" } {
  if { ![file exists $swaps_file] } {
    error "clock trim: $swaps_file is missing"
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
      error "clock trim: cannot swap $name to $target"
    }
    $inst swapMaster $master
    puts "clock trim: $name to $target"
    incr applied
  }
  close $file
  puts "clock trim: $applied swaps applied"
  write_db $::env(RESULTS_DIR)/$trim_out
  exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_clock_trim.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# Late arrivals at SS with the SDC's derate, as the clock report reads them.
# A tile's registers are its clock pin plus its own tree, lowest and highest
# from the tile's clock pin (ENGINE_TILE_LATE_PS).
lassign $::env(ENGINE_TILE_LATE_PS) tile_low tile_high
set skew_target      [expr { 100.0 - $::env(ENGINE_CLOCK_TRIM_MARGIN) }]
set insertion_target [expr { 595.0 - $::env(ENGINE_CLOCK_TRIM_MARGIN) }]

proc late_arrival { pin { clock core_clk } } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths  [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "$clock \\^ \\(clock prop\\)" [$path tag]] } {
      set time [expr { [$path arrival] * 1e12 }]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# -----------------------------------------------------------------------------
# Branches and their delay cells
# -----------------------------------------------------------------------------
# A register's branch: its region, by the region root or the region's delay
# cell above it, or the configuration multiplexer
proc register_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 60 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set name [$cell getName]
    if { [regexp {^clock_region_(\w+)$} $name -> region] } {
      return $region
    }
    if { [regexp {^clock_delay_region_(\w+?)_[0-9]+$} $name -> region] } {
      return $region
    }
    if { [string match u_clocking.u_mux_cfg.u_cell $name] } {
      return cfg
    }
    if { [string match u_clocking.u_mux_* $name] } {
      return ""
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" } {
      set input [$cell findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set branch_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^clock_delay_(tile[0-3])_[0-9]+$} $name -> branch]
       || [regexp {^clock_delay_region_(\w+?)_[0-9]+$} $name -> branch] } {
    dict lappend branch_cells $branch $inst
  } elseif { [string match clock_delay_mux_u_clocking_u_mux_cfg_u_cell_* $name] } {
    dict lappend branch_cells cfg $inst
  }
}

set branch_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"
       || [string match ICG* [$master getName]] || [string match DLL* [$master getName]] } {
    continue
  }
  set branch [register_branch $inst]
  if { $branch ne "" } {
    dict lappend branch_pins $branch [get_pins [$inst getName]/CLK]
  }
}

# {low high} of each branch's registers
proc branch_spans { } {
  report_worst_slack -max -digits 1
  set spans [dict create]
  foreach tile {0 1 2 3} {
    set pin [late_arrival [get_pins u_tile$tile/clk]]
    dict set spans tile$tile [list [expr { $pin + $::tile_low }] [expr { $pin + $::tile_high }]]
  }
  dict for { branch pins } $::branch_pins {
    set clock [expr { $branch eq "cfg" ? "cfg_clk" : "core_clk" }]
    set times {}
    foreach pin $pins {
      set time [late_arrival $pin $clock]
      if { $time ne "" } {
        lappend times [list $time $pin]
      }
    }
    if { [llength $times] == 0 } {
      error "clock trim: no $clock arrival at the registers of $branch"
    }
    set earliest [lindex [lsort -real -index 0 $times] 0]
    dict set spans $branch [list [lindex $earliest 0] [lindex [lsort -real -index 0 $times] end 0] [lindex $earliest 1]]
  }
  return $spans
}

# -----------------------------------------------------------------------------
# Trim
# -----------------------------------------------------------------------------
# The cells on the clock path of a register, from its branch's root down,
# that can be slowed: the region root and the tree's buffers below it
proc slowable_cells { pin } {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set depth 0 } { $depth < 60 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set name [$cell getName]
    if { [string match clock_trunk_* $name] || [string match u_clocking.* $name] || [string match clock_delay_* $name] } {
      break
    }
    if { [string match *_ASAP7_75t_SL [[$cell getMaster] getName]] } {
      set cells [linsert $cells 0 $cell]
    }
    if { [string match clock_region_* $name] } {
      break
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" } {
      set input [$cell findITerm CLK]
    }
    set net [$input getNet]
  }
  return $cells
}

proc swap_cell { inst from to } {
  set master [[$inst getMaster] getName]
  regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" target
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  puts "clock trim: [$inst getName] $master to $target"
  lappend ::trim_swaps [list [$inst getName] $target]
}
set ::trim_swaps {}

# The latest branch's delay cells go to SLVT while the latest register is
# over the insertion target or the latest branch has one; otherwise the
# earliest branch's root and upper tree buffers go from SLVT to LVT.
set swaps 0
for { set round 0 } { $round < 60 } { incr round } {
  set spans [branch_spans]
  set low      1e9
  set high     -1e9
  set latest   ""
  set earliest ""
  dict for { branch span } $spans {
    if { [lindex $span 1] > $high } {
      set high   [lindex $span 1]
      set latest $branch
    }
    if { [lindex $span 0] < $low } {
      set low      [lindex $span 0]
      set earliest $branch
    }
  }
  puts [format "clock trim: round %d, registers %.1f to %.1f ps, skew %.1f ps, latest %s, earliest %s; %s" $round \
          $low $high [expr { $high - $low }] $latest $earliest \
          [join [lmap { branch span } $spans { format "%s %.1f-%.1f" $branch {*}[lrange $span 0 1] }] ", "]]
  if { $high - $low <= $skew_target && $high <= $insertion_target } {
    break
  }
  set swapped 0
  foreach inst [expr { [dict exists $branch_cells $latest] ? [dict get $branch_cells $latest] : {} }] {
    if { [string match *_ASAP7_75t_L [[$inst getMaster] getName]] } {
      swap_cell $inst L SL
      set swapped 1
      break
    }
  }
  if { !$swapped && $high <= $insertion_target && ![string match tile* $earliest] } {
    foreach inst [slowable_cells [lindex [dict get $spans $earliest] 2]] {
      swap_cell $inst SL L
      set swapped 1
      break
    }
  }
  if { !$swapped } {
    puts "clock trim: neither $latest nor $earliest has a cell left to swap"
    break
  }
  incr swaps
}
puts "clock trim: $swaps cells swapped"

set file [open $swaps_file w]
puts $file "# Clock trim swaps, written by flow/scripts/engine_clock_trim.tcl (measure): instance and master"
foreach swap $::trim_swaps {
  puts $file $swap
}
close $file
