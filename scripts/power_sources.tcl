# CHIP GRID
# The chip's M8 straps are assumed: each supply net every CHIP_GRID_PITCH um,
# VDD and VSS alternating at half the pitch, the first VDD strap 5 um below
# the north edge. They count from the north edge because the strip revision
# moves only the south edge. The strap width only decides which straps fit
# inside the outline.
set pitch 20.0
if { [info exists ::env(CHIP_GRID_PITCH)] } {
  set pitch $::env(CHIP_GRID_PITCH)
}
set first_offset 5.0
set strap_width 1.6

if { ![info exists ::env(TOP_ODB)] || ![file exists $::env(TOP_ODB)] } {
  puts "Error: set TOP_ODB to the top's routed database"
  exit 1
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc supply_nets {} {
  set nets {}
  foreach type { POWER GROUND } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] eq $type } {
        lappend nets $net
      }
    }
  }
  return $nets
}

# TOP: M7 PINS UNDER THE CHIP GRID
set top_points {}
set strap_index 0
foreach net [supply_nets] {
  set pins {}
  set top_level 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level > $top_level } {
          set top_level $level
          set pins {}
        }
        if { $level == $top_level } {
          lappend pins $box
        }
      }
    }
  }
  if { $pins eq {} } {
    puts "Error: [$net getName] has no block pins"
    exit 1
  }

  set step [expr { round($pitch * $dbu) }]
  set half_width [expr { round($strap_width * $dbu / 2) }]
  set y [expr { [$die yMax] - round(($first_offset + $strap_index * $pitch / 2) * $dbu) }]
  set points {}
  while { $y - $half_width >= [$die yMin] } {
    # Signoff centres a source square as wide as the strap on each point, so
    # a point keeps half a strap width from the strap's ends.
    # The join lies where the chip's strap overlaps the top's. Where a top
    # strap ends under the chip's, as the strip revision's do 1.08 um above
    # its south edge, the point moves from the strap's centre line into the
    # overlap, if that holds a square as wide as the top's strap.
    foreach box $pins {
      set reach [expr { ([$box xMax] - [$box xMin]) / 2 }]
      set low [expr { max($y - $half_width, [$box yMin]) + $reach }]
      set high [expr { min($y + $half_width, [$box yMax]) - $reach }]
      if { $low <= $high } {
        set point_y [expr { min(max($y, $low), $high) }]
        lappend points [list [[$box getTechLayer] getName] \
          [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um $point_y]]
      }
    }
    incr y -$step
  }
  lappend top_points [$net getName] [lsort -real -index 1 [lsort -real -index 2 $points]]
  incr strap_index
}

# PARTITION: WHERE THE TOP'S M6 STRAPS JOIN ITS M5 PINS
# Every copy of the hardened partition gets the same sources, in its own
# coordinates, taken from PARTITION_INSTANCE. The mirrored bottom row and
# the top row see the M6 straps at different heights, and the top row's
# joins gave the partition the higher drop.
set partition_points {}
set instance_name u_partition2
if { [info exists ::env(PARTITION_INSTANCE)] } {
  set instance_name $::env(PARTITION_INSTANCE)
}
set inst [$block findInst $instance_name]
if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
  puts "Error: $instance_name is not a hardened block of the top"
  exit 1
}
set bounds [$inst getBBox]
lassign [$inst getOrigin] origin_x origin_y
set orient [$inst getOrient]
if { $orient ni { R0 MX MY R180 } } {
  puts "Error: $instance_name is placed $orient"
  exit 1
}
foreach net [supply_nets] {
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax] } {
        continue
      }
      set x [expr { $orient in { MY R180 } ? $origin_x - $x : $x - $origin_x }]
      set y [expr { $orient in { MX R180 } ? $origin_y - $y : $y - $origin_y }]
      lappend points [list M5 [um $x] [um $y]]
    }
  }
  if { $points eq {} } {
    puts "Error: no M5 to M6 via of [$net getName] over $instance_name"
    exit 1
  }
  lappend partition_points [$net getName] [lsort -real -index 1 [lsort -real -index 2 [lsort -unique $points]]]
}

# WRITE
# Each list replaces its key's array in the configuration's [power] table,
# from "sources.NET = [" to the closing "]", which must already be there.
proc write_sources { path lists } {
  set stream [open $path]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  dict for {net points} $lists {
    set first [lsearch -exact $lines "sources.$net = \["]
    set last [lsearch -exact -start [expr { $first + 1 }] $lines "\]"]
    if { $first < 0 || $last < 0 } {
      puts "Error: $path has no array sources.$net to replace"
      exit 1
    }
    set body {}
    for { set i 0 } { $i < [llength $points] } { incr i 4 } {
      set row {}
      foreach point [lrange $points $i [expr { $i + 3 }]] {
        lassign $point layer x y
        lappend row "\[\"$layer\", $x, $y\]"
      }
      lappend body "  [join $row {, }],"
    }
    set lines [lreplace $lines [expr { $first + 1 }] [expr { $last - 1 }] {*}$body]
    puts "$path: [llength $points] sources on $net"
  }
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}

proc print_counts { name lists } {
  dict for {net points} $lists {
    puts "$name $net: [llength $points] points"
  }
}

if { [info exists ::env(TOP_CONFIG)] } {
  write_sources $::env(TOP_CONFIG) $top_points
} else {
  print_counts top $top_points
}
if { [info exists ::env(PARTITION_CONFIG)] } {
  write_sources $::env(PARTITION_CONFIG) $partition_points
} else {
  print_counts $instance_name $partition_points
}
