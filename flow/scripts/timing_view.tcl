source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(VIEW_SOURCE_DIR)
set stem $::env(VIEW_SOURCE_STEM)
set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
file mkdir $views
read_db $source_dir/$stem.odb

# CONSTRAINTS
# write_timing_model adds the input driver's delay to every arc, which would
# give the top a hold figure better than flat timing. The functional SDC is
# therefore read without its set_driving_cell line.
set routed [file exists $source_dir/$stem.spef]
set placed_tree [expr {$routed || [string match 4_* $stem]}]
set ::clock_tree_built $placed_tree
set design $::env(DESIGN_NAME)
set view_sdc $views/${design}_$corner.sdc
set sdc_in [open $::env(FUNC_SDC_FILE)]
set sdc_out [open $view_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $view_sdc
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
if {$routed} {
  read_spef $source_dir/$stem.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# Port arcs count from the clock pin, so the tree's insertion delay is in
# them and the source latency is not.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner $views/${design}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "TIMING VIEW $corner written from $source_dir/$stem.odb"
