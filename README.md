# Jeddahite-RHE

Jeddahite-RHE is the whole-row hash engine of the database offload
accelerator. Rows arrive on a 512-bit AXI4-Stream, are buffered at the top
and dispatched whole to four identical hardened partitions,
which normalize every field and hash it in four 32-bit lanes into a 64-bit row
hash. Hashes leave in ingress order on a 256-bit AXI4-Stream. A 32-bit
AHB-Lite slave on the fabric clock holds the seed, the table select and the
schema catalog. The block is built in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`. It ships in two outlines:
the first outline (`rhe_top`) and the south-strip revision (`rhe_top_strip`),
5.94 um lower with the same west, east and north pins.

![First outline after its ECO round (make signoff)](runs/images/rhe_top_route.png)

![South-strip revision after its last ECO (make signoff)](runs/images/rhe_top_strip_route.png)

The design is **not signed off**. Every check of both outlines passes except
the levels check, which reads the partition's verdict, and the partition ends
SIGNOFF OPEN on two `tool:` rows: the locked limits set `power.macro_mw` to
0.0 for its SRAMs, and `signoff` 1.6d refuses any value that is not above
zero, so the partition's power and IR-drop checks cannot run. The own check
`scripts/partition_ir.tcl` stands in for the IR drop (see below).

## Targets and results

Every figure comes from one `make signoff` into an empty build folder,
started from a clean checkout of `2988f08` and again on the same folder from
one of `ec6a7f3`, which changes only records (`runs/release_1_1.rst`): the
sign-off runs of the second start with `--record`, the own checks, idle
power and flat timing on the same databases. The SRAM models are
typical-only, so figures that rest on an SRAM arc are estimates.

| target | specification | partition | first outline | strip revision |
|---|---|---|---|---|
| setup at SS (func, shift) | no negative slack at 1.0 GHz, 100 MHz shift | +4.8 ps, +5,177 ps | +12.2 ps, +545.5 ps | +8.7 ps, +537.1 ps |
| hold at SS and FF | no negative slack | +35.8 ps, +8.7 ps | +17.6 ps, +7.3 ps | +24.0 ps, +6.0 ps |
| flat timing, setup SS / hold FF | no negative slack | | +12.2 ps / +3.4 ps | +6.6 ps / +6.0 ps |
| static IR drop, VDD / VSS | 3% per rail, shared 1% partition, 2% top | 0.811% / 0.832% (own check, SRAMs at Liberty power); sign-off cannot run | 1.85% / 1.52% | 1.86% / 1.51% |
| port-register skew | 50 ps (5% of the period) | 16.5 ps | 41.2 ps | 40.7 ps (own check 49.9 ps) |
| SLVT share | at most 25% of cells | 0 | 0 (of 209,023 with the partitions) | 0 (of 210,493) |
| idle standard-cell power | at most 15% of full load | | 5.8% | 5.9% |
| channels between partitions | at most 10 um | | 9.984 / 9.960 um | 9.984 / 9.960 um |
| die, about 2:1 | at most 75,000 um2 | 160.3 x 82.1 um | 387.9 x 192.2 um, 74,577 um2 | 387.9 x 186.3 um, 72,272 um2 |
| placed cells | about 109,000 in all | 45,754 | 26,007 | 27,477 |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| long-field rate, short rows | 62.7 bytes a cycle, 1 row a cycle | 64.0, 1.000 | 64.0, 1.000 | 64.0, 1.000 |
| equivalence with the RTL | both top netlists | pass | pass | pass |
| kept pins | identical between outlines | | | 873 identical, 134 south pins 5.940 um higher |

## Build and test

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    make ci            # the test command that CI runs
    make signoff       # every level from the sources to sign-off, several hours
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of each level
    make own-checks    # the project's own checks on the final databases

Stages are keyed on the content of their inputs, so a stage runs again only
when its sources, constraints, settings or hooks change, and a stopped
`make signoff` can be started again on the same build folder. Each stage runs
at the thread count that the Makefile fixes, because placement and routing
depend on it.

## Netlist freeze

The synthesized netlists of both levels and the partition's database are
frozen at `a474fc3`. The top's layout was rebuilt on that netlist at
`47a234e` and its ECO round changed at `244b364`, and the strip revision
starts from that layout. The RTL last changed at `b777252`.

## Releases

- **1.0** (tag `v1.0`, `4986eaa`): not signed off, with its misses listed in
  that commit's README. `signoff run --release` ended SIGNOFF FAIL on every
  configuration: the partition on its ir item, the first outline on levels,
  the strip revision on slack, electrical and levels.
- **1.1** (tag `v1.1`): not signed off. It was cut from the databases of
  that `make signoff`. The tagged commit changes only records against
  `ec6a7f3`. `signoff run --release` ended SIGNOFF
  FAIL on every configuration: the partition on power and ir (the `tool:`
  rows below), the first outline and the strip revision on levels, which
  reads the partition's verdict. Every other check passed
  (`runs/release_1_1.rst`).

## Closed and open

Closed since 1.0: the strip revision's setup, hold, slew and port skew
(`c62ffa9`, rebuilt in `make signoff`); the hand-off SDCs come one per mode
and corner and read back the sign-off run's worst setup and hold within
0.5 ps at every level (`make handoff`, `runs/handoff_sdc.rst`); one
`make signoff` from a clean checkout ran every level to sign-off
(`runs/release_1_1.rst`).

Open:

- The partition's `power` and `ir` items are `tool:` rows in
  `signoff/pending`. The own IR check reads 0.811% on VDD and 0.832% on VSS
  with each SRAM at its own Liberty power under the workload (2.8 to 5.5 mW).
  The same check with 2 mW added to each SRAM reads 1.377% and 1.421%, where
  the command read 1.3731% and 1.4157%. Because the partition's own run
  cannot measure its power, the tops take the 42.38 mW that the command last
  measured for it, with 2 mW added to each SRAM (`signoff/rhe_top.toml`).
- The chip grid is assumed (M8 straps at 20 um), since the requirements give
  no bump plan.
- Five mutants outlive the bench: four of the top's 30 and one of the
  partition's 20 control mutants. Each changes only power or latency, which
  the ports do not show. Two new cases catch the other four survivors of
  release 1.1 (`runs/mutant_survivors.rst`).
- The design is larger than the plan's estimate (45,754 cells a partition
  against 24,000), so the die grew to 388 x 192 um. `HASH_LANES` is 4
  (`runs/trial_synthesis.rst`).

The history of the runs is in `runs/README.rst`.
