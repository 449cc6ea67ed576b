# PARTITION CHANNELS
# Between the partition instances of the top, at most 10 um between facing
# edges, and no two partitions overlapping. CHECK_ODB names the top's
# database.
set limit 10.0
set failed 0

if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL database: none (set CHECK_ODB)"
  puts "CHANNELS FAIL"
  exit 1
}
puts "Checking $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rhe_partition" } {
    lappend partitions $inst
  }
}
puts "[llength $partitions] partitions: [join [lmap inst $partitions { $inst getName }] {, }]"
if { [llength $partitions] != 4 } {
  puts "FAIL partitions: [llength $partitions] instances of rhe_partition, the plan has 4"
  set failed 1
}

# OVERLAPS
foreach a $partitions {
  foreach b $partitions {
    if { [string compare [$a getName] [$b getName]] >= 0 } {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
      && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      puts "FAIL overlap: [$a getName] and [$b getName]"
      set failed 1
    }
  }
}

# CHANNELS
# Two partitions face each other across a channel when their extents overlap
# along the edge and no other partition stands between them.
set channels 0
foreach a $partitions {
  foreach b $partitions {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    foreach axis {x y} {
      if { $axis eq "x" } {
        set gap [expr { [$box_b xMin] - [$box_a xMax] }]
        set facing [expr { min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin]) }]
        set kind "vertical channel (east-west gap)"
      } else {
        set gap [expr { [$box_b yMin] - [$box_a yMax] }]
        set facing [expr { min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin]) }]
        set kind "horizontal channel (north-south gap)"
      }
      if { $a eq $b || $gap < 0 || $facing <= 0 } {
        continue
      }
      set between 0
      foreach c $partitions {
        set box_c [$c getBBox]
        if { $c eq $a || $c eq $b } {
          continue
        }
        if { $axis eq "x" && [$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] \
          && [$box_c yMax] > max([$box_a yMin], [$box_b yMin]) && [$box_c yMin] < min([$box_a yMax], [$box_b yMax]) } {
          set between 1
        }
        if { $axis eq "y" && [$box_c yMin] >= [$box_a yMax] && [$box_c yMax] <= [$box_b yMin] \
          && [$box_c xMax] > max([$box_a xMin], [$box_b xMin]) && [$box_c xMin] < min([$box_a xMax], [$box_b xMax]) } {
          set between 1
        }
      }
      if { $between } {
        continue
      }
      incr channels
      set width [expr { $gap / $dbu }]
      set verdict [expr { $width <= $limit ? "PASS" : "FAIL" }]
      if { $verdict eq "FAIL" } {
        set failed 1
      }
      puts [format "%s %s to %s: %s %.3f um wide over %.3f um of facing edge (limit %.1f um)" \
        $verdict [$a getName] [$b getName] $kind $width [expr { $facing / $dbu }] $limit]
    }
  }
}
# A 2 x 2 block has two channels each way.
if { $channels != 4 } {
  puts "FAIL channels: $channels pairs of facing edges, a 2 x 2 block has 4"
  set failed 1
}

if { $failed } {
  puts "CHANNELS FAIL"
  exit 1
}
puts "CHANNELS PASS"
