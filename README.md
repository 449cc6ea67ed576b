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

The design is **not signed off**. The partition passes its full sign-off run
(SIGNOFF PASS, after an ECO round on the routed database), and was rebuilt
from a clean checkout to that ECO'd database at commit `5893274`. The top is
placed and through its clock tree on the routed partition's views
(`runs/top_cts_second.rst`); it has not been routed to GDS or judged by a
full sign-off run yet. The open items are listed in `signoff/pending` and
below.

**RTL freeze.** The RTL is frozen at commit `096538e`, the last change to
`rtl/`. From there it changes only for a reason from a report, a review
finding or a failing test, named in the commit.

## Targets and results

Figures of the partition come from its full sign-off run on the routed and
ECO'd database (`runs/partition_eco.rst`, RTL `7bc36d0`).
The top has been judged only up to placement and early sign-off so far.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, SS/TT/FF, both modes | 1.0 GHz, no negative slack | setup +4.8 ps, hold +8.7 ps | partition sign-off |
| core clock, top | 1.0 GHz, no negative slack | placed WNS -15 ps (ideal clocks) | `runs/top_place.rst`, `096538e` |
| long-field rate | at least 62.7 bytes a cycle | 64.0 | bench `test=workload` |
| short rows | one row a cycle | 1.000 | bench `test=workload` |
| static IR drop, partition | at most 1% (3% shared) | 0.92% | partition sign-off |
| static IR drop, top | at most 2% | not measured yet | |
| DRC and LVS, partition | no error beyond a stock block's | 0 router violations, DRC and LVS pass | partition sign-off |
| port-register skew, partition | 5% of the period | 16.5 ps at SS, 15.2 ps at FF | partition sign-off |
| slew, partition | Liberty's limit | none over (worst 0.257 ns) | partition sign-off |
| SLVT share | at most 25% of cells | 0% (none used) | `make own-checks` on placed and CTS databases |
| channels between partitions | at most 10 um | 9.98 and 9.96 um | `runs/top_place.rst`, `096538e` |
| outline | about 2:1, long side east-west | 387.9 x 192.2 um (2.02:1) | `runs/top_place.rst` |
| partition utilization | 50% at the start | 49.2% placed, 54.2% routed | partition runs |
| idle standard-cell power | at most 15% of full load | 0.9%, placed netlists without a clock tree (estimate) | `make idle-power` |
| size | about 109,000 placed cells | 203,028 (4 x 45,749 + 20,032) | partition sign-off, top placement |
| RTL coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | signoff coverage |
| mutants | 26 of 30 and 14 of 20 | partition pass, top 25 of 30 and 17 of 20 (open) | signoff mutants |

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

## Open items and deviations

- `HASH_LANES` is 4. Two lanes would have come nearest the plan's estimate of
  24,000 cells a partition (33,750 against 42,623), but would halve the rate
  on long fields; the reasons are in `runs/trial_synthesis.rst`.
- The design is larger than the plan's estimate: 45,749 placed cells a
  partition and about 20,000 in the top, so the die grew to 388 x 192 um.
- The partitions' grid has M5 straps and an M4 ring, not M4 straps, which
  would cut the followpins' via stacks to M5.
- The top's hold repair takes only violators below -50 ps until its register
  tree is rebuilt (`runs/top_cts_first.rst`).
- The top's mutant score is listed in `signoff/pending` with its figure. The top has not been routed to GDS
  or judged by a full sign-off run yet, and the south-strip revision is not
  built. Its global route last ended with an overflow of 148 (layer
  adjustment 0.10, 5,321 hold buffers); the adjustment is now 0.05, with
  4,772 hold buffers, and that route has not run.
- The own checks (flat timing, idle power, SLVT share, channels, utilization,
  port skew, scan shift) have not yet run on final databases of both levels;
  the figures above name the stage they ran on.
- The top's IR analysis takes signoff's default sources (every top strap),
  not bump positions, which shows less drop than bumps would.
- `make signoff` runs the sign-off command on both levels and the own
  checks, and rebuilds every level first; the SDCs source the installed
  `/opt/signoff/sdc.tcl`.
