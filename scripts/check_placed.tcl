# =============================================================================
# check_placed.tcl
# Placed block: constraints, macro legality and supply connections
# =============================================================================

set failures 0

proc verdict { name passed figure } {
  if { $passed } {
    puts [format "PASS  %-12s %s" $name $figure]
  } else {
    puts [format "FAIL  %-12s %s" $name $figure]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Libraries at the slow corner
# -----------------------------------------------------------------------------
suppress_message STA 1212

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt { LVT RVT SLVT } {
  foreach library [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro $::env(PLACED_MACROS) {
  read_liberty $nldm/$macro.lib
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
read_db $::env(PLACED_DB)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A name that matches nothing makes the timer warn and go on with an empty
# list, which silently drops the constraint. Each query is made to fail
# instead, unless the SDC asked for -quiet.
namespace eval ::check_placed {}
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $query ::check_placed::$query
  proc $query { args } [format {
    set found [uplevel 1 [list ::check_placed::%1$s {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

set unmatched [catch { source $::env(PLACED_SDC) } message]
verdict "sdc" [expr { !$unmatched }] [expr { $unmatched ? $message : "every name matches" }]

# -----------------------------------------------------------------------------
# Endpoints and clocks
# -----------------------------------------------------------------------------
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
verdict "constrained" $constrained [expr { $constrained ? "no unconstrained endpoint or unclocked register" : "see the lines above" }]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# check_placement looks at rows and standard cells only, so each macro is
# held to the core, the manufacturing grid and its neighbours here.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict "macros" [expr { [llength $faults] == 0 }] [expr { [llength $faults] ? [join $faults "; "] : "[llength $macros] macros legal" }]

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
# After global placement the standard cells overlap by design. They are
# legalized in this session only, so check_placement then judges whether
# the rows that the floorplan left can hold them.
set legal [expr { ![catch { detailed_placement } message] }]
if { $legal } {
  set legal [expr { ![catch { check_placement -verbose } message] }]
}
verdict "placement" $legal [expr { $legal ? "legalized cells clean" : $message }]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# check_power_grid follows the grid's shapes, so a cell whose supply pin
# is on no net is counted first.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr { [llength $loose] == 0 }] [expr { [llength $loose] ? "[llength $loose] on no supply net: [lrange $loose 0 4]" : "every supply pin on its net" }]

foreach net { VDD VSS } {
  set failed    [catch { check_power_grid -net $net } message]
  set connected [expr { !$failed && $message ne "0" }]
  verdict "grid $net" $connected [expr { $connected ? "in one piece" : $message }]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if { $failures > 0 } {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
