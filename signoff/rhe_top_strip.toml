include = "signoff/rhe_top.limits.toml"
design = "designs/rhe_top.json"

[vars]
views = "build/rhe_partition/views"
partition = "build/rhe_partition/eco"
frozen = "build/rhe_top"
strip = "build/rhe_top_strip/eco"

# The revision is the frozen top's netlist on the strip outline, so its
# synthesized netlist is the frozen top's.
[files]
synth = "$frozen/results/asap7/rhe_top/base/1_2_yosys.v"
odb = "$strip/6_final.odb"
gds = "$strip/6_final.gds"

# FROZEN
# The reference is the first outline's final database: the revision keeps
# its logic up to sizes and buffers, and its pins apart from the south ones.
# The revision's floorplan was taken from the first outline one stage
# earlier, after its ECO round, and both outlines' last ECOs rebuild the
# slice load gates' enables in the same way (eco/rhe_top_port_fixes.tcl).
# The strip raises the south edge by 5.94 um and the south pins move up with
# it, so their shapes are the only ones that differ; their order along the
# edge does not.
[frozen]
start = "$frozen/eco/6_final.odb"
keep = ["logic", "pins", "pin_order"]
except = ["ahb_*", "clk_core", "clk_fabric", "rst_core_n", "scan_*", "test_mode"]
reason = "south pins, moved up with the south edge by the host-link controller's strip (5.94 um)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rhe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhe_top_shift.sdc"]

