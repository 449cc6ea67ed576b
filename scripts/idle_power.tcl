set dir $::env(VIEWS_DIR)
set window $::env(WINDOW)

# LIBRARIES
# The SRAMs have a typical view only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $dir/rhe_partition.v
read_verilog $dir/rhe_top.v
link_design rhe_top
read_spef $dir/rhe_top.spef
foreach copy {0 1 2 3} {
  read_spef -path u_partition$copy $dir/rhe_partition.spef
}

# PORTS AND VIRTUAL CLOCKS
# Only the units, port drive and load and clock periods of the functional SDC
# apply, and its clocks become virtual. A clock on its port would give the tree
# ahead of the clock gates the SDC clock's activity in place of the VCD's, and
# the case analysis would hold the scan and test pins constant; read_vcd still
# wants a clock defined. delete_clock after read_sdc is no way out: it drops
# the port delays set against a -reference_pin, and OpenSTA 3.1 then crashes
# at the next activity update.
set clock_ports {}
set sdc [open $::env(TOP_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^(set_units|set_driving_cell|set_load) } $line]} {
    eval $line
  } elseif {[regexp {^create_clock } $line]} {
    if {![regexp {^create_clock (-name \S+ -period \S+) \[get_ports (\w+)\]$} $line -> clock port]} {
      puts "POWER FAIL: unparsed clock in $::env(TOP_SDC): $line"
      exit 1
    }
    create_clock {*}$clock
    lappend clock_ports $port
  }
}
close $sdc
if {[llength $clock_ports] == 0} {
  puts "POWER FAIL: no create_clock on a port in $::env(TOP_SDC)"
  exit 1
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# COVERAGE
# Every clock and clock-gate pin needs its activity from the simulation, and
# 95% of all leaf pins, as for sign-off. The gates right behind an SRAM read
# port stay without activity: the engine propagates none out of a macro that
# has no sequential model, so both windows count them at zero.
set origins {}
set clock_pins 0
set register_clock_pins 0
set clock_misses {}
set root_gates {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} continue
  set activity [get_property $pin activity]
  set origin [lindex $activity 2]
  dict incr origins $origin
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set register_clock [get_property $pin is_register_clock]
  if {$register_clock} { incr register_clock_pins }
  if {$register_clock || [string match ICG* $cell]} {
    incr clock_pins
    if {$origin ne "vcd"} { lappend clock_misses $name }
  }
  if {[regexp {^u_partition[0-3]/u_clock_gate/u_icg/GCLK$} $name]} { dict set root_gates $name $activity }
}
set total_pins [tcl::mathop::+ {*}[dict values $origins]]
set vcd_pins [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
puts "COVERAGE $window: $vcd_pins of $total_pins leaf pins from the VCD ($origins)"
puts "COVERAGE $window: [expr {$clock_pins - [llength $clock_misses]}] of $clock_pins clock and clock-gate pins from the VCD"
foreach name [lrange $clock_misses 0 9] { puts "  no VCD activity: $name" }
if {[dict size $root_gates] != 4} {
  puts "COVERAGE FAIL: [dict size $root_gates] of 4 partition root gates found"
  exit 1
}
dict for {name activity} $root_gates {
  puts [format "ROOT GATE %s: %.3f transitions/ns, duty %.2f" $name [expr {[lindex $activity 0] * 1e-9}] [lindex $activity 1]]
}
if {$vcd_pins < 0.95 * $total_pins || [llength $clock_misses] > 0 || $clock_pins == 0} {
  puts "COVERAGE FAIL: below 95% of the pins, or a clock pin, without simulated activity"
  exit 1
}

# CLOCK TREE
# The buffers, inverters and clock gates from the clock ports down to the
# register clock pins. With virtual clocks the engine has no clock network to
# group them by, so the walk below finds them.
set tree {}
set reached_clock_pins 0
set drivers {}
foreach port $clock_ports { lappend drivers [sta::get_port_pin [get_ports $port]] }
while {[llength $drivers]} {
  set drivers [lassign $drivers driver]
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]
        || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} {
      incr reached_clock_pins
      continue
    }
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set gate_clock [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"}]
    if {!$gate_clock && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} continue
    set name [get_full_name $cell]
    if {[dict exists $tree $name]} continue
    dict set tree $name $cell
    lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  $pins finish
}
puts "CLOCK TREE $window: [dict size $tree] cells, reaching $reached_clock_pins of $register_clock_pins register clock pins"

# POWER
# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells; its
# clock group stays empty with virtual clocks. The clock tree's cells count
# within the sequential and combinational groups.
report_power
array set keys {}
set scene [sta::parse_scene keys]
set power [sta::design_power $scene]
if {[llength $power] != 24} {
  puts "POWER FAIL: design_power gave [llength $power] values"
  exit 1
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
set tree_power 0.0
dict for {name cell} $tree {
  set tree_power [expr {$tree_power + [lindex [sta::instance_power $cell $scene] 3]}]
}
puts [format "STDCELL %s %.4f mW (sequential %.3f, combinational %.3f, of these clock tree %.3f; macros %.3f mW left out)" \
  $window [expr {($total - $macro - $pad) * 1e3}] [expr {[lindex $power 7] * 1e3}] \
  [expr {[lindex $power 11] * 1e3}] [expr {$tree_power * 1e3}] [expr {$macro * 1e3}]]
