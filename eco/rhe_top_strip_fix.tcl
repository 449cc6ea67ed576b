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
set unit [$block getDbUnitsPerMicron]
set setup_target $::env(FIX_SETUP_PS)

# Offset of a register's late clock arrival from the port registers' mean
# as taken at the start of the ECO.
proc port_offset {pin_name} {
  set inst [file dirname $pin_name]
  return [expr {[port_fix::late_arrival $inst] - $::port_mean}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

report_state "ECO round's routed database"

# SNAPSHOT
remove_fillers
set before [snapshot]
global_route -start_incremental
set made 0

# PORT REGISTERS
# Registers that an input port's timed path reaches, or that start a timed
# path to an output port, on clk_core, as sign-off counts them: their late
# clock arrivals at SS must lie within 50 ps of their mean. A port register
# more than FIX_PORT_SKEW_PS after the mean is pulled earlier below, and
# their clocks are not moved for setup. Counted as every register that a
# port reaches through logic, against the mean of every register, the run
# on the mended RTL pulled eight free list registers that no timed port path
# reaches 134 ps earlier, and their setup missed by 18 ps.
set port_arrivals [port_fix::arrivals]
set port_mean [port_fix::mean $port_arrivals]
set port_registers [dict create]
set late_registers {}
dict for {name late} $port_arrivals {
  dict set port_registers [[sta::sta_to_db_inst [get_cells $name]] getName] 1
  set offset [expr {$late - $port_mean}]
  if {$offset > $::env(FIX_PORT_SKEW_PS)} {
    lappend late_registers [get_pins $name/CLK]
    puts [format "port skew: %s %.1f ps after the mean" $name $offset]
  }
}
puts [format "port registers: %d on clk_core, mean late arrival %.1f ps" [dict size $port_arrivals] $port_mean]

# SLEW
# A data net with a pin over FIX_SLEW_PS at either corner gets repeaters
# every FIX_REPEAT_UM along its way where its loads lie far from the
# driver, a BUFx6f beside a driver that is no buffer, or its loads split
# under buffers where they are many and near. The worst were link port 1's
# skid data inputs, which a kept BUFx3 of the frozen top drove from 165 um
# away (622 ps at SS), and the frame array's scan enable, 90 loads on one
# BUFx24. The skid nets cross partition 0, and the router takes them
# through the channel between the partition rows on M2 to M4: there a
# stronger driver took the worst only to 529 ps. Their repeaters therefore
# follow that channel, and one at the straight line's middle was legalized
# 40 um away onto the south strip.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]
set lower_top 0.0
set upper_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rhe_partition"} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($unit) < $middle} {
    set lower_top [expr {max($lower_top, [$box yMax] / double($unit))}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin] / double($unit))}]
  }
}
set channel_y [expr {($lower_top + $upper_bottom) / 2.0}]
puts [format "slew: channel between the partition rows at y %.2f um" $channel_y]

proc inside_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} { return 1 }
  }
  return 0
}

# Points evenly along a polyline, at most step apart, each slid forward
# out of any macro.
proc points_along {polyline step} {
  set points {}
  set walked 0.0
  set segments {}
  for {set i 0} {$i + 3 < [llength $polyline]} {incr i 2} {
    lappend segments [lrange $polyline $i [expr {$i + 3}]]
  }
  set total 0.0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($total / $step)) - 1)}]
  set spacing [expr {$total / ($count + 1)}]
  set target $spacing
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $target <= $walked + $length && [llength $points] < $count} {
      set along $target
      while {$along <= $walked + $length} {
        set t [expr {($along - $walked) / $length}]
        set x [expr {$x0 + ($x1 - $x0) * $t}]
        set y [expr {$y0 + ($y1 - $y0) * $t}]
        if {![inside_macro $x $y]} break
        set along [expr {$along + 2.0}]
      }
      if {$along <= $walked + $length} { lappend points [list $x $y] }
      set target [expr {$target + $spacing}]
    }
    set walked [expr {$walked + $length}]
  }
  return $points
}

