include = "signoff/rhe_top.limits.toml"
design = "designs/rhe_top.json"

[files]
synth = "build/rhe_top/results/asap7/rhe_top/base/1_2_yosys.v"
odb = "build/rhe_top/results/asap7/rhe_top/base/6_final.odb"
gds = "build/rhe_top/results/asap7/rhe_top/base/6_final.gds"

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
[vars]
views = "build/rhe_partition/views"
partition = "build/rhe_partition/eco"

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
