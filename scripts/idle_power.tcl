set dir $::env(VIEWS_DIR)
set window $::env(WINDOW)
set post_cts $::env(POST_CTS)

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
set ::clock_tree_built $post_cts
read_sdc $::env(TOP_SDC)
read_spef $dir/rhe_top.spef
foreach copy {0 1 2 3} {
  read_spef -path u_partition$copy $dir/rhe_partition.spef
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# The power engine takes a clock pin's activity from its SDC clock, not from
# the VCD, unless the pin sits behind a clock gate. Without clocks every
# clock pin keeps its simulated activity, so gating counts everywhere.
delete_clock -all

# COVERAGE
# Every clock and clock-gate pin needs its activity from the simulation, and
# 95% of all leaf pins, as for sign-off. The gates right behind an SRAM read
# port stay without activity: the engine propagates none out of a macro that
# has no sequential model, so both windows count them at zero.
set origins {}
set clock_pins 0
set clock_misses {}
set root_gates {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} continue
  set activity [get_property $pin activity]
  set origin [lindex $activity 2]
  dict incr origins $origin
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin is_register_clock] || [string match ICG* $cell]} {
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

# POWER
# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells.
report_power
array set keys {}
set power [sta::design_power [sta::parse_scene keys]]
if {[llength $power] != 24} {
  puts "POWER FAIL: design_power gave [llength $power] values"
  exit 1
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
set parts {}
foreach {group index} {sequential 7 combinational 11 clock 15} {
  lappend parts [format "%s %.3f" $group [expr {[lindex $power $index] * 1e3}]]
}
puts [format "STDCELL %s %.4f mW (%s; macros %.3f mW left out)" $window \
  [expr {($total - $macro - $pad) * 1e3}] [join $parts ", "] [expr {$macro * 1e3}]]
