# =============================================================================
# scan_report.tcl
# Trace scan chains and write the scan description
# =============================================================================

package require json

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

proc scan_report_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return block
  }
  set cell [$master getName]
  switch -regexp -- $cell {
    {^SDF[HL]x}            { return scan }
    {^D[HL]Lx}             { return lockup }
    {^DFF}                 { return flop }
    {^(INV|NAND|NOR|AOI|OAI|XNOR)} { return invert }
    {^(BUF|HB|AND|OR|AO|OA)}       { return pass }
  }
  return other
}

proc scan_report_name { name } {
  return [string map {\\ ""} $name]
}

# True when a net is held in shift mode: it comes, through buffers and
# inverters, from scan_mode, scan_en or a tie cell.
proc scan_report_static { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] in {scan_mode scan_en} } {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [string match TIE* $cell] } {
      return 1
    }
    if { ![regexp {^(BUF|HB|INV)} $cell] } {
      return 0
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return 0
}

# Scan pins reached from a net through buffers, inverters and gates whose
# other inputs are static in shift mode. Each entry is {object parity}.
proc scan_report_sinks { net parity { depth 0 } } {
  set sinks {}
  if { $depth > 32 } {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      lappend sinks [list $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set kind [scan_report_kind $inst]
    switch $kind {
      scan {
        if { $pin eq "SI" } {
          lappend sinks [list $iterm $parity]
        }
      }
      lockup {
        if { $pin eq "D" } {
          lappend sinks [list $iterm $parity]
        }
      }
      flop {
        if { $pin eq "D" && [string match *u_retime* [$inst getName]] } {
          lappend sinks [list $iterm $parity]
        }
      }
      block {
        if { [string match {scan_in*} $pin] } {
          lappend sinks [list $iterm $parity]
        }
      }
      pass -
      invert {
        set output "NULL"
        set held 1
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] } {
            set output [$other getNet]
          } elseif { [$other isInputSignal] && $other ne $iterm
                     && ![scan_report_static [$other getNet]] } {
            set held 0
          }
        }
        if { $held && $output ne "NULL" } {
          set next [expr { $kind eq "invert" ? !$parity : $parity }]
          lappend sinks {*}[scan_report_sinks $output $next [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $sinks
}

# Shift group of a cell of the engine: 0 for the top, g + 1 for tile g.
# A lockup belongs to the group that launches into it.
proc scan_report_group { name } {
  if { [regexp {u_lockup_tile([0-9]+)_} $name -> g] } {
    return [expr { $g + 1 }]
  }
  if { [regexp {^u_tile([0-9]+)} $name -> g] } {
    return [expr { $g + 1 }]
  }
  return 0
}

# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

# Follows chain k from scan_in[k] to a scan_out port. tiles maps a chain
# index to the tile's segment {length parity cells}. Returns a dict with
# the elements in shift order, the end port and any faults.
proc scan_report_trace { block k tiles } {
  set elements {}
  set faults   {}
  set end      ""
  set parity   0
  set stage    0
  set visited  [dict create]

  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    return [dict create elements {} end "" faults [list "scan_in\[$k\] is missing or unconnected"]]
  }
  set net [$port getNet]

  while { 1 } {
    if { [dict exists $visited [$net getName]] } {
      lappend faults "loop at net [scan_report_name [$net getName]]"
      break
    }
    dict set visited [$net getName] 1

    set sinks [scan_report_sinks $net $parity]
    if { [llength $sinks] == 0 } {
      lappend faults "breaks at net [scan_report_name [$net getName]]"
      break
    }
    if { [llength $sinks] > 1 } {
      lappend faults "net [scan_report_name [$net getName]] forks to [llength $sinks] scan pins"
      break
    }
    lassign [lindex $sinks 0] sink parity

    if { [string match *dbBTerm $sink] } {
      set end [$sink getName]
      break
    }

    set inst [$sink getInst]
    set name [scan_report_name [$inst getName]]
    set cell [[$inst getMaster] getName]
    switch [scan_report_kind $inst] {
      scan {
        lappend elements [dict create kind scan name $name cell $cell \
                            stage $stage inverted $parity group [scan_report_group $name]]
        incr stage
        set output [$inst findITerm QN]
        set parity [expr { !$parity }]
      }
      lockup {
        lappend elements [dict create kind lockup name $name cell $cell \
                            stage -1 inverted $parity group [scan_report_group $name]]
        set output [$inst findITerm Q]
      }
      flop {
        lappend elements [dict create kind retime name $name cell $cell \
                            stage $stage inverted $parity group 0]
        incr stage
        set output [$inst findITerm QN]
        if { $output eq "NULL" } {
          set output [$inst findITerm Q]
        } else {
          set parity [expr { !$parity }]
        }
      }
      block {
        set pin [[$sink getMTerm] getName]
        if { ![regexp {^scan_in\[([0-9]+)\]$} $pin -> j] || ![dict exists $tiles $j] } {
          lappend faults "no tile segment for $name/$pin"
          break
        }
        lassign [dict get $tiles $j] length segment_parity cells
        foreach entry $cells {
          lassign $entry cell_name cell_master cell_parity
          lappend elements [dict create kind scan name "$name/$cell_name" \
                              cell $cell_master stage $stage \
                              inverted [expr { $parity ^ $cell_parity }] \
                              group [scan_report_group $name]]
          incr stage
        }
        set parity [expr { $parity ^ $segment_parity }]
        set output [$inst findITerm "scan_out\[$j\]"]
      }
    }
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      lappend faults "breaks at the output of $name"
      break
    }
    set net [$output getNet]
  }

  if { $end ne "" && $end ne "scan_out\[$k\]" } {
    lappend faults "ends on $end"
  }
  return [dict create elements $elements end $end faults $faults parity $parity]
}

# Group order of an engine chain: groups rise from the top to tile 3, each
# rise passes a lockup, and only the retiming flop returns to group 0.
proc scan_report_order { elements } {
  set faults {}
  set group 0
  set previous ""
  set retimed 0
  set tiles_seen {}
  foreach element $elements {
    set kind [dict get $element kind]
    set next [dict get $element group]
    if { $retimed } {
      lappend faults "[dict get $element name] follows the retiming flop"
    }
    if { $kind eq "retime" } {
      set retimed 1
      set previous $kind
      continue
    }
    if { $next < $group } {
      lappend faults "[dict get $element name] (group $next) follows group $group"
    }
    if { $next > $group && $previous ne "lockup" } {
      lappend faults "no lockup latch between group $group and group $next"
    }
    if { $next > $group } {
      lappend tiles_seen [expr { $next - 1 }]
    }
    set group $next
    set previous $kind
  }
  if { $tiles_seen ne {0 1 2 3} } {
    lappend faults "visits tiles {$tiles_seen}, not {0 1 2 3}"
  }
  if { !$retimed } {
    lappend faults "no retiming flop before scan_out"
  }
  return $faults
}

# Traces all chains of a block. Returns {level chains faults}, where chains
# maps k to the trace dict with its length added.
proc scan_report_chains { block tiles } {
  set level tile
  foreach inst [$block getInsts] {
    if { [$inst isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL" } {
      set level engine
      break
    }
  }
  if { $level eq "engine" && [dict size $tiles] == 0 } {
    return [list $level {} [list "the engine's chains need the tile's scan description"]]
  }

  set chains [dict create]
  set faults {}
  for { set k 0 } { $k < 16 } { incr k } {
    set trace [scan_report_trace $block $k $tiles]
    set length 0
    foreach element [dict get $trace elements] {
      if { [dict get $element stage] >= 0 } {
        incr length
      }
    }
    dict set trace length $length
    if { $level eq "engine" && [dict get $trace faults] eq {} } {
      dict set trace faults [scan_report_order [dict get $trace elements]]
    }
    foreach fault [dict get $trace faults] {
      lappend faults "chain $k: $fault"
    }
    dict set chains $k $trace
  }

  set lengths {}
  dict for { k trace } $chains {
    lappend lengths [dict get $trace length]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if { $longest == 0 } {
    lappend faults "no chain holds a flop"
  } elseif { ($longest - $shortest) > 0.05 * $longest } {
    lappend faults "chain lengths $shortest to $longest differ by more than 5%"
  }
  return [list $level $chains $faults]
}

# Tile segments from a tile's scan description, as scan_report_trace wants.
proc scan_report_read_tiles { path } {
  set file [open $path]
  set description [json::json2dict [read $file]]
  close $file
  set tiles [dict create]
  foreach chain [dict get $description chains] {
    set cells {}
    foreach cell [dict get $chain cells] {
      lappend cells [list [dict get $cell name] [dict get $cell cell] [dict get $cell inverted]]
    }
    dict set tiles [dict get $chain chain] \
      [list [dict get $chain length] [dict get $chain inverted] $cells]
  }
  return $tiles
}

proc scan_report_quote { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

if { [info exists ::scan_report_library] } {
  return
}

foreach variable { SCAN_DB SCAN_DESCRIPTION } {
  if { ![info exists ::env($variable)] } {
    puts "scan_report: $variable is not set"
    exit 1
  }
}
if { ![file exists $::env(SCAN_DB)] } {
  puts "scan_report: $::env(SCAN_DB) does not exist"
  exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set tiles [dict create]
if { [info exists ::env(SCAN_TILE_DESCRIPTION)] && $::env(SCAN_TILE_DESCRIPTION) ne "" } {
  set tiles [scan_report_read_tiles $::env(SCAN_TILE_DESCRIPTION)]
}

lassign [scan_report_chains $block $tiles] level chains faults

# ----- Summary
puts [format "%-6s %-14s %7s %9s  %s" chain end length inverted segments]
dict for { k trace } $chains {
  set segments [dict create]
  foreach element [dict get $trace elements] {
    if { [dict get $element kind] eq "retime" } {
      dict incr segments retime
    } elseif { [dict get $element stage] >= 0 } {
      dict incr segments [dict get $element group]
    }
  }
  set text {}
  dict for { group count } $segments {
    lappend text "$group:$count"
  }
  puts [format "%-6d %-14s %7d %9s  %s" $k [dict get $trace end] [dict get $trace length] \
          [expr { [dict get $trace parity] ? "yes" : "no" }] [join $text " "]]
}

# ----- Description
set chain_texts {}
dict for { k trace } $chains {
  set cell_texts {}
  foreach element [dict get $trace elements] {
    set stage [dict get $element stage]
    lappend cell_texts [format {{"stage": %s, "kind": "%s", "name": %s, "cell": "%s", "group": %d, "inverted": %d}} \
      [expr { $stage >= 0 ? $stage : "null" }] [dict get $element kind] \
      [scan_report_quote [dict get $element name]] [dict get $element cell] \
      [dict get $element group] [dict get $element inverted]]
  }
  lappend chain_texts [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": %s, \"length\": %d, \"inverted\": %d,\n     \"cells\": \[\n      %s\n     \]}" \
    $k $k [scan_report_quote [dict get $trace end]] [dict get $trace length] \
    [dict get $trace parity] [join $cell_texts ",\n      "]]
}
set fault_texts {}
foreach fault $faults {
  lappend fault_texts [scan_report_quote $fault]
}

file mkdir [file dirname $::env(SCAN_DESCRIPTION)]
set file [open $::env(SCAN_DESCRIPTION) w]
puts $file "{"
puts $file "  \"design\": [scan_report_quote [$block getName]],"
puts $file "  \"level\": \"$level\","
puts $file "  \"shift_edge\": \"rising\","
puts $file "  \"convention\": \"stage 0 is next to scan_in; a cell holds the bit that entered at scan_in XOR its inverted flag, and a bit leaves at scan_out XOR the chain's inverted flag\","
puts $file "  \"faults\": \[[join $fault_texts {, }]\],"
puts $file "  \"chains\": \["
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "}"
close $file
puts "scan_report: wrote $::env(SCAN_DESCRIPTION)"

if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "scan_report: FAIL $fault"
  }
  exit 1
}
puts "scan_report: 16 chains traced, no fault"
exit 0
