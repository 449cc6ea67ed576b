# SMALL GATED BRANCH LEAVES
# Behind each frame array entry's gate the tree has a root and two leaf
# BUFx6f for eight registers in bit columns along the edge. Pressed into the
# narrowed strip, the array runs longer along the edge, and in the fourth run
# one leaf net spanned 144 um (x 80 to 224) and 109 of its registers' clock
# pins slewed to as much as 117 ps at TT after routing, against 60. The
# first outline's widest passing leaves spanned some 67 um. A leaf net of a
# gated branch whose registers span more than 60 um (half perimeter) is cut
# in halves along the edge, as the top's register leaves are, and each part
# gets a BUFx6f at its centre, driven from the net above the old leaf
# buffer, so the stage count stays. Leaf buffers left without loads go.
set block [ord::get_db_block]
set split_span_limit [expr { round(60.0 * [$block getDbUnitsPerMicron]) }]
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_nets 0
set split_buffers 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set pending [list [[$gate findITerm GCLK] getNet]]
  set leaves {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    set units {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clkbuf* [$inst getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
        lassign [$iterm getAvgXY] found x y
        lappend units [list [list $iterm] $x $y]
      }
    }
    if { [llength $units] > 0 } {
      lappend leaves [list $net $units]
    }
  }
  foreach leaf $leaves {
    lassign $leaf net units
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    # Registers straight on the gate's output stay there.
    if { $driver eq {} || $driver eq $gate || ![string match clkbuf* [$driver getName]] } {
      continue
    }
    set xs [lmap unit $units { lindex $unit 1 }]
    set ys [lmap unit $units { lindex $unit 2 }]
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span <= $split_span_limit } {
      continue
    }
    set parent_net [[$driver findITerm A] getNet]
    set index 0
    foreach cluster [register_clusters $units 16 $split_span_limit] {
      set buffer [odb::dbInst_create $block $split_master "[$driver getName]_split$index"]
      set cluster_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $cluster_net setSigType CLOCK
      [$buffer findITerm A] connect $parent_net
      [$buffer findITerm Y] connect $cluster_net
      foreach unit $cluster {
        set iterm [lindex $unit 0 0]
        $iterm disconnect
        $iterm connect $cluster_net
      }
      set x [expr { round([::tcl::mathop::+ {*}[lmap unit $cluster { lindex $unit 1 }]] / double([llength $cluster])) }]
      set y [expr { round([::tcl::mathop::+ {*}[lmap unit $cluster { lindex $unit 2 }]] / double([llength $cluster])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
      incr split_buffers
    }
    set loads [lmap iterm [$net getITerms] {
      if { [$iterm getInst] eq $driver || [string match clkload* [[$iterm getInst] getName]] } { continue }
      set iterm
    }]
    if { [llength $loads] == 0 } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $driver } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr split_nets
  }
}
detailed_placement
estimate_parasitics -placement
puts "Small gated branch leaves: $split_nets leaf nets over [expr { $split_span_limit / double([$block getDbUnitsPerMicron]) }] um cut into $split_buffers BUFx6f"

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
