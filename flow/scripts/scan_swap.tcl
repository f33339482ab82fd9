# =============================================================================
# scan_swap.tcl
# Swap functional flip-flops for SDFH scan flip-flops
# =============================================================================

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Driver of a pin's net, looked up backwards through the cells whose names
# match pass. Returns the driving pin (NULL for a port) and its net.
proc scan_swap_source { iterm pass } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL"
         || ![regexp $pass [[[$driver getInst] getMaster] getName]] } {
      return [list $driver $net]
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return [list "NULL" "NULL"]
}

proc scan_swap_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" } {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# -----------------------------------------------------------------------------
# Exclusions
# -----------------------------------------------------------------------------

# The lockup latches and retiming flops of the hops stay as the RTL wrote
# them, because they join the segments and belong to none.
set excluded_patterns {*u_scan_hops*}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  lappend excluded_patterns {*}$::env(SCAN_EXCLUDE)
}

# A synchronizer's first stage keeps its plain flop. A scan mux would give it a
# second input from the chain, and its output would feed the next chain cell,
# so the crossing check would no longer see a synchronizer.
set sync_patterns {*u_sync*}
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}

# -----------------------------------------------------------------------------
# Candidate flip-flops
# -----------------------------------------------------------------------------

set swaps        {}
set kept_scan    {}
set kept_hops    0
set kept_sync    {}
set unscannable  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || [$master getType] ne "CORE" } {
    continue
  }
  set cell [$master getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $cell] } {
    continue
  }
  set name [$inst getName]

  if { [scan_swap_matches $name $excluded_patterns] } {
    incr kept_hops
    continue
  }

  if { [regexp {^SDF[HL]x[1-4]_} $cell] } {
    lappend kept_scan $inst
    continue
  }

  if { [scan_swap_matches $name $sync_patterns] } {
    set source [lindex [scan_swap_source [$inst findITerm D] {^(BUF|INV|HB)}] 0]
    set first_stage 1
    if { $source ne "NULL" } {
      set source_cell [[[$source getInst] getMaster] getName]
      set source_name [[$source getInst] getName]
      regexp {^(.*u_sync[^./]*)} $name -> sync_prefix
      if { [regexp {^DFF} $source_cell]
           && [string first $sync_prefix $source_name] == 0 } {
        set first_stage 0
      }
    }
    if { $first_stage } {
      lappend kept_sync $name
      continue
    }
  }

  if { ![regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_[A-Z]+)$} $cell -> edge drive vt] } {
    lappend unscannable "$name ($cell)"
    continue
  }
  set scan_cell SDF${edge}${drive}_${vt}
  set scan_master [$db findMaster $scan_cell]
  if { $scan_master eq "NULL" } {
    lappend unscannable "$name ($scan_cell not loaded)"
    continue
  }
  lappend swaps [list $inst $scan_master]
}

if { [llength $unscannable] > 0 } {
  foreach entry [lrange $unscannable 0 19] {
    puts "scan_swap: no scan twin for $entry"
  }
  utl::error FLW 902 "scan_swap: [llength $unscannable] sequential cells have no scan twin of the same polarity"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The SDFH masters have two pins more than DFFHQN, so dbInst swapMaster
# refuses them. Each flop is rebuilt under its own name with its nets.
set swapped [dict create]
foreach entry $swaps {
  lassign $entry inst scan_master
  set name    [$inst getName]
  set old     [[$inst getMaster] getName]
  set module  [$inst getModule]
  set status  [$inst getPlacementStatus]
  set origin  [$inst getOrigin]
  set orient  [$inst getOrient]
  set nets    {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  $inst rename "${name}__scan_swap"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  dict incr swapped "$old -> [$scan_master getName]"
}

foreach inst $kept_scan {
  set enable [$inst findITerm SE]
  if { [$enable getNet] eq "NULL" } {
    $enable connect $scan_en_net
  }
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

set gates_off_scan_en {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set root [lindex [scan_swap_source [$inst findITerm SE] {^(BUF|HB)}] 1]
  set on_scan_en [expr { $root eq $scan_en_net }]
  if { !$on_scan_en } {
    lappend gates_off_scan_en [$inst getName]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "scan_swap: swapped [llength $swaps] flip-flops"
dict for { change count } $swapped {
  puts [format "scan_swap:   %-48s %6d" $change $count]
}
puts "scan_swap: already scan flops        [llength $kept_scan]"
puts "scan_swap: scan hop cells kept       $kept_hops"
puts "scan_swap: synchronizer first stages [llength $kept_sync]"
foreach name $kept_sync {
  puts "scan_swap:   $name"
}
puts "scan_swap: scan_en loads             [llength [$scan_en_net getITerms]]"
if { [llength $gates_off_scan_en] > 0 } {
  foreach name $gates_off_scan_en {
    puts "scan_swap: clock gate test enable not on scan_en: $name"
  }
  utl::error FLW 903 "scan_swap: [llength $gates_off_scan_en] clock gates are not test-controlled by scan_en"
}
