# PROPAGATED CLOCKS
# The flow's SDC copy was read before the tree existed. Read the SDC again
# with the tree built, so that port budgets count from the real clock
# arrivals, then repair setup and hold, which the CTS step skipped.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# SHIFT PATHS
# The functional SDC holds scan_en at 0, which leaves the chains' SI paths
# untimed. Free it, so that hold repair covers the chains on the shared tree;
# their setup is judged at 10 ns in the shift SDC. test_mode stays at 0,
# because freeing it opens the reset bypass as a 1 GHz path from rst_core_n
# to every reset load.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
