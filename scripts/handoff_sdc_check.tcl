# HAND-OFF SDC READ-BACK
# A fresh sta reads one mode's SDC of one corner with only the hand-off's
# netlist, that corner's Liberty (LIB_FILES) and SPEF, and must find the
# worst setup and hold slack that the level's sign-off run reported for that
# mode and corner, within TOLERANCE_PS (0.5 ps unless told). The sign-off
# figures are read from its report.json (SIGNOFF_REPORT), under
# setup_slack_<mode>_<SIGNOFF_CORNER>_ns and hold_slack_<mode>_<SIGNOFF_CORNER>_ns.
# Any message while the SDC is read, a missing figure or file, or a larger
# difference fails the check.
package require json

proc fail {message} {
  puts "FAIL $message"
  puts "SDC READ-BACK FAIL"
  exit 1
}

foreach variable {DESIGN_NAME HANDOFF_MODE CORNER SIGNOFF_CORNER HANDOFF_LEVEL_DIR LIB_FILES SIGNOFF_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "setup: $variable is not set"
  }
}
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNER)
set signoff_corner $::env(SIGNOFF_CORNER)
set dir $::env(HANDOFF_LEVEL_DIR)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 0.5}]
set sdc_file $dir/${design}_${mode}_$corner.sdc
set spef_file $dir/${design}_$corner.spef
foreach path [list $dir/$design.v $sdc_file $spef_file $::env(SIGNOFF_REPORT) {*}$::env(LIB_FILES)] {
  if {![file exists $path]} {
    fail "setup: $path does not exist"
  }
}

# SIGN-OFF FIGURES
set report [open $::env(SIGNOFF_REPORT)]
if {[catch {::json::json2dict [read $report]} parsed]} {
  close $report
  fail "$::env(SIGNOFF_REPORT) is not JSON: $parsed"
}
close $report
set reference {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${signoff_corner}_ns
  if {![dict exists $parsed figures $key] || ![string is double -strict [dict get $parsed figures $key]]} {
    fail "$::env(SIGNOFF_REPORT) has no figure $key"
  }
  dict set reference $side [expr {1000.0 * [dict get $parsed figures $key]}]
}

# NETLIST, LIBERTY AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_suffix time] ne "s"} {
  fail "the first library's time unit is not ps"
}

# READ BACK
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} error]
set messages [string trim [sta::redirect_string_end]]
if {$status} {
  fail "read_sdc: $error"
}
if {$messages ne ""} {
  puts $messages
  fail "read_sdc printed [llength [split $messages \n]] lines"
}
read_spef $spef_file

set read(setup) [sta::time_sta_ui [sta::worst_slack_cmd max]]
set read(hold) [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failed 0
foreach side {setup hold} {
  set difference [expr {$read($side) - [dict get $reference $side]}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s %s %s %s: read back %.2f ps, sign-off %.2f ps, difference %+.2f ps (tolerance %s ps)" \
    $verdict $design $mode $corner $side $read($side) [dict get $reference $side] $difference $tolerance]
}
if {$failed} {
  puts "SDC READ-BACK FAIL"
  exit 1
}
puts "SDC READ-BACK PASS"
