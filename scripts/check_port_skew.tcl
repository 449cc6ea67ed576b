# PORT REGISTER SKEW
# Clock arrival at the port registers, after the clock tree, at one corner
# a session. A port register is a register that a timed path from an input
# port ends at or a timed path to an output port starts from. For each clock,
# every port register's arrival must lie within 5% of the period or 30 ps of
# the mean over that clock's port registers, whichever is wider.
# CHECK_ODB: a database from 4_cts on. SDC_FILE: the level's SDC.
# LIB_FILES: the corner's Liberty. CORNER: the corner's name, for the output.
# PLATFORM_DIR and LAYER_RC_FILE: the kit and the level's wire RC. A SPEF
# beside the database, of the same stage name, is read when present;
# otherwise the parasitics are estimated from placement.
set failed 0
foreach variable {CHECK_ODB SDC_FILE LIB_FILES CORNER PLATFORM_DIR LAYER_RC_FILE} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "FAIL setup: $variable is not set"
    puts "PORT SKEW FAIL"
    exit 1
  }
}
if { ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL database: $::env(CHECK_ODB) does not exist"
  puts "PORT SKEW FAIL"
  exit 1
}
set corner $::env(CORNER)
puts "Checking $::env(CHECK_ODB) at the $corner corner"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source $::env(LAYER_RC_FILE)

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef [file rootname $::env(CHECK_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  puts "Parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

set tree_cells [llength [get_cells -quiet -filter "ref_name =~ CLKBUF* || ref_name =~ BUF*" clkbuf*]]
if { $tree_cells == 0 } {
  puts "FAIL tree: no clock tree buffer (clkbuf*) in the database; judge 4_cts.odb or later"
  puts "PORT SKEW FAIL"
  exit 1
}
puts "Clock tree: $tree_cells buffers"

# PORT REGISTERS
# {clock pin} -> ports whose paths reach it
set port_of {}
set macro_pins {}
proc add_register { pin port } {
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    dict set ::macro_pins [get_full_name $pin] 1
  } else {
    dict lappend ::port_of [get_full_name $pin] $port
  }
}

# Path ends die with the next search, so their pins are taken first. A path's
# pins run from its end back to its start.
set input_paths {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend input_paths [list [$path_end pin] [lindex [[$path_end path] pins] end] [$path_end is_path_delay]]
}
set gates {}
set bounded {}
foreach entry $input_paths {
  lassign $entry end port path_delay
  if { [get_property $end is_port] } {
    continue
  }
  # A path under set_max_delay -ignore_clock_latency (an asynchronous reset)
  # does not count from the clock arrival.
  if { $path_delay } {
    dict set bounded [get_full_name $port] 1
    continue
  }
  set cell [get_cells -of_objects $end]
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    dict set macro_pins [get_full_name $end] 1
    continue
  }
  # A clock gate is no sink of the tree: its enable check is timed at its
  # own clock pin, upstream of the registers it gates.
  if { [string match ICG* [get_property $cell ref_name]] } {
    dict set gates [get_full_name $end] 1
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if { [llength $clock_pins] == 0 } {
    puts "FAIL [get_full_name $end]: an input path ends at a cell with no register clock pin"
    set failed 1
  }
  foreach pin $clock_pins {
    add_register $pin [get_full_name $port]
  }
}
set outputs [lmap path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  $path_end pin
}]
foreach port $outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    # Only a start with a timed path to the port counts.
    if { [llength [find_timing_paths -from $pin -to $port -path_delay max]] > 0 } {
      add_register $pin [get_full_name $port]
    }
  }
}
if { [dict size $bounded] } {
  puts "Inputs timed by set_max_delay alone, left out: [join [dict keys $bounded] {, }]"
}
if { [dict size $gates] } {
  puts "Clock gate enables on input paths, left out: [join [dict keys $gates] {, }]"
}
puts "[dict size $port_of] port registers; [dict size $macro_pins] macro pins left out, as a macro's Liberty holds its inner clock latency"
if { [dict size $port_of] == 0 } {
  puts "FAIL registers: no port register found"
  puts "PORT SKEW FAIL"
  exit 1
}

# ARRIVALS BY CLOCK
# Registers of the rising edge only; any other is reported.
set arrivals {}
foreach name [dict keys $port_of] {
  set pin [get_pins $name]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { ![regexp {^(SDFH|DFFH|DFFASRH)} $ref] } {
    puts "FAIL $name: $ref is not a rising-edge register that this check can time"
    set failed 1
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    puts "FAIL $name: [llength $clocks] clocks"
    set failed 1
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    puts "FAIL $name: no clock arrival"
    set failed 1
    continue
  }
  dict lappend arrivals [get_full_name $clocks] [list $name $early $late]
}

dict for {clock registers} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr { max(0.05 * $period, 30.0) }]
  foreach side {1 2} {
    set mean($side) [expr { [tcl::mathop::+ {*}[lmap entry $registers { lindex $entry $side }]] / [llength $registers] }]
  }
  set worst {}
  foreach entry $registers {
    lassign $entry name early late
    set off [expr { max(abs($early - $mean(1)), abs($late - $mean(2))) }]
    lappend worst [list $off $name $early $late]
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  set over [llength [lmap entry $worst { expr { [lindex $entry 0] > $limit ? 1 : [continue] } }]]
  set verdict [expr { $over == 0 ? "PASS" : "FAIL" }]
  if { $over } {
    set failed 1
  }
  puts [format "%s %s at %s: %d port registers, mean arrival %.1f ps early, %.1f ps late; worst %.1f ps from the mean, %d beyond %.1f ps (5%% of %.0f ps or 30 ps)" \
    $verdict $clock $corner [llength $registers] $mean(1) $mean(2) [lindex $worst 0 0] $over $limit $period]
  set shown [expr { max(5, min($over, 20)) }]
  foreach entry [lrange $worst 0 [expr { $shown - 1 }]] {
    lassign $entry off name early late
    set ports [lsort -unique [dict get $port_of $name]]
    puts [format "  %s %s %.1f ps from the mean (early %.1f, late %.1f ps), ports %s" \
      [expr { $off > $limit ? "over" : "within" }] $name $off $early $late \
      [join [lrange $ports 0 3] { }][expr { [llength $ports] > 4 ? " and [expr { [llength $ports] - 4 }] more" : "" }]]
  }
  if { $over > $shown } {
    puts "  ... [expr { $over - $shown }] more beyond the limit"
  }
}

if { $failed } {
  puts "PORT SKEW FAIL"
  exit 1
}
puts "PORT SKEW PASS"
