# =============================================================================
# check_floorplan.tcl
# Hold placed databases to the floorplan and scan targets
# =============================================================================

set ::scan_report_library 1
source [file join [file dirname [info script]] scan_report.tcl]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization is held to 54 +/- 1 point. The outline is fixed, so the
# figure moves only with the netlist, and one point is about 2% of the
# cell area: enough for synthesis changes, too little to hide a change of
# plan.
set tile_utilization      54.0
set utilization_tolerance 1.0

# Outlines snap to the row and site grid, which moves the ratio by far
# less than 1%.
set tile_aspect           1.2
set engine_aspect         1.5
set aspect_tolerance      0.01

# Outlines fixed at RTL freeze, width and height in um
set tile_outline          {162.000 135.000}
set engine_outline        {432.864 288.900}

set channel_limit_um      12.0
set tile_layer            M6
set engine_layer          M7
set legal_orients         {R0 R180 MX MY}
set tile_orients          {u_tile0 R0 u_tile1 MX u_tile2 MX u_tile3 R0}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

set failures 0

proc check { name passed figure } {
  if { $passed } {
    puts [format "PASS  %-30s %s" $name $figure]
  } else {
    puts [format "FAIL  %-30s %s" $name $figure]
    incr ::failures
  }
}

# Flow settings from make fragments: plain and conditional assignments.
# The platform's defaults come last, so they fill only what the design's
# configuration leaves unset.
proc read_settings { paths } {
  if { [info exists ::env(FLOW_HOME)] } {
    lappend paths [file join $::env(FLOW_HOME) platforms asap7 config.mk]
  }
  set settings [dict create]
  foreach path $paths {
    if { ![file exists $path] } {
      check "settings" 0 "$path does not exist"
      continue
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*(?:export\s+|override\s+)*([A-Z0-9_]+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*(#.*)?$} \
              $line -> name operator value] } {
        if { $operator eq "?=" && [dict exists $settings $name] } {
          continue
        }
        if { $operator eq "+=" && [dict exists $settings $name] } {
          set value "[dict get $settings $name] $value"
        }
        dict set settings $name $value
      }
    }
    close $file
  }
  return $settings
}

