# =============================================================================
# report_utilization.tcl
# Floorplan utilization after taps are inserted
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set taps       0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
    incr taps
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}

set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

puts [format "floorplan utilization: %.2f%% (cells %d, %.1f um2; taps %d, %.1f um2; macros %.1f um2; core %.1f um2)" \
        $utilization $cells $cell_area $taps $tap_area $macro_area $core_area]
