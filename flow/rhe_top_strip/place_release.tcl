# After global placement: the buffers that eco/rhe_top_strip.tcl kept from
# the frozen top, marked dont_touch so that the timing-driven placement's
# remove_buffers leaves them, lose the mark, so that the repair may size
# them. The frozen top has no dont_touch cell (the floorplan script stops on
# one), so every mark is the revision's.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    incr released
  }
}
if { $released == 0 } {
  utl::error FLW 935 "no kept buffer found after global placement"
}
puts "Kept buffers released for the repair: $released"
