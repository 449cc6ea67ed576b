source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# TIMING
# As in the ECO round: the round's extracted wires at both corners, read
# ahead of the SDC, propagated clocks and scan_en free.
set source $::env(RESULTS_DIR)
set fix $::env(FIX_DIR)
read_spef -corner slow $source/6_final.spef
read_spef -corner fast $source/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] rhe_top_strip_route.tcl]
source [file join [file dirname [info script]] rhe_top_port_fixes.tcl]
set block [ord::get_db_block]
set made 0
report_state "ECO round's routed database"

remove_fillers
set before [snapshot]
global_route -start_incremental

# CLOCK GATE ENABLES
set gate_ends [port_fix::rebuild_enables $::env(LAST_SETUP_PS)]
report_state "after the enables, new wires without parasitics"

# EARLY PORT REGISTERS
set arrivals [port_fix::arrivals]
set mean [port_fix::mean $arrivals]
puts [format "port registers: %d on clk_core, mean late arrival %.1f ps" [dict size $arrivals] $mean]
set leaves [port_fix::delay_early $arrivals $mean $::env(LAST_EARLY_PS) $::env(LAST_HOLD_KEEP_PS) \
  $::env(LAST_LAUNCH_KEEP_PS)]
report_state "after the clock delays"

add_hold_cells
report_state "after the hold cells"
place_and_route $before {}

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
file copy -force $source/6_final.sdc $fix/6_final.sdc

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $fix/6_final.spef
read_spef -corner slow $fix/6_final.spef
read_spef -corner fast $fix/6_final.spef
report_state "after the last ECO"
foreach entry $gate_ends {
  set name [lindex $entry 0]
  puts [format "enable: %s setup %.1f ps, routed" $name [get_property [get_pins $name] slack_max]]
}
dict for {net names} $leaves {
  foreach name $names {
    puts [format "early: %s %.1f ps before the mean, routed" $name [expr {$mean - [port_fix::late_arrival $name]}]]
  }
}
