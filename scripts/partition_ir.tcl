# PARTITION IR DROP
# Static IR drop of the partition on VDD and VSS, fed at the points listed
# under [power] sources in the sign-off configuration, with the standard cells
# at their own power and each SRAM at its own Liberty power under the same
# activity (SRAM_MW unset or 'liberty'), or at SRAM_MW in all when that is a
# number of milliwatts.
# The worst drop on each net must stay within IR_LIMIT_PCT of the supply (1%
# unless told).
# CHECK_ODB: the routed partition. SOURCES_TOML: the sign-off configuration.
# SDC_FILE: the functional SDC. LIB_FILES: the power corner's Liberty, the
# SRAMs' included; the supply is its first library's. CORNER: the corner's
# name, for the output. PLATFORM_DIR and LAYER_RC_FILE: the kit and the
# level's wire RC. IR_OUT: a folder for the feed point files and the terminal
# voltages. ACTIVITY_FILE, when set: the pin activities of a sign-off run's
# workload window; without it the cells toggle at the engine's default
# activity. A SPEF beside the database, of the same stage name, is read when
# present; otherwise the parasitics are estimated from placement.
set failed 0
set_thread_count 2

proc give_up { message } {
  puts "FAIL $message"
  puts "PARTITION IR FAIL"
  exit 1
}

