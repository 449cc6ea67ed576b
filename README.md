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

![Top level after its second route and ECO round: M6 and M7 over the partitions](runs/images/rhe_top_route.png)

The design is **not signed off**. The partition passes its full sign-off run
(SIGNOFF PASS, after an ECO round on the routed database; rebuilt and signed
off again at commit `773bd25`). The top now routes to 0 markers and passes
routing, DRC, LVS, electrical, hold and mutants in its full sign-off run at
commit `4c2d0f9`, after the south strip was held to 70% of the placement
density and the clock tree was reworked (`runs/top_route_second.rst`). Three
top-level misses remain, each in `signoff/pending`: setup of -7.3 ps at SS on
two link-port registers, port-register skew of 62 ps on the core reset
synchronizer, and clock slew of up to 96 ps at TT on 31 clock pins.

**RTL freeze.** The RTL is frozen at commit `096538e`, the last change to
`rtl/`. From there it changes only for a reason from a report, a review
finding or a failing test, named in the commit.

## Targets and results

Figures of the partition come from its full sign-off run on the routed and
ECO'd database, rebuilt at commit `773bd25` (`runs/partition_eco.rst`). Figures
of the top come from its second route and ECO round at commit `4c2d0f9`
(`runs/top_route_second.rst`), judged by the full sign-off run and the own
checks on that database.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, SS/TT/FF, both modes | 1.0 GHz, no negative slack | setup +4.8 ps, hold +8.7 ps: pass | partition sign-off |
| core clock, top, both modes | 1.0 GHz, no negative slack | setup -7.3 ps at SS (2 endpoints), +126.7 at TT, +189.4 at FF; hold +8.1 ps at FF; shift setup +569 ps: miss | top sign-off, `4c2d0f9` |
| flat timing across the hierarchy | no negative slack | setup -9.8 ps SS (-60.9 ps in all); hold and boundary paths meet: miss | `make flat-timing`, `4c2d0f9` |
| long-field rate | at least 62.7 bytes a cycle | 64.0 | bench `test=workload` |
| short rows | one row a cycle | 1.000 | bench `test=workload` |
| static IR drop, partition | at most 1% (3% shared) | 0.92% | partition sign-off |
| static IR drop, top | at most 2% | 1.57%, each partition loaded at 42.38 mW; default sources | top sign-off, `4c2d0f9` |
| DRC and LVS, partition | no error beyond a stock block's | 0 router markers, DRC and LVS pass | partition sign-off |
| DRC and LVS, top | no error beyond a stock block's | 0 router markers, DRC and LVS pass | top sign-off, `4c2d0f9` |
| port-register skew | 5% of the period | partition 17.1 ps SS; top 62.2 ps SS at the reset synchronizer (own check 72.4 ps): miss | sign-off clocks, `make own-checks`, `4c2d0f9` |
| slew | Liberty's limit; clock pins 60 ps at TT | data: none over at either level; clock: top 96.4 ps at TT on 31 pins: miss | sign-off electrical and clocks, `4c2d0f9` |
| SLVT share | at most 25% of cells | 0 of 211,219 cells | `make own-checks`, `4c2d0f9` |
| channels between partitions | at most 10 um | 9.984 and 9.960 um | `make own-checks`, `4c2d0f9` |
| outline | about 2:1, long side east-west | 387.9 x 192.2 um die (2.02:1), 74,577 um2 | top sign-off, `4c2d0f9` |
| utilization | 50% at the start | partition 54.1% routed; top's own cells 24.3% of the free core | `make own-checks`, `4c2d0f9` |
| idle standard-cell power | at most 15% of full load | 5.7%: 6.11 mW idle against 106.65 mW busy, gate level with SPEF | `make idle-power`, `4c2d0f9` |
| power | none set | partition 42.4 mW, top 252.1 mW with its partitions | sign-off power, `4c2d0f9` |
| size | about 109,000 placed cells | 211,219 (4 x 45,754 + 28,203) | `make own-checks`, `4c2d0f9` |
| RTL coverage | 90% of lines and branches | 98.5% lines, 97.3% branches | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition pass; top 26 of 30 and 17 of 20: pass | sign-off mutants, `4c2d0f9` |
| scan shift | every chain flushes | 4 partition chains and 21 top chains pass | `make own-checks`, `4c2d0f9` |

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

- The top is not signed off. Its sign-off run at `4c2d0f9` leaves setup of
  -7.3 ps at SS on two of link port 3's data registers, behind the
  dispatcher's bank phase select (fanout 81), which the ECO can only size.
  The next step is a clone of the select's driver before global route.
- Port-register skew fails on the core reset synchronizer's second stage,
  62 ps before the mean at SS: it hangs on the ungated registers' branch,
  whose root taps the delay chain two stages early to bring those
  registers near the gated ones.
- Clock slew is 96 ps at TT against 60 on 31 clock pins of the ungated
  registers' tree, whose leaves the builder leaves without sink clusters;
  `cts_after.tcl` splits the longest, and the rest remain.
- The strip revision of the outline (DR-12) is not built.
- Sign-off reads the top's ECO round (`make rhe_top-eco`,
  `eco/rhe_top_eco.tcl`), which sizes cells, buffers bare input ports,
  repairs slew and adds hold cells on the routed database and routes the
  changed nets again.
- The top's floorplan, placement and tree ran at 4 threads, its global and
  detailed route at 12 and its final stage and ECO round at 14 (`make
  NUM_CORES=...`). A rebuild at another thread count can differ in detail.
- `HASH_LANES` is 4. Two lanes would have come nearest the plan's estimate of
  24,000 cells a partition (33,750 against 42,623), but would halve the rate
  on long fields; the reasons are in `runs/trial_synthesis.rst`.
- The design is larger than the plan's estimate: 45,754 placed cells a
  partition and 25,839 in the top, so the die grew to 388 x 192 um.
- The partitions' grid has M5 straps and an M4 ring, not M4 straps, which
  would cut the followpins' via stacks to M5.
- The top's IR analysis takes signoff's default sources (the top straps'
  pins), not bump positions, which shows less drop than bumps would; the
  requirements name no bump plan.
- `make signoff` runs the sign-off command on both levels and the own
  checks, and rebuilds every level first; the SDCs source the installed
  `/opt/signoff/sdc.tcl`.
