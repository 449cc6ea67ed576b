set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the tester holds test_mode low, so the reset retiming is in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is low, which selects D at every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# CLK_CORE: LINK
set link_inputs [get_ports {link_valid link_data[*] link_last link_bytes[*] link_error}]
set_input_delay {*}$core_outside -max 600 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 600 [get_ports link_ready]
set_output_delay {*}$core_outside -min 0 [get_ports link_ready]

# CLK_CORE: HASH
set hash_outputs [get_ports {hash_valid hash_data[*] hash_error}]
set_output_delay {*}$core_outside -max 600 $hash_outputs
set_output_delay {*}$core_outside -min 0 $hash_outputs
set_input_delay {*}$core_outside -max 600 [get_ports hash_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hash_ready]

# CLK_CORE: DESCRIPTORS, SEED AND WAKE
set config_inputs [get_ports {desc_write desc_addr[*] desc_data[*] cfg_seed_load cfg_seed[*] wake}]
set_input_delay {*}$core_outside -max 600 $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs

# CLK_CORE: RESET
# rst_core_n comes from the top's reset synchronizer on clk_core, so it is an ordinary synchronous input here.
set_input_delay {*}$core_outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

# CLK_CORE: SCAN CHAINS
# Scan pins carry no function in this mode; they keep the budget of the other partition pins so that the chain ends stay near them.
set_input_delay {*}$core_outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
