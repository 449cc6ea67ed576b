set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: test_mode high bypasses both reset synchronizers so that the tester drives reset directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en high selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds both resets released while it shifts, so the synchronizers' asynchronous clears have no removal or recovery check.
set_case_analysis 1 [get_ports {rst_core_n ahb_hresetn}]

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
set fabric_outside [at_mean_arrival clk_fabric]

# CLK_CORE: STREAMS, RESET AND SCAN CHAINS 0 TO 19
set core_inputs [get_ports {ingress_tvalid ingress_tdata[*] ingress_tkeep[*] ingress_tlast result_tready rst_core_n}]
set core_outputs [get_ports {ingress_tready result_tvalid result_tdata[*] result_tkeep[*] result_tuser[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CLK_FABRIC: AHB-LITE SLAVE, RESET AND SCAN CHAIN 20
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn scan_in[20]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[20]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# CROSSINGS
set core_first_stages [get_pins {u_request_sync*meta_q*/D}]
set fabric_first_stages [get_pins {u_acknowledge_sync*meta_q*/D u_status_sync*meta_q*/D}]
set fabric_held [get_cells {u_ahb_slave*held_*}]
set core_held [get_cells {u_catalog*catalog_read_data* u_catalog*catalog_error*}]

# Request synchronizer: the functional crossings stay asynchronous under the tester's clocks, so the path into each first stage is bounded to one core period on delay alone.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_first_stages
# Request synchronizer: the two clocks have no phase relation, so there is no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to $core_first_stages

# Acknowledge and status synchronizers: bounded to one core period on delay alone, as for the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_first_stages
# Acknowledge and status synchronizers: the two clocks have no phase relation, so there is no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $fabric_first_stages

# Commit and catalog holding registers load with the request and hold until the acknowledge returns; the core reads them two synchronizer stages later, so one core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from $fabric_held -to [get_clocks clk_core]
# Commit and catalog holding registers: the values are stable whenever the core samples them, so there is no hold check.
set_false_path -hold -from $fabric_held -to [get_clocks clk_core]

# Catalog error and read data load with the acknowledge and hold until the request falls; the fabric reads them two synchronizer stages later, so one core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks clk_fabric]
# Catalog error and read data: the values are stable whenever the fabric samples them, so there is no hold check.
set_false_path -hold -from $core_held -to [get_clocks clk_fabric]