proc crosses_macro {x0 y0 x1 y1} {
  for {set t 0.05} {$t < 1.0} {set t [expr {$t + 0.02}]} {
    if {[inside_macro [expr {$x0 + ($x1 - $x0) * $t}] [expr {$y0 + ($y1 - $y0) * $t}]]} { return 1 }
  }
  return 0
}

set slew_nets {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> name limit slew slack]} continue
    if {$slew < $::env(FIX_SLEW_PS)} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    lappend slew_nets [[sta::sta_to_db_pin $pin] getNet]
  }
}
foreach net [lsort -unique $slew_nets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    puts "slew: $name skipped"
    continue
  }
  set driver [driver_of $net]
  lassign [location $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads [list {*}[location $iterm] [pin_name $iterm]] }
  }
  set cx [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
  set cy [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$distance > $::env(FIX_REPEAT_UM)} {
    if {[crosses_macro $dx $dy $cx $cy]} {
      set polyline [list $dx $dy $dx $channel_y $cx $channel_y $cx $cy]
    } else {
      set polyline [list $dx $dy $cx $cy]
    }
    set points [points_along $polyline $::env(FIX_REPEAT_UM)]
    if {![is_buffer [$driver getInst]]} { set points [linsert $points 0 [list $dx $dy]] }
    set pins [lmap load $loads { lindex $load 2 }]
    set stages 0
    foreach point [lreverse $points] {
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location $point \
        -buffer_name fix_repeat_[incr made]_ -net_name fix_repeat_${made}_]
      set pins [list "[get_full_name $buffer]/A"]
      incr stages
    }
    puts [format "slew: %s, %d loads %.0f um from %s, %d repeaters at %s" \
      $name [llength $loads] $distance [pin_name $driver] $stages \
      [lmap point $points { format "(%.1f %.1f)" {*}$point }]]
  } elseif {![is_buffer [$driver getInst]]} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap load $loads { lindex $load 2 }] \
      -location [list $dx $dy] -buffer_name fix_drive_[incr made]_ -net_name fix_drive_${made}_
    puts [format "slew: %s, %d loads within %.0f um of %s, BUFx6f beside it" \
      $name [llength $loads] $distance [pin_name $driver]]
  } else {
    set groups [expr {int(ceil([llength $loads] / double($::env(FIX_SPLIT_LOADS))))}]
    set sorted [lsort -real -index 0 $loads]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set gx [expr {[tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list $gx $gy] -buffer_name fix_split_[incr made]_ -net_name fix_split_${made}_
    }
    puts [format "slew: %s, %d loads within %.0f um of %s, split under %d buffers" \
      $name [llength $loads] $distance [pin_name $driver] $groups]
  }
}
report_state "after the slew fixes"

# CLOCK PINS
# A clock pin over FIX_CLOCK_SLEW_PS at SS (sign-off's limit is 60 ps at
# TT, some 75 ps at SS) has its driver sized up. The frame array's entry
# clocks run through two BUFx6f along the strip, where one entry's pins
# slewed to 61 ps at TT.
set upsized {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $::env(FIX_CLOCK_SLEW_PS)} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    lappend upsized [[$driver getInst] getName]
    puts [format "clock slew: %s %.1f ps, driver %s" [get_full_name $pin] $slew [pin_name $driver]]
  }
}
# Buffers that share an input net with one being sized up are sized up
# too, so that the registers behind one gate keep their skew. Sized alone,
# one leaf buffer of entry 123 left its registers' scan paths from the
# other leaf 16 ps under hold once routed.
set siblings {}
foreach name [lsort -unique $upsized] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]]} { lappend siblings [[$load getInst] getName] }
    }
  }
}
lappend upsized {*}$siblings
set bigger [dict create BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
foreach name [lsort -unique $upsized] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $bigger $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
  puts "clock: $name $master -> [dict get $bigger $master]"
}
report_state "after the clock drivers"

