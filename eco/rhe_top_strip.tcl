source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STRIP_START_ODB)

set block [ord::get_db_block]
set frozen_die [$block getDieArea]
set frozen_core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# OUTLINE
# The strip is a share of the frozen die's height in whole rows from its
# edge. The south edge rises by it, and the core keeps its margin.
set strip_rows [expr { int(ceil($::env(STRIP_TAKEN_SHARE) * [$frozen_die dy] / double($row_height) - 1e-6)) }]
set strip [expr { $strip_rows * $row_height }]
set die_ly [expr { [$frozen_die yMin] + $strip }]
set core_ly [expr { [$frozen_core yMin] + $strip }]
$block setDieArea [odb::new_Rect [$frozen_die xMin] $die_ly [$frozen_die xMax] [$frozen_die yMax]]
$block setCoreArea [odb::new_Rect [$frozen_core xMin] $core_ly [$frozen_core xMax] [$frozen_core yMax]]
set die [$block getDieArea]
puts "Strip: $strip_rows rows, [microns $strip] um; die [microns [$die xMin]] [microns [$die yMin]]\
 [microns [$die xMax]] [microns [$die yMax]], core from y [microns $core_ly]"

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $core_ly } {
    utl::error FLW 930 "[$inst getName] reaches below the new core at y [microns $core_ly]"
  }
}

# ROWS
set removed_rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $core_ly } {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "Rows: $removed_rows removed, [llength [$block getRows]] kept"

# TRACKS
# Each pattern keeps its lattice and starts at its first track above the new
# edge. Laid from the new edge with the platform's offsets, the M4, M6 and M7
# tracks would move by 12 nm, off the kept pins.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
    lappend patterns_x [$grid getGridPatternX $i]
  }
  set patterns_y {}
  for { set i 0 } { $i < [$grid getNumGridPatternsY] } { incr i } {
    lassign [$grid getGridPatternY $i] origin count step
    set skipped [expr { max(0, ($die_ly - $origin) / $step + 1) }]
    lappend patterns_y [list [expr { $origin + $skipped * $step }] [expr { $count - $skipped }] $step]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}

# ROUTING AND FILL
remove_fillers
$block destroyRoutes
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
pdngen -ripup

# SOUTH STRIP
# The top of the frozen south strip's density blockage bounds the cells that
# are pressed into what is left of it.
set strip_top 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] <= [$frozen_core yMin] && [$box xMax] - [$box xMin] > [$frozen_core dx] / 2 } {
    set strip_top [$box yMax]
  }
}
if { $strip_top <= $core_ly } {
  utl::error FLW 933 "no south strip blockage reaches above the new core edge"
}

# CLOCK TREE AND BUFFERS
# The tree's buffers and dummy loads go, because the flow builds the tree
# again. Of the data buffers (repair, hold and port buffers), those in the
# south strip go too, as its cells are pressed and placed again; the rest
# stay, with their sizes, so that the top outside the strip keeps the
# buffering that closed in the first outline. With every buffer removed (the
# fifth run), the repair strung the ingress slice's head_slot select along
# the west column through six BUFx24, and setup missed by 58.5 ps there,
# outside the strip. The port buffers stay on every edge, so the place stage
# buffers no port again (DONT_BUFFER_PORTS in the revision's config). Kept
# buffers are marked dont_touch, which the remove_buffers of the
# timing-driven global placement respects; flow/rhe_top_strip/place_release.tcl
# clears the mark after global placement, so the repair may size them.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    utl::error FLW 934 "[$inst getName] is dont_touch in the frozen top; the revision uses the mark for its kept buffers"
  }
}
set loads 0
foreach inst [$block getInsts] {
  if { [string match clkload* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr loads
  }
}
proc strip_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
array set classes { tree 0 strip 0 port 0 kept 0 }
set removed {}
set kept {}
foreach inst [$block getInsts] {
  if { ![strip_is_buffer $inst] } {
    continue
  }
  set clock 0
  set port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK" } {
      set clock 1
    }
    if { [llength [$net getBTerms]] > 0 } {
      set port 1
    }
  }
  lassign [$inst getLocation] x y
  if { $clock } {
    incr classes(tree)
    lappend removed [$inst getName]
  } elseif { $port } {
    incr classes(port)
    lappend kept $inst
  } elseif { $y < $strip_top } {
    incr classes(strip)
    lappend removed [$inst getName]
  } else {
    incr classes(kept)
    lappend kept $inst
  }
}
proc strip_left_buffers { names } {
  set left {}
  foreach name $names {
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      lappend left $name
    }
  }
  return $left
}
# The kept ones are marked first, and remove_buffers then takes the others.
# It leaves those whose removal would join a kept buffer's net to another
# (9 on the frozen top: clock port buffers and buffers next to kept ones);
# they stay, and are listed.
foreach inst $kept {
  $inst setDoNotTouch 1
}
set before [llength [$block getInsts]]
remove_buffers
set left [strip_left_buffers $removed]
foreach name $left {
  puts "Left by remove_buffers, kept: $name"
}
puts "Clock tree and buffers: $loads dummy loads and [expr { $before - [llength [$block getInsts]] }] buffers\
 removed ($classes(tree) of the tree, $classes(strip) of the strip's data); $classes(port) port buffers and\
 $classes(kept) data buffers outside the strip kept, [llength $left] others left"

