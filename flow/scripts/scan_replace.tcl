# SCAN FLOP SWAP
# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt. The SDFH has more pins than
# its DFFHQN twin, so odb's swapMaster refuses it: each flop is rebuilt under
# its own name with its nets. That would leave the SDC's exceptions on
# registers pointing at deleted instances, so the swap runs on the
# synthesized database with no SDC loaded, and the floorplan then reads the
# SDC by name. Synchronizer and reset-retiming first stages named in
# SCAN_EXCLUDE stay plain flops, and so does every flop with an asynchronous
# pin, for which the kit has no scan twin.
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set excluded {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]_ASAP7_75t_\w+)$} $master_name -> suffix] } {
    if { [string match DFF* $master_name] || [string match ASYNC* $master_name] } {
      lappend plain [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set keep_plain 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set keep_plain 1
    }
  }
  if { $keep_plain } {
    lappend excluded $name
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "Scan: $swapped flops swapped to SDFH, [llength $excluded] excluded by name,\
 [llength $plain] other flops left as they are"
foreach name [concat $excluded $plain] {
  puts "Scan: not swapped $name"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
