proc report_state {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# HOLD CELLS
# A delay cell in front of each pin under FIX_HOLD_PS at either corner while
# its setup keeps 50 ps, as in the round. Path ends lapse once the netlist
# changes, so the pins' names are kept.
proc add_hold_cells {} {
  set holds 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $::env(FIX_HOLD_PS) -group_path_count 200 -endpoint_path_count 1] {
      lappend pins [get_full_name [$end pin]]
    }
    if {[llength $pins] == 0} break
    foreach name $pins {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < 50} {
        puts "hold: $name has [get_property $pin slack_max] ps of setup; no cell"
        continue
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $name] \
        -location [location [sta::sta_to_db_pin $pin]] \
        -buffer_name fix_hold_[incr ::made]_ -net_name fix_hold_${::made}_
      incr holds
    }
  }
  puts "hold: $holds delay cells"
  return $holds
}

# PLACE AND ROUTE
# Only new and resized cells move, with two free sites on each side, as in
# the round, and only their nets and the rejoined ones lose their wires.
proc place_and_route {before rejoined} {
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moving $name
    }
  }
  if {[llength $moving] > 0} {
    set_placement_padding -instances [lmap name $moving { sta::find_instance $name }] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set touched $rejoined
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
    if {[[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched [$net getName] }
    }
  }
  if {[file exists $::env(NO_ACCESS_FILE)]} {
    set file [open $::env(NO_ACCESS_FILE)]
    foreach pin [split [string trim [read $file]] \n] {
      set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      lappend touched [$net getName]
      puts "route: $pin had no access point, [$net getName] routed again"
    }
    close $file
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "[llength $moving] cells new, resized or moved; [llength $touched] nets routed again"

  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental

  # The router can stop on a pin that it finds with no access point
  # (DRT-1231), on a net that the ECO left alone: in the strip's run on the
  # mended RTL, a scan enable pin of a flop with no new cell near it. A
  # second route in the same session then began from a broken state (15,867
  # violations after its first pass), so the pins are written to
  # NO_ACCESS_FILE and the stage runs the script once more, in a new session
  # that routes those nets again from the start.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::fix/6_fix_drc.rpt -output_maze $::fix/maze.log -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { set pin }]
    if {[llength $pins] > 0 && ![file exists $::env(NO_ACCESS_FILE)]} {
      set file [open $::env(NO_ACCESS_FILE) w]
      puts $file [join $pins \n]
      close $file
      puts "route: [llength $pins] pins with no access point written to $::env(NO_ACCESS_FILE)"
    }
    error $message
  }
  if {![design_is_routed]} { error "the fix left unrouted nets" }
  foreach {net rule} $rules { $net setNonDefaultRule $rule }
}

proc snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $before
}


