namespace eval port_fix {}

proc port_fix::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_fix::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_fix::is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}]
}

proc port_fix::new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int([lindex $location 0] * $unit)}] [expr {int([lindex $location 1] * $unit)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_fix::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_fix::connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Value of a cell output from its Liberty function, with the inputs' values
# in a dict by pin name.
proc port_fix::cell_value {inst values} {
  set output [output_of $inst]
  set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$output getMTerm] getName]] 0]
  set function [$port function]
  if {$function eq ""} { error "[$inst getName]: no Liberty function" }
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]}]
  return [expr "($expression) ? 1 : 0"]
}

# Net values of a cone with the port's net and its side inputs given, cells
# evaluated until none is left.
proc port_fix::cone_values {cone source_net sides port_value side_values} {
  set net_values [dict create [$source_net getName] $port_value]
  foreach net $sides value $side_values { dict set net_values [$net getName] $value }
  for {set pass 0} {$pass <= [llength $cone]} {incr pass} {
    foreach inst $cone {
      set values [dict create]
      set ready 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getNet] getName]
        if {![dict exists $net_values $name]} { set ready 0; break }
        dict set values [[$iterm getMTerm] getName] [dict get $net_values $name]
      }
      if {$ready} { dict set net_values [[[output_of $inst] getNet] getName] [cell_value $inst $values] }
    }
  }
  return $net_values
}

