# =============================================================================
# selftest.tcl
# Show each DFT check passing once and failing on planted faults
# =============================================================================

set here    [file dirname [file normalize [info script]]]
set root    [file dirname [file dirname $here]]
set scripts [file join $root scripts]
set work    $::env(DFT_WORK)
file mkdir $work

set levels {tile engine}
if { [info exists ::env(DFT_SELFTEST_LEVELS)] && $::env(DFT_SELFTEST_LEVELS) ne "" } {
  set levels $::env(DFT_SELFTEST_LEVELS)
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

set results {}
set failures 0

proc setting { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

# Runs an OpenROAD script with the given environment. Returns {status log}.
proc run_script { script variables log } {
  foreach { name value } $variables {
    set ::env($name) $value
  }
  set status [catch { exec openroad -exit -no_init $script >& $log } message options]
  foreach { name value } $variables {
    unset ::env($name)
  }
  set code 0
  if { $status } {
    set code 1
    set error [dict get $options -errorcode]
    if { [lindex $error 0] eq "CHILDSTATUS" } {
      set code [lindex $error 2]
    }
  }
  set file [open $log]
  set text [read $file]
  close $file
  return [list $code $text]
}

# A case passes when the check's exit status is as expected and, for a
# planted fault, the check names that fault.
proc expect { name script variables outcome pattern } {
  set log [file join $::work "$name.log"]
  lassign [run_script $script $variables $log] code text
  if { $outcome eq "pass" } {
    set good [expr { $code == 0 }]
  } else {
    set good [expr { $code != 0 && [regexp -line -- $pattern $text] }]
  }
  lappend ::results [list $name $outcome [expr { $code == 0 ? "passed" : "failed" }] $good]
  if { !$good } {
    incr ::failures
  }
}

proc mutate { mutation input output } {
  set log [file join $::work "mutate_$mutation.log"]
  lassign [run_script [file join $::here mutate_db.tcl] \
             [list MUTATION $mutation MUTATION_IN $input MUTATION_OUT $output] $log] code text
  if { $code != 0 || ![file exists $output] } {
    lappend ::results [list "mutate $mutation" made failed 0]
    incr ::failures
    return 0
  }
  return 1
}

proc not_run { name reason } {
  lappend ::results [list $name "not run" $reason 0]
  incr ::failures
}

# -----------------------------------------------------------------------------
# Tile cases
# -----------------------------------------------------------------------------

set tile_db        [setting DFT_TILE_DB]
set tile_floorplan [setting DFT_TILE_FLOORPLAN_DB]
set tile_config    [setting DFT_TILE_CONFIG]
set report         [file join $scripts scan_report.tcl]
set floorplan      [file join $scripts check_floorplan.tcl]

if { "tile" in $levels } {
  if { ![file exists $tile_db] || ![file exists $tile_floorplan] } {
    not_run "tile cases" "no placed or floorplan tile database"
  } else {
    set description [file join $work tile_scan.json]
    set base [list TILE_DB $tile_db TILE_FLOORPLAN_DB $tile_floorplan TILE_CONFIG $tile_config]

    expect scan_report_good $report [list SCAN_DB $tile_db SCAN_DESCRIPTION $description] pass ""
    expect check_floorplan_good $floorplan $base pass ""

    set broken [file join $work tile_chain_break.odb]
    if { [mutate chain_break $tile_db $broken] } {
      expect scan_report_chain_break $report \
        [list SCAN_DB $broken SCAN_DESCRIPTION [file join $work tile_broken.json]] \
        fail {^scan_report: FAIL chain 5: breaks}
      expect check_floorplan_chain_break $floorplan \
        [list TILE_DB $broken TILE_FLOORPLAN_DB $tile_floorplan TILE_CONFIG $tile_config] \
        fail {^FAIL  tile scan chains}
    }

    foreach { mutation pattern } {
      pin_edge     {^FAIL  tile pins on the north edge}
      macro_orient {^FAIL  tile macro orientation}
      macro_flip   {^FAIL  tile macro faces logic}
      keepout      {^FAIL  tile keep-out}
      aspect       {^FAIL  tile outline aspect}
    } {
      set bad [file join $work tile_$mutation.odb]
      if { [mutate $mutation $tile_db $bad] } {
        expect check_floorplan_$mutation $floorplan \
          [list TILE_DB $bad TILE_FLOORPLAN_DB $tile_floorplan TILE_CONFIG $tile_config] \
          fail $pattern
      }
    }

    set bad [file join $work tile_utilization.odb]
    if { [mutate utilization $tile_floorplan $bad] } {
      expect check_floorplan_utilization $floorplan \
        [list TILE_DB $tile_db TILE_FLOORPLAN_DB $bad TILE_CONFIG $tile_config] \
        fail {^FAIL  tile utilization}
    }

    expect check_floorplan_layer $floorplan \
      [list TILE_DB $tile_db TILE_FLOORPLAN_DB $tile_floorplan \
            TILE_CONFIG [list $tile_config [file join $here tile_layer.mk]]] \
      fail {^FAIL  tile routing layer}
  }
}

# -----------------------------------------------------------------------------
# Engine cases
# -----------------------------------------------------------------------------

set engine_db     [setting DFT_ENGINE_DB]
set engine_config [setting DFT_ENGINE_CONFIG]
set shift_sdc     [setting DFT_SHIFT_SDC]
set libraries     [setting DFT_LIBS]
set false_path    [file join $scripts check_scan_false_path.tcl]

if { "engine" in $levels } {
  if { ![file exists $engine_db] || ![file exists $tile_db] } {
    not_run "engine cases" "no placed engine or tile database"
  } else {
    set base [list TILE_DB $tile_db TILE_FLOORPLAN_DB $tile_floorplan TILE_CONFIG $tile_config \
                   ENGINE_DB $engine_db ENGINE_CONFIG $engine_config]
    expect check_floorplan_engine_good $floorplan $base pass ""

    foreach { mutation pattern } {
      channel     {^FAIL  engine channel}
      tile_orient {^FAIL  engine tile orientation}
    } {
      set bad [file join $work engine_$mutation.odb]
      if { [mutate $mutation $engine_db $bad] } {
        expect check_floorplan_$mutation $floorplan \
          [list TILE_DB $tile_db TILE_FLOORPLAN_DB $tile_floorplan TILE_CONFIG $tile_config \
                ENGINE_DB $bad ENGINE_CONFIG $engine_config] \
          fail $pattern
      }
    }

    set base [list SCAN_DB $engine_db SCAN_LIBS $libraries SCAN_WORK $work]
    expect check_scan_false_path_good $false_path \
      [concat $base [list SCAN_SDC $shift_sdc]] pass ""
    expect check_scan_false_path_scan_in $false_path \
      [concat $base [list SCAN_SDC [list $shift_sdc [file join $here scan_in_false_path.sdc]]]] \
      fail {^FAIL  no exception names a scan pin}
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts [format "%-36s %-9s %-10s %s" case expected check result]
foreach result $results {
  lassign $result name outcome seen good
  puts [format "%-36s %-9s %-10s %s" $name $outcome $seen [expr { $good ? "ok" : "WRONG" }]]
}
foreach level {tile engine} {
  if { $level ni $levels } {
    puts "NOTE  $level cases left out (DFT_SELFTEST_LEVELS=$levels)"
  }
}
puts "logs in $work"
if { $failures > 0 } {
  puts "check-selftest: $failures cases did not behave"
  exit 1
}
puts "check-selftest: every check passed its good input and failed each planted fault"
exit 0
