set level $::env(LEVEL)
set results $::env(RESULTS)
set dir $::env(VIEWS_DIR)

# FINAL VIEWS
if {[file exists $results/6_final.v] && [file exists $results/6_final.spef]} {
  file copy -force $results/6_final.v $dir/$level.v
  file copy -force $results/6_final.spef $dir/$level.spef
  set fd [open $dir/$level.source w]
  puts $fd "$level 6_final extracted $results/6_final.spef"
  close $fd
  exit 0
}

# ESTIMATED VIEWS
# Without the flow's SPEF, the latest of 6_final.odb and 3_place.odb gives the
# netlist, and estimate_parasitics -placement writes its wires as SPEF.
if {[file exists $results/6_final.odb]} {
  set stage 6_final
} elseif {[file exists $results/3_place.odb]} {
  set stage 3_place
} else {
  puts "VIEWS FAIL: $level has neither 6_final.odb nor 3_place.odb in $results"
  exit 1
}

# LIBRARIES
# Units and cell masters only; the corner does not matter here.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# NETLIST AND ESTIMATE
read_db $results/$stage.odb
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$level.v
estimate_parasitics -placement -spef_file $dir/$level.spef

set fd [open $dir/$level.source w]
puts $fd "$level $stage placement_estimate $results/$stage.odb"
close $fd
