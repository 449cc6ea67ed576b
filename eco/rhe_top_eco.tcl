source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# TIMING
# Port budgets count from the built tree, as in the post-CTS hook, and
# scan_en is free as in the tree's repair, so that shift paths keep their
# hold repair. The routed layout's parasitics serve both corners: ASAP7 has
# one RC set. They are read ahead of the SDC, which picks its port reference
# register by arrival: read after it, the reference sat 31 ps before the
# mean at SS, so an ingress input that this round saw at +10 ps missed by
# 21 ps at sign-off, and the inputs took hold cells for 24 ps of hold that
# sign-off does not ask for.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set unit [$block getDbUnitsPerMicron]

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_state "routed database"

# SNAPSHOT
# Master and place of every instance: any that is new, resized or moved by
# this round has its nets' wires destroyed and routed again.
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# OPEN
# A level that sets ECO_FULL_GLOBAL_ROUTE routes every net globally again at
# the end, with its own global-route hook, in place of the incremental route.
# On the strip revision the incremental route, in which only the platform's
# hook applies, was still in its maze stage after 35 minutes.
set full_global_route [expr {[info exists ::env(ECO_FULL_GLOBAL_ROUTE)] && $::env(ECO_FULL_GLOBAL_ROUTE)}]
remove_fillers
if {!$full_global_route} {
  global_route -start_incremental
}

# SLICE GATE ENABLES
# ingress_tvalid reaches the two slice load gates' ENA through an OAI21,
# whose largest size in the library is x1. Under the routed wire to the gate
# it slewed to 130 ps, and the gates' enable setup missed by 17 ps after
# global route, where repair could neither size nor buffer it. The input
# budget refers to the slice registers' clock, some 140 ps after the gates'.
# A BUFx6f at the driver takes the wire; it is placed next to the driver.
#
# The tree's repair also left a BUFx2 between ingress_tvalid's port buffer
# and the first gate's AND3x4, which costs 21 ps and isolates nothing: the
# port buffer is a BUFx12f with two loads. Any buffer on an enable's worst
# path, other than a port buffer, is removed first. The list is checked
# because remove_buffers without one strips every buffer in the design, and
# it takes the buffers as separate arguments: given as one list of several,
# it matches none of them and strips every buffer too.
set enable_buffers {}
foreach pin [get_pins {u_ingress/u_slice/g_slot*u_load_gate/u_icg/ENA}] {
  foreach path_end [find_timing_paths -to $pin -path_delay max] {
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set inst [get_cells -of_objects $point_pin]
      if {![string match BUF* [get_property $inst ref_name]]} continue
      set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
      if {[llength [get_ports -quiet -of_objects $input_net]] > 0} continue
      lappend enable_buffers [get_full_name $inst]
    }
  }
}
set enable_buffers [lsort -unique $enable_buffers]
puts "Slice gate enables: [llength $enable_buffers] buffers removed ($enable_buffers)"
if {[llength $enable_buffers] > 0} {
  remove_buffers {*}[get_cells $enable_buffers]
}

foreach pin [get_pins {u_ingress/u_slice/g_slot*u_load_gate/u_icg/ENA}] {
  set slack [get_property $pin slack_max]
  puts "[get_full_name $pin]: setup slack $slack"
  if {$slack >= 5} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  set at [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_full_name $net] -location $at \
    -buffer_name eco_enable_ -net_name eco_enable_
  puts "[get_full_name $pin]: buffered at $at, setup slack [get_property $pin slack_max]"
}

# PORT BUFFERS
# Every input port that switches in some mode drives a buffer. The scan
# stitch ties scan_in[20] straight to its first register's SI, and nothing
# after it put a buffer there.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {test_mode scan_en}} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [$net getName]] -location $at \
    -buffer_name eco_port_ -net_name eco_port_
  puts "$name: port buffer at $at"
}

