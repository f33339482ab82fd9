# =============================================================================
# functional_slack.tcl
# Engine setup slack of functional paths at placement
# =============================================================================

# -----------------------------------------------------------------------------
# Design and libraries at SS
# -----------------------------------------------------------------------------
read_db $::env(SLACK_ODB)

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $library_dir/*_SS_nldm_*.lib*] {
  if {[string match *SRAM* $library] || [string match *DFFHQN* $library]} continue
  if {[string match *_LVT_* $library] || [string match *_SLVT_* $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram7_256x256} {
  read_liberty $library_dir/$macro.lib
}
read_liberty $::env(SLACK_TILE_LIB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/sge_engine.flow.sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# All paths as the flow times them
# -----------------------------------------------------------------------------
puts "all_paths_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"

# -----------------------------------------------------------------------------
# Functional mode
# -----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports mbist_mode]

# With scan_en at 0 every SI pin and lockup latch is off the functional path,
# but the scan flop's SI arc stays timed, so those endpoints are cut here.
set_false_path -to [get_pins -hierarchical */SI]
set_false_path -through [get_pins -hierarchical u_scan_hops*/D]

puts "functional_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap}