# PORT REGISTERS LATE
# A port register more than FIX_PORT_SKEW_PS after the mean loses the tree
# level above it: the buffer that drives it and the buffers beside it, so
# that every register behind its gate moves together. Their loads join the
# net above, whose buffer is sized up. One frame array register stood
# 54.4 ps after the mean behind its entry gate and two BUFx6f, and sizing
# both up moved it by 0.3 ps, since the larger input slowed the gate as much.
set rejoined {}
set merged {}
foreach clock_pin $late_registers {
  set driver [driver_of [[sta::sta_to_db_pin $clock_pin] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [$driver getInst] in $merged} continue
  set input_net ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  if {[driver_of $input_net] eq ""} continue
  set level {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend level [$iterm getInst] }
  }
  set sinks 0
  foreach buffer $level {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { incr sinks [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
  }
  if {$sinks > $::env(FIX_MERGE_SINKS)} {
    puts "port skew: [sta::get_full_name $clock_pin] keeps its tree ($sinks sinks under the level)"
    continue
  }
  foreach buffer $level {
    set output_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    puts "port skew: [$buffer getName] removed, its loads on [$input_net getName]"
    lappend merged $buffer
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  # The buffer above now drives the whole level's registers.
  set above [[driver_of $input_net] getInst]
  set master [[$above getMaster] getName]
  if {[is_buffer $above] && [dict exists $bigger $master]} {
    $above swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
    puts "port skew: [$above getName] $master -> [dict get $bigger $master]"
  }
  lappend rejoined [$input_net getName]
  puts [format "port skew: %s now %.1f ps after the mean" [sta::get_full_name $clock_pin] [port_offset [sta::get_full_name $clock_pin]]]
}

# LAUNCH
# A register that launches a path under FIX_SETUP_PS and whose clock pin
# hangs at the end of a chain of single-load buffers, as the tree's port
# balancing leaves them, loses stages of that chain while the paths into it
# keep FIX_LAUNCH_KEEP_PS, its own paths keep FIX_HOLD_KEEP_PS of hold at
# FF, and a port register stays within FIX_PORT_SKEW_PS of the mean. The
# core reset synchronizer's last stage sat behind five BUFx2 (94 ps at SS),
# and through the reset's fanout along the strip it reached ten frame array
# entry gates' enables up to 22 ps late. A BUFx6f after each enable's OAI21
# gained only 12 ps once routed.

proc worst_slack {paths} {
  set worst 1e6
  foreach path $paths { set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}] }
  return $worst
}

set launchers {}
foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
  set start [get_pins -quiet [get_full_name [get_property $end startpoint]]]
  if {$start ne ""} { lappend launchers [get_full_name $start] }
}
foreach start [lsort -unique $launchers] {
  set inst [[sta::sta_to_db_pin [get_pins $start]] getInst]
  if {![is_register $inst]} continue
  set clock_iterm [$inst findITerm CLK]
  set inst_name [$inst getName]
  set name [get_full_name [get_pins $inst_name/CLK]]
  set cell [get_cells $inst_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} { lappend inputs $pin }
  }
  set removed 0
  while {1} {
    set net [$clock_iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] != 2} break
    set launch [worst_slack [find_timing_paths -path_delay max -from $cell -corner slow]]
    set into [worst_slack [find_timing_paths -path_delay max -to $inputs -corner slow]]
    set hold [worst_slack [find_timing_paths -path_delay min -from $cell -corner fast]]
    if {$launch >= $setup_target || $into < $::env(FIX_LAUNCH_KEEP_PS) || $hold < $::env(FIX_HOLD_KEEP_PS)} break
    # A BUFx2 stage is some 19 ps at SS.
    if {[dict exists $port_registers $inst_name] && [port_offset $name] - 20 < -$::env(FIX_PORT_SKEW_PS)} break
    set buffer [$driver getInst]
    set input_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    puts [format "launch: %s loses %s, launching %.1f ps, into %.1f ps, hold %.1f ps" \
      $inst_name [$buffer getName] $launch $into $hold]
    $clock_iterm disconnect
    $clock_iterm connect $input_net
    lappend rejoined [$input_net getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  if {$removed > 0} {
    puts [format "launch: %s, %d stages removed, launching %.1f ps" $inst_name $removed \
      [worst_slack [find_timing_paths -path_delay max -from $cell -corner slow]]]
  }
}
report_state "after the launch clocks"

