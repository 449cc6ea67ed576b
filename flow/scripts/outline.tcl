# CELL AREA
# The scan flops are already in, so the utilization holds for the netlist
# that is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
# A level with a planned die gives FLOORPLAN_OUTLINE; otherwise the core is
# sized at FLOORPLAN_UTILIZATION. Height snaps to 2.16 um (8 rows, 45 M4
# tracks), width to 0.432 um (8 sites, 9 M5 tracks), so that macros and a
# mirrored copy stay on rows and tracks.
set margin $::env(FLOORPLAN_MARGIN)
if { [info exists ::env(FLOORPLAN_OUTLINE)] } {
  lassign $::env(FLOORPLAN_OUTLINE) die_lx die_ly die_ux die_uy
  set core_width [expr { 0.432 * floor(($die_ux - $die_lx - 2 * $margin) / 0.432) }]
  set core_height [expr { 2.16 * floor(($die_uy - $die_ly - 2 * $margin) / 2.16) }]
} else {
  set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION) }]
  set aspect $::env(FLOORPLAN_ASPECT)
  set core_height [expr { 2.16 * ceil(sqrt($core_area / $aspect) / 2.16) }]
  set core_width [expr { 0.432 * ceil($core_area / $core_height / 0.432) }]
  set die_lx 0.0
  set die_ly 0.0
}
set die_ux [expr { $die_lx + $core_width + 2 * $margin }]
set die_uy [expr { $die_ly + $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" $die_lx $die_ly $die_ux $die_uy]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr { $die_lx + $margin }] \
  [expr { $die_ly + $margin }] [expr { $die_lx + $margin + $core_width }] \
  [expr { $die_ly + $margin + $core_height }]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%, die %s" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] $::env(DIE_AREA)]
