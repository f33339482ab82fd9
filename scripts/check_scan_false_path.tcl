# =============================================================================
# check_scan_false_path.tcl
# Keep scan-in pins off the shift-mode hold false paths
# =============================================================================

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

set failures 0

proc check { name passed figure } {
  if { $passed } {
    puts [format "PASS  %-34s %s" $name $figure]
  } else {
    puts [format "FAIL  %-34s %s" $name $figure]
    incr ::failures
  }
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc pin_name { iterm } {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|D[HL]L|ICG)} [$master getName]] }]
}

# Endpoints reached forward from a pin through combinational cells.
proc forward_endpoints { start } {
  set endpoints {}
  set visited [dict create]
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue object]
    if { [dict exists $visited $object] } {
      continue
    }
    dict set visited $object 1
    if { [string match *dbBTerm $object] } {
      if { [$object getIoType] eq "OUTPUT" } {
        lappend endpoints [$object getName]
        continue
      }
      set net [$object getNet]
    } elseif { [$object isOutputSignal] } {
      set net [$object getNet]
    } else {
      set inst [$object getInst]
      if { [is_sequential $inst] } {
        lappend endpoints [pin_name $object]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue $output
        }
      }
      continue
    }
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend queue $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend queue $bterm
      }
    }
  }
  return $endpoints
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable { SCAN_DB SCAN_SDC SCAN_LIBS } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    check "inputs" 0 "$variable is not set"
  }
}
if { $failures > 0 } {
  exit 1
}
foreach path [concat $::env(SCAN_DB) $::env(SCAN_SDC) $::env(SCAN_LIBS)] {
  if { ![file exists $path] } {
    check "inputs" 0 "$path does not exist"
  }
}
if { $failures > 0 } {
  exit 1
}

