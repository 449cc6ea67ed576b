include = "signoff/rhe_top.limits.toml"
design = "designs/rhe_top.json"

[files]
synth = "build/rhe_top/results/asap7/rhe_top/base/1_2_yosys.v"
odb = "build/rhe_top/eco/6_final.odb"
gds = "build/rhe_top/eco/6_final.gds"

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
