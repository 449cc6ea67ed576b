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

![First outline, final database after its last ECO (make signoff at fbbe3a3, picture by make layout-image)](runs/images/rhe_top_final.png)

The design is **signed off** at `fbbe3a3`: one `make signoff` gave SIGNOFF
PASS on the partition, the first outline and the strip revision, and every
own check of the project passed. Both top netlists are proved equivalent to
the RTL, and the kept west, east and north pins are identical between the
outlines. Three RTL faults found after netlist freeze were mended at
`6ea5da5`, `e1f79a6` and `bbfb147`, every level was laid out again from
synthesis, and each outline ends with a last ECO of its own on its routed
database (`a797e4b`, `fbbe3a3`, `runs/last_eco_ports.rst`). The run reused
the stages that its keys found built with the same inputs, so the partition
and the first outline up to its ECO round come from the layout at
`bbfb147`. A `make signoff` into an empty build folder at `d92254d`, with
the same design files, wrote the partition's and the first outline's
netlists and DEF byte for byte as before, and both passed sign-off with the
same figures. It wrote the strip revision's final netlist and DEF byte for
byte as before too. That run's strip sign-off had no result when this was
written (`runs/clean_rebuild.rst`).

## Targets and results

Figures come from `make signoff` at `fbbe3a3` on the build folder of the
layout at `bbfb147` (`runs/rebuild_fixes.rst`, `runs/last_eco_ports.rst`):
the sign-off runs with `--record` and the own checks on the same databases.
The SRAM models are typical-only, so figures that rest on an SRAM arc are
estimates.

| target | specification | partition | first outline | strip revision |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at every level | PASS (28 passed) | PASS (29 passed) | PASS (31 passed) |
| setup at SS (func, shift) | no negative slack at 1.0 GHz, 100 MHz shift | +1.3 ps, +5,239 ps | +31.7 ps, +690.7 ps | +18.8 ps, +687.8 ps |
| hold at SS and FF | no negative slack | +30.4 ps, +9.3 ps | +20.9 ps, +7.9 ps | +7.3 ps, +6.2 ps |
| flat timing, setup SS / hold FF | no negative slack | | +26.9 ps / +3.7 ps | +18.8 ps / +2.9 ps |
| static IR drop, VDD / VSS | 3% per rail, shared 1% partition, 2% top | 0.818% / 0.828% | 1.574% / 1.427% (sums 2.39% / 2.25%) | 1.586% / 1.403% (sums 2.40% / 2.23%) |
| SRAM power in the IR analysis | 2 mW an SRAM | 2.82 to 5.57 mW | 2.21 to 7.66 mW | 2.21 to 7.67 mW |
| port-register skew | 50 ps (5% of the period) | 17.8 ps (own check 20.3 ps) | 34.6 ps (own check 40.4 ps) | 41.5 ps (own check 41.2 ps) |
| SLVT share | at most 25% of cells | 0 | 0 (of 208,147 with the partitions) | 0 (of 209,663) |
| idle standard-cell power | at most 15% of full load | | 6.0% | 6.1% |
| channels between partitions | at most 10 um | | 9.984 / 9.960 um | 9.984 / 9.960 um |
| die, about 2:1 | at most 75,000 um2 | 160.3 x 82.1 um | 387.9 x 192.2 um, 74,577 um2 | 387.9 x 186.3 um, 72,272 um2 |
| placed cells | about 109,000 in all | 45,530 | 26,027 | 27,543 |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| long-field rate, short rows | 62.7 bytes a cycle, 1 row a cycle | 64.0, 1.000 | 64.0, 1.000 | 64.0, 1.000 |
| equivalence with the RTL | both top netlists | pass | pass | pass |
| kept pins between outlines | identical on the west, east and north edges | | | 873 identical, 134 south pins moved up by 5.940 um in order |
| hand-off SDC read back | sign-off's worst slack within 0.5 ps | 12 of 12 | 12 of 12 | 12 of 12 |

`make handoff` at `0f7fb55` wrote the views of all three levels from these
databases, and each mode and corner's SDC, read back in a fresh `sta`, gave
the sign-off run's worst setup and hold slack to within 0.00 ps.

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

The netlists were first frozen at `a474fc3`. The RTL then changed after
freeze to mend three faults (`runs/rtl_fixes.rst`): a faulty row with a
stripped key string that hung its partition (`6ea5da5`), a catalog access
whose holding registers a fabric reset could change under the core
(`e1f79a6`, `bbfb147`), and the synchronized fabric reset in the holding
registers' load enables (`e1f79a6`). The frozen databases were not kept on
this machine, so every level is laid out again from synthesis rather than
by an ECO on them. After the ECO round of each outline, a last ECO on its
routed database (`eco/rhe_top_last.tcl`, `eco/rhe_top_strip_fix.tcl`, with
the shared `eco/rhe_top_port_fixes.tcl`) rebuilds the two slice load gates'
enables from `ingress_tvalid` so that the port passes one AO21, and gives
three early slice registers a clock delay. The rebuilt enables keep the
function of the synthesized netlist, which the equivalence checks prove. The
strip revision starts from the first outline's database after its ECO
round, and its logic and kept pins are checked against the first outline's
final database.

## Releases

- **1.0** (tag `v1.0`, `4986eaa`) and **1.1** (tag `v1.1`, `8db882d`): not
  signed off, with their misses listed in those commits' READMEs. Both are
  built from the RTL before the three fixes.

## Open

- Margins are small: the partition's setup is +1.3 ps at SS, hold at FF is
  +7.9 ps on the first outline and +6.2 ps on the strip revision, and flat
  timing reads +3.7 and +2.9 ps of hold at FF across the partitions'
  boundary.
- The chip grid is assumed (M8 straps at 20 um), since the requirements give
  no bump plan.
- Five mutants outlive the bench: four of the top's 30 and one of the
  partition's 20 control mutants. Each changes only power or latency, which
  the ports do not show (`runs/mutant_survivors.rst`, `runs/rtl_fixes.rst`).
- The bench's full run passes only at `HASH_LANES` = 4. At two lanes
  `make two-lane-bench` passes the malformed and stripped-string rows, but
  three other runs fail on a rate bar and two wait bounds set for four lanes
  (`runs/two_lane_bench.rst`).
- The fault in the holding registers' load enables cannot be shown by a
  zero-delay simulation; a Yosys check of the RTL's structure covers it
  (`scripts/check_held_loads.ys`).
- The design is larger than the plan's estimate (about 45,500 cells a
  partition against 24,000), so the die grew to 388 x 192 um. `HASH_LANES`
  is 4 (`runs/trial_synthesis.rst`).

The history of the runs is in `runs/README.rst`.