# CLOCK GATE ENABLES
# An input port that reaches a clock gate's enable under LAST_SETUP_PS at SS
# is taken through a single AO21 to the gate: enable = port & product | rest.
# The product and the rest come from the cone's function over its side
# inputs, the nets of the cone that the port does not reach, with the port
# high and low. The rest must be one side input or its inverse, and the
# product one cube that covers the enable with the rest. Synthesis had put
# ingress_tvalid first in the slice load gates' cones, three gates and a
# repeater ahead of a 50 um wire, and sizing gained about 1 ps.
# Returns the gate ends found, each with its port and its slack before.
proc port_fix::rebuild_enables {setup_ps} {
  set block [ord::get_db_block]
  set rebuilt 0
  # Path ends lapse with the next search, so their pins are taken first.
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_ps -group_path_count 200 \
      -endpoint_path_count 1 -corner slow] {
    lappend ends [list [get_full_name [$end pin]] [get_full_name [lindex [[$end path] pins] end]] \
      [sta::time_sta_ui [$end slack]]]
  }
  set gate_ends {}
  foreach entry $ends {
    lassign $entry pin_name start_name slack
    if {[get_ports -quiet $start_name] eq ""} continue
    if {![string match ICG* [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]]} continue
    lappend gate_ends $entry
  }

  foreach entry $gate_ends {
    lassign $entry pin_name port_name slack
    set enable_iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set enable_net [$enable_iterm getNet]

    # The port's own net and its input buffer's output stay.
    set port_net [[$block findBTerm $port_name] getNet]
    set port_loads [lmap iterm [$port_net getITerms] { $iterm getInst }]
    if {[llength $port_loads] != 1 || ![regexp {^BUF} [[[lindex $port_loads 0] getMaster] getName]]} {
      puts "enable: $pin_name left ($port_name has no single input buffer)"
      continue
    }
    set source_net [[output_of [lindex $port_loads 0]] getNet]

    # Nets that the port reaches through combinational cells.
    set reached [dict create [$source_net getName] 1]
    set front [list $source_net]
    while {[llength $front] > 0} {
      set front [lassign $front net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_sequential [$iterm getInst]]} continue
        set output [output_of [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $reached [$next getName]]} continue
        dict set reached [$next getName] 1
        lappend front $next
      }
    }

    # The cone from the enable back to the port.
    set cone {}
    set sides {}
    set walk [list $enable_net]
    set seen [dict create]
    while {[llength $walk] > 0} {
      set walk [lassign $walk net]
      if {$net eq $source_net || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set inst [[driver_of $net] getInst]
      if {[lsearch -exact $cone $inst] < 0} { lappend cone $inst }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {[dict exists $reached [$input getName]]} {
          lappend walk $input
        } elseif {[lsearch -exact $sides $input] < 0} {
          lappend sides $input
        }
      }
    }
    if {[llength $sides] > 6} {
      puts "enable: $pin_name left ([llength $sides] side inputs)"
      continue
    }

    set rows [expr {1 << [llength $sides]}]
    set high {}
    set low {}
    for {set row 0} {$row < $rows} {incr row} {
      set side_values {}
      for {set index 0} {$index < [llength $sides]} {incr index} { lappend side_values [expr {($row >> $index) & 1}] }
      lappend high [dict get [cone_values $cone $source_net $sides 1 $side_values] [$enable_net getName]]
      lappend low [dict get [cone_values $cone $source_net $sides 0 $side_values] [$enable_net getName]]
    }

    # The rest: the enable with the port low, as one literal or none.
    set rest ""
    if {[lsort -unique $low] ne "0"} {
      for {set index 0} {$index < [llength $sides]} {incr index} {
        foreach polarity {1 0} {
          set literal {}
          for {set row 0} {$row < $rows} {incr row} { lappend literal [expr {(($row >> $index) & 1) == $polarity}] }
          if {$literal eq $low} { set rest [list $index $polarity] }
        }
      }
      if {$rest eq ""} {
        puts "enable: $pin_name left (the enable with $port_name low is no single input)"
        continue
      }
    }
    set unate 1
    foreach h $high l $low { if {$l && !$h} { set unate 0 } }
    if {!$unate} {
      puts "enable: $pin_name left (not positive unate in $port_name)"
      continue
    }

    # The product: the cube of fewest literals that, with the rest, gives the
    # enable with the port high.
    set best ""
    set count [llength $sides]
    set cubes 1
    for {set i 0} {$i < $count} {incr i} { set cubes [expr {$cubes * 3}] }
    for {set code 0} {$code < $cubes} {incr code} {
      set cube {}
      set c $code
      for {set index 0} {$index < $count} {incr index} {
        set term [expr {$c % 3}]
        set c [expr {$c / 3}]
        if {$term > 0} { lappend cube [list $index [expr {$term == 1}]] }
      }
      if {$best ne "" && [llength $cube] >= [llength $best]} continue
      set fits 1
      for {set row 0} {$row < $rows && $fits} {incr row} {
        set value 1
        foreach literal $cube {
          lassign $literal index polarity
          if {(($row >> $index) & 1) != $polarity} { set value 0 }
        }
        if {$rest ne ""} {
          lassign $rest index polarity
          if {(($row >> $index) & 1) == $polarity} { set value 1 }
        }
        if {$value != [lindex $high $row]} { set fits 0 }
      }
      if {$fits} { set best $cube }
    }
    if {$best eq "" || [llength $best] > 3} {
      puts "enable: $pin_name left (no product of at most three inputs)"
      continue
    }

    # New cells at the port buffer, which drives the AO21's fast input. A
    # cell's name differs from its net's: the SPEF reader took a node of a
    # net named as a cell for that cell's pin.
    set place [location [driver_of $source_net]]
    set base "last_enable_[incr ::made]"
    set literals {}
    set inverse {}
    foreach literal $best {
      lassign $literal index polarity
      lappend literals [lindex $sides $index]
      lappend inverse [expr {!$polarity}]
    }
    if {[llength $best] == 0} {
      error "enable: $pin_name is the port alone"
    } elseif {[llength $best] == 1 && ![lindex $inverse 0]} {
      set product [lindex $literals 0]
    } elseif {[lsort -unique $inverse] eq "1"} {
      set gate [new_cell NOR[llength $best]x1_ASAP7_75t_L ${base}_product_gate $place]
      set product [new_net ${base}_product]
      foreach net $literals name {A B C} { if {$net ne ""} { connect $gate $name $net } }
      connect $gate Y $product
    } else {
      set inputs {}
      foreach net $literals invert $inverse {
        if {$invert} {
          set inverter [new_cell INVx1_ASAP7_75t_L ${base}_invert[llength $inputs]_gate $place]
          set inverted [new_net ${base}_invert[llength $inputs]]
          connect $inverter A $net
          connect $inverter Y $inverted
          lappend inputs $inverted
        } else {
          lappend inputs $net
        }
      }
      if {[llength $inputs] == 1} {
        set product [lindex $inputs 0]
      } else {
        set gate [new_cell AND[llength $inputs]x2_ASAP7_75t_L ${base}_product_gate $place]
        set product [new_net ${base}_product]
        foreach net $inputs name {A B C} { if {$net ne ""} { connect $gate $name $net } }
        connect $gate Y $product
      }
    }
    set rest_net ""
    if {$rest ne ""} {
      lassign $rest index polarity
      set rest_net [lindex $sides $index]
      if {!$polarity} {
        set inverter [new_cell INVx1_ASAP7_75t_L ${base}_rest_gate $place]
        set inverted [new_net ${base}_rest]
        connect $inverter A $rest_net
        connect $inverter Y $inverted
        set rest_net $inverted
      }
    }

    # The gate's enable moves to the new driver; the old cone goes where it
    # drives nothing else.
    set old_driver [driver_of $enable_net]
    $old_driver disconnect
    if {$rest_net eq ""} {
      set driver [new_cell AND2x2_ASAP7_75t_L $base $place]
      connect $driver A $source_net
      connect $driver B $product
    } else {
      set driver [new_cell AO21x2_ASAP7_75t_L $base $place]
      connect $driver A1 $source_net
      connect $driver A2 $product
      connect $driver B $rest_net
    }
    connect $driver Y $enable_net
    set removed 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $cone {
        if {[$block findInst [$inst getName]] eq "NULL"} continue
        set output [output_of $inst]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
      }
    }
    incr rebuilt
    puts [format "enable: %s from %s, was %.1f ps, %d cells of %d removed; product %s, rest %s" \
      $pin_name $port_name $slack $removed [llength $cone] \
      [lmap literal $best { format %s%s [expr {[lindex $literal 1] ? "" : "!"}] [[lindex $sides [lindex $literal 0]] getName] }] \
      [expr {$rest eq "" ? "none" : [format %s%s [expr {[lindex $rest 1] ? "" : "!"}] [[lindex $sides [lindex $rest 0]] getName]]}]]
  }
  puts "enable: [llength $gate_ends] gates under $setup_ps ps, $rebuilt rebuilt"
  return $gate_ends
}

