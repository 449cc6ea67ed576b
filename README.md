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

![Top level after its first route: M6 and M7 over the partitions](runs/images/rhe_top_route.png)

The design is **not signed off**. The partition passes its full sign-off run
(SIGNOFF PASS, after an ECO round on the routed database); it was rebuilt
from an empty build folder and signed off again at commit `773bd25`. The top
has been routed to GDS for a first pass, but its detailed route does not
converge: the south strip under the frame array is too crowded
(`runs/top_route.rst`), so the router is stopped after four passes with
32,400 markers. Its full sign-off run ends SIGNOFF OPEN at commit `363dd57`:
22 checks pass, and routing, DRC, LVS, slack, clocks, electrical and mutants
are open, each miss in `signoff/pending` by class
(`runs/top_signoff_first.rst`).

**RTL freeze.** The RTL is frozen at commit `096538e`, the last change to
`rtl/`. From there it changes only for a reason from a report, a review
finding or a failing test, named in the commit.

## Targets and results

Figures of the partition come from its full sign-off run on the routed and
ECO'd database, rebuilt at commit `773bd25` (`runs/partition_eco.rst`). Figures
of the top come from its first routed pass at commit `c17965b`
(`runs/top_route.rst`, `runs/top_signoff_first.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, SS/TT/FF, both modes | 1.0 GHz, no negative slack | setup +4.8 ps, hold +8.7 ps: pass | partition sign-off |
| core clock, top, both modes | 1.0 GHz, no negative slack | setup -237.9 ps at SS (165 endpoints), +82.5 at TT, +175.2 at FF; hold -35.1 ps at FF; removal -68.8 ps in shift at SS: miss | top sign-off, `c17965b` |
| flat timing across the hierarchy | no negative slack | setup -237.9 ps SS, hold -35.1 ps FF: miss | `make flat-timing`, `c17965b` |
| long-field rate | at least 62.7 bytes a cycle | 64.0 | bench `test=workload` |
| short rows | one row a cycle | 1.000 | bench `test=workload` |
| static IR drop, partition | at most 1% (3% shared) | 0.92% | partition sign-off |
| static IR drop, top | at most 2% | 1.57%, each partition loaded at 42.38 mW; default sources | top sign-off, `c17965b` |
| DRC and LVS, partition | no error beyond a stock block's | 0 router markers, DRC and LVS pass | partition sign-off |
| DRC and LVS, top | no error beyond a stock block's | 26,186 router markers, DRC 20 rules and LVS 58 shorts in the south strip: miss | top sign-off, `c17965b` |
| port-register skew | 5% of the period | partition 17.1 ps SS; top 223.6 ps SS at the reset synchronizer: miss | sign-off clocks, `make own-checks` |
| slew | Liberty's limit | partition none over; top 333 pins over at SS: miss | sign-off electrical |
| SLVT share | at most 25% of cells | 0 of 208,855 cells | `make own-checks`, `c17965b` |
| channels between partitions | at most 10 um | 9.984 and 9.960 um | `make own-checks`, `c17965b` |
| outline | about 2:1, long side east-west | 387.9 x 192.2 um die (2.02:1), 74,577 um2 | top sign-off, `c17965b` |
| utilization | 50% at the start | partition 54.1% routed; top's own cells 24.0% of the free core | `make own-checks`, `c17965b` |
| idle standard-cell power | at most 15% of full load | not measured on the final databases: sta stops on a failed assertion in `delete_clock` after reading the VCD (miss); 0.9% on placed netlists earlier (estimate) | `make idle-power`, `c17965b` |
| power | none set | partition 42.4 mW, top 251.4 mW with its partitions | sign-off power |
| size | about 109,000 placed cells | 208,855 (4 x 45,754 + 25,839) | `make own-checks`, `c17965b` |
| RTL coverage | 90% of lines and branches | 98.5% lines, 97.3% branches | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition pass; top 25 of 30 (open) | sign-off mutants |
| scan shift | every chain flushes | 4 partition chains and 21 top chains pass | `make own-checks`, `c17965b` |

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

- The top is not signed off. Its detailed route does not converge in the
  south strip under the frame array (27,000 of 29,302 markers after one pass
  in x 20 to 100 um, y 0 to 20 um), and `flow/rhe_top/config.mk` stops the
  router after pass 3 so that the first pass reaches GDS. The routing, DRC,
  LVS, slew and slack misses that follow stand in `signoff/pending` by class
  (`runs/top_route.rst`, `runs/top_signoff_first.rst`). The cure is more room
  for the frame array: the south-strip revision (DR-12), which is not built.
- The top's reset synchronizer's second stage is clocked from the ungated
  branch's root, 224 ps before the port registers' mean, to clear the
  reset's paths into the clock gates; port-register skew fails on it
  (`signoff/pending`).
- `eco/rhe_top_eco.tcl` (`make rhe_top-eco`) has run only on placed top
  databases with estimated wires, not on a routed top; sign-off reads the
  top's final stage.
- The top's detailed route and final stage ran at 14 threads, its earlier
  stages at 8 (`make NUM_CORES=8`). A rebuild at another thread count can
  differ in detail.
- `HASH_LANES` is 4. Two lanes would have come nearest the plan's estimate of
  24,000 cells a partition (33,750 against 42,623), but would halve the rate
  on long fields; the reasons are in `runs/trial_synthesis.rst`.
- The design is larger than the plan's estimate: 45,754 placed cells a
  partition and 25,839 in the top, so the die grew to 388 x 192 um.
- The partitions' grid has M5 straps and an M4 ring, not M4 straps, which
  would cut the followpins' via stacks to M5.
- The top's mutant score (25 of 30, bar 26) is listed in `signoff/pending`.
- The top's IR analysis takes signoff's default sources (the top straps'
  pins), not bump positions, which shows less drop than bumps would; the
  requirements name no bump plan.
- `make signoff` runs the sign-off command on both levels and the own
  checks, and rebuilds every level first; the SDCs source the installed
  `/opt/signoff/sdc.tcl`.