read_db $::env(SCAN_DB)
foreach library $::env(SCAN_LIBS) {
  read_liberty $library
}
foreach constraints $::env(SCAN_SDC) {
  read_sdc $constraints
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan pins
# -----------------------------------------------------------------------------

# Scan-in pins take shift data. Every pin of a scan path, outputs too, may
# never be named by an exception.
set scan_in   [dict create]
set scan_path [dict create]
set instances [dict create]
set counts    [dict create si 0 lockup 0 retime 0 tile 0]

foreach inst [$block getInsts] {
  set name   [plain [$inst getName]]
  set master [$inst getMaster]
  set cell   [$master getName]
  dict set instances $name $inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set kind ""
    if { [regexp {^SDF[HL]x} $cell] && $pin eq "SI" } {
      set kind si
    } elseif { [regexp {^D[HL]Lx} $cell] && $pin eq "D" } {
      set kind lockup
    } elseif { [regexp {^DFF} $cell] && $pin eq "D" && [string match *u_retime* $name] } {
      set kind retime
    } elseif { [$master isBlock] && [string match {scan_in\[*} $pin] } {
      set kind tile
    }
    if { $kind ne "" } {
      dict incr counts $kind
      dict set scan_in   "$name/$pin" $kind
      dict set scan_path "$name/$pin" $kind
      if { [$iterm getNet] ne "NULL" } {
        dict set scan_path "net:[plain [[$iterm getNet] getName]]" $kind
      }
    } elseif { ([regexp {^D[HL]Lx} $cell] && $pin eq "Q")
               || ([$master isBlock] && [string match {scan_out\[*} $pin]) } {
      dict set scan_path "$name/$pin" output
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[} [$bterm getName]] } {
    dict set scan_path [$bterm getName] port
  }
}

check "scan-in pins found" \
  [expr { [dict get $counts si] > 0 && [dict get $counts lockup] >= 16
          && [dict get $counts retime] == 16 && [dict get $counts tile] == 64 }] \
  "SI [dict get $counts si], lockup D [dict get $counts lockup], retime D [dict get $counts retime], tile scan_in [dict get $counts tile]"

# -----------------------------------------------------------------------------
# Hold false paths
# -----------------------------------------------------------------------------

# The SDC is read back as OpenSTA wrote it, with every object resolved to a
# full name, and its false paths are recorded by a parser that runs nothing
# else.
set written [file join [expr { [info exists ::env(SCAN_WORK)] ? $::env(SCAN_WORK) : "/tmp" }] \
                       "check_scan_false_path.[pid].sdc"]
file mkdir [file dirname $written]
write_sdc -no_timestamp $written

set false_paths {}
proc record_false_path { args } {
  lappend ::false_paths $args
}
set parser [interp create]
$parser alias set_false_path record_false_path
$parser eval {
  proc unknown { args } { return "" }
  foreach kind { pins ports nets cells clocks } {
    proc get_$kind { args } "return \[list \"$kind:\[lindex \$args end\]\"\]"
  }
}
set file [open $written]
$parser eval [read $file]
close $file
interp delete $parser
file delete $written

set hold_paths 0
set named      {}
set reached    {}
foreach arguments $false_paths {
  if { "-setup" in $arguments } {
    continue
  }
  incr hold_paths
  set throughs {}
  set froms    {}
  set objects  0
  for { set i 0 } { $i < [llength $arguments] } { incr i } {
    set option [lindex $arguments $i]
    if { ![regexp {^-(rise_|fall_)?(from|through|to)$} $option -> edge role] } {
      continue
    }
    incr i
    foreach object [concat {*}[concat {*}[lindex $arguments $i]]] {
      if { ![regexp {^(pins|ports|nets|cells|clocks):(.*)$} $object -> kind name] } {
        continue
      }
      set name [plain $name]
      if { $kind ne "clocks" } {
        incr objects
      }
      switch $kind {
        pins -
        ports {
          if { [dict exists $scan_path $name] } {
            lappend named "-$role $name"
          }
          if { $role eq "through" } {
            lappend throughs $name
          } elseif { $role eq "from" } {
            lappend froms $name
          }
        }
        nets {
          if { [dict exists $scan_path "net:$name"] } {
            lappend named "-$role net $name"
          }
        }
        cells {
          foreach pin [dict keys $scan_path "$name/*"] {
            lappend named "-$role cell $name ($pin)"
          }
        }
      }
    }
  }

  if { $objects == 0 } {
    lappend named "clocks only ([join $arguments { }]), which covers the scan hops between them"
    continue
  }

  # Every path of the exception lies in the cone of its -through pins, or of
  # its -from pins when it has none. A false path from clocks alone is left to
  # the timing check below.
  if { [llength $throughs] == 0 } {
    set throughs $froms
  }
  foreach name $throughs {
    set object "NULL"
    if { [regexp {^(.*)/([^/]+)$} $name -> inst_name pin] && [dict exists $instances $inst_name] } {
      set object [[dict get $instances $inst_name] findITerm $pin]
    } else {
      set object [$block findBTerm $name]
    }
    if { $object eq "NULL" } {
      lappend named "-through $name is not in the database"
      continue
    }
    foreach endpoint [forward_endpoints $object] {
      if { [dict exists $scan_in $endpoint] } {
        lappend reached "$endpoint through $name"
      }
    }
  }
}

check "hold false paths read" [expr { $hold_paths > 0 }] \
  "$hold_paths false paths apply to hold"
check "no exception names a scan pin" [expr { [llength $named] == 0 }] \
  "[llength $named] named [lrange [lsort -unique $named] 0 4]"
check "no scan-in pin behind a -through" [expr { [llength $reached] == 0 }] \
  "[llength $reached] reached [lrange [lsort -unique $reached] 0 4]"

# -----------------------------------------------------------------------------
# Hold paths to scan-in pins
# -----------------------------------------------------------------------------

# Each scan-in pin has one fan-in, the previous cell of its chain, so the pin
# lies on a covered path exactly when OpenSTA finds no hold path to it.

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
# which would leave every gated register untimed. For this check only,
# scan_en is held at its loads instead, all but the clock gates' SE pins.
set held {}
set queue [list [[$block findBTerm scan_en] getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $cell] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    } elseif { !([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "SE") } {
      lappend held {*}[get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $held
set endpoints {}
foreach name [dict keys $scan_in] {
  lassign [split $name /] inst_name pin
  set inst [dict get $instances $inst_name]
  if { [[$inst findITerm $pin] getNet] ne "NULL" } {
    lappend endpoints {*}[get_pins -quiet "[$inst getName]/$pin"]
  }
}
set timed [dict create]
foreach path_end [find_timing_paths -path_delay min -to $endpoints \
                    -group_path_count [llength $endpoints] -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
  dict set timed [plain [get_full_name [$path_end pin]]] 1
}
set untimed {}
foreach name [dict keys $scan_in] {
  if { ![dict exists $timed $name] } {
    lappend untimed $name
  }
}
check "every scan-in pin has a hold path" [expr { [llength $untimed] == 0 }] \
  "[dict size $timed] of [dict size $scan_in] timed [lrange $untimed 0 4]"

if { $failures > 0 } {
  puts "check_scan_false_path: $failures checks failed"
  exit 1
}
puts "check_scan_false_path: no scan-in pin lies on a hold false path"
exit 0
