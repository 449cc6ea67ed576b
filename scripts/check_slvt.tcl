# SLVT SHARE
# At most 25% of the cells, for each level and for the whole block: the
# top's own cells plus one set of partition cells for each partition
# instance in the top.
# PARTITION_ODB and TOP_ODB name the databases to judge.
set limit 25.0
set failed 0

proc count_cells { odb_file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set counts [dict create cells 0 slvt 0 left_out 0 partitions 0 unknown {}]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      if { [string match rhe_partition* $name] } {
        dict incr counts partitions
      }
      continue
    }
    if { [regexp {^(FILLER|TAPCELL|DECAP)} $name] } {
      dict incr counts left_out
      continue
    }
    if { ![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> vt] } {
      dict lappend counts unknown $name
      continue
    }
    dict incr counts cells
    if { $vt eq "SL" } {
      dict incr counts slvt
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc judge { item slvt cells } {
  set share [expr { $cells > 0 ? 100.0 * $slvt / $cells : 100.0 }]
  if { $cells == 0 || $share > $::limit } {
    set ::failed 1
    set verdict FAIL
  } else {
    set verdict PASS
  }
  puts [format "%s %s: %d SLVT of %d cells, %.2f%% (limit %.0f%%)" $verdict $item $slvt $cells $share $::limit]
}

puts "Cells are standard cells other than fill, tap and decap cells; macros and partitions are not cells"
foreach level {partition top} variable {PARTITION_ODB TOP_ODB} {
  if { ![info exists ::env($variable)] || ![file exists $::env($variable)] } {
    puts "FAIL $level: no database (set $variable)"
    puts "SLVT FAIL"
    exit 1
  }
  puts "Reading $level $::env($variable)"
  set counts($level) [count_cells $::env($variable)]
  if { [llength [dict get $counts($level) unknown]] > 0 } {
    set failed 1
    puts "FAIL $level: no threshold voltage in the names of [lsort -unique [dict get $counts($level) unknown]]"
  }
  puts "$level: [dict get $counts($level) left_out] fill, tap and decap cells left out"
  judge $level [dict get $counts($level) slvt] [dict get $counts($level) cells]
}

# WHOLE BLOCK
set copies [dict get $counts(top) partitions]
if { $copies == 0 } {
  set failed 1
  puts "FAIL block: the top holds no partition instance"
}
judge "block (top and $copies partitions)" \
  [expr { [dict get $counts(top) slvt] + $copies * [dict get $counts(partition) slvt] }] \
  [expr { [dict get $counts(top) cells] + $copies * [dict get $counts(partition) cells] }]

if { $failed } {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