# TOP CELLS
# Partitions and SRAMs stay FIRM where they are. The top's own cells start
# from their frozen places, and global placement refines them from there.
# Placed afresh from the middle of the core, the frame array left the strip
# for the channel crossing, where detailed route did not converge.
set strip_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  } elseif { [string match TAPCELL* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    if { $y < $strip_top } {
      lappend strip_cells [list $x $inst]
    }
  }
}

# The strip's cells are pressed into what is left of it, in the same order
# from the edge. Pressed alone, the frame array reached 83% of the rows and
# the tree's buffers could not be legalized among it (DPL-0036). So its
# cells are also spread along the edge, in their order, until no stretch of
# it holds more than STRIP_PRESS_DENSITY of its rows. Each cell takes a
# length of the edge in proportion to its area, and runs of cells that
# would overlap are merged and centred on their frozen places, so that
# cells move along the edge as little as they must (a one-row legalization
# in the manner of Abacus). Spread over the whole edge by cumulative area,
# the frame array's median moved from x 93 to 153 um, away from the
# dispatcher and link ports in the west channel that read it.
set scale_y [expr { double($strip_top - $core_ly) / ($strip_top - [$frozen_core yMin]) }]
set strip_height [expr { ($strip_top - $core_ly) / double([$block getDbUnitsPerMicron]) }]
set unit [$block getDbUnitsPerMicron]
set core_lx [$frozen_core xMin]
set core_ux [$frozen_core xMax]
set strip_cells [lsort -integer -index 0 $strip_cells]
# A cell's length of the edge, in database units.
set per_area [expr { 1.0 / ($::env(STRIP_PRESS_DENSITY) * $strip_height * $unit) }]
set clusters {}
foreach cell $strip_cells {
  lassign $cell x inst
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  set length [expr { $area * $per_area }]
  # A cluster: start, length, sum of (frozen x - offset), cell count, cells.
  lappend clusters [list $x $length [expr { double($x) }] 1 [list [list $inst $x 0.0]]]
  while { 1 } {
    set last [lindex $clusters end]
    lassign $last start length sum count members
    set start [expr { min(max($sum / $count, $core_lx), $core_ux - $length) }]
    set clusters [lreplace $clusters end end [list $start $length $sum $count $members]]
    if { [llength $clusters] < 2 } {
      break
    }
    lassign [lindex $clusters end-1] prev_start prev_length prev_sum prev_count prev_members
    if { $prev_start + $prev_length <= $start } {
      break
    }
    set moved [lmap member $members {
      lassign $member member_inst member_x offset
      list $member_inst $member_x [expr { $offset + $prev_length }]
    }]
    set merged [list $prev_start [expr { $prev_length + $length }] \
      [expr { $prev_sum + $sum - $count * $prev_length }] [expr { $prev_count + $count }] \
      [concat $prev_members $moved]]
    set clusters [lreplace $clusters end-1 end $merged]
  }
}
set moved_far 0
foreach cluster $clusters {
  lassign $cluster start length sum count members
  foreach member $members {
    lassign $member inst x offset
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set new_x [expr { round($start + $offset) }]
    set new_x [expr { max($core_lx, min($new_x, $core_ux - [$master getWidth])) }]
    set new_y [expr { $core_ly + round(($y - [$frozen_core yMin]) * $scale_y) }]
    if { abs($new_x - $x) > 20 * $unit } {
      incr moved_far
    }
    $inst setLocation $new_x $new_y
  }
}
puts [format "Top cells: %d in the strip below y %s, pressed by %.3f in y and spread along the edge in %d runs\
 (%.2f um2 a um of edge at most); %d moved more than 20 um along it" \
  [llength $strip_cells] [microns $strip_top] $scale_y [llength $clusters] \
  [expr { $::env(STRIP_PRESS_DENSITY) * $strip_height }] $moved_far]