foreach variable {CHECK_ODB SOURCES_TOML SDC_FILE LIB_FILES CORNER PLATFORM_DIR LAYER_RC_FILE IR_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    give_up "setup: $variable is not set"
  }
}
foreach variable {CHECK_ODB SOURCES_TOML SDC_FILE LAYER_RC_FILE LIB_FILES} {
  foreach path $::env($variable) {
    if { ![file exists $path] } {
      give_up "setup: $path of $variable does not exist"
    }
  }
}
if { [info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne "" && ![file exists $::env(ACTIVITY_FILE)] } {
  give_up "setup: ACTIVITY_FILE $::env(ACTIVITY_FILE) does not exist"
}
set sram_milliwatts [expr { [info exists ::env(SRAM_MW)] && $::env(SRAM_MW) ne "" ? $::env(SRAM_MW) : "liberty" }]
set limit_percent [expr { [info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 1.0 }]
set checked [list IR_LIMIT_PCT $limit_percent]
if { $sram_milliwatts ne "liberty" } {
  lappend checked SRAM_MW $sram_milliwatts
}
foreach {name value} $checked {
  if { ![string is double -strict $value] || $value <= 0 } {
    give_up "setup: $name is '$value', not a positive number"
  }
}
file mkdir $::env(IR_OUT)

# FEED POINTS
# Lines of the [power] table, up to the next table header, without comments.
set toml [open $::env(SOURCES_TOML)]
set power_table {}
set in_power 0
foreach line [split [read $toml] "\n"] {
  if { [regexp {^\s*\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?\s*(#.*)?$} $line -> table] } {
    set in_power [expr { $table eq "power" }]
  } elseif { $in_power } {
    append power_table [regsub {#.*$} $line {}] "\n"
  }
}
close $toml
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set point "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
foreach net {VDD VSS} {
  if { ![regexp -lineanchor -indices "^\\s*sources\\.$net\\s*=\\s*\\\[" $power_table start] } {
    give_up "feed points: no sources.$net under \[power\] in $::env(SOURCES_TOML)"
  }
  # The array runs to its own closing bracket; each point is an array too.
  set from [expr { [lindex $start 1] + 1 }]
  set depth 1
  for {set at $from} {$at < [string length $power_table] && $depth > 0} {incr at} {
    switch -- [string index $power_table $at] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
    }
  }
  if { $depth > 0 } {
    give_up "feed points: sources.$net does not close"
  }
  set body [string range $power_table $from [expr { $at - 2 }]]
  set points($net) {}
  foreach {- layer x y} [regexp -all -inline $point $body] {
    lappend points($net) [list $layer $x $y]
  }
  set rest [regsub -all {[\s,]+} [regsub -all $point $body {}] {}]
  if { $rest ne "" } {
    give_up "feed points: unparsed text in sources.$net: [string range $rest 0 60]"
  }
  if { [llength $points($net)] == 0 } {
    give_up "feed points: sources.$net is empty"
  }
  puts "Feed points: [llength $points($net)] on $net from $::env(SOURCES_TOML)"
}

# DESIGN
puts "Checking $::env(CHECK_ODB) at the $::env(CORNER) corner"
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source $::env(LAYER_RC_FILE)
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

# ACTIVITY
# A sign-off run keeps its workload's activities as Tcl lines,
# set "::so::activity(KEY)" {DENSITY DUTY}, keyed by the full name with '/'
# as '.', the density per second. They are read as data, never sourced.
if { [info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne "" } {
  set activity_file [open $::env(ACTIVITY_FILE)]
  set activity [dict create]
  while { [gets $activity_file line] >= 0 } {
    if { ![string match {set "::so::activity(*} $line] } {
      continue
    }
    if { ![regexp "^set \"::so::activity\\((.+)\\)\" \\{($number) ($number)\\}$" $line -> key density duty] } {
      close $activity_file
      give_up "activity: unparsed line in $::env(ACTIVITY_FILE): [string range $line 0 80]"
    }
    dict set activity [string map {\\ {}} $key] [list $density $duty]
  }
  close $activity_file
  set annotated 0
  set pins 0
  set misses {}
  foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if { [dict exists $activity $key] } {
      sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"
         || [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr pins
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if { [dict exists $activity $key] } {
      sta::set_power_pin_activity $pin {*}[dict get $activity $key]
      incr annotated
    } else {
      lappend misses [get_full_name $pin]
    }
  }
  puts "Activity: $annotated of $pins leaf pins from $::env(ACTIVITY_FILE)"
  foreach name [lrange $misses 0 4] {
    puts "  no activity: $name"
  }
  if { $pins == 0 || $annotated < 0.95 * $pins } {
    give_up "activity: below 95% of the leaf pins annotated"
  }
} else {
  # The engine's default activity on this hash datapath gives several times
  # the workload's power, so the drop reads high.
  puts "Activity: the power engine's default, from the SDC's clocks; no ACTIVITY_FILE"
}

# SUPPLY
set supply_lib {}
foreach lib [get_libs *] {
  if { [get_property $lib filename] eq [lindex $::env(LIB_FILES) 0] } {
    set supply_lib $lib
  }
}
if { $supply_lib eq "" || [catch { [$supply_lib default_operating_conditions] voltage } supply]
     || ![string is double -strict $supply] || $supply <= 0 } {
  give_up "supply: no voltage in the default operating conditions of [lindex $::env(LIB_FILES) 0]"
}
set supply [format %.4g $supply]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# SRAM POWER
# Each SRAM draws its own Liberty power under the activity unless SRAM_MW
# names a figure. The grid analysis adds a power set on an instance to the
# power it finds from the instance's Liberty, so an SRAM given a figure is
# set to the difference, which can be negative.
array set scene_keys {}
set scene [sta::parse_scene scene_keys]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile_* || ref_name =~ fakeram7_*"]
if { [llength $srams] == 0 } {
  give_up "SRAMs: no fakeregfile_* or fakeram7_* instance in the database"
}
set sram_total 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  set liberty_power [lindex [sta::instance_power $sram $scene] 3]
  if { $sram_milliwatts eq "liberty" } {
    if { ![string is double -strict $liberty_power] || $liberty_power <= 0 } {
      give_up "SRAMs: $name has no Liberty power under the activity"
    }
    set sram_power $liberty_power
    puts [format "SRAM %s (%s): its Liberty's %.3f mW" $name [get_property $sram ref_name] [expr { $liberty_power * 1e3 }]]
  } else {
    set sram_power [expr { $sram_milliwatts * 1e-3 }]
    set_pdnsim_inst_power -inst $name -power [expr { $sram_power - $liberty_power }]
    puts [format "SRAM %s (%s): %.3f mW, in place of its Liberty's %.3f mW" \
      $name [get_property $sram ref_name] $sram_milliwatts [expr { $liberty_power * 1e3 }]]
  }
  set sram_total [expr { $sram_total + $sram_power }]
}
set power [sta::design_power $scene]
if { [llength $power] != 24 } {
  give_up "power: design_power gave [llength $power] values"
}
set cell_power [expr { [lindex $power 3] - [lindex $power 19] - [lindex $power 23] }]
puts [format "Power: standard cells %.3f mW, %d SRAMs %.3f mW, in all %.3f mW at %s V" \
  [expr { $cell_power * 1e3 }] [llength $srams] [expr { $sram_total * 1e3 }] \
  [expr { ($cell_power + $sram_total) * 1e3 }] $supply]

# DROP BY NET
# The analysis feeds the grid's top layer only, so each point must lie on
# that layer's metal of its net. Its source is a square as wide as the strap
# under it.
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} volts [list $supply 0] {
  set supply_net [$block findNet $net]
  if { $supply_net eq "NULL" } {
    set failed 1
    puts "FAIL $net: no such net in the database"
    continue
  }
  set shapes {}
  set top 0
  foreach wire [$supply_net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        lappend shapes $box
      }
    }
  }
  foreach bterm [$supply_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[$bpin getBoxes]
    }
  }
  foreach box $shapes {
    set top [expr { max($top, [[$box getTechLayer] getRoutingLevel]) }]
  }
  set top_layer [[[ord::get_db_tech] findRoutingLayer $top] getName]
  set source_file $::env(IR_OUT)/$net.vsrc
  set sources [open $source_file w]
  set misplaced {}
  foreach point $points($net) {
    lassign $point layer x y
    set point_x [expr { round($x * $dbu) }]
    set point_y [expr { round($y * $dbu) }]
    set width 0
    foreach box $shapes {
      if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $point_x && $point_x <= [$box xMax]
           && [$box yMin] <= $point_y && $point_y <= [$box yMax] } {
        set width [expr { min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) }]
        break
      }
    }
    if { $layer ne $top_layer || $width == 0 } {
      lappend misplaced "$layer ($x, $y)"
      continue
    }
    puts $sources "$x,$y,[expr { double($width) / $dbu }],$volts"
  }
  close $sources
  if { [llength $misplaced] } {
    set failed 1
    puts "FAIL $net: [llength $misplaced] feed points off the $top_layer metal of $net, first [lindex $misplaced 0]"
    continue
  }

  set voltage_file $::env(IR_OUT)/$net.voltage.csv
  file delete $voltage_file
  if { [catch { tee -variable report [list analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file] } message] } {
    set failed 1
    puts "FAIL $net: the grid analysis stopped: $message"
    continue
  }
  if { ![regexp {Worstcase IR drop:\s*(\S+) V} $report -> reported_drop] || ![string is double -strict $reported_drop] } {
    set failed 1
    puts "FAIL $net: no worst drop in the analysis report"
    continue
  }

  # Terminal voltages: Instance,Terminal,Layer,X location,Y location,Voltage
  set worst {}
  set voltages [open $voltage_file]
  gets $voltages
  while { [gets $voltages line] >= 0 } {
    lassign [split $line ,] inst - - x y voltage
    set drop [expr { $volts > 0 ? $volts - $voltage : $voltage }]
    if { $worst eq "" || $drop > [lindex $worst 0] } {
      set worst [list $drop $inst $x $y]
    }
  }
  close $voltages
  if { $worst eq "" } {
    set failed 1
    puts "FAIL $net: no terminal voltage in $voltage_file"
    continue
  }
  # The report's worst drop covers every node of the grid, the file the cell
  # terminals only; the larger counts, placed at the worst terminal.
  lassign $worst drop inst x y
  set drop [expr { max($drop, $reported_drop) }]
  set percent [expr { 100.0 * $drop / $supply }]
  set verdict [expr { $percent > $limit_percent ? "FAIL" : "PASS" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts [format "%s %s at %s: worst drop %.2f mV, %.3f%% of %s V (limit %s%%), at %s (%.3f, %.3f); %d feed points on %s" \
    $verdict $net $::env(CORNER) [expr { $drop * 1e3 }] $percent $supply $limit_percent \
    [string map {\\ {}} $inst] $x $y [llength $points($net)] $top_layer]
}

if { $failed } {
  puts "PARTITION IR FAIL"
  exit 1
}
puts "PARTITION IR PASS"