# CLOCK GATE ENABLES
set gate_ends [port_fix::rebuild_enables $::env(LAST_SETUP_PS)]
report_state "after the enables, new wires without parasitics"

# SETUP
# Paths under FIX_SETUP_PS at SS. A register at the end gets its clock
# later by a chain of BUFx2 in front of its clock pin, one stage at a time,
# while the paths that it launches keep FIX_LAUNCH_KEEP_PS and its hold at
# FF keeps FIX_HOLD_KEEP_PS; port registers are left alone. The worst were
# the frame array's lookup into the link ports' info_link registers (-48 ps),
# whose own paths had 370 ps or more to spare. Any other end, such as a
# frame array entry gate's enable behind the core reset's fanout, gets a
# BUFx6f beside the gate that drives its wire.
set failing {}
foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
  lappend failing [get_full_name [$end pin]]
}
puts "setup: [llength $failing] endpoints under $setup_target ps"
set skewed 0
foreach name $failing {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set inst_name [$inst getName]
  if {[get_property $pin slack_max] >= $setup_target} continue
  if {[is_register $inst] && [dict exists $port_registers $inst_name]} {
    puts "setup: $name left (port register)"
    continue
  }
  if {[is_register $inst]} {
    set clock_pin [get_pins $inst_name/CLK]
    set stages 0
    while {[get_property $pin slack_max] < $setup_target && $stages < $::env(FIX_SKEW_STAGES)} {
      set launch [find_timing_paths -path_delay max -from [get_cells $inst_name] -corner slow]
      set launch_slack [expr {$launch eq "" ? 1e6 : [sta::time_sta_ui [[lindex $launch 0] slack]]}]
      set hold_slack [get_property $pin slack_min]
      if {$launch_slack < $::env(FIX_LAUNCH_KEEP_PS) || $hold_slack < $::env(FIX_HOLD_KEEP_PS)} break
      set iterm [sta::sta_to_db_pin $clock_pin]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $inst_name/CLK] \
        -location [location $iterm] -buffer_name fix_skew_[incr made]_ -net_name fix_skew_${made}_]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr stages
    }
    incr skewed $stages
    puts [format "setup: %s, %d skew stages, setup %.1f hold %.1f ps" $name $stages \
      [get_property $pin slack_max] [get_property $pin slack_min]]
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [is_buffer [$driver getInst]] || [is_register [$driver getInst]]} {
    puts "setup: $name left ([expr {$driver eq "" ? "no driver" : [pin_name $driver]}])"
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend pins [pin_name $iterm] }
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [location $driver] \
    -buffer_name fix_drive_[incr made]_ -net_name fix_drive_${made}_
  puts [format "setup: %s, BUFx6f after %s, setup %.1f ps" $name [pin_name $driver] [get_property $pin slack_max]]
}
puts "setup: $skewed skew stages"
report_state "after the setup fixes"

# EARLY PORT REGISTERS
set arrivals [port_fix::arrivals]
set mean [port_fix::mean $arrivals]
puts [format "port registers: %d on clk_core, mean late arrival %.1f ps" [dict size $arrivals] $mean]
set leaves [port_fix::delay_early $arrivals $mean $::env(LAST_EARLY_PS) $::env(LAST_HOLD_KEEP_PS) \
  $::env(LAST_LAUNCH_KEEP_PS)]
report_state "after the clock delays"

add_hold_cells
report_state "after the hold cells"
place_and_route $before $rejoined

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
report_state "after the fix"