# EARLY PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, with
# no register between, on clk_core. Their late clock arrivals at SS must lie
# within 50 ps of their mean. After the round, three ingress slice registers
# on the slice control gate's leaves arrived 52 ps early, while the paths
# that they launch had 60 ps of setup to spare and their captured hold at FF
# 19 ps. Each register more than LAST_EARLY_PS before the mean gets a BUFx2
# in front of its clock pin, one for the early registers of a leaf net,
# where their captured hold keeps LAST_HOLD_KEEP_PS and the paths that they
# launch keep LAST_LAUNCH_KEEP_PS. A BUFx2 delays a leaf by about 10 ps at FF.
proc port_fix::captured_hold {name} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc port_fix::late_arrival {name} {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} { return "" }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$clocks ne "clk_core"} { return "" }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} { return "" }
  return $late
}

# Late clock arrival of each port register, by name.
proc port_fix::arrivals {} {
  set registers [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} continue
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    dict set registers [get_full_name $cell] 1
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_register_clock]} continue
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      dict set registers [get_full_name $cell] 1
    }
  }
  set arrivals [dict create]
  foreach name [dict keys $registers] {
    set late [late_arrival $name]
    if {$late ne ""} { dict set arrivals $name $late }
  }
  return $arrivals
}

proc port_fix::mean {arrivals} {
  return [expr {[tcl::mathop::+ 0.0 {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Returns the early registers by leaf net.
proc port_fix::delay_early {arrivals mean early_ps hold_keep launch_keep} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {name late} $arrivals {
    if {$mean - $late <= $early_ps} continue
    set net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
    dict lappend leaves $net $name
    puts [format "early: %s %.1f ps before the mean on %s" $name [expr {$mean - $late}] $net]
  }
  set delays 0
  dict for {net names} $leaves {
    set hold [tcl::mathfunc::min {*}[lmap name $names { captured_hold $name }]]
    set launch 1e6
    foreach name $names {
      set paths [find_timing_paths -path_delay max -from [get_cells $name] -corner slow]
      if {$paths ne ""} { set launch [expr {min($launch, [sta::time_sta_ui [[lindex $paths 0] slack]])}] }
    }
    if {$hold < $hold_keep || $launch < $launch_keep} {
      puts [format "early: %s left, hold %.1f ps, launch %.1f ps" $net $hold $launch]
      continue
    }
    set pins [lmap name $names { format %s/CLK $name }]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
      -location [location [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]] \
      -buffer_name last_delay_[incr ::made]_ -net_name last_delay_${::made}_]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    incr delays
    foreach name $names {
      puts [format "early: %s now %.1f ps before the mean, hold %.1f ps" $name \
        [expr {$mean - [late_arrival $name]}] [captured_hold $name]]
    }
  }
  puts "early: $delays delay buffers"
  return $leaves
}
