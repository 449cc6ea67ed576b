set dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set post_cts $::env(POST_CTS)

# LIBRARIES
# The SRAMs have a typical view only; the SDC derates them by 10%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set pvt [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT} {
  foreach name [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
      OA_${vt}_${pvt}_nldm_211120.lib.gz SEQ_${vt}_${pvt}_nldm_220123.lib SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $dir/rhe_partition.v
read_verilog $dir/rhe_top.v
if {![link_design rhe_top]} {
  puts "FLAT TIMING $corner FAIL: link"
  exit 1
}
# PARASITICS
# Ahead of the SDC, which picks its port reference register by arrival when
# it is read.
read_spef $dir/rhe_top.spef
foreach copy {0 1 2 3} {
  read_spef -path u_partition$copy $dir/rhe_partition.spef
}
report_parasitic_annotation -report_unannotated

# CONSTRAINTS
# The SDC counts its port budgets from the register nearest the mean clock
# arrival. Sign-off times the top with the partitions as macros, whose inner
# registers are no sinks there. Flat, they joined the mean and moved the
# reference 15.5 ps earlier at FF on the strip revision, so an input that
# held by 3.8 ps at sign-off missed by 11.5 ps here. The mean is therefore
# taken over the top's own registers, and the SDC is read without its own
# copy of the helper.
if {$post_cts} {
  set ::clock_tree_built 1
} else {
  puts "NOTE a level is not final: clocks stay ideal"
}
set helper /opt/signoff/sdc.tcl
source $helper
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  set found [::clock_arrival::all_latencies $skip]
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      if {[string match u_partition*/* [sta::get_full_name $pin]]} { dict unset found $clock $pin }
    }
  }
  return $found
}
set sdc_in [open $::env(TOP_SDC)]
set text [read $sdc_in]
close $sdc_in
set sourced "source $helper"
if {[string first $sourced $text] < 0} {
  puts "FLAT TIMING $corner FAIL: $::env(TOP_SDC) does not source $helper"
  exit 1
}
set flat_sdc [file join $dir top_flat_$corner.sdc]
set sdc_out [open $flat_sdc w]
puts -nonewline $sdc_out [string map [list $sourced "# $sourced (read by the flat run)"] $text]
close $sdc_out
read_sdc $flat_sdc
if {$post_cts} { set_propagated_clock [all_clocks] }

# WHOLE DESIGN
proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max])}]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min])}]
set hold_tns [sta::total_negative_slack_cmd min]
puts "SETUP $corner: WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps, worst slack [ps [sta::worst_slack_cmd max]] ps"
puts "HOLD $corner: WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps, worst slack [ps [sta::worst_slack_cmd min]] ps"

report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# PARTITION BOUNDARY
# Paths through the partitions' ports: top to partition and partition to top.
set inputs [get_pins -filter "direction == input" u_partition*/*]
set outputs [get_pins -filter "direction == output" u_partition*/*]
puts "BOUNDARY $corner: [llength $inputs] input and [llength $outputs] output pins on four partitions"
foreach {check delay} {setup max hold min} {
  foreach {direction pins} [list into $inputs out_of $outputs] {
    set paths [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "BOUNDARY $corner FAIL: no $check path $direction a partition"
      exit 1
    }
    set path [lindex $paths 0]
    puts "BOUNDARY $corner $check $direction partition: worst slack [format %.1f [get_property $path slack]] ps,\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $delay -through $pins -fields {slew cap fanout} -digits 1
  }
}

# VERDICT
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "FLAT TIMING $corner PASS"
} else {
  puts "FLAT TIMING $corner FAIL"
}
