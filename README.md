# Jeddahite-RHE

Jeddahite-RHE is the whole-row hash engine of the database offload
accelerator. Rows arrive on a 512-bit AXI4-Stream, are buffered and dispatched
whole to four identical hardened partitions, which normalize every field (null
token, case folds, trailing-space strip, integer and float canonicalization)
and hash it in four 32-bit lanes into a 64-bit row hash. Hashes return in
ingress order on a 256-bit AXI4-Stream. A 32-bit AHB-Lite slave on the fabric
clock holds the seed, the table select and a four-table schema catalog. The
target is ASAP7 at 1.0 GHz at the slow corner, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Top level after placement](runs/images/rhe_top_place.png)

The design is **not signed off**. Both levels are placed; routing and the
full sign-off run are in progress, and the open items are listed in
`signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, partition | 1.0 GHz; placed WNS no worse than -50 ps | placed WNS +86 ps, TNS 0 | `runs/partition_place.rst`, `7bc36d0` |
| core clock at SS, top | 1.0 GHz; placed WNS no worse than -50 ps | placed WNS -15 ps | `runs/top_place.rst`, `096538e` |
| long-field rate | at least 62.7 bytes a cycle | 64.0 | bench `test=workload`, `096538e` |
| short rows | one row a cycle | 1.000 | bench `test=workload`, `096538e` |
| SLVT share | at most 25% of cells | 0% (none used) | placed reports, `096538e` |
| channels between partitions | at most 10 um | 9.98 and 9.96 um | `runs/top_place.rst`, `096538e` |
| outline | about 2:1, long side east-west | 387.9 x 192.2 um (2.02:1) | `runs/top_place.rst`, `096538e` |
| partition utilization | 50% at the start | 49.2% | `runs/partition_place.rst`, `7bc36d0` |
| size | about 109,000 placed cells | 183,832 (4 x 40,950 + 20,032) | placed reports, `096538e` |
| RTL coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | signoff coverage, `0037899` |
| fabric clock, scan shift, hold at FF | 400 MHz, 100 MHz | not judged yet | |
| idle standard-cell power | at most 15% of full load | not measured yet | |
| static IR drop | at most 3% (1% partition, 2% top) | not measured yet | |

## Build and test

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.

    make ci                      # the test command: what CI runs
    make rhe_partition-place     # one level up to a stage (synth, floorplan, place, cts, route, final)
    make rhe_top-place
    python3 model/test_model.py  # reference model
    scripts/xcheck.sh            # four-state reset check in Icarus

Every stage is keyed on the content of its inputs, so a stage runs again only
when its RTL, constraints, settings or hooks change. `build/` holds all
output; point it at a cache folder with a link if you like.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, four-state check bench, SRAM simulation models |
| `model/` | reference model, case generator and model test |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | own checks and flow utilities |
| `runs/` | run records, pictures and the runs table |
