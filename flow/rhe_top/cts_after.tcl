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
# placement. An entry's registers lie in eight bit columns some 66 um apart,
# so the gate alone cannot drive them (459 ps of slew at SS in a trial); the
# tree stays, with BUFx6f behind a gate of at most 16 registers.
set small_branch_limit 16
set small_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set small_branches 0
set resized_buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set buffers {}
  set sinks 0
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match clkload* [$inst getName]]} {
        incr sinks
      }
    }
  }
  if {[llength $buffers] == 0 || $sinks > $small_branch_limit} {
    continue
  }
  foreach inst $buffers {
    $inst swapMaster $small_buffer
    incr resized_buffers
  }
  incr small_branches
}
estimate_parasitics -placement
puts "Small gated branches: $resized_buffers tree buffers behind $small_branches gates are [$small_buffer getName]"

# LONG LEAF NETS
# The ungated registers' tree ends in 16 leaf buffers without sink clusters,
# and together with the builder's long-wire repeaters some leaf nets spanned
# 100 to 150 um, which slewed to 111 ps at TT after routing, against 60. A
# clone of a leaf buffer that drives registers only, on the same input,
# takes the half of the registers beyond the median along the net's longer
# side, and each buffer moves to the middle of its half, so the stage count
# stays. Halves that are still long are split again, up to three times. A
# leaf whose registers lie close together but over 60 um from its buffer, as
# behind the builder's long-wire repeaters, gets a repeater beside them.
set long_leaf_limit [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set split_leaves 0
set near_leaves 0
for {set round 0} {$round < 3} {incr round} {
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|wire)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    set center_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set center_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set reach [expr {abs($driver_x - $center_x) + abs($driver_y - $center_y)}]
    if {$width + $height <= $long_leaf_limit} {
      if {$round > 0 || $reach <= $long_leaf_limit} {
        continue
      }

      # Repeater beside the registers
      set near [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_near"]
      set near_net [odb::dbNet_create $block "[$output_net getName]_near"]
      $near_net setSigType CLOCK
      foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $near_net
      }
      [$near findITerm A] connect $output_net
      [$near findITerm Y] connect $near_net
      $near setLocation $center_x $center_y
      $near setPlacementStatus PLACED
      incr near_leaves
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$round"]
    set clone_net [odb::dbNet_create $block "[$output_net getName]_split$round"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach sink [lrange $sinks $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    foreach buffer [list $inst $clone] part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / double([llength $part]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / double([llength $part]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr split_leaves
  }
}
detailed_placement
estimate_parasitics -placement
puts "Long leaf nets: $split_leaves leaf buffers cloned, $near_leaves repeaters beside their registers"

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
