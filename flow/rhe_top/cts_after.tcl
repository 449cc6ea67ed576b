# REGISTER BRANCH
# The ungated registers hang on a branch behind a chain of delay buffers,
# which the tree builder sized to the slowest gated subtree; their clocks
# came out about 60 ps after the mean of the gated registers. The branch
# root moves two stages up the chain and the two skipped buffers go.
set block [ord::get_db_block]
estimate_parasitics -placement
set branch_root [get_cells clkbuf_regs_0_clk_core]
set chain_net [get_nets -of_objects [get_pins -of_objects $branch_root -filter "direction==input"]]
set skipped {}
foreach stage {1 2} {
  set driver [get_cells -of_objects [get_pins -of_objects $chain_net -filter "direction==output"]]
  if {![string match delaybuf_* [get_full_name $driver]]} {
    error "register branch: [get_full_name $chain_net] is not driven by a delay buffer"
  }
  lappend skipped $driver
  set chain_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
}
set root_input [sta::sta_to_db_pin [get_pins -of_objects $branch_root -filter "direction==input"]]
$root_input disconnect
$root_input connect [$block findNet [get_full_name $chain_net]]
foreach driver $skipped {
  set output_net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==output"]]]
  delete_instance [get_full_name $driver]
  delete_net $output_net
}
puts "Register branch: [get_full_name $branch_root] now on [get_full_name $chain_net]"

# RESET SYNCHRONIZER
# The core reset's second stage forces every clock gate open and clears
# ingress_tready and result_tvalid, so it is checked against the gates'
# early clocks, about 250 ps before the registers' mean. Its clock pin moves
# to the register branch's root, which launches it that much earlier. Its
# own loads are synchronous resets with more than 200 ps of path each, and
# the first stage, which feeds it, then has more hold margin, not less.
set reset_flop [get_cells u_core_reset_sync/reset_second_q*]
set reset_clock [get_pins -of_objects $reset_flop -filter "name==CLK"]
set branch_net [get_nets -of_objects [get_pins -of_objects $branch_root -filter "direction==output"]]
set reset_iterm [sta::sta_to_db_pin $reset_clock]
$reset_iterm disconnect
$reset_iterm connect [$block findNet [get_full_name $branch_net]]
estimate_parasitics -placement
puts "Reset synchronizer: [get_full_name $reset_clock] on [get_full_name $branch_net], arrival [get_property $reset_clock arrival_max_rise] ps"

# INGRESS INPUT HOLD
# Each ingress data input is referred to the mean register, whose clock path
# shares little with the slice's, so 5% OCV on some 650 ps of tree costs the
# inputs 60 to 90 ps of hold at SS, against some 300 ps of setup to spare.
# Their port buffers become hold buffers in place, which halves the hold
# delay that repair must add in the crowded ingress column.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
foreach port [get_ports {ingress_tdata[*] ingress_tkeep[*] ingress_tlast}] {
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $hold_master
      incr swapped
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "Ingress input hold: $swapped port buffers are [$hold_master getName]"

# REPAIR
source $::env(CTS_REPAIR_TCL)
