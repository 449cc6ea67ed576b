# Macros are placed from the data flow: the link writes the two staging
# SRAMs, which stand against the west edge beside the link pins with their
# pins turned east to the prefetch queue and the aligner. The descriptor SRAM
# stands on the south edge under the aligner's west half, close to the
# desc_* pins that load it, pins turned east to the descriptor prefetch
# queue, which placement puts between it and the aligner's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Origins sit on the M4 pitch in y, which puts the macros' M4 pins on track,
# and on the site grid in x. Row halos clear the slivers that this leaves
# against the core edge.
proc place_on_grid { inst x y orient } {
  set block [ord::get_db_block]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_lx [[$block getCoreArea] xMin]
  set x [expr { $core_lx + $site_width * round(double($x - $core_lx) / $site_width) }]
  set y [expr { $pitch * round(double($y) / $pitch) }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient]
}

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $found]] { dict get $found $name }]
}

# STAGING
set pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set staging [macros_of fakeregfile_64x64]
set staging_master [[lindex $staging 0] getMaster]
place_on_grid [lindex $staging 0] [$core xMin] \
  [expr { $pitch * floor(double([$core yMax] - [$staging_master getHeight]) / $pitch) }] MY
place_on_grid [lindex $staging 1] [$core xMin] \
  [expr { $pitch * ceil(double([$core yMin]) / $pitch) }] MY

# DESCRIPTORS
set descriptors [macros_of fakeram7_64x28]
set aligner_x [expr { [$core xMin] + [$staging_master getWidth] + 0.12 * [$core dx] }]
place_on_grid [lindex $descriptors 0] $aligner_x \
  [expr { $pitch * ceil(double([$core yMin]) / $pitch) }] MY

# PIN-EDGE RESERVE
# A band in front of each pin edge is held at 40% density in global
# placement, so that hold repair after the tree finds room for about five
# buffers an input. It is soft, or the detailed placer rejects the row-end
# taps inside it.
set reserve_depth [expr { round(5.0 * $dbu) }]
foreach inst [concat $staging $descriptors] {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x1 [$box xMax]
    set x2 [expr { [$box xMax] + $reserve_depth }]
  } else {
    set x1 [expr { [$box xMin] - $reserve_depth }]
    set x2 [$box xMin]
  }
  set reserve [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $reserve setMaxDensity 40
  $reserve setSoft
}
