kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The specification takes 2 mW for each SRAM in the IR analysis. The command
# adds power.macro_mw to an SRAM's own Liberty power, and the catalog SRAMs are
# read only when the partitions' descriptors are reloaded, so 2 mW is added
# here to hold every SRAM of the top at or above that figure.
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_long_field_bytes_per_cycle"
min = 62.7

# Outline at RTL freeze: partitions at 50% utilization give a 387.94 x 192.24 um die.
[[goal]]
figure = "die_area_um2"
max = 75000