proc open_block { path } {
  if { ![file exists $path] } {
    return "NULL"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc is_macro { inst } {
  return [[$inst getMaster] isBlock]
}

# Edge of the die that a port's pin lies on, or "inside".
proc port_edge { bterm die } {
  set box [$bterm getBBox]
  if { [$box dx] == 0 && [$box dy] == 0 } {
    return unplaced
  }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

proc check_aspect { label block target } {
  set die   [$block getDieArea]
  set ratio [expr { double([$die dx]) / [$die dy] }]
  check "$label outline aspect" \
    [expr { abs($ratio - $target) <= $::aspect_tolerance * $target }] \
    [format "%.3f:1 (target %.1f:1)" $ratio $target]
}

proc check_outline { label block target } {
  set die    [$block getDieArea]
  set units  [$block getDbUnitsPerMicron]
  set width  [expr { double([$die dx]) / $units }]
  set height [expr { double([$die dy]) / $units }]
  lassign $target target_width target_height
  check "$label outline" \
    [expr { abs($width - $target_width) < 0.0005 && abs($height - $target_height) < 0.0005 }] \
    [format "%.3f x %.3f um (fixed %.3f x %.3f um)" $width $height $target_width $target_height]
}

proc check_layer { label settings target } {
  if { ![dict exists $settings MAX_ROUTING_LAYER] } {
    check "$label routing layer" 0 "MAX_ROUTING_LAYER is not set"
    return
  }
  set layer [dict get $settings MAX_ROUTING_LAYER]
  check "$label routing layer" [expr { $layer eq $target }] "MAX_ROUTING_LAYER $layer (target $target)"
}

# Every macro needs a keep-out: a halo on the instance or rows cut back
# from it. No row may enter it, so no cell can be legalized into it, and no
# fixed cell (taps, end caps) may sit in it. Movable cells are not judged,
# because a globally placed database is not legalized yet.
proc check_keepouts { label block settings } {
  set units [$block getDbUnitsPerMicron]
  set rows_x 0.0
  set rows_y 0.0
  if { [dict exists $settings MACRO_ROWS_HALO_X] } {
    set rows_x [dict get $settings MACRO_ROWS_HALO_X]
  }
  if { [dict exists $settings MACRO_ROWS_HALO_Y] } {
    set rows_y [dict get $settings MACRO_ROWS_HALO_Y]
  }

  set fixed {}
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] && [$inst isPlaced]
         && ([$inst getSourceType] eq "DIST" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}) } {
      lappend fixed [$inst getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }

  set macros 0
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] || [$inst findITerm "scan_in\[0\]"] ne "NULL" } {
      continue
    }
    incr macros
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      # A halo's box holds its four widths, not a rectangle.
      set keep_x [expr { double(min([$halo xMin], [$halo xMax])) / $units }]
      set keep_y [expr { double(min([$halo yMin], [$halo yMax])) / $units }]
    } else {
      set keep_x $rows_x
      set keep_y $rows_y
    }
    set name [scan_report_name [$inst getName]]
    if { $keep_x <= 0 || $keep_y <= 0 } {
      check "$label keep-out" 0 "$name has no halo and no row keep-out"
      continue
    }

    # Half a nanometre of slack, for rows cut exactly at the keep-out's edge
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $keep_x * $units + 0.5 }]
    set x1 [expr { [$box xMax] + $keep_x * $units - 0.5 }]
    set y0 [expr { [$box yMin] - $keep_y * $units + 0.5 }]
    set y1 [expr { [$box yMax] + $keep_y * $units - 0.5 }]
    set row_hits 0
    foreach row $rows {
      if { [$row xMax] > $x0 && [$row xMin] < $x1 && [$row yMax] > $y0 && [$row yMin] < $y1 } {
        incr row_hits
      }
    }
    set cell_hits 0
    foreach cell $fixed {
      if { [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1 } {
        incr cell_hits
      }
    }
    check "$label keep-out" [expr { $row_hits == 0 && $cell_hits == 0 }] \
      [format "%s %.2f x %.2f um, %d rows and %d fixed cells inside" $name $keep_x $keep_y $row_hits $cell_hits]
  }
  if { $macros == 0 } {
    check "$label keep-out" 0 "no macro found"
  }
}

# Legal orientation, fixed, and the pin edge facing the logic the macro
# talks to: the vector to the pins and the vector to the logic agree.
proc check_macro_faces { label block } {
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] || [$inst findITerm "scan_in\[0\]"] ne "NULL" } {
      continue
    }
    set name   [scan_report_name [$inst getName]]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    check "$label macro orientation" \
      [expr { $orient in $::legal_orients && $status in {FIRM LOCKED COVER} }] \
      "$name $orient $status"

    lassign [center [$inst getBBox]] cx cy
    set pin_x 0.0
    set pin_y 0.0
    set logic_x 0.0
    set logic_y 0.0
    set pins 0
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      set others [$net getITerms]
      if { [llength $others] > 9 || [$net getSigType] eq "CLOCK" } {
        continue
      }
      lassign [center [$iterm getBBox]] x y
      set pin_x [expr { $pin_x + $x - $cx }]
      set pin_y [expr { $pin_y + $y - $cy }]
      incr pins
      foreach other $others {
        set peer [$other getInst]
        if { $peer ne $inst && ![is_macro $peer] && [$peer isPlaced] } {
          lassign [center [$peer getBBox]] x y
          set logic_x [expr { $logic_x + $x - $cx }]
          set logic_y [expr { $logic_y + $y - $cy }]
          incr loads
        }
      }
    }
    if { $pins == 0 || $loads == 0 } {
      check "$label macro faces logic" 0 "$name has no placed logic on its pins"
      continue
    }
    # Judged across the pin edge only: along it, the pins' spread says nothing.
    set box [$inst getBBox]
    if { abs($pin_x / $pins) / [$box getDX] > abs($pin_y / $pins) / [$box getDY] } {
      set dot [expr { $pin_x * $logic_x }]
    } else {
      set dot [expr { $pin_y * $logic_y }]
    }
    check "$label macro faces logic" [expr { $dot > 0 }] "$name pins toward its logic: [expr { $dot > 0 ? "yes" : "no" }]"
  }
}

