source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# TIMING
# The wires that the last ECO's first pass routed again can take other ways
# than before, so hold is read on its own extraction.
set fix $::env(FIX_DIR)
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] rhe_top_strip_route.tcl]
report_state "first pass"

# ROUTE MARKERS
# Nets that the first pass's route left with a marker lose their wires and
# are routed again here, in a new session. On the strip revision's mended
# RTL the first pass ended with one M2 spacing marker between a read data
# net and the partition beside it, which sign-off's routing item fails.
set marked {}
set report $::env(RESULTS_DIR)/6_fix_drc.rpt
if {[file exists $report]} {
  set file [open $report]
  foreach {source name} [regexp -all -inline {net:(\S+)} [read $file]] { lappend marked $name }
  close $file
}
set marked [lsort -unique $marked]
puts "route markers: [llength $marked] nets ([join $marked {, }])"

# HOLD
remove_fillers
set before [snapshot]
set made 1000
global_route -start_incremental
if {[add_hold_cells] > 0 || [llength $marked] > 0} {
  place_and_route $before $marked
} else {
  global_route -end_incremental
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# WRITE
write_db $fix/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $fix/6_final.def
write_verilog $fix/6_final.v -remove_cells [find_physical_only_masters]

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $fix/6_final.spef
read_spef -corner slow $fix/6_final.spef
read_spef -corner fast $fix/6_final.spef
report_state "after the second pass"
