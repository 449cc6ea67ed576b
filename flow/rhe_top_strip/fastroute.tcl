source [file join [file dirname [file normalize [info script]]] .. rhe_top fastroute.tcl]

# SOUTH STRIP
# The frame array runs in 23 rows of the narrowed strip, where the first
# outline gave it 45, and detailed route stalled there on M2 and M4 with the
# full track count given to the global router. Part of those layers is held
# back inside the strip, so that the global router lifts the array's longer
# horizontal runs to M6, which is free over the partitions, and leaves the
# cells' pin access its room.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMin] <= [$core yMin] && [$box getDX] > [$core dx] / 2 } {
    set strip $box
  }
}
if { $strip eq "" } {
  utl::error FLW 934 "no south strip blockage at the core's south edge"
}
set dbu [$block getDbUnitsPerMicron]
set region [lmap value [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]] {
  expr { $value / double($dbu) }
}]
foreach { layer adjustment } $::env(STRIP_ROUTING_ADJUSTMENT) {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  puts "South strip $region: $layer held back by $adjustment"
}
