set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: test_mode high bypasses the reset retiming so that the tester drives reset directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en high selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their cells carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# CLK_CORE: ALL PORTS
set core_inputs [get_ports {rst_core_n link_valid link_data[*] link_last link_bytes[*] link_error hash_ready desc_* cfg_* wake scan_in[*]}]
set core_outputs [all_outputs]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
