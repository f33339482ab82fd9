# =============================================================================
# write_engine_views.tcl
# Engine Liberty view, output arrivals, LEF abstract and pins
# =============================================================================

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc give_up { reason } {
  puts "write_engine_views: FAIL, $reason"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set db        [setting VIEWS_DB]
set spef      [setting VIEWS_SPEF]
set sdc       [setting VIEWS_SDC]
set libraries [setting VIEWS_LIBS]
set corner    [setting VIEWS_CORNER]
set liberty   [setting VIEWS_LIBERTY]
set arrivals  [setting VIEWS_ARRIVALS]
set lef       [setting VIEWS_LEF]
set pins      [setting VIEWS_PINS]

foreach { name path } [list VIEWS_DB $db VIEWS_SPEF $spef VIEWS_SDC $sdc] {
  if { $path eq "" || ![file exists $path] } {
    give_up "$name ($path) does not exist"
  }
}
if { [llength $libraries] == 0 } {
  give_up "VIEWS_LIBS is empty"
}
foreach path $libraries {
  if { ![file exists $path] } {
    give_up "library $path does not exist"
  }
}
if { $corner eq "" || $liberty eq "" || $arrivals eq "" } {
  give_up "VIEWS_CORNER, VIEWS_LIBERTY and VIEWS_ARRIVALS must be set"
}

set_thread_count [setting VIEWS_THREADS 2]
set started [clock seconds]

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------

# Output pins with timing groups in the kit's files, harmless
suppress_message STA 1212
foreach path $libraries {
  read_liberty $path
}
read_db $db
read_spef $spef
puts "INPUT database $db"
puts "INPUT parasitics $spef"
puts "INPUT constraints $sdc"
puts "INPUT corner $corner, [llength $libraries] libraries"

# A driver with loads but no parasitics means a SPEF of another layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set section none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { [regexp {^Found \d+ (partially )?unannotated} $name -> partly] } {
    set section [expr { $partly eq "" ? "whole" : "partial" }]
    continue
  }
  if { $name eq "" || $section ne "whole" } {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr { $pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name] }]
  if { $net ni { "" NULL } && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr unannotated
  }
}
puts "INPUT $unannotated loaded drivers without parasitics"
if { $unannotated > 0 } {
  give_up "$unannotated loaded drivers have no parasitics in $spef"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# write_timing_model would put any source latency into the arcs
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

file mkdir [file dirname $liberty]
write_timing_model -library_name sge_engine_[string tolower $corner] -cell_name sge_engine $liberty
puts "OUTPUT Liberty $liberty"

# -----------------------------------------------------------------------------
# Early and late arrivals at the outputs
# -----------------------------------------------------------------------------
# write_timing_model takes the late arrival at each output and drops the
# early one. Both are measured again here as it measured them, and
# scripts/early_view.py moves each delay table of the view by their
# difference. The derates it set aside for its own run are removed for good.
unset_timing_derate

proc picoseconds { seconds } {
  return [format "%.5f" [expr { $seconds * 1e12 }]]
}

proc launch_pin { path } {
  return [get_full_name [[$path start_path] pin]]
}

foreach clock [all_clocks] {
  set sources {}
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
  set clock_sources([get_name $clock]) $sources
}

# Clock-to-output, one row for each clock edge and output transition
array set latest {}
array set earliest {}
worst_slack -max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf { rise fall } {
    foreach side { max min } {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock mark]
             || ![info exists clock_sources($clock)] } {
          continue
        }
        # The model had no input delays. A clocked arrival from an input
        # would share the registers' tag and could hide their earliest one.
        set start [get_full_name [lindex [$path pins] end]]
        if { $start ni $clock_sources($clock) } {
          give_up "$clock arrival at $name starts at $start, not at the clock's pin"
        }
        set edge  [expr { $mark eq "^" ? "rise" : "fall" }]
        set value [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
        set key   [list $name $clock $edge $rf]
        if { $side eq "max" } {
          if { ![info exists latest($key)] || $value > [lindex $latest($key) 0] } {
            set latest($key) [list $value [launch_pin $path]]
          }
        } elseif { ![info exists earliest($key)] || $value < [lindex $earliest($key) 0] } {
          set earliest($key) [list $value [launch_pin $path]]
        }
      }
      $paths finish
    }
  }
}

