include = "signoff/rhe_partition.limits.toml"
design = "designs/rhe_partition.json"

[files]
synth = "build/rhe_partition/results/asap7/rhe_partition/base/1_2_yosys.v"
# The routed partition after its ECO round (make rhe_partition-eco).
odb = "build/rhe_partition/eco/6_final.odb"
gds = "build/rhe_partition/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rhe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhe_partition_shift.sdc"]

# PORT BUDGETS
# The partition's budgets follow from the top's: links and hashes are
# registered at both ends, so 0.6 ns of the cycle lies outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The top's SRAMs are in the bench's design only.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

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

# FAULTS
# The placement gates on the global-placement database, as CI runs them.
[[fault]]
name = "placed_supply_cut"
build = "openroad -exit -no_init -no_splash tests/faults/placed_supply_cut.tcl"
command = "make check-placed"
says = "PLACED CHECK FAIL"
needs = ["build/rhe_partition/results/asap7/rhe_partition/base/3_3_place_gp.odb",
  "build/rhe_partition/results/asap7/rhe_partition/base/2_floorplan.odb"]

[[fault]]
name = "floorplan_link_north"
build = "openroad -exit -no_init -no_splash tests/faults/floorplan_link_north.tcl"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/rhe_partition/results/asap7/rhe_partition/base/3_3_place_gp.odb"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["link_bytes[4]"]
reason = "link_bytes carries 1 to 16, and bit 4 is set only for 16, when bits 3:0 are 0, so the staging buffer keeps bits 3:0 and reads 0 as 16"
