# ROWS AND TAPS
# Taps every 25 um in a checkerboard keep each cell well within the kit's
# 30 um along both wells. Every row segment beside a macro ends in a tap
# cell used as its endcap, and segments under 2.16 um are cut, so no row is
# left without a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2.16

# CHECK
set block [ord::get_db_block]
set taps_by_row {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { !$tapped } {
    incr untapped
    puts "Tapcell: row [$row getName] has no tap"
  }
}
if { $untapped > 0 } {
  utl::error FLW 901 "$untapped rows have no tap"
}
puts "Tapcell: all [llength [$block getRows]] rows have a tap"
