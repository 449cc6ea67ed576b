# PROPAGATED CLOCKS
# The flow's SDC copy was read before the tree existed. Read the SDC again
# with the tree built, so that port budgets count from the real clock
# arrivals, then repair setup and hold, which the CTS step skipped.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# SHIFT PATHS
# The functional SDC holds scan_en and test_mode at 0, which leaves the
# chains' SI paths untimed. Free both, so that hold repair covers the chains
# on the shared tree; their setup is judged at 10 ns in the shift SDC.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
