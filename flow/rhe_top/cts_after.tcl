# REGISTER BRANCH
# The ungated registers hang on a branch behind a chain of delay buffers,
# which the tree builder sized to the slowest gated subtree; their clocks
# came out about 60 ps after the mean of the gated registers. The branch
# root moves two stages up the chain and the two skipped buffers go. The
# core reset synchronizer stays on this branch, because its second stage
# also drives ingress_tready and result_tvalid.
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

# SMALL GATED BRANCHES
# The tree builder puts a root and two leaf BUFx24 behind every clock gate,
# even behind the frame array's 128 entry gates with eight registers each.
# Those 384 buffers added some 170 um2 inside the frame array after
# placement, and their skew made nearly every scan link between entries a
# hold miss. A gate with at most 16 registers drives them directly.
set small_branch_limit 16
set freed_branches 0
set freed_buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set pending [list $gate_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $gate} {
        continue
      }
      if {[regexp {^(clkbuf|clkload)} [$inst getName]]} {
        lappend buffers $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $buffers] == 0 || [llength $sinks] > $small_branch_limit} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gate_net
  }
  foreach inst $buffers {
    set output [$inst findITerm Y]
    set output_net [expr {$output ne "NULL" ? [$output getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && $output_net ne $gate_net} {
      odb::dbNet_destroy $output_net
    }
    incr freed_buffers
  }
  incr freed_branches
}
estimate_parasitics -placement
puts "Small gated branches: $freed_branches gates drive their registers directly, $freed_buffers tree cells removed"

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
