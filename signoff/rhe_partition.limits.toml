kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The specification takes 2 mW for each SRAM in the IR analysis. The command
# adds power.macro_mw to an SRAM's own Liberty power and refuses an entry of
# zero. Under the workload every SRAM of the partition already draws more than
# 2 mW there (the staging SRAMs about 5.6 mW, the descriptor SRAM about
# 2.8 mW), so none is listed and nothing is added.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
