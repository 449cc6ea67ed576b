# PARTITION CLOCK PINS
# While the tree is built, each partition's clock pin is stood in for by a
# flop at the pin on the same net; cts_after.tcl moves the pin to its
# stand-in's leaf net and removes the stand-in. Left on the net, the pins
# bring the abstract's max_clock_tree_path into the tree builder, which
# then delays every other sink by that much.
set block [ord::get_db_block]
set standin_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set offset [expr { [$block getDbUnitsPerMicron] / 2 }]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rhe_partition" } {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    # Just outside the partition edge nearest the pin
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set gaps [list \
      [list [expr { $x - [$macro xMin] }] [expr { [$macro xMin] - $offset - [$standin_master getWidth] }] $y] \
      [list [expr { [$macro xMax] - $x }] [expr { [$macro xMax] + $offset }] $y] \
      [list [expr { $y - [$macro yMin] }] $x [expr { [$macro yMin] - $offset - [$standin_master getHeight] }]] \
      [list [expr { [$macro yMax] - $y }] $x [expr { [$macro yMax] + $offset }]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
    set name "clock_pin_standin_[llength $::partition_clock_pins]"
    set standin [odb::dbInst_create $block $standin_master $name]
    $standin setLocation $x $y
    $standin setPlacementStatus PLACED
    [$standin findITerm CLK] connect $net
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $name]
    $iterm disconnect
  }
}
puts "Clock pins: [llength $::partition_clock_pins] partition clock pins stood in for by flops"