# SCAN PORT BUDGETS
# Scan ports carry no function in func, but the flop-to-SI arcs stay timed with
# scan_en at 0, so they get 40% of their chain's period outside.
[[timing.port]]
name = ["scan_in[20]", "scan_out[20]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# MACROS
# The partition's views are written from its ECO'd routed database, which
# also gives its GDS (make rhe_partition-abstract).
[[macro]]
name = "rhe_partition"
lef = "$views/rhe_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/rhe_partition_slow.lib", typical = "$views/rhe_partition_typical.lib", fast = "$views/rhe_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Feed points where the chip's assumed M8 straps cross the revision's M7
# supply pins, written by scripts/power_sources.tcl from its routed database.
sources.VDD = [
  ["M7", 3.752, 7.283], ["M7", 3.752, 27.240], ["M7", 3.752, 47.240], ["M7", 3.752, 67.240],
  ["M7", 3.752, 87.240], ["M7", 3.752, 107.240], ["M7", 3.752, 127.240], ["M7", 3.752, 147.240],
  ["M7", 3.752, 167.240], ["M7", 3.752, 187.240], ["M7", 9.152, 7.283], ["M7", 9.152, 27.240],
  ["M7", 9.152, 47.240], ["M7", 9.152, 67.240], ["M7", 9.152, 87.240], ["M7", 9.152, 107.240],
  ["M7", 9.152, 127.240], ["M7", 9.152, 147.240], ["M7", 9.152, 167.240], ["M7", 9.152, 187.240],
  ["M7", 14.552, 7.283], ["M7", 14.552, 27.240], ["M7", 14.552, 47.240], ["M7", 14.552, 67.240],
  ["M7", 14.552, 87.240], ["M7", 14.552, 107.240], ["M7", 14.552, 127.240], ["M7", 14.552, 147.240],
  ["M7", 14.552, 167.240], ["M7", 14.552, 187.240], ["M7", 19.952, 7.283], ["M7", 19.952, 27.240],
  ["M7", 19.952, 47.240], ["M7", 19.952, 67.240], ["M7", 19.952, 87.240], ["M7", 19.952, 107.240],
  ["M7", 19.952, 127.240], ["M7", 19.952, 147.240], ["M7", 19.952, 167.240], ["M7", 19.952, 187.240],
  ["M7", 25.352, 7.283], ["M7", 25.352, 27.240], ["M7", 25.352, 47.240], ["M7", 25.352, 67.240],
  ["M7", 25.352, 87.240], ["M7", 25.352, 107.240], ["M7", 25.352, 127.240], ["M7", 25.352, 147.240],
  ["M7", 25.352, 167.240], ["M7", 25.352, 187.240], ["M7", 30.752, 7.283], ["M7", 30.752, 27.240],
  ["M7", 30.752, 47.240], ["M7", 30.752, 67.240], ["M7", 30.752, 87.240], ["M7", 30.752, 107.240],
  ["M7", 30.752, 127.240], ["M7", 30.752, 147.240], ["M7", 30.752, 167.240], ["M7", 30.752, 187.240],
  ["M7", 36.152, 7.283], ["M7", 36.152, 27.240], ["M7", 36.152, 47.240], ["M7", 36.152, 67.240],
  ["M7", 36.152, 87.240], ["M7", 36.152, 107.240], ["M7", 36.152, 127.240], ["M7", 36.152, 147.240],
  ["M7", 36.152, 167.240], ["M7", 36.152, 187.240], ["M7", 41.552, 7.283], ["M7", 41.552, 27.240],
  ["M7", 41.552, 47.240], ["M7", 41.552, 67.240], ["M7", 41.552, 87.240], ["M7", 41.552, 107.240],
  ["M7", 41.552, 127.240], ["M7", 41.552, 147.240], ["M7", 41.552, 167.240], ["M7", 41.552, 187.240],
  ["M7", 46.952, 7.283], ["M7", 46.952, 27.240], ["M7", 46.952, 47.240], ["M7", 46.952, 67.240],
  ["M7", 46.952, 87.240], ["M7", 46.952, 107.240], ["M7", 46.952, 127.240], ["M7", 46.952, 147.240],
  ["M7", 46.952, 167.240], ["M7", 46.952, 187.240], ["M7", 52.352, 7.283], ["M7", 52.352, 27.240],
  ["M7", 52.352, 47.240], ["M7", 52.352, 67.240], ["M7", 52.352, 87.240], ["M7", 52.352, 107.240],
  ["M7", 52.352, 127.240], ["M7", 52.352, 147.240], ["M7", 52.352, 167.240], ["M7", 52.352, 187.240],
  ["M7", 57.752, 7.283], ["M7", 57.752, 27.240], ["M7", 57.752, 47.240], ["M7", 57.752, 67.240],
  ["M7", 57.752, 87.240], ["M7", 57.752, 107.240], ["M7", 57.752, 127.240], ["M7", 57.752, 147.240],
  ["M7", 57.752, 167.240], ["M7", 57.752, 187.240], ["M7", 63.152, 7.283], ["M7", 63.152, 27.240],
  ["M7", 63.152, 47.240], ["M7", 63.152, 67.240], ["M7", 63.152, 87.240], ["M7", 63.152, 107.240],
  ["M7", 63.152, 127.240], ["M7", 63.152, 147.240], ["M7", 63.152, 167.240], ["M7", 63.152, 187.240],
  ["M7", 68.552, 7.283], ["M7", 68.552, 27.240], ["M7", 68.552, 47.240], ["M7", 68.552, 67.240],
  ["M7", 68.552, 87.240], ["M7", 68.552, 107.240], ["M7", 68.552, 127.240], ["M7", 68.552, 147.240],
  ["M7", 68.552, 167.240], ["M7", 68.552, 187.240], ["M7", 73.952, 7.283], ["M7", 73.952, 27.240],
  ["M7", 73.952, 47.240], ["M7", 73.952, 67.240], ["M7", 73.952, 87.240], ["M7", 73.952, 107.240],
  ["M7", 73.952, 127.240], ["M7", 73.952, 147.240], ["M7", 73.952, 167.240], ["M7", 73.952, 187.240],
  ["M7", 79.352, 7.283], ["M7", 79.352, 27.240], ["M7", 79.352, 47.240], ["M7", 79.352, 67.240],
  ["M7", 79.352, 87.240], ["M7", 79.352, 107.240], ["M7", 79.352, 127.240], ["M7", 79.352, 147.240],
  ["M7", 79.352, 167.240], ["M7", 79.352, 187.240], ["M7", 84.752, 7.283], ["M7", 84.752, 27.240],
  ["M7", 84.752, 47.240], ["M7", 84.752, 67.240], ["M7", 84.752, 87.240], ["M7", 84.752, 107.240],
  ["M7", 84.752, 127.240], ["M7", 84.752, 147.240], ["M7", 84.752, 167.240], ["M7", 84.752, 187.240],
  ["M7", 90.152, 7.283], ["M7", 90.152, 27.240], ["M7", 90.152, 47.240], ["M7", 90.152, 67.240],
  ["M7", 90.152, 87.240], ["M7", 90.152, 107.240], ["M7", 90.152, 127.240], ["M7", 90.152, 147.240],
  ["M7", 90.152, 167.240], ["M7", 90.152, 187.240], ["M7", 95.552, 7.283], ["M7", 95.552, 27.240],
  ["M7", 95.552, 47.240], ["M7", 95.552, 67.240], ["M7", 95.552, 87.240], ["M7", 95.552, 107.240],
  ["M7", 95.552, 127.240], ["M7", 95.552, 147.240], ["M7", 95.552, 167.240], ["M7", 95.552, 187.240],
  ["M7", 100.952, 7.283], ["M7", 100.952, 27.240], ["M7", 100.952, 47.240], ["M7", 100.952, 67.240],
  ["M7", 100.952, 87.240], ["M7", 100.952, 107.240], ["M7", 100.952, 127.240], ["M7", 100.952, 147.240],
  ["M7", 100.952, 167.240], ["M7", 100.952, 187.240], ["M7", 106.352, 7.283], ["M7", 106.352, 27.240],
  ["M7", 106.352, 47.240], ["M7", 106.352, 67.240], ["M7", 106.352, 87.240], ["M7", 106.352, 107.240],
  ["M7", 106.352, 127.240], ["M7", 106.352, 147.240], ["M7", 106.352, 167.240], ["M7", 106.352, 187.240],
  ["M7", 111.752, 7.283], ["M7", 111.752, 27.240], ["M7", 111.752, 47.240], ["M7", 111.752, 67.240],
  ["M7", 111.752, 87.240], ["M7", 111.752, 107.240], ["M7", 111.752, 127.240], ["M7", 111.752, 147.240],
  ["M7", 111.752, 167.240], ["M7", 111.752, 187.240], ["M7", 117.152, 7.283], ["M7", 117.152, 27.240],
  ["M7", 117.152, 47.240], ["M7", 117.152, 67.240], ["M7", 117.152, 87.240], ["M7", 117.152, 107.240],
  ["M7", 117.152, 127.240], ["M7", 117.152, 147.240], ["M7", 117.152, 167.240], ["M7", 117.152, 187.240],
  ["M7", 122.552, 7.283], ["M7", 122.552, 27.240], ["M7", 122.552, 47.240], ["M7", 122.552, 67.240],
  ["M7", 122.552, 87.240], ["M7", 122.552, 107.240], ["M7", 122.552, 127.240], ["M7", 122.552, 147.240],
  ["M7", 122.552, 167.240], ["M7", 122.552, 187.240], ["M7", 127.952, 7.283], ["M7", 127.952, 27.240],
  ["M7", 127.952, 47.240], ["M7", 127.952, 67.240], ["M7", 127.952, 87.240], ["M7", 127.952, 107.240],
  ["M7", 127.952, 127.240], ["M7", 127.952, 147.240], ["M7", 127.952, 167.240], ["M7", 127.952, 187.240],
  ["M7", 133.352, 7.283], ["M7", 133.352, 27.240], ["M7", 133.352, 47.240], ["M7", 133.352, 67.240],
  ["M7", 133.352, 87.240], ["M7", 133.352, 107.240], ["M7", 133.352, 127.240], ["M7", 133.352, 147.240],
  ["M7", 133.352, 167.240], ["M7", 133.352, 187.240], ["M7", 138.752, 7.283], ["M7", 138.752, 27.240],
  ["M7", 138.752, 47.240], ["M7", 138.752, 67.240], ["M7", 138.752, 87.240], ["M7", 138.752, 107.240],
  ["M7", 138.752, 127.240], ["M7", 138.752, 147.240], ["M7", 138.752, 167.240], ["M7", 138.752, 187.240],
  ["M7", 144.152, 7.283], ["M7", 144.152, 27.240], ["M7", 144.152, 47.240], ["M7", 144.152, 67.240],
  ["M7", 144.152, 87.240], ["M7", 144.152, 107.240], ["M7", 144.152, 127.240], ["M7", 144.152, 147.240],
  ["M7", 144.152, 167.240], ["M7", 144.152, 187.240], ["M7", 149.552, 7.283], ["M7", 149.552, 27.240],
  ["M7", 149.552, 47.240], ["M7", 149.552, 67.240], ["M7", 149.552, 87.240], ["M7", 149.552, 107.240],
  ["M7", 149.552, 127.240], ["M7", 149.552, 147.240], ["M7", 149.552, 167.240], ["M7", 149.552, 187.240],
  ["M7", 154.952, 7.283], ["M7", 154.952, 27.240], ["M7", 154.952, 47.240], ["M7", 154.952, 67.240],
  ["M7", 154.952, 87.240], ["M7", 154.952, 107.240], ["M7", 154.952, 127.240], ["M7", 154.952, 147.240],
  ["M7", 154.952, 167.240], ["M7", 154.952, 187.240], ["M7", 160.352, 7.283], ["M7", 160.352, 27.240],
  ["M7", 160.352, 47.240], ["M7", 160.352, 67.240], ["M7", 160.352, 87.240], ["M7", 160.352, 107.240],
  ["M7", 160.352, 127.240], ["M7", 160.352, 147.240], ["M7", 160.352, 167.240], ["M7", 160.352, 187.240],
  ["M7", 165.752, 7.283], ["M7", 165.752, 27.240], ["M7", 165.752, 47.240], ["M7", 165.752, 67.240],
  ["M7", 165.752, 87.240], ["M7", 165.752, 107.240], ["M7", 165.752, 127.240], ["M7", 165.752, 147.240],
  ["M7", 165.752, 167.240], ["M7", 165.752, 187.240], ["M7", 171.152, 7.283], ["M7", 171.152, 27.240],
  ["M7", 171.152, 47.240], ["M7", 171.152, 67.240], ["M7", 171.152, 87.240], ["M7", 171.152, 107.240],
  ["M7", 171.152, 127.240], ["M7", 171.152, 147.240], ["M7", 171.152, 167.240], ["M7", 171.152, 187.240],
  ["M7", 176.552, 7.283], ["M7", 176.552, 27.240], ["M7", 176.552, 47.240], ["M7", 176.552, 67.240],
  ["M7", 176.552, 87.240], ["M7", 176.552, 107.240], ["M7", 176.552, 127.240], ["M7", 176.552, 147.240],
  ["M7", 176.552, 167.240], ["M7", 176.552, 187.240], ["M7", 181.952, 7.283], ["M7", 181.952, 27.240],
  ["M7", 181.952, 47.240], ["M7", 181.952, 67.240], ["M7", 181.952, 87.240], ["M7", 181.952, 107.240],
  ["M7", 181.952, 127.240], ["M7", 181.952, 147.240], ["M7", 181.952, 167.240], ["M7", 181.952, 187.240],
  ["M7", 187.352, 7.283], ["M7", 187.352, 27.240], ["M7", 187.352, 47.240], ["M7", 187.352, 67.240],
  ["M7", 187.352, 87.240], ["M7", 187.352, 107.240], ["M7", 187.352, 127.240], ["M7", 187.352, 147.240],
  ["M7", 187.352, 167.240], ["M7", 187.352, 187.240], ["M7", 192.752, 7.283], ["M7", 192.752, 27.240],
  ["M7", 192.752, 47.240], ["M7", 192.752, 67.240], ["M7", 192.752, 87.240], ["M7", 192.752, 107.240],
  ["M7", 192.752, 127.240], ["M7", 192.752, 147.240], ["M7", 192.752, 167.240], ["M7", 192.752, 187.240],
  ["M7", 198.152, 7.283], ["M7", 198.152, 27.240], ["M7", 198.152, 47.240], ["M7", 198.152, 67.240],
  ["M7", 198.152, 87.240], ["M7", 198.152, 107.240], ["M7", 198.152, 127.240], ["M7", 198.152, 147.240],
  ["M7", 198.152, 167.240], ["M7", 198.152, 187.240], ["M7", 203.552, 7.283], ["M7", 203.552, 27.240],
  ["M7", 203.552, 47.240], ["M7", 203.552, 67.240], ["M7", 203.552, 87.240], ["M7", 203.552, 107.240],
  ["M7", 203.552, 127.240], ["M7", 203.552, 147.240], ["M7", 203.552, 167.240], ["M7", 203.552, 187.240],
  ["M7", 208.952, 7.283], ["M7", 208.952, 27.240], ["M7", 208.952, 47.240], ["M7", 208.952, 67.240],
  ["M7", 208.952, 87.240], ["M7", 208.952, 107.240], ["M7", 208.952, 127.240], ["M7", 208.952, 147.240],
  ["M7", 208.952, 167.240], ["M7", 208.952, 187.240], ["M7", 214.352, 7.283], ["M7", 214.352, 27.240],
  ["M7", 214.352, 47.240], ["M7", 214.352, 67.240], ["M7", 214.352, 87.240], ["M7", 214.352, 107.240],
  ["M7", 214.352, 127.240], ["M7", 214.352, 147.240], ["M7", 214.352, 167.240], ["M7", 214.352, 187.240],
  ["M7", 219.752, 7.283], ["M7", 219.752, 27.240], ["M7", 219.752, 47.240], ["M7", 219.752, 67.240],
  ["M7", 219.752, 87.240], ["M7", 219.752, 107.240], ["M7", 219.752, 127.240], ["M7", 219.752, 147.240],
  ["M7", 219.752, 167.240], ["M7", 219.752, 187.240], ["M7", 225.152, 7.283], ["M7", 225.152, 27.240],
  ["M7", 225.152, 47.240], ["M7", 225.152, 67.240], ["M7", 225.152, 87.240], ["M7", 225.152, 107.240],
  ["M7", 225.152, 127.240], ["M7", 225.152, 147.240], ["M7", 225.152, 167.240], ["M7", 225.152, 187.240],
  ["M7", 230.552, 7.283], ["M7", 230.552, 27.240], ["M7", 230.552, 47.240], ["M7", 230.552, 67.240],
  ["M7", 230.552, 87.240], ["M7", 230.552, 107.240], ["M7", 230.552, 127.240], ["M7", 230.552, 147.240],
  ["M7", 230.552, 167.240], ["M7", 230.552, 187.240], ["M7", 235.952, 7.283], ["M7", 235.952, 27.240],
  ["M7", 235.952, 47.240], ["M7", 235.952, 67.240], ["M7", 235.952, 87.240], ["M7", 235.952, 107.240],
  ["M7", 235.952, 127.240], ["M7", 235.952, 147.240], ["M7", 235.952, 167.240], ["M7", 235.952, 187.240],
  ["M7", 241.352, 7.283], ["M7", 241.352, 27.240], ["M7", 241.352, 47.240], ["M7", 241.352, 67.240],
  ["M7", 241.352, 87.240], ["M7", 241.352, 107.240], ["M7", 241.352, 127.240], ["M7", 241.352, 147.240],
  ["M7", 241.352, 167.240], ["M7", 241.352, 187.240], ["M7", 246.752, 7.283], ["M7", 246.752, 27.240],
  ["M7", 246.752, 47.240], ["M7", 246.752, 67.240], ["M7", 246.752, 87.240], ["M7", 246.752, 107.240],
  ["M7", 246.752, 127.240], ["M7", 246.752, 147.240], ["M7", 246.752, 167.240], ["M7", 246.752, 187.240],
  ["M7", 252.152, 7.283], ["M7", 252.152, 27.240], ["M7", 252.152, 47.240], ["M7", 252.152, 67.240],
  ["M7", 252.152, 87.240], ["M7", 252.152, 107.240], ["M7", 252.152, 127.240], ["M7", 252.152, 147.240],
  ["M7", 252.152, 167.240], ["M7", 252.152, 187.240], ["M7", 257.552, 7.283], ["M7", 257.552, 27.240],
  ["M7", 257.552, 47.240], ["M7", 257.552, 67.240], ["M7", 257.552, 87.240], ["M7", 257.552, 107.240],
  ["M7", 257.552, 127.240], ["M7", 257.552, 147.240], ["M7", 257.552, 167.240], ["M7", 257.552, 187.240],
  ["M7", 262.952, 7.283], ["M7", 262.952, 27.240], ["M7", 262.952, 47.240], ["M7", 262.952, 67.240],
  ["M7", 262.952, 87.240], ["M7", 262.952, 107.240], ["M7", 262.952, 127.240], ["M7", 262.952, 147.240],
  ["M7", 262.952, 167.240], ["M7", 262.952, 187.240], ["M7", 268.352, 7.283], ["M7", 268.352, 27.240],
  ["M7", 268.352, 47.240], ["M7", 268.352, 67.240], ["M7", 268.352, 87.240], ["M7", 268.352, 107.240],
  ["M7", 268.352, 127.240], ["M7", 268.352, 147.240], ["M7", 268.352, 167.240], ["M7", 268.352, 187.240],
  ["M7", 273.752, 7.283], ["M7", 273.752, 27.240], ["M7", 273.752, 47.240], ["M7", 273.752, 67.240],
  ["M7", 273.752, 87.240], ["M7", 273.752, 107.240], ["M7", 273.752, 127.240], ["M7", 273.752, 147.240],
  ["M7", 273.752, 167.240], ["M7", 273.752, 187.240], ["M7", 279.152, 7.283], ["M7", 279.152, 27.240],
  ["M7", 279.152, 47.240], ["M7", 279.152, 67.240], ["M7", 279.152, 87.240], ["M7", 279.152, 107.240],
  ["M7", 279.152, 127.240], ["M7", 279.152, 147.240], ["M7", 279.152, 167.240], ["M7", 279.152, 187.240],
  ["M7", 284.552, 7.283], ["M7", 284.552, 27.240], ["M7", 284.552, 47.240], ["M7", 284.552, 67.240],
  ["M7", 284.552, 87.240], ["M7", 284.552, 107.240], ["M7", 284.552, 127.240], ["M7", 284.552, 147.240],
  ["M7", 284.552, 167.240], ["M7", 284.552, 187.240], ["M7", 289.952, 7.283], ["M7", 289.952, 27.240],
  ["M7", 289.952, 47.240], ["M7", 289.952, 67.240], ["M7", 289.952, 87.240], ["M7", 289.952, 107.240],
  ["M7", 289.952, 127.240], ["M7", 289.952, 147.240], ["M7", 289.952, 167.240], ["M7", 289.952, 187.240],
  ["M7", 295.352, 7.283], ["M7", 295.352, 27.240], ["M7", 295.352, 47.240], ["M7", 295.352, 67.240],
  ["M7", 295.352, 87.240], ["M7", 295.352, 107.240], ["M7", 295.352, 127.240], ["M7", 295.352, 147.240],
  ["M7", 295.352, 167.240], ["M7", 295.352, 187.240], ["M7", 300.752, 7.283], ["M7", 300.752, 27.240],
  ["M7", 300.752, 47.240], ["M7", 300.752, 67.240], ["M7", 300.752, 87.240], ["M7", 300.752, 107.240],
  ["M7", 300.752, 127.240], ["M7", 300.752, 147.240], ["M7", 300.752, 167.240], ["M7", 300.752, 187.240],
  ["M7", 306.152, 7.283], ["M7", 306.152, 27.240], ["M7", 306.152, 47.240], ["M7", 306.152, 67.240],
  ["M7", 306.152, 87.240], ["M7", 306.152, 107.240], ["M7", 306.152, 127.240], ["M7", 306.152, 147.240],
  ["M7", 306.152, 167.240], ["M7", 306.152, 187.240], ["M7", 311.552, 7.283], ["M7", 311.552, 27.240],
  ["M7", 311.552, 47.240], ["M7", 311.552, 67.240], ["M7", 311.552, 87.240], ["M7", 311.552, 107.240],
  ["M7", 311.552, 127.240], ["M7", 311.552, 147.240], ["M7", 311.552, 167.240], ["M7", 311.552, 187.240],
  ["M7", 316.952, 7.283], ["M7", 316.952, 27.240], ["M7", 316.952, 47.240], ["M7", 316.952, 67.240],
  ["M7", 316.952, 87.240], ["M7", 316.952, 107.240], ["M7", 316.952, 127.240], ["M7", 316.952, 147.240],
  ["M7", 316.952, 167.240], ["M7", 316.952, 187.240], ["M7", 322.352, 7.283], ["M7", 322.352, 27.240],
  ["M7", 322.352, 47.240], ["M7", 322.352, 67.240], ["M7", 322.352, 87.240], ["M7", 322.352, 107.240],
  ["M7", 322.352, 127.240], ["M7", 322.352, 147.240], ["M7", 322.352, 167.240], ["M7", 322.352, 187.240],
  ["M7", 327.752, 7.283], ["M7", 327.752, 27.240], ["M7", 327.752, 47.240], ["M7", 327.752, 67.240],
  ["M7", 327.752, 87.240], ["M7", 327.752, 107.240], ["M7", 327.752, 127.240], ["M7", 327.752, 147.240],
  ["M7", 327.752, 167.240], ["M7", 327.752, 187.240], ["M7", 333.152, 7.283], ["M7", 333.152, 27.240],
  ["M7", 333.152, 47.240], ["M7", 333.152, 67.240], ["M7", 333.152, 87.240], ["M7", 333.152, 107.240],
  ["M7", 333.152, 127.240], ["M7", 333.152, 147.240], ["M7", 333.152, 167.240], ["M7", 333.152, 187.240],
  ["M7", 338.552, 7.283], ["M7", 338.552, 27.240], ["M7", 338.552, 47.240], ["M7", 338.552, 67.240],
  ["M7", 338.552, 87.240], ["M7", 338.552, 107.240], ["M7", 338.552, 127.240], ["M7", 338.552, 147.240],
  ["M7", 338.552, 167.240], ["M7", 338.552, 187.240], ["M7", 343.952, 7.283], ["M7", 343.952, 27.240],
  ["M7", 343.952, 47.240], ["M7", 343.952, 67.240], ["M7", 343.952, 87.240], ["M7", 343.952, 107.240],
  ["M7", 343.952, 127.240], ["M7", 343.952, 147.240], ["M7", 343.952, 167.240], ["M7", 343.952, 187.240],
  ["M7", 349.352, 7.283], ["M7", 349.352, 27.240], ["M7", 349.352, 47.240], ["M7", 349.352, 67.240],
  ["M7", 349.352, 87.240], ["M7", 349.352, 107.240], ["M7", 349.352, 127.240], ["M7", 349.352, 147.240],
  ["M7", 349.352, 167.240], ["M7", 349.352, 187.240], ["M7", 354.752, 7.283], ["M7", 354.752, 27.240],
  ["M7", 354.752, 47.240], ["M7", 354.752, 67.240], ["M7", 354.752, 87.240], ["M7", 354.752, 107.240],
  ["M7", 354.752, 127.240], ["M7", 354.752, 147.240], ["M7", 354.752, 167.240], ["M7", 354.752, 187.240],
  ["M7", 360.152, 7.283], ["M7", 360.152, 27.240], ["M7", 360.152, 47.240], ["M7", 360.152, 67.240],
  ["M7", 360.152, 87.240], ["M7", 360.152, 107.240], ["M7", 360.152, 127.240], ["M7", 360.152, 147.240],
  ["M7", 360.152, 167.240], ["M7", 360.152, 187.240], ["M7", 365.552, 7.283], ["M7", 365.552, 27.240],
  ["M7", 365.552, 47.240], ["M7", 365.552, 67.240], ["M7", 365.552, 87.240], ["M7", 365.552, 107.240],
  ["M7", 365.552, 127.240], ["M7", 365.552, 147.240], ["M7", 365.552, 167.240], ["M7", 365.552, 187.240],
  ["M7", 370.952, 7.283], ["M7", 370.952, 27.240], ["M7", 370.952, 47.240], ["M7", 370.952, 67.240],
  ["M7", 370.952, 87.240], ["M7", 370.952, 107.240], ["M7", 370.952, 127.240], ["M7", 370.952, 147.240],
  ["M7", 370.952, 167.240], ["M7", 370.952, 187.240], ["M7", 376.352, 7.283], ["M7", 376.352, 27.240],
  ["M7", 376.352, 47.240], ["M7", 376.352, 67.240], ["M7", 376.352, 87.240], ["M7", 376.352, 107.240],
  ["M7", 376.352, 127.240], ["M7", 376.352, 147.240], ["M7", 376.352, 167.240], ["M7", 376.352, 187.240],
  ["M7", 381.752, 7.283], ["M7", 381.752, 27.240], ["M7", 381.752, 47.240], ["M7", 381.752, 67.240],
  ["M7", 381.752, 87.240], ["M7", 381.752, 107.240], ["M7", 381.752, 127.240], ["M7", 381.752, 147.240],
  ["M7", 381.752, 167.240], ["M7", 381.752, 187.240],
]
sources.VSS = [
  ["M7", 3.080, 17.240], ["M7", 3.080, 37.240], ["M7", 3.080, 57.240], ["M7", 3.080, 77.240],
  ["M7", 3.080, 97.240], ["M7", 3.080, 117.240], ["M7", 3.080, 137.240], ["M7", 3.080, 157.240],
  ["M7", 3.080, 177.240], ["M7", 8.480, 17.240], ["M7", 8.480, 37.240], ["M7", 8.480, 57.240],
  ["M7", 8.480, 77.240], ["M7", 8.480, 97.240], ["M7", 8.480, 117.240], ["M7", 8.480, 137.240],
  ["M7", 8.480, 157.240], ["M7", 8.480, 177.240], ["M7", 13.880, 17.240], ["M7", 13.880, 37.240],
  ["M7", 13.880, 57.240], ["M7", 13.880, 77.240], ["M7", 13.880, 97.240], ["M7", 13.880, 117.240],
  ["M7", 13.880, 137.240], ["M7", 13.880, 157.240], ["M7", 13.880, 177.240], ["M7", 19.280, 17.240],
  ["M7", 19.280, 37.240], ["M7", 19.280, 57.240], ["M7", 19.280, 77.240], ["M7", 19.280, 97.240],
  ["M7", 19.280, 117.240], ["M7", 19.280, 137.240], ["M7", 19.280, 157.240], ["M7", 19.280, 177.240],
  ["M7", 24.680, 17.240], ["M7", 24.680, 37.240], ["M7", 24.680, 57.240], ["M7", 24.680, 77.240],
  ["M7", 24.680, 97.240], ["M7", 24.680, 117.240], ["M7", 24.680, 137.240], ["M7", 24.680, 157.240],
  ["M7", 24.680, 177.240], ["M7", 30.080, 17.240], ["M7", 30.080, 37.240], ["M7", 30.080, 57.240],
  ["M7", 30.080, 77.240], ["M7", 30.080, 97.240], ["M7", 30.080, 117.240], ["M7", 30.080, 137.240],
  ["M7", 30.080, 157.240], ["M7", 30.080, 177.240], ["M7", 35.480, 17.240], ["M7", 35.480, 37.240],
  ["M7", 35.480, 57.240], ["M7", 35.480, 77.240], ["M7", 35.480, 97.240], ["M7", 35.480, 117.240],
  ["M7", 35.480, 137.240], ["M7", 35.480, 157.240], ["M7", 35.480, 177.240], ["M7", 40.880, 17.240],
  ["M7", 40.880, 37.240], ["M7", 40.880, 57.240], ["M7", 40.880, 77.240], ["M7", 40.880, 97.240],
  ["M7", 40.880, 117.240], ["M7", 40.880, 137.240], ["M7", 40.880, 157.240], ["M7", 40.880, 177.240],
  ["M7", 46.280, 17.240], ["M7", 46.280, 37.240], ["M7", 46.280, 57.240], ["M7", 46.280, 77.240],
  ["M7", 46.280, 97.240], ["M7", 46.280, 117.240], ["M7", 46.280, 137.240], ["M7", 46.280, 157.240],
  ["M7", 46.280, 177.240], ["M7", 51.680, 17.240], ["M7", 51.680, 37.240], ["M7", 51.680, 57.240],
  ["M7", 51.680, 77.240], ["M7", 51.680, 97.240], ["M7", 51.680, 117.240], ["M7", 51.680, 137.240],
  ["M7", 51.680, 157.240], ["M7", 51.680, 177.240], ["M7", 57.080, 17.240], ["M7", 57.080, 37.240],
  ["M7", 57.080, 57.240], ["M7", 57.080, 77.240], ["M7", 57.080, 97.240], ["M7", 57.080, 117.240],
  ["M7", 57.080, 137.240], ["M7", 57.080, 157.240], ["M7", 57.080, 177.240], ["M7", 62.480, 17.240],
  ["M7", 62.480, 37.240], ["M7", 62.480, 57.240], ["M7", 62.480, 77.240], ["M7", 62.480, 97.240],
  ["M7", 62.480, 117.240], ["M7", 62.480, 137.240], ["M7", 62.480, 157.240], ["M7", 62.480, 177.240],
  ["M7", 67.880, 17.240], ["M7", 67.880, 37.240], ["M7", 67.880, 57.240], ["M7", 67.880, 77.240],
  ["M7", 67.880, 97.240], ["M7", 67.880, 117.240], ["M7", 67.880, 137.240], ["M7", 67.880, 157.240],
  ["M7", 67.880, 177.240], ["M7", 73.280, 17.240], ["M7", 73.280, 37.240], ["M7", 73.280, 57.240],
  ["M7", 73.280, 77.240], ["M7", 73.280, 97.240], ["M7", 73.280, 117.240], ["M7", 73.280, 137.240],
  ["M7", 73.280, 157.240], ["M7", 73.280, 177.240], ["M7", 78.680, 17.240], ["M7", 78.680, 37.240],
  ["M7", 78.680, 57.240], ["M7", 78.680, 77.240], ["M7", 78.680, 97.240], ["M7", 78.680, 117.240],
  ["M7", 78.680, 137.240], ["M7", 78.680, 157.240], ["M7", 78.680, 177.240], ["M7", 84.080, 17.240],
  ["M7", 84.080, 37.240], ["M7", 84.080, 57.240], ["M7", 84.080, 77.240], ["M7", 84.080, 97.240],
  ["M7", 84.080, 117.240], ["M7", 84.080, 137.240], ["M7", 84.080, 157.240], ["M7", 84.080, 177.240],
  ["M7", 89.480, 17.240], ["M7", 89.480, 37.240], ["M7", 89.480, 57.240], ["M7", 89.480, 77.240],
  ["M7", 89.480, 97.240], ["M7", 89.480, 117.240], ["M7", 89.480, 137.240], ["M7", 89.480, 157.240],
  ["M7", 89.480, 177.240], ["M7", 94.880, 17.240], ["M7", 94.880, 37.240], ["M7", 94.880, 57.240],
  ["M7", 94.880, 77.240], ["M7", 94.880, 97.240], ["M7", 94.880, 117.240], ["M7", 94.880, 137.240],
  ["M7", 94.880, 157.240], ["M7", 94.880, 177.240], ["M7", 100.280, 17.240], ["M7", 100.280, 37.240],
  ["M7", 100.280, 57.240], ["M7", 100.280, 77.240], ["M7", 100.280, 97.240], ["M7", 100.280, 117.240],
  ["M7", 100.280, 137.240], ["M7", 100.280, 157.240], ["M7", 100.280, 177.240], ["M7", 105.680, 17.240],
  ["M7", 105.680, 37.240], ["M7", 105.680, 57.240], ["M7", 105.680, 77.240], ["M7", 105.680, 97.240],
  ["M7", 105.680, 117.240], ["M7", 105.680, 137.240], ["M7", 105.680, 157.240], ["M7", 105.680, 177.240],
  ["M7", 111.080, 17.240], ["M7", 111.080, 37.240], ["M7", 111.080, 57.240], ["M7", 111.080, 77.240],
  ["M7", 111.080, 97.240], ["M7", 111.080, 117.240], ["M7", 111.080, 137.240], ["M7", 111.080, 157.240],
  ["M7", 111.080, 177.240], ["M7", 116.480, 17.240], ["M7", 116.480, 37.240], ["M7", 116.480, 57.240],
  ["M7", 116.480, 77.240], ["M7", 116.480, 97.240], ["M7", 116.480, 117.240], ["M7", 116.480, 137.240],
  ["M7", 116.480, 157.240], ["M7", 116.480, 177.240], ["M7", 121.880, 17.240], ["M7", 121.880, 37.240],
  ["M7", 121.880, 57.240], ["M7", 121.880, 77.240], ["M7", 121.880, 97.240], ["M7", 121.880, 117.240],
  ["M7", 121.880, 137.240], ["M7", 121.880, 157.240], ["M7", 121.880, 177.240], ["M7", 127.280, 17.240],
  ["M7", 127.280, 37.240], ["M7", 127.280, 57.240], ["M7", 127.280, 77.240], ["M7", 127.280, 97.240],
  ["M7", 127.280, 117.240], ["M7", 127.280, 137.240], ["M7", 127.280, 157.240], ["M7", 127.280, 177.240],
  ["M7", 132.680, 17.240], ["M7", 132.680, 37.240], ["M7", 132.680, 57.240], ["M7", 132.680, 77.240],
  ["M7", 132.680, 97.240], ["M7", 132.680, 117.240], ["M7", 132.680, 137.240], ["M7", 132.680, 157.240],
  ["M7", 132.680, 177.240], ["M7", 138.080, 17.240], ["M7", 138.080, 37.240], ["M7", 138.080, 57.240],
  ["M7", 138.080, 77.240], ["M7", 138.080, 97.240], ["M7", 138.080, 117.240], ["M7", 138.080, 137.240],
  ["M7", 138.080, 157.240], ["M7", 138.080, 177.240], ["M7", 143.480, 17.240], ["M7", 143.480, 37.240],
  ["M7", 143.480, 57.240], ["M7", 143.480, 77.240], ["M7", 143.480, 97.240], ["M7", 143.480, 117.240],
  ["M7", 143.480, 137.240], ["M7", 143.480, 157.240], ["M7", 143.480, 177.240], ["M7", 148.880, 17.240],
  ["M7", 148.880, 37.240], ["M7", 148.880, 57.240], ["M7", 148.880, 77.240], ["M7", 148.880, 97.240],
  ["M7", 148.880, 117.240], ["M7", 148.880, 137.240], ["M7", 148.880, 157.240], ["M7", 148.880, 177.240],
  ["M7", 154.280, 17.240], ["M7", 154.280, 37.240], ["M7", 154.280, 57.240], ["M7", 154.280, 77.240],
  ["M7", 154.280, 97.240], ["M7", 154.280, 117.240], ["M7", 154.280, 137.240], ["M7", 154.280, 157.240],
  ["M7", 154.280, 177.240], ["M7", 159.680, 17.240], ["M7", 159.680, 37.240], ["M7", 159.680, 57.240],
  ["M7", 159.680, 77.240], ["M7", 159.680, 97.240], ["M7", 159.680, 117.240], ["M7", 159.680, 137.240],
  ["M7", 159.680, 157.240], ["M7", 159.680, 177.240], ["M7", 165.080, 17.240], ["M7", 165.080, 37.240],
  ["M7", 165.080, 57.240], ["M7", 165.080, 77.240], ["M7", 165.080, 97.240], ["M7", 165.080, 117.240],
  ["M7", 165.080, 137.240], ["M7", 165.080, 157.240], ["M7", 165.080, 177.240], ["M7", 170.480, 17.240],
  ["M7", 170.480, 37.240], ["M7", 170.480, 57.240], ["M7", 170.480, 77.240], ["M7", 170.480, 97.240],
  ["M7", 170.480, 117.240], ["M7", 170.480, 137.240], ["M7", 170.480, 157.240], ["M7", 170.480, 177.240],
  ["M7", 175.880, 17.240], ["M7", 175.880, 37.240], ["M7", 175.880, 57.240], ["M7", 175.880, 77.240],
  ["M7", 175.880, 97.240], ["M7", 175.880, 117.240], ["M7", 175.880, 137.240], ["M7", 175.880, 157.240],
  ["M7", 175.880, 177.240], ["M7", 181.280, 17.240], ["M7", 181.280, 37.240], ["M7", 181.280, 57.240],
  ["M7", 181.280, 77.240], ["M7", 181.280, 97.240], ["M7", 181.280, 117.240], ["M7", 181.280, 137.240],
  ["M7", 181.280, 157.240], ["M7", 181.280, 177.240], ["M7", 186.680, 17.240], ["M7", 186.680, 37.240],
  ["M7", 186.680, 57.240], ["M7", 186.680, 77.240], ["M7", 186.680, 97.240], ["M7", 186.680, 117.240],
  ["M7", 186.680, 137.240], ["M7", 186.680, 157.240], ["M7", 186.680, 177.240], ["M7", 192.080, 17.240],
  ["M7", 192.080, 37.240], ["M7", 192.080, 57.240], ["M7", 192.080, 77.240], ["M7", 192.080, 97.240],
  ["M7", 192.080, 117.240], ["M7", 192.080, 137.240], ["M7", 192.080, 157.240], ["M7", 192.080, 177.240],
  ["M7", 197.480, 17.240], ["M7", 197.480, 37.240], ["M7", 197.480, 57.240], ["M7", 197.480, 77.240],
  ["M7", 197.480, 97.240], ["M7", 197.480, 117.240], ["M7", 197.480, 137.240], ["M7", 197.480, 157.240],
  ["M7", 197.480, 177.240], ["M7", 202.880, 17.240], ["M7", 202.880, 37.240], ["M7", 202.880, 57.240],
  ["M7", 202.880, 77.240], ["M7", 202.880, 97.240], ["M7", 202.880, 117.240], ["M7", 202.880, 137.240],
  ["M7", 202.880, 157.240], ["M7", 202.880, 177.240], ["M7", 208.280, 17.240], ["M7", 208.280, 37.240],
  ["M7", 208.280, 57.240], ["M7", 208.280, 77.240], ["M7", 208.280, 97.240], ["M7", 208.280, 117.240],
  ["M7", 208.280, 137.240], ["M7", 208.280, 157.240], ["M7", 208.280, 177.240], ["M7", 213.680, 17.240],
  ["M7", 213.680, 37.240], ["M7", 213.680, 57.240], ["M7", 213.680, 77.240], ["M7", 213.680, 97.240],
  ["M7", 213.680, 117.240], ["M7", 213.680, 137.240], ["M7", 213.680, 157.240], ["M7", 213.680, 177.240],
  ["M7", 219.080, 17.240], ["M7", 219.080, 37.240], ["M7", 219.080, 57.240], ["M7", 219.080, 77.240],
  ["M7", 219.080, 97.240], ["M7", 219.080, 117.240], ["M7", 219.080, 137.240], ["M7", 219.080, 157.240],
  ["M7", 219.080, 177.240], ["M7", 224.480, 17.240], ["M7", 224.480, 37.240], ["M7", 224.480, 57.240],
  ["M7", 224.480, 77.240], ["M7", 224.480, 97.240], ["M7", 224.480, 117.240], ["M7", 224.480, 137.240],
  ["M7", 224.480, 157.240], ["M7", 224.480, 177.240], ["M7", 229.880, 17.240], ["M7", 229.880, 37.240],
  ["M7", 229.880, 57.240], ["M7", 229.880, 77.240], ["M7", 229.880, 97.240], ["M7", 229.880, 117.240],
  ["M7", 229.880, 137.240], ["M7", 229.880, 157.240], ["M7", 229.880, 177.240], ["M7", 235.280, 17.240],
  ["M7", 235.280, 37.240], ["M7", 235.280, 57.240], ["M7", 235.280, 77.240], ["M7", 235.280, 97.240],
  ["M7", 235.280, 117.240], ["M7", 235.280, 137.240], ["M7", 235.280, 157.240], ["M7", 235.280, 177.240],
  ["M7", 240.680, 17.240], ["M7", 240.680, 37.240], ["M7", 240.680, 57.240], ["M7", 240.680, 77.240],
  ["M7", 240.680, 97.240], ["M7", 240.680, 117.240], ["M7", 240.680, 137.240], ["M7", 240.680, 157.240],
  ["M7", 240.680, 177.240], ["M7", 246.080, 17.240], ["M7", 246.080, 37.240], ["M7", 246.080, 57.240],
  ["M7", 246.080, 77.240], ["M7", 246.080, 97.240], ["M7", 246.080, 117.240], ["M7", 246.080, 137.240],
  ["M7", 246.080, 157.240], ["M7", 246.080, 177.240], ["M7", 251.480, 17.240], ["M7", 251.480, 37.240],
  ["M7", 251.480, 57.240], ["M7", 251.480, 77.240], ["M7", 251.480, 97.240], ["M7", 251.480, 117.240],
  ["M7", 251.480, 137.240], ["M7", 251.480, 157.240], ["M7", 251.480, 177.240], ["M7", 256.880, 17.240],
  ["M7", 256.880, 37.240], ["M7", 256.880, 57.240], ["M7", 256.880, 77.240], ["M7", 256.880, 97.240],
  ["M7", 256.880, 117.240], ["M7", 256.880, 137.240], ["M7", 256.880, 157.240], ["M7", 256.880, 177.240],
  ["M7", 262.280, 17.240], ["M7", 262.280, 37.240], ["M7", 262.280, 57.240], ["M7", 262.280, 77.240],
  ["M7", 262.280, 97.240], ["M7", 262.280, 117.240], ["M7", 262.280, 137.240], ["M7", 262.280, 157.240],
  ["M7", 262.280, 177.240], ["M7", 267.680, 17.240], ["M7", 267.680, 37.240], ["M7", 267.680, 57.240],
  ["M7", 267.680, 77.240], ["M7", 267.680, 97.240], ["M7", 267.680, 117.240], ["M7", 267.680, 137.240],
  ["M7", 267.680, 157.240], ["M7", 267.680, 177.240], ["M7", 273.080, 17.240], ["M7", 273.080, 37.240],
  ["M7", 273.080, 57.240], ["M7", 273.080, 77.240], ["M7", 273.080, 97.240], ["M7", 273.080, 117.240],
  ["M7", 273.080, 137.240], ["M7", 273.080, 157.240], ["M7", 273.080, 177.240], ["M7", 278.480, 17.240],
  ["M7", 278.480, 37.240], ["M7", 278.480, 57.240], ["M7", 278.480, 77.240], ["M7", 278.480, 97.240],
  ["M7", 278.480, 117.240], ["M7", 278.480, 137.240], ["M7", 278.480, 157.240], ["M7", 278.480, 177.240],
  ["M7", 283.880, 17.240], ["M7", 283.880, 37.240], ["M7", 283.880, 57.240], ["M7", 283.880, 77.240],
  ["M7", 283.880, 97.240], ["M7", 283.880, 117.240], ["M7", 283.880, 137.240], ["M7", 283.880, 157.240],
  ["M7", 283.880, 177.240], ["M7", 289.280, 17.240], ["M7", 289.280, 37.240], ["M7", 289.280, 57.240],
  ["M7", 289.280, 77.240], ["M7", 289.280, 97.240], ["M7", 289.280, 117.240], ["M7", 289.280, 137.240],
  ["M7", 289.280, 157.240], ["M7", 289.280, 177.240], ["M7", 294.680, 17.240], ["M7", 294.680, 37.240],
  ["M7", 294.680, 57.240], ["M7", 294.680, 77.240], ["M7", 294.680, 97.240], ["M7", 294.680, 117.240],
  ["M7", 294.680, 137.240], ["M7", 294.680, 157.240], ["M7", 294.680, 177.240], ["M7", 300.080, 17.240],
  ["M7", 300.080, 37.240], ["M7", 300.080, 57.240], ["M7", 300.080, 77.240], ["M7", 300.080, 97.240],
  ["M7", 300.080, 117.240], ["M7", 300.080, 137.240], ["M7", 300.080, 157.240], ["M7", 300.080, 177.240],
  ["M7", 305.480, 17.240], ["M7", 305.480, 37.240], ["M7", 305.480, 57.240], ["M7", 305.480, 77.240],
  ["M7", 305.480, 97.240], ["M7", 305.480, 117.240], ["M7", 305.480, 137.240], ["M7", 305.480, 157.240],
  ["M7", 305.480, 177.240], ["M7", 310.880, 17.240], ["M7", 310.880, 37.240], ["M7", 310.880, 57.240],
  ["M7", 310.880, 77.240], ["M7", 310.880, 97.240], ["M7", 310.880, 117.240], ["M7", 310.880, 137.240],
  ["M7", 310.880, 157.240], ["M7", 310.880, 177.240], ["M7", 316.280, 17.240], ["M7", 316.280, 37.240],
  ["M7", 316.280, 57.240], ["M7", 316.280, 77.240], ["M7", 316.280, 97.240], ["M7", 316.280, 117.240],
  ["M7", 316.280, 137.240], ["M7", 316.280, 157.240], ["M7", 316.280, 177.240], ["M7", 321.680, 17.240],
  ["M7", 321.680, 37.240], ["M7", 321.680, 57.240], ["M7", 321.680, 77.240], ["M7", 321.680, 97.240],
  ["M7", 321.680, 117.240], ["M7", 321.680, 137.240], ["M7", 321.680, 157.240], ["M7", 321.680, 177.240],
  ["M7", 327.080, 17.240], ["M7", 327.080, 37.240], ["M7", 327.080, 57.240], ["M7", 327.080, 77.240],
  ["M7", 327.080, 97.240], ["M7", 327.080, 117.240], ["M7", 327.080, 137.240], ["M7", 327.080, 157.240],
  ["M7", 327.080, 177.240], ["M7", 332.480, 17.240], ["M7", 332.480, 37.240], ["M7", 332.480, 57.240],
  ["M7", 332.480, 77.240], ["M7", 332.480, 97.240], ["M7", 332.480, 117.240], ["M7", 332.480, 137.240],
  ["M7", 332.480, 157.240], ["M7", 332.480, 177.240], ["M7", 337.880, 17.240], ["M7", 337.880, 37.240],
  ["M7", 337.880, 57.240], ["M7", 337.880, 77.240], ["M7", 337.880, 97.240], ["M7", 337.880, 117.240],
  ["M7", 337.880, 137.240], ["M7", 337.880, 157.240], ["M7", 337.880, 177.240], ["M7", 343.280, 17.240],
  ["M7", 343.280, 37.240], ["M7", 343.280, 57.240], ["M7", 343.280, 77.240], ["M7", 343.280, 97.240],
  ["M7", 343.280, 117.240], ["M7", 343.280, 137.240], ["M7", 343.280, 157.240], ["M7", 343.280, 177.240],
  ["M7", 348.680, 17.240], ["M7", 348.680, 37.240], ["M7", 348.680, 57.240], ["M7", 348.680, 77.240],
  ["M7", 348.680, 97.240], ["M7", 348.680, 117.240], ["M7", 348.680, 137.240], ["M7", 348.680, 157.240],
  ["M7", 348.680, 177.240], ["M7", 354.080, 17.240], ["M7", 354.080, 37.240], ["M7", 354.080, 57.240],
  ["M7", 354.080, 77.240], ["M7", 354.080, 97.240], ["M7", 354.080, 117.240], ["M7", 354.080, 137.240],
  ["M7", 354.080, 157.240], ["M7", 354.080, 177.240], ["M7", 359.480, 17.240], ["M7", 359.480, 37.240],
  ["M7", 359.480, 57.240], ["M7", 359.480, 77.240], ["M7", 359.480, 97.240], ["M7", 359.480, 117.240],
  ["M7", 359.480, 137.240], ["M7", 359.480, 157.240], ["M7", 359.480, 177.240], ["M7", 364.880, 17.240],
  ["M7", 364.880, 37.240], ["M7", 364.880, 57.240], ["M7", 364.880, 77.240], ["M7", 364.880, 97.240],
  ["M7", 364.880, 117.240], ["M7", 364.880, 137.240], ["M7", 364.880, 157.240], ["M7", 364.880, 177.240],
  ["M7", 370.280, 17.240], ["M7", 370.280, 37.240], ["M7", 370.280, 57.240], ["M7", 370.280, 77.240],
  ["M7", 370.280, 97.240], ["M7", 370.280, 117.240], ["M7", 370.280, 137.240], ["M7", 370.280, 157.240],
  ["M7", 370.280, 177.240], ["M7", 375.680, 17.240], ["M7", 375.680, 37.240], ["M7", 375.680, 57.240],
  ["M7", 375.680, 77.240], ["M7", 375.680, 97.240], ["M7", 375.680, 117.240], ["M7", 375.680, 137.240],
  ["M7", 375.680, 157.240], ["M7", 375.680, 177.240], ["M7", 381.080, 17.240], ["M7", 381.080, 37.240],
  ["M7", 381.080, 57.240], ["M7", 381.080, 77.240], ["M7", 381.080, 97.240], ["M7", 381.080, 117.240],
  ["M7", 381.080, 137.240], ["M7", 381.080, 157.240], ["M7", 381.080, 177.240], ["M7", 386.480, 17.240],
  ["M7", 386.480, 37.240], ["M7", 386.480, 57.240], ["M7", 386.480, 77.240], ["M7", 386.480, 97.240],
  ["M7", 386.480, 117.240], ["M7", 386.480, 137.240], ["M7", 386.480, 157.240], ["M7", 386.480, 177.240],
]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes every transfer as a single one: HTRANS[1] tells NONSEQ and SEQ from IDLE and BUSY, and bit 0, which tells SEQ from NONSEQ and BUSY from IDLE, changes nothing here (AMBA AHB-Lite, the transfer types)"

# CLOCK-DOMAIN CROSSINGS
# clk_core and clk_fabric are unrelated. Requests, acknowledges and status
# cross through two-stage synchronizers (rhe_sync); the values behind a
# request are held in registers that load only while request and acknowledge
# are both low, and are taken on the far side only behind the synchronized
# request or acknowledge (DR-16 in the design review).
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "engine_idle", "u_ahb_slave.catalog_request", "u_ahb_slave.commit_request", "u_catalog.catalog_acknowledge", "u_commit.active_copy", "u_commit.commit_acknowledge", "u_commit.commit_needed"]
reason = "single-bit levels of the commit and catalog handshakes and the status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fabric_reset_sync.reset_first_q", "u_fabric_reset_sync.reset_second_q"]
reason = "asynchronous assertion, synchronous release of the fabric reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.reset_first_q", "u_core_reset_sync.reset_second_q"]
reason = "asynchronous assertion, synchronous release of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_table", "u_ahb_slave.held_copy", "u_ahb_slave.held_seed"]
reason = "commit values, held while the commit request is up; the core copies them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.catalog_held_data", "u_ahb_slave.catalog_held_word", "u_ahb_slave.catalog_held_copy", "u_ahb_slave.catalog_held_write"]
reason = "catalog write, held while the catalog request is up; the core writes the SRAM on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_catalog.catalog_error", "u_catalog.catalog_read_data"]
reason = "catalog answer, held while the acknowledge is up; the slave takes it on its synchronized acknowledge"

# FAULTS
# The pin check on both routed databases, as make strip-pins runs it.
[[fault]]
name = "strip_pins_east_moved"
build = "openroad -exit -no_init -no_splash tests/faults/strip_pins_east_moved.tcl"
command = "make strip-pins"
says = "STRIP PINS CHECK FAIL"
needs = ["build/rhe_top/eco/6_final.odb", "build/rhe_top_strip/eco/6_final.odb"]
