source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# TIMING
# Port budgets count from the built tree, as in the post-CTS hook. The
# routed layout's parasitics serve both corners: ASAP7 has one RC set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set added {}
set touched {}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# OPEN
remove_fillers
global_route -start_incremental

# STAGING FANOUT
# queue_head_q[0] reaches 92 gates through place2073 on one long net, whose
# far pins see 0.34 ns. A buffer in the middle of each half of the gates
# takes them off it; the three placement buffers stay on the driver.
set gates {}
foreach pin [get_pins -of_objects [get_nets u_staging/net2072] -filter "direction==input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match u_staging/place* [[$iterm getInst] getName]]} continue
  lassign [$iterm getAvgXY] ok x y
  lappend gates [list $x $y [get_full_name $pin]]
}
set gates [lsort -integer -index 0 $gates]
set half [expr {[llength $gates] / 2}]
set unit [$block getDbUnitsPerMicron]
foreach side {west east} group [list [lrange $gates 0 $half-1] [lrange $gates $half end]] {
  set sum_x 0
  set sum_y 0
  foreach gate $group {
    set sum_x [expr {$sum_x + [lindex $gate 0]}]
    set sum_y [expr {$sum_y + [lindex $gate 1]}]
  }
  set at [list [expr {$sum_x / [llength $group] / double($unit)}] [expr {$sum_y / [llength $group] / double($unit)}]]
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -load_pins [lmap gate $group { lindex $gate 2 }] \
    -location $at -buffer_name eco_slew_${side}_ -net_name eco_slew_${side}_
  puts "eco_slew_$side: [llength $group] gates at $at"
}
lappend touched u_staging/net2072

# UNGATED REGISTER BRANCH
# clk_core_regs clocks reset_first_q, reset_second_q, clock_enable_q and
# clkload0. Its root taps the delay chain two stages (about 50 ps at SS, 30
# at FF) earlier, which brings the two port registers to the mean of the
# gated ones and keeps the branch's own skew.
disconnect_pin delaynet_27_clk_core clkbuf_regs_0_clk_core/A
connect_pin delaynet_25_clk_core clkbuf_regs_0_clk_core/A
foreach stage {26 27} {
  delete_instance delaybuf_${stage}_clk_core
  delete_net delaynet_${stage}_clk_core
}
lappend touched delaynet_25_clk_core

# SCAN NEIGHBOURS
# Two chain links leave the earlier branch for the gated tree: their hold
# slack falls by the same 30 ps at FF. Each gets buffers until 20 ps remain.
set holds 0
foreach si {u_aligner/pointer_q[0]$_SDFFE_PP0P_/SI u_descriptor_store/table_last_q[48]$_DFFE_PP_/SI} {
  set iterm [sta::sta_to_db_pin [get_pins $si]]
  lassign [$iterm getAvgXY] ok x y
  set at [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  for {set count 0} {$count < 3} {incr count} {
    set slack [get_property [get_pins $si] slack_min]
    puts "$si: hold slack $slack"
    if {$slack >= 20} break
    lappend touched [get_full_name [get_nets -of_objects [get_pins $si]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $si] -location $at \
      -buffer_name eco_hold_[incr holds]_ -net_name eco_hold_${holds}_
  }
}

# PLACE
# Only the new buffers move.
foreach inst [$block getInsts] {
  if {[string match *eco_* [$inst getName]]} { lappend added $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched [$net getName] }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  puts "reroute $name"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# ROUTE
# The router holds the tree's double-spacing rule against pins and rails
# that the first route left at the LEF's spacing: 177 markers on untouched
# clock nets that it can't clear. It routes this round by the LEF's rules,
# as signoff checks every net, and the rules are set back after.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "[expr {[llength $rules] / 2}] nets route without their non-default rule"
global_route -end_incremental
detailed_route -output_drc $eco/6_eco_drc.rpt -output_maze $eco/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} { error "ECO left unrouted nets" }
foreach {net rule} $rules { $net setNonDefaultRule $rule }

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# WRITE
# Database and DEF before extraction, which drops the router's patches.
write_db $eco/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco/6_final.def
write_verilog $eco/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco/6_final.sdc

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/6_final.spef
read_spef -corner slow $eco/6_final.spef
read_spef -corner fast $eco/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
