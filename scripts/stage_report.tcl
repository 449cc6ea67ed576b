source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$box dx]) * [$box dy] / ($dbu * $dbu) }]
}

# CELLS AND AREA
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0 gates 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    set cell_area [expr { $cell_area + $area }]
    continue
  }
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDFH* $name] } { dict incr counts scan_flops }
  if { [regexp {^(SDF|DFF|ASYNC)} $name] } { dict incr counts flops }
  if { [regexp {^(BUF|HB)} $name] } { dict incr counts buffers }
  if { [string match ICG* $name] } { dict incr counts gates }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set core_area [um2 [$block getCoreArea]]
puts "REPORT stage $::env(REPORT_STAGE)"
puts [format "REPORT die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr { [[$block getDieArea] dx] / double($dbu) }] [expr { [[$block getDieArea] dy] / double($dbu) }] \
  [expr { [[$block getCoreArea] dx] / double($dbu) }] [expr { [[$block getCoreArea] dy] / double($dbu) }]]
puts "REPORT counts $counts"
puts [format "REPORT area cells %.1f um2, macros %.1f um2, utilization %.1f%%, SLVT share %.1f%%" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] \
  [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "REPORT macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
  }
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI and QN, and through
# any buffer or inverter that repair put on the way, to the port it ends on.
set chains [concat {*}[dict values $::env(SCAN_CHAINS)]]
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while { 1 } {
    set next "NULL"
    set buffered "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        set next [[$inst findITerm QN] getNet]
        incr length
        break
      }
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { [llength [$out getBTerms]] > 0 || $buffered eq "NULL" } {
          set buffered $out
        }
      }
    }
    if { $next eq "NULL" } {
      set next $buffered
    }
    if { $next eq "NULL" } {
      break
    }
    set net $next
    if { [llength [$net getBTerms]] > 0 } {
      break
    }
  }
  puts "REPORT chain $chain: $length flops, ends at {[lmap bterm [$net getBTerms] { $bterm getName }]}"
}

# TIMING AT THE SLOW CORNER
set corner [lindex $::env(CORNERS) 0]
puts "REPORT setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
puts "REPORT hold wns [worst_slack -min -corner [lindex $::env(CORNERS) end]]"
set macros [get_cells [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? [$inst getName] : [continue] }
}]]
set registers [all_registers -edge_triggered]
set classes [dict create \
  "input to register" [list -from [all_inputs] -to $registers] \
  "register to output" [list -from $registers -to [all_outputs]] \
  "inside" [list -from $registers -to $registers] \
  "after an SRAM read" [list -from $macros] \
  "into an SRAM pin" [list -to $macros] \
  "clock gate enable" [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]]]
dict for {class selection} $classes {
  puts "REPORT class $class"
  report_checks -path_delay max -corner $corner {*}$selection -group_path_count 1 \
    -fields {fanout cap slew} -digits 1
}
report_checks -path_delay max -corner $corner -group_path_count 12 -format end

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose

# PICTURE
if { [info exists ::env(REPORT_IMAGE)] } {
  set resolution [expr { [[$block getDieArea] dx] / double($dbu) / 800.0 }]
  # Cells and pins only: the supply straps would hide the placement.
  gui::show "gui::set_display_controls {Layers/*} visible false; \
    gui::set_display_controls {Instances/*} visible true; \
    save_image -resolution $resolution $::env(REPORT_IMAGE); gui::hide" false
}