proc check_chains { label block tiles } {
  lassign [scan_report_chains $block $tiles] level chains faults
  set lengths {}
  dict for { k trace } $chains {
    lappend lengths [dict get $trace length]
  }
  set figure "[dict size $chains] chains"
  if { [llength $lengths] > 0 } {
    append figure ", lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }
  check "$label scan chains" [expr { [llength $faults] == 0 && [dict size $chains] == 16 }] $figure
  foreach fault [lrange $faults 0 9] {
    puts "      $fault"
  }
  return $chains
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable { TILE_DB TILE_CONFIG } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    check "inputs" 0 "$variable is not set"
  }
}
set engine_given [expr { [info exists ::env(ENGINE_DB)] && $::env(ENGINE_DB) ne "" }]
if { $engine_given && (![info exists ::env(ENGINE_CONFIG)] || $::env(ENGINE_CONFIG) eq "") } {
  check "inputs" 0 "ENGINE_DB is given without ENGINE_CONFIG"
  set engine_given 0
}
if { $failures > 0 } {
  exit 1
}

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

set block [open_block $::env(TILE_DB)]
if { $block eq "NULL" } {
  check "tile database" 0 "$::env(TILE_DB) does not exist"
  exit 1
}
set settings [read_settings $::env(TILE_CONFIG)]
set units    [$block getDbUnitsPerMicron]
set die      [$block getDieArea]

check_aspect tile $block $tile_aspect
check_outline tile $block $tile_outline

# ----- Utilization
# The floorplan figure: the netlist's cells after the scan swap, taps and
# macros, read from the floorplan database beside the placed one. Global
# placement removes synthesis buffers and the resizer adds its own, so the
# placed database reads about a point lower.
if { [info exists ::env(TILE_FLOORPLAN_DB)] && $::env(TILE_FLOORPLAN_DB) ne "" } {
  set floorplan_path $::env(TILE_FLOORPLAN_DB)
} else {
  set floorplan_path [file join [file dirname $::env(TILE_DB)] 2_floorplan.odb]
}
set floorplan [open_block $floorplan_path]
if { $floorplan eq "NULL" } {
  check "tile utilization" 0 "floorplan database $floorplan_path does not exist"
} else {
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set floorplan_core [$floorplan getCoreArea]
  set utilization [expr { 100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy])) }]
  check "tile utilization" \
    [expr { abs($utilization - $tile_utilization) <= $utilization_tolerance }] \
    [format "%.1f%% at floorplan (target %.0f +/- %.0f)" \
       $utilization $tile_utilization $utilization_tolerance]
}

# ----- Pins
# All pins on the inner long edge, which is north before the tile is placed.
set wrong {}
set west_pins 0
set east_pins 0
set misplaced {}
lassign [center $die] die_x die_y
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set edge [port_edge $bterm $die]
  if { $edge ne "north" } {
    lappend wrong "$name ($edge)"
    continue
  }
  lassign [center [$bterm getBBox]] x y
  if { [string match bcast_* $name] && $x > $die_x } {
    lappend misplaced "$name east of the middle"
  }
  if { [string match drain_* $name] && $x < $die_x } {
    lappend misplaced "$name west of the middle"
  }
  if { $name eq "clk" && abs($x - $die_x) > 0.1 * [$die dx] } {
    lappend misplaced "clk [format %.1f [expr { ($x - $die_x) / $units }]] um from the middle"
  }
}
check "tile pins on the north edge" [expr { [llength $wrong] == 0 }] \
  "[llength $wrong] off the edge [lrange $wrong 0 4]"
