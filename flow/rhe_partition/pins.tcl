# Pins follow the interface: the link enters on the west edge, the hash
# leaves on the east edge, and the rest comes from the channel edge (south)
# of the top. West and east pins are on M4, south pins on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]

proc south_span { from to } {
  return [format "bottom:%.2f-%.2f" $from $to]
}

# LINK AND HASH
# The link enters between the two staging SRAMs. The partition routes only up
# to M5 and global routing finds no M4 track across an SRAM, so a pin in
# front of one cannot reach the logic behind it.
set staging {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend staging [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
lassign [lsort -integer -index 0 $staging] lower upper
set_io_pin_constraint -pin_names {link_*} -region [format "left:%.2f-%.2f" \
  [expr { [lindex $lower 1] / double($dbu) + 1.0 }] [expr { [lindex $upper 0] / double($dbu) - 1.0 }]]
set_io_pin_constraint -pin_names {hash_*} -region right:*

# DESCRIPTORS
# desc_* land beside the descriptor SRAM, which the reload writes.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x28" } {
    set box [$inst getBBox]
  }
}
set_io_pin_constraint -pin_names {desc_*} -region [south_span \
  [expr { max(0.0, [$box xMin] / double($dbu) - 8.0) }] \
  [expr { [$box xMax] / double($dbu) + 8.0 }]]

# SEED, CLOCK, RESET AND WAKE
# The seed loads the lanes and the combine, in the eastern half. The clock
# enters mid-edge so that the tree's root is central.
set_io_pin_constraint -pin_names {cfg_*} -region [south_span \
  [expr { 0.50 * $die_width }] [expr { 0.80 * $die_width }]]
set_io_pin_constraint -pin_names {clk_core rst_core_n wake test_mode scan_en} \
  -region [south_span [expr { 0.42 * $die_width }] [expr { 0.50 * $die_width }]]

# SCAN CHAINS
# Chain i covers the i-th quarter of the flops from west to east, and starts
# and ends on the south edge of its quarter.
set chains [llength [get_ports {scan_in[*]}]]
for { set i 0 } { $i < $chains } { incr i } {
  set quarter [expr { $die_width / $chains }]
  set_io_pin_constraint -pin_names "scan_in\[$i\]" -region [south_span \
    [expr { $i * $quarter + 0.05 * $quarter }] [expr { $i * $quarter + 0.45 * $quarter }]]
  set_io_pin_constraint -pin_names "scan_out\[$i\]" -region [south_span \
    [expr { $i * $quarter + 0.55 * $quarter }] [expr { $i * $quarter + 0.95 * $quarter }]]
}
