# =============================================================================
# post_global_place.tcl
# Scan stitching by location after global placement
# =============================================================================

if { ![file exists $::env(SCAN_STITCH_TCL)] } {
  utl::error FLW 960 "post global place: scan stitch script $::env(SCAN_STITCH_TCL) is missing"
}
source $::env(SCAN_STITCH_TCL)

# -----------------------------------------------------------------------------
# Timing at global placement
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
