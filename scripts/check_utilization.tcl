# UTILIZATION
# Of one level. CHECK_ODB names the database; the level is the
# block's name, and its targets come from its config.mk.
# Partition: cells and macros over the core. The floorplan starts at
# FLOORPLAN_UTILIZATION (50%); after placement and repair the bar is 45% to
# 60%. Below 45% the outline derived from the measured synthesis area is
# more than a tenth too large, and the plan's block of partitions and the die
# would shrink; above 60% the cells reach the 62% placement density, with no
# room left for the hold and clock buffers of the later stages on a block
# that routes on M2 to M5 only.
# Top: its own cells over the core that the SRAMs and partitions leave, under
# PLACE_DENSITY, the ceiling that global placement spreads them to.
# Cells include the tap cells, which hold row area; fill and decap cells are
# left out.
set failed 0

if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL database: none (set CHECK_ODB)"
  puts "UTILIZATION FAIL"
  exit 1
}
puts "Checking $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set level [$block getName]

set config_file [file join [file dirname [file normalize [info script]]] .. flow $level config.mk]
if { ![file exists $config_file] } {
  puts "FAIL level: no config.mk for block $level"
  puts "UTILIZATION FAIL"
  exit 1
}
set config_text [read [open $config_file]]
proc config_value { name } {
  if { ![regexp -line "^\\s*export\\s+$name\\s*=\\s*(\\S+)\\s*$" $::config_text -> value] } {
    puts "FAIL config: $::config_file sets no $name"
    puts "UTILIZATION FAIL"
    exit 1
  }
  return $value
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    incr left_out
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / ($dbu * $dbu) }]
puts [format "%s: core %.2f x %.2f um, %.1f um2; cells %.1f um2, macros and partitions %.1f um2; %d fill and decap cells left out" \
  $level [expr { [$core dx] / $dbu }] [expr { [$core dy] / $dbu }] $core_area $cell_area $macro_area $left_out]

if { $level eq "rhe_partition" } {
  set target [config_value FLOORPLAN_UTILIZATION]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set verdict [expr { $utilization >= 45.0 && $utilization <= 60.0 ? "PASS" : "FAIL" }]
  puts [format "%s utilization: %.1f%% of the core, %+.1f points from the %s%% target (bar 45%% to 60%%)" \
    $verdict $utilization [expr { $utilization - $target }] $target]
} elseif { $level eq "rhe_top" } {
  set density [expr { 100.0 * [config_value PLACE_DENSITY] }]
  set free [expr { $core_area - $macro_area }]
  set utilization [expr { 100.0 * $cell_area / $free }]
  set verdict [expr { $utilization < $density ? "PASS" : "FAIL" }]
  puts [format "%s utilization: own cells fill %.1f%% of the %.1f um2 that macros and partitions leave (under PLACE_DENSITY %.0f%%)" \
    $verdict $utilization $free $density]
  puts [format "utilization with macros and partitions: %.1f%% of the core" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
} else {
  set verdict FAIL
  puts "FAIL level: $level is neither rhe_partition nor rhe_top"
}
if { $verdict eq "FAIL" } {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
