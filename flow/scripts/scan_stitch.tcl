# SCAN STITCH
# Each clock domain's scan flops are cut into as many stripes, west to east,
# as the domain has chains in SCAN_CHAINS; chains are dealt to stripes in the
# order of their scan_in pins along the edge. A chain climbs the west half of
# its stripe and comes down the east half, in bands of eight rows walked in
# alternate directions, so that it starts and ends near its pins. SDFH has
# only QN, so each stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round(2.16 * $dbu) }]

# FLOPS BY DOMAIN
set flops {}
foreach cell [get_cells *] {
  if { ![string match SDFH* [get_property $cell ref_name]] } {
    continue
  }
  set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
  if { [llength $clocks] != 1 } {
    utl::error FLW 910 "Scan flop [get_full_name $cell] has [llength $clocks] clocks"
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  dict lappend flops [get_full_name $clocks] \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SHIFT ENABLE
# The enable is taken behind any port buffer, where the clock gates' test
# enables already hang.
set enable_net [[$block findBTerm scan_en] getNet]
while { [llength [$enable_net getITerms]] == 1 } {
  set sink [[lindex [$enable_net getITerms] 0] getInst]
  if { ![string match BUF* [[$sink getMaster] getName]] } {
    break
  }
  set enable_net [[$sink findITerm Y] getNet]
}

# CHAINS
dict for {clock members} $flops {
  if { ![dict exists $::env(SCAN_CHAINS) $clock] } {
    utl::error FLW 911 "Clock $clock has scan flops but no chain in SCAN_CHAINS"
  }
  set pins {}
  foreach chain [dict get $::env(SCAN_CHAINS) $clock] {
    lappend pins [list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain]
  }
  set chains [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set stripes [llength $chains]

  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set chain [lindex $chains $stripe]
    set first [expr { $stripe * $count / $stripes }]
    set last [expr { ($stripe + 1) * $count / $stripes - 1 }]
    set half [expr { ($first + $last + 1) / 2 }]

    # Up the west half, down the east half.
    set order {}
    foreach side {west east} range [list [list $first [expr { $half - 1 }]] [list $half $last]] {
      set keyed {}
      foreach flop [lrange $members {*}$range] {
        lassign $flop inst x y
        set row_band [expr { $y / $band }]
        set step [expr { $row_band % 2 ? -$x : $x }]
        lappend keyed [list $row_band $step $inst]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 \
        [expr { $side eq "east" ? "-decreasing" : "-increasing" }] $keyed]
      lappend order {*}[lmap entry $keyed { lindex $entry 2 }]
    }

    set shift_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $shift_net
      [$inst findITerm SE] connect $enable_net
      set shift_net [[$inst findITerm QN] getNet]
      if { $shift_net eq "NULL" } {
        set shift_net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $shift_net
      }
    }

    # The port net keeps its name: its tie cell goes, and a buffer beside
    # the last flop drives it.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      } else {
        utl::error FLW 912 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
      }
    }
    set last_flop [lindex $order end]
    regexp {_ASAP7_75t_\w+$} [[$last_flop getMaster] getName] vt
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$vt] "scan_out${chain}_buffer"]
    $buffer setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $out_net
    puts "Scan: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [$last_flop getName]"
  }
}
global_connect
