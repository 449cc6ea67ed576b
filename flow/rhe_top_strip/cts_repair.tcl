# SLICE GATE CLOCKS
# Both slice load gates take their enable from ingress_tvalid under the same
# input budget, so each gate's clock arrival sets its own check. In this
# outline the tree put the second gate on another leaf, 32 ps ahead of the
# first, and its enable missed setup by 33 ps after routing. The earlier gate
# gets BUFx2 stages ahead of its clock pin until it is within 10 ps of the
# later one. Its registers move with it, towards the port register mean.
set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_pins {u_ingress/u_slice/g_slot*u_load_gate/u_icg/CLK}
set gate_stages 0
for { set step 0 } { $step < 4 } { incr step } {
  set arrivals [lmap pin [get_pins $gate_pins] { get_property $pin arrival_max_rise }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early {}
  foreach pin [get_pins $gate_pins] arrival $arrivals {
    puts [format "Slice gate clocks: %s at %.1f ps" [get_full_name $pin] $arrival]
    if { $latest - $arrival > 10.0 } {
      lappend early [sta::sta_to_db_pin $pin]
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  foreach clock_iterm $early {
    set stage [odb::dbInst_create $block $stage_master "slice_gate_balance_$gate_stages"]
    set stage_net [odb::dbNet_create $block "slice_gate_balance_net_$gate_stages"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $stage_net
    [$stage findITerm Y] connect $stage_net
    lassign [$clock_iterm getAvgXY] found x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    incr gate_stages
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Slice gate clocks: $gate_stages delay stages"

# REPAIR
source [file join [file dirname [file normalize [info script]]] .. rhe_top cts_repair.tcl]

# SLICE GATE ENABLES
# The repair strung three buffers (63 ps) between ingress_tvalid's port
# buffer and the first gate's AND3. They isolate nothing, since the port
# buffer drives two loads, so every buffer on an enable's worst path other
# than a port buffer goes here. The ECO round does the same, but inside its
# incremental global route a chain stops it (GRT-0703).
set enable_buffers {}
foreach pin [get_pins {u_ingress/u_slice/g_slot*u_load_gate/u_icg/ENA}] {
  foreach path_end [find_timing_paths -to $pin -path_delay max] {
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -of_objects $point_pin]
      if { ![string match BUF* [get_property $inst ref_name]] } {
        continue
      }
      set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
      if { [llength [get_ports -quiet -of_objects $input_net]] > 0 } {
        continue
      }
      lappend enable_buffers [get_full_name $inst]
    }
  }
}
set enable_buffers [lsort -unique $enable_buffers]
puts "Slice gate enables: [llength $enable_buffers] buffers removed ($enable_buffers)"
if { [llength $enable_buffers] > 0 } {
  remove_buffers {*}[get_cells $enable_buffers]
  estimate_parasitics -placement
}
foreach pin [get_pins {u_ingress/u_slice/g_slot*u_load_gate/u_icg/ENA}] {
  puts "[get_full_name $pin]: setup slack [get_property $pin slack_max]"
}
report_worst_slack -max
report_worst_slack -min