# SLEW AND CAPACITANCE
# Routed wires left some 50 pins over the kit's 320 ps at SS, on the link
# ports' skid registers and the descriptor bus along the channel, where the
# estimates of the earlier repairs were short; a 5% margin still left 337 ps
# after the ECO's own route. test_mode is constant in both modes, so repair
# passes over it, but its unbuffered net from the south edge to the
# partitions and both reset synchronizers slewed to 434 ps. With every net
# routed again, a 20% margin still left one pin at 373 ps.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 5 -verbose
set_case_analysis 0 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators

# SETUP
# Sizing and Vt swaps only, which keep every net and so the extracted wires.
# The margin covers the change after the ECO's own route: 10 ps on the
# second route (+4.5 ps here, -5.1 ps after it), and the slice gates' enables
# lost up to 33 ps once every net was routed again.
repair_timing -setup -sequence sizeup,swap -setup_margin 30 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -max_passes 20 -verbose
report_worst_slack -max

# HOLD
# The endpoints that the tree's repair left (RSZ-0064), and any that routing
# made: a delay cell in front of the pin, repeated until it holds 10 ps at
# both corners, while its setup keeps 50 ps. The new nets are short and
# unextracted until the final extraction; the ECO's own route took up to
# 7 ps of hold on the second route, and an ingress input that kept 30 ps
# by this estimate missed setup by 31 ps once routed behind three cells.
#
# A path launched in a partition keeps 20 ps. Flat timing, with the
# partitions' own netlists and wires, read hold from partition 3's hash_data
# into the merge 10.5 ps below what the partition's timing view gave here.
# A level sets its number of rounds in ECO_HOLD_ROUNDS, four unless told.
set hold_cell HB1xp67_ASAP7_75t_L
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 4}]
set holds 0
set refused {}
for {set round 0} {$round < $hold_rounds} {incr round} {
  # Path ends lapse once the netlist changes: keep the pins' names.
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max 20 -group_path_count 4000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    if {[sta::time_sta_ui [$end slack]] < 10 || [string match u_partition*/* $start]} {
      lappend pins [get_full_name [$end pin]]
    }
  }
  if {[llength $pins] == 0} break
  puts "hold round $round: [llength $pins] endpoints under their margin"
  foreach pin $pins {
    if {$pin in $refused} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    if {[get_property $sta_pin slack_max] < 50} {
      lappend refused $pin
      puts "hold: $pin has [get_property $sta_pin slack_max] ps of setup; no buffer"
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    lassign [$iterm getAvgXY] ok x y
    set at [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $at \
      -buffer_name eco_hold_[incr holds]_ -net_name eco_hold_${holds}_
  }
}
puts "$holds hold buffers; [llength $refused] endpoints refused for setup"
report_worst_slack -min

# PLACE
# Only new and resized cells move. They keep two sites free on each side: a
# hold buffer that butted a frame array register left its SI pin without an
# access point (DRT-1231), and one site still left an SE pin without one.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving [$inst getName]
  }
}
set_placement_padding -instances [lmap name $moving { sta::find_instance $name }] -left 2 -right 2
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$inst getMaster] isFiller]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched [$net getName] }
  }
}

# Every other signal and clock net is routed again as well, on the guides of
# the incremental global route. With only the touched nets routed again, a
# frame array register's SE pin had no access point (DRT-1231) among the kept
# wires of other nets and the round stopped, and an M2 spacing marker at a
# partition's edge outlived the flow's route.
set kept_routes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend touched [$net getName]
    incr kept_routes
  }
}
puts "$kept_routes routed nets in all"
set touched [lsort -unique $touched]
puts "$changed instances new, resized or moved; [llength $touched] nets to route again"
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# ROUTE
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "[expr {[llength $rules] / 2}] nets route without their non-default rule"
if {$full_global_route} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -resistance_aware -verbose
} else {
  global_route -end_incremental
}

detailed_route -output_drc $eco/6_eco_drc.rpt -output_maze $eco/maze.log -verbose 1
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
report_state "after the ECO"
