# Deliberate test bug: the partition's link_valid pin moves from the west
# edge to the north edge of the placed database.
set odb_file build/rhe_partition/results/asap7/rhe_partition/base/3_3_place_gp.odb
read_db $odb_file
set block [ord::get_db_block]
set bterm [$block findBTerm link_valid]
set layer [[ord::get_db_tech] findLayer M4]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr { [[$block getDieArea] dx] / 2 }]
set y [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer [expr { $x - 12 }] [expr { $y - 48 }] [expr { $x + 12 }] $y
$bpin setPlacementStatus PLACED
write_db $odb_file
