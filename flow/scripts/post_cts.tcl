# =============================================================================
# post_cts.tcl
# Timing repair against the flow SDC after the clock tree
# =============================================================================

# Port budgets count from the mean clock arrival, which the SDC computes only
# once the tree exists, so the SDC is read again here. SDC_FILE is unset by
# this stage and the path comes in as FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