check "tile pin order" [expr { [llength $misplaced] == 0 }] \
  "bcast west, drain east, clk central; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

check_keepouts     tile $block $settings
check_macro_faces  tile $block
check_layer        tile $settings $tile_layer
set tile_chains [check_chains tile $block {}]

# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

if { !$engine_given } {
  puts "NOTE  engine checks not run: no ENGINE_DB"
} else {
  set block [open_block $::env(ENGINE_DB)]
  if { $block eq "NULL" } {
    check "engine database" 0 "$::env(ENGINE_DB) does not exist"
    exit 1
  }
  set settings [read_settings $::env(ENGINE_CONFIG)]
  set units    [$block getDbUnitsPerMicron]
  set die      [$block getDieArea]

  check_aspect engine $block $engine_aspect
  check_outline engine $block $engine_outline

  # ----- Tiles and channels
  set boxes [dict create]
  foreach { name orient } $tile_orients {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      check "engine tile placement" 0 "$name is missing"
      continue
    }
    dict set boxes $name [$inst getBBox]
    check "engine tile orientation" [expr { [$inst getOrient] eq $orient }] \
      "$name [$inst getOrient] (planned $orient)"
  }
  if { [dict size $boxes] == 4 } {
    set sw [dict get $boxes u_tile0]
    set nw [dict get $boxes u_tile1]
    set ne [dict get $boxes u_tile2]
    set se [dict get $boxes u_tile3]
    check "engine tile array" \
      [expr { [$sw xMax] <= [$se xMin] && [$nw xMax] <= [$ne xMin]
              && [$sw yMax] <= [$nw yMin] && [$se yMax] <= [$ne yMin] }] \
      "u_tile0 southwest, u_tile1 northwest, u_tile2 northeast, u_tile3 southeast"
    foreach { label gap } [list \
        "west-east, south" [expr { [$se xMin] - [$sw xMax] }] \
        "west-east, north" [expr { [$ne xMin] - [$nw xMax] }] \
        "spine, west"      [expr { [$nw yMin] - [$sw yMax] }] \
        "spine, east"      [expr { [$ne yMin] - [$se yMax] }]] {
      set gap_um [expr { double($gap) / $units }]
      check "engine channel" [expr { $gap_um >= 0 && $gap_um <= $channel_limit_um }] \
        [format "%s %.2f um (limit %.0f)" $label $gap_um $channel_limit_um]
    }
  }

  # ----- Ports
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set edge [port_edge $bterm $die]
    if { [string match s_axis_* $name] } {
      set planned west
    } elseif { [string match m_axis_* $name] } {
      set planned east
    } else {
      set planned south
    }
    if { $edge ne $planned } {
      lappend wrong "$name ($edge, planned $planned)"
    } elseif { $planned eq "south" && [lindex [center [$bterm getBBox]] 0] > [lindex [center $die] 0] } {
      lappend wrong "$name (east half of the south edge)"
    }
  }
  check "engine ports by edge" [expr { [llength $wrong] == 0 }] \
    "[llength $wrong] misplaced [lrange $wrong 0 4]"

  check_keepouts    engine $block $settings
  check_macro_faces engine $block
  check_layer       engine $settings $engine_layer

  # The tile's segments come from its own database traced above.
  set tiles [dict create]
  dict for { k trace } $tile_chains {
    set cells {}
    foreach element [dict get $trace elements] {
      lappend cells [list [dict get $element name] [dict get $element cell] [dict get $element inverted]]
    }
    dict set tiles $k [list [dict get $trace length] [dict get $trace parity] $cells]
  }
  check_chains engine $block $tiles
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
