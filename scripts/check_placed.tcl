source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failed 0
proc verdict { item problems detail } {
  if { [llength $problems] == 0 } {
    puts "PASS $item: $detail"
    return
  }
  set ::failed 1
  puts "FAIL $item: [llength $problems] found, $detail"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  ... [expr { [llength $problems] - 20 }] more"
  }
}

# DATABASE
# CHECK_ODB is a stage's file in the level's results or a path of its own.
set odb_file [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
if { [env_var_exists_and_non_empty CHECK_ODB] } {
  set odb_file [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
}
set floorplan_file [file join $::env(RESULTS_DIR) 2_floorplan.odb]
if { [env_var_exists_and_non_empty CHECK_FLOORPLAN_ODB] } {
  set floorplan_file [file join $::env(RESULTS_DIR) $::env(CHECK_FLOORPLAN_ODB)]
}
puts "Checking $odb_file against $floorplan_file"
read_db {*}[hier_options] $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
set sdc_file $::env(FUNC_SDC_FILE)
set sdc_log ""
set problems {}
if { [catch { tee -variable sdc_log [list read_sdc $sdc_file] } message] } {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-0(366|363|349|471)|not found|no valid objects|^\[ERROR} $line] } {
    lappend problems $line
  }
}
verdict constraints $problems "every object that $sdc_file names exists"

# UNCONSTRAINED ENDPOINTS
# check_setup with no option runs every check: no clock, no input or output
# delay, unconstrained endpoints, multiple clocks, loops, generated clocks.
set setup_log ""
set problems {}
if { [catch { tee -variable setup_log { check_setup -verbose } } message] } {
  lappend problems "check_setup stopped: $message"
}
set heading ""
foreach line [split $setup_log "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [string match " *" $line] } {
    lappend problems "$heading:[string trim $line]"
  } else {
    set heading [string trim $line]
  }
}
if { $heading ne "" && [llength $problems] == 0 } {
  lappend problems $heading
}
verdict setup $problems "check_setup reports nothing"

# MACROS
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_orient {}
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set floorplan_orient [$inst getName] [$inst getOrient]
  }
}

set core [$block getCoreArea]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] && ![$inst isPlaced] } {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems [format "%s at (%.3f %.3f) - (%.3f %.3f) leaves the core" $name \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend problems "$name origin ($x $y) is off the $grid dbu manufacturing grid"
  }
  # Rows are horizontal, so a quarter turn is never allowed.
  set orient [$inst getOrient]
  if { ![dict exists $floorplan_orient $name] } {
    lappend problems "$name is not in the floorplan"
  } elseif { $orient ne [dict get $floorplan_orient $name] || $orient ni {R0 R180 MX MY} } {
    lappend problems "$name is $orient, the floorplan placed it [dict get $floorplan_orient $name]"
  }
  foreach other $macros {
    if { [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros fixed in the core, on grid, apart, as the floorplan turned them"

# SUPPLY PINS
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) has no net"
    }
  }
}
verdict supply_pins $problems "every power and ground pin of [llength [$block getInsts]] instances is on a net"

# SUPPLY NETS
# Before detailed placement the cells are off their rails, so only the grid
# and the fixed instances are judged there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_rows 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    if { ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height } {
      incr off_rows
    }
  }
}
set grid_options {}
if { $off_rows > 0 } {
  set grid_options -floorplanning
}
set supplies [lmap net [$block getNets] { expr { [$net getSigType] in {POWER GROUND} ? $net : [continue] } }]
set problems {}
if { [llength $supplies] == 0 } {
  lappend problems "no power or ground net"
}
foreach net $supplies {
  set grid_log ""
  if { [catch { tee -quiet -variable grid_log [list check_power_grid -net [$net getName] {*}$grid_options] } message] } {
    set first [lindex [regexp -all -inline -line {^\[WARNING PSM-[0-9]+\].*$} $grid_log] 0]
    lappend problems "[$net getName]: $message; $first"
  }
}
verdict supply_nets $problems "[join [lmap net $supplies { $net getName }]] each in one piece\
 (check_power_grid [expr { $off_rows ? "-floorplanning, $off_rows cells off the rows" : "with every cell on its row" }])"

# VERDICT
if { $failed } {
  puts "PLACED CHECK FAIL"
  exit 1
}
puts "PLACED CHECK PASS"