set rows {}
foreach key [lsort [array names latest]] {
  lassign $key name clock edge rf
  if { ![info exists earliest($key)] } {
    give_up "$clock $edge to $name $rf has a late arrival and no early one"
  }
  lassign $latest($key) late late_from
  lassign $earliest($key) early early_from
  foreach source $clock_sources($clock) {
    lappend rows [list clock_to_output $name $source $edge $rf [picoseconds $late] [picoseconds $early] \
                    $late_from $early_from]
  }
}
foreach key [array names earliest] {
  if { ![info exists latest($key)] } {
    give_up "[lindex $key 1] [lindex $key 2] to [lindex $key 0] [lindex $key 3] has an early arrival and no late one"
  }
}

# Input-to-output arcs, as the view just written names them
set pairs {}
set file [open $liberty]
set pin ""
set related ""
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    continue
  }
  regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  if { [regexp {^\s*timing_type\s*:\s*combinational\s*;} $line] } {
    lappend pairs [list $related $pin]
  }
}
close $file

# Each input with such an arc is an asynchronous reset, whose hold false
# path leaves it no early arrival. Its hold exceptions are set aside, as
# nothing timed follows in this session, so that the early delay is the
# circuit's own.
foreach pair $pairs {
  unset_path_exceptions -hold -from [get_ports [lindex $pair 0]]
}
foreach pair $pairs {
  lassign $pair input output
  foreach rf { rise fall } {
    set found {}
    foreach side { max min } {
      set value ""
      foreach path_end [find_timing_paths -from [get_ports $input] -${rf}_to [get_ports $output] \
                          -path_delay $side -unconstrained -group_path_count 100 -endpoint_path_count 100] {
        set path  [$path_end path]
        set delay [expr { [$path arrival] - [[$path start_path] arrival] }]
        if { $value eq "" || ($side eq "max" && $delay > $value) || ($side eq "min" && $delay < $value) } {
          set value $delay
        }
      }
      lappend found $value
    }
    lassign $found late early
    if { $late eq "" && $early eq "" } {
      continue
    }
    if { $late eq "" || $early eq "" } {
      give_up "$input to $output $rf has no [expr { $late eq "" ? "late" : "early" }] path"
    }
    lappend rows [list input_to_output $output $input - $rf [picoseconds $late] [picoseconds $early] $input $input]
  }
}

file mkdir [file dirname $arrivals]
set file [open $arrivals w]
puts $file "# Generated by scripts/write_engine_views.tcl: early and late arrivals for $liberty, corner $corner"
puts $file [join { kind port related edge transition late_ps early_ps late_from early_from } "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "OUTPUT arrivals $arrivals, [llength [lsearch -all -index 0 $rows clock_to_output]] clock-to-output\
      and [llength [lsearch -all -index 0 $rows input_to_output]] input-to-output arcs"

if { $lef ne "" } {
  file mkdir [file dirname $lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "OUTPUT abstract $lef"
}

# Pin shapes and supply straps as the layout has them, for the abstract's audit
if { $pins ne "" } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set file [open $pins w]
  proc microns { value } {
    return [format "%.3f" [expr { double($value) / $::units }]]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $file [join [list die - - - - [microns [$die xMin]] [microns [$die yMin]] \
                      [microns [$die xMax]] [microns [$die yMax]]] "\t"]
  puts $file [join [list core - - - - [microns [$core xMin]] [microns [$core yMin]] \
                      [microns [$core xMax]] [microns [$core yMax]]] "\t"]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                            [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                            [microns [$box xMax]] [microns [$box yMax]]] "\t"]
      }
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer ni { M8 M9 } } {
          continue
        }
        puts $file [join [list strap [$net getName] - [$net getSigType] $layer \
                            [microns [$box xMin]] [microns [$box yMin]] \
                            [microns [$box xMax]] [microns [$box yMax]]] "\t"]
      }
    }
  }
  close $file
  puts "OUTPUT pins $pins"
}

puts "write_engine_views: done, corner $corner in [expr { [clock seconds] - $started }] s"
exit 0
