# HAND-OFF SDC OF ONE MODE AND ONE CORNER
# The mode's constraints read on the level's final database with only one
# corner loaded (CORNERS names it), as sign-off reads them, and written back
# by OpenROAD with every variable and expression resolved. Port delays count
# from the register whose clock arrival lies nearest its clock's mean; with
# one corner loaded that register is the one sign-off picks at that corner,
# so the SDC of one corner is not the SDC of another.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set out $::env(HANDOFF_LEVEL_DIR)
if {[llength $corner] != 1} {
  puts "HANDOFF SDC FAIL: CORNERS must name one corner, not '$corner'"
  exit 1
}
read_db $::env(HANDOFF_SOURCE)/6_final.odb
read_spef $out/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/${design}_$mode.sdc
set stem $out/${design}_${mode}_$corner
write_sdc -no_timestamp -digits 6 $stem.written

# UNITS
# write_sdc gives every value in the session's units but no set_units line,
# so a tool whose first library has other units would scale them. The line
# is added at the top.
set units [format "set_units -time %s%s -capacitance %s%s" \
  [sta::unit_scale_abbreviation time] [sta::unit_suffix time] \
  [sta::unit_scale_abbreviation capacitance] [sta::unit_suffix capacitance]]
set written [open $stem.written]
set sdc [open $stem.sdc w]
puts $sdc "# $design, mode $mode, corner $corner: written by scripts/handoff_sdc.tcl"
puts $sdc "# from constraints/${design}_$mode.sdc on the final database; for this corner only."
puts $sdc $units
puts -nonewline $sdc [read $written]
close $written
close $sdc
file delete $stem.written
puts "HANDOFF SDC $design $mode $corner written"