# BLOCKAGES
# Cut to the new core, so the south strip's density holds in what is left
# of it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] >= $core_ly } {
    continue
  }
  if { [$box yMax] > $core_ly } {
    set cut [odb::dbBlockage_create $block [$box xMin] $core_ly [$box xMax] [$box yMax]]
    $cut setMaxDensity [$blockage getMaxDensity]
    if { [$blockage isSoft] } {
      $cut setSoft
    }
    puts "Blockage at [$blockage getMaxDensity]%: x [microns [$box xMin]] to [microns [$box xMax]],\
 y [microns $core_ly] to [microns [$box yMax]]"
  }
  odb::dbBlockage_destroy $blockage
}

# SOUTH PINS
# A pin whose nearest edge is the south one moves up with it, on the same
# layer and x, so the order along the edge holds.
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set south 0
    foreach box [$bpin getBoxes] {
      set distances [list [expr { [$box xMin] - [$frozen_die xMin] }] [expr { [$frozen_die xMax] - [$box xMax] }] \
        [expr { [$frozen_die yMax] - [$box yMax] }]]
      if { [$box yMin] - [$frozen_die yMin] < [tcl::mathfunc::min {*}$distances] } {
        set south 1
      }
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if { !$south } {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin $layer $x1 [expr { $y1 + $strip }] $x2 [expr { $y2 + $strip }]
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "South pins: $moved moved up by [microns $strip] um"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] < $die_ly } {
        utl::error FLW 931 "[$bterm getName] lies below the new die at y [microns [$box yMin]]"
      }
    }
  }
}

# TAPS AND GRID
# The grid keeps the first outline's lattice, as the rows and tracks do.
# pdngen counts a strap's offset from the core's edge, which rose by the
# strip, so each horizontal strap's offset is taken back by the strip,
# modulo its pitch. With the offsets as the top's grid script writes them,
# M6 lay 0.54 um higher over every partition than in the first outline, so
# every join with a partition's M5 pins moved, and VDD's static drop read
# 2.075% at partition 0 against 1.85% in the first outline; with the lattice
# kept, the fourth run's database read 1.86% (a sign-off ir run on a copy
# whose grid was built again so).
source $::env(TAPCELL_TCL)
rename add_pdn_stripe strip_outline_add_pdn_stripe
proc add_pdn_stripe { args } {
  set layer [lindex $args [expr { [lsearch -exact $args -layer] + 1 }]]
  set offset_at [lsearch -exact $args -offset]
  set pitch_at [lsearch -exact $args -pitch]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" && $offset_at >= 0 && $pitch_at >= 0 } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr { round([lindex $args [expr { $pitch_at + 1 }]] * $dbu) }]
    set offset [expr { round([lindex $args [expr { $offset_at + 1 }]] * $dbu) }]
    set kept [expr { (($offset - $::strip_lattice_shift) % $pitch + $pitch) % $pitch }]
    set args [lreplace $args [expr { $offset_at + 1 }] [expr { $offset_at + 1 }] [expr { $kept / double($dbu) }]]
    puts "Grid: $layer strap offset [expr { $offset / double($dbu) }] um from the core's edge becomes\
 [expr { $kept / double($dbu) }] um, on the first outline's lattice"
  }
  strip_outline_add_pdn_stripe {*}$args
}
set ::strip_lattice_shift $strip
source $::env(PDN_TCL)
rename add_pdn_stripe {}
rename strip_outline_add_pdn_stripe add_pdn_stripe
pdngen

# CONSTRAINTS
# As the floorplan stage writes them, before the tree.
read_sdc $::env(FUNC_SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc

# WRITE
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
