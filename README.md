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

![Top level after its ECO round of 244b364: M6 and M7 over the partitions](runs/images/rhe_top_route.png)

![South-strip revision after the last ECO on its sixth run (c62ffa9): the frame array in the west half of the narrowed strip, as in the first outline](runs/images/rhe_top_strip_route.png)

The design is **not signed off**. The partition's sign-off run on this RTL
ends SIGNOFF OPEN with one item open, its static IR drop against the chip
grid (1.42% against 1%). That item is a `tool:` row: the command loads each
SRAM at its Liberty power plus 2 mW. The own check `scripts/partition_ir.tcl`
stands in for it with each SRAM at 2 mW and reads 0.667%. The top's sign-off
run at `244b364` passes every check of its own (setup +12.2 ps at SS, hold
+7.3 ps at FF), and its levels check stays open only on the partition's row.
The south-strip revision is its sixth run (`runs/strip_sixth.rst`,
`6fa84e7`) with a last ECO on the routed database (`runs/strip_last_eco.rst`,
`c62ffa9`). Its full sign-off run passes every check of its own (setup
+9.0 ps at SS, hold +6.0 ps at FF, IR drop 1.86% VDD, pins, logic, DRC and
LVS and equivalence with the RTL), and, as for the first outline, its levels
check stays open only on the partition's row. So neither outline is signed
off, and the one open item of both is the partition's `tool:` row.

**Netlist freeze.** The synthesized netlists of both levels and the
partition's database are frozen at commit `a474fc3`. The top's netlist is
synthesized from the RTL of `b777252` (the link ports' landing select, for
the setup miss of the sign-off run at `4c2d0f9`), and the partition's
database is the ECO'd one rebuilt at `773bd25`. Neither has changed since.
The top's layout was rebuilt from its tree at `47a234e` on that netlist, its
ECO round changed at `244b364`, and the strip revision starts from that
layout. The ECO script gained options for the revision at `9952692` and
`4ca347c`; without them the top's round rebuilt its database, DEF and
netlist byte for byte. The RTL changed last at
`b777252`.

## Targets and results

Figures of the partition come from its full sign-off run on this RTL, on the
ECO'd database rebuilt at commit `773bd25` (`runs/partition_eco.rst`).
Figures of the top come from its fourth rebuild (from the clock tree on,
flow scripts of `47a234e`) with the ECO round of `244b364`, judged by the
full sign-off run and the own checks on that database
(`runs/top_closure.rst`). Both levels were rebuilt from an empty build
folder at `ecbcfcc` with the same figures (`runs/clean_rebuild.rst`). The
SRAM models are typical-only,
so every figure that rests on an SRAM arc is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, SS/TT/FF, both modes | 1.0 GHz, no negative slack | setup +4.8 ps, hold +8.7 ps: pass | partition sign-off |
| core clock, top, both modes | 1.0 GHz, no negative slack | setup +12.2 ps at SS, +122.1 ps at TT, +180.0 ps at FF; shift +545.5 ps; hold +17.6 ps at SS, +7.3 ps at FF: pass | top sign-off, `244b364` |
| flat timing across the hierarchy | no negative slack | setup +12.2 ps at SS; hold +17.6 ps at SS, +3.4 ps at FF: pass | `make flat-timing` on the database of `244b364`, flat script of `69b77fa` |
| long-field rate | at least 62.7 bytes a cycle | 64.0 | bench `test=workload` |
| short rows | one row a cycle | 1.000 | bench `test=workload` |
| static IR drop, partition | at most 1% (3% shared) | 0.667% VDD, 0.591% VSS with each SRAM at 2 mW (own check); sign-off reads 1.42% with SRAMs at Liberty + 2 mW: open (`tool:`) | `make own-checks`, partition sign-off |
| static IR drop, top | at most 2% | 1.85% VDD, 1.52% VSS, fed at an assumed M8 chip grid at 20 um | top sign-off, `244b364` |
| DRC and LVS, partition | no error beyond a stock block's | 0 router markers, DRC and LVS pass | partition sign-off |
| DRC and LVS, top | no error beyond a stock block's | 0 router markers, DRC and LVS pass | top sign-off, `244b364` |
| port-register skew | 5% of the period | partition 17.1 ps; top 41.2 ps at SS and 21.3 ps at FF (sign-off), 39.4 ps and 29.5 ps (own check) | sign-off clocks, `make own-checks` |
| slew | Liberty's limit; clock pins 60 ps at TT | pass at both levels | sign-off electrical and clocks |
| SLVT share | at most 25% of cells | 0 of 209,023 cells | `make own-checks`, `244b364` |
| channels between partitions | at most 10 um | 9.984 and 9.960 um | `make own-checks` |
| outline | about 2:1, long side east-west; die at most 75,000 um2 | 387.9 x 192.2 um (2.02:1), 74,577 um2 | top sign-off |
| utilization | 50% at the start | partition 54.1% routed; top's own cells 23.1% of the free core | `make own-checks` |
| idle standard-cell power | at most 15% of full load | 5.8%: 6.20 mW idle against 106.59 mW busy, gate level with SPEF | `make idle-power`, `244b364` |
| power | none set | partition 42.4 mW, top 252.1 mW with its partitions | sign-off power |
| hold cells in the top | (no target) | 1,720 (1,209 from the flow, 511 from the ECO round), from 3,288 at `a474fc3` and 5,165 before the scan reorder (`244b364`) | `runs/top_closure.rst` |
| RTL coverage | 90% of lines and branches | pass at both levels | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition pass; top 26 of 30 and 19 of 20 | sign-off mutants |
| scan shift | every chain flushes | 4 partition chains and 21 top chains pass | `make own-checks` |
| strip revision | signed off with the same limits | SIGNOFF OPEN, not signed off: every check of its own passes (setup +9.0 ps at SS, +113.6 ps at TT, +174.4 ps at FF; hold +6.0 ps at FF; worst data slew 310 ps; clock slew 56.1 ps at TT; port skew 40.7 ps at SS, own check 49.9 ps; IR 1.86% VDD and 1.51% VSS; DRC and LVS; frozen logic and pins); levels open on the partition's row; flat timing setup +6.7 ps at SS, hold +6.0 ps at FF; die 72,272 um2; 252.7 mW; idle 5.9% (6.35 against 107.23 mW) | strip sign-off and `make rhe_top_strip-signoff`, last ECO, `c62ffa9` |
| strip revision pins | kept edges identical, south pins in order | pass (134 south pins 5.940 um higher, 873 kept pins unchanged) | `make strip-pins`, `c62ffa9` |
| equivalence with the RTL | both top netlists | pass: the `rtl` check of each revision's sign-off run proves every output, register, clock, reset and macro input of its final netlist equal to the RTL, and `equiv` proves the same against the frozen synthesized netlist | top and strip sign-off |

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

## Release 1.0

Tag `v1.0` marks the commit that records this section. The design is **not
signed off** at that tag, and the tag is a release with its misses listed,
after five runs of the strip revision, each with its causes found and its
fixes stated in its record (`runs/strip_first.rst` to
`runs/strip_fifth.rst`). At the tag:

- The partition ends SIGNOFF OPEN on one `tool:` row (its static drop, see
  below); the first outline ends SIGNOFF OPEN only on its levels check,
  which reads the partition's verdict; the strip revision ends SIGNOFF OPEN
  on setup (-58.5 ps), hold (-5.5 ps), data slew (15 pins) and levels.
- `signoff run --release` on each configuration, which allows nothing open:
  the partition ends SIGNOFF FAIL on its ir item (28 passed), the first
  outline SIGNOFF FAIL on levels (29 passed), and the strip revision
  SIGNOFF FAIL on slack, electrical and levels (29 passed).
- Hand-off views of all three levels build with `make handoff`.
- `make signoff` as one command from a clean checkout has not been run to
  its end (a later start on a new machine is in `runs/clean_rebuild.rst`): its parts were run one at a time (`runs/clean_rebuild.rst` for
  the partition and the first outline; the strip revision's stages, own
  checks and sign-off as recorded in `runs/strip_fifth.rst`).
- After the tag, the strip revision's sixth run (`6fa84e7`) replaced the
  fifth as its database, and a last ECO on it (`c62ffa9`) closed every
  check of its own, with the figures in the table above; the release runs
  were not repeated on it.

## Open items and deviations

- The top's first slice gate's enable closed in the ECO round of `244b364`,
  which removes a buffer that the tree's repair had left on its path. A move
  of the slice gates in the tree hook was tried first and not adopted
  (`runs/top_closure.rst`).
- The partition's static drop against the chip grid reads 1.42% against its
  1% share in the sign-off command, which adds `power.macro_mw` to each
  SRAM's Liberty power, so the locked 2 mW loads the staging SRAMs at
  7.55 mW and the descriptor SRAM at 4.82 mW, not at the requirements' 2 mW.
  This stands as a `tool:` row. The own check `scripts/partition_ir.tcl`
  (`make own-checks`) stands in: each SRAM at exactly 2 mW, the standard
  cells at the partition sign-off workload's activity, the same feed points.
  It reads 0.667% on VDD and 0.591% on VSS, and fails at 11.4% when the
  SRAMs are set to 40 mW.
- The chip grid is an assumption (M8 at 20 um for each net, stated in the
  integration notes), as the requirements give no bump plan.
- The strip revision (`rhe_top_strip`) has its flow, configuration, pin check
  and design review. Its first run placed the frame array in the channel
  crossing (`runs/strip_first.rst`). The second keeps the top's cells at
  their frozen places, presses the strip's cells into its 23 remaining rows
  and spreads them along the edge to 40% fill (`runs/strip_second.rst`), and
  its detailed route stalled in the strip. The third holds back half of M2
  and M4 in the strip at global route and routes with no marker
  (`runs/strip_third.rst`). The fourth aligns the slice gates' clocks in
  its own tree hook, and its ECO round takes eight hold rounds and routes
  every net globally again (`runs/strip_fourth.rst`). Its sign-off run
  fails on setup, hold, clock and data slew and VDD drop, all on or beside
  the frame array, whose cells are spread along the narrowed strip
  (`runs/strip_fourth.rst`). The fifth run (`runs/strip_fifth.rst`) keeps
  the first outline's M6 strap lattice, which the top's grid script had
  moved by 0.54 um over every partition (VDD drop 2.075% there, 1.86% with
  the lattice kept), presses the strip's cells at 50% centred on their
  frozen places (frame array median x 99 um against 161 um), and cuts the
  array's wide gated clock leaves. IR, clock slew and the own port-skew
  check now pass. Setup (-58.5 ps), hold (-5.5 ps) and data slew (15 pins)
  still miss, now in the west column: the revision removes every buffer of
  the frozen top, and the repair strung the slice's select to the ingress
  SRAMs through a chain of six BUFx24, and the ECO round's hold cells and
  full reroute took setup from -37.8 ps at the final stage to -58.5 ps. The
  sixth run (`runs/strip_sixth.rst`, `6fa84e7`) keeps the frozen top's port
  buffers and its data buffers outside the strip: setup at placement
  -25.4 ps against -402.2 ps, and at sign-off -48.4 ps (31 endpoints)
  against -58.5 ps, now on the frame array's lookup into the link ports,
  behind the ECO round's load-splitting buffers; hold -1.9 ps. Data slew
  (link port 1's skid inputs, 622 ps), one clock pin (61.1 ps) and one port
  register's skew (54.4 ps) miss. Two trials of a last ECO on the routed
  database, which routed only the changed nets, fixed the slew and hold but
  lost setup (-63.4 and -69.2 ps); they were not kept. The last ECO that
  was kept (`runs/strip_last_eco.rst`, `c62ffa9`) takes each item where it
  lies: later capture clocks where the capturing registers' own paths have
  room, one port-balance stage off the core reset synchronizer's clock,
  repeaters along the channel that the skid nets take, and two frame array
  entries' leaf buffers removed or sized. Its sign-off run passes every
  check of its own.
- Four of the top's mutants survive the bench (26 of 30 in the whole draw):
  the phase counter's reset value (the bank rotation shifts, results keep
  their order and hashes), two busy terms of partition 1's hash unit (idle
  power only, caught by the four-state bench's idle-gate check), and an
  ingress SRAM's read enable stuck at 1 (extra reads that no output uses).
  Survivor 103, a spare result gate's enable, changes busy power only.
- Every stage runs at a thread count fixed in the Makefile (the partition at
  10 threads, the top at 4 up to its tree and 8 from routing on). From an
  empty build folder at `ecbcfcc`, the targets that `make signoff` runs for
  the two levels gave every figure of this README exactly again
  (`runs/clean_rebuild.rst`). They were started one at a time, and the
  target's last part, the strip revision's sign-off, has not completed, so
  `make signoff` as one command has not passed. On a new machine, started as
  one command from a clean checkout of `d806859`, it rebuilt the partition
  with the same figures (its sign-off run and own checks read them again)
  and the top's route with the same markers, but runs about 1.8 times
  slower there and did not end within the session
  (`runs/clean_rebuild.rst`).
- `HASH_LANES` is 4. Two lanes would have come nearest the plan's estimate of
  24,000 cells a partition (33,750 against 42,623), but would halve the rate
  on long fields; the reasons are in `runs/trial_synthesis.rst`.
- The design is larger than the plan's estimate: 45,754 placed cells a
  partition and 26,009 in the top, so the die grew to 388 x 192 um.
- The partitions' grid has M5 straps and an M4 ring, not M4 straps, which
  would cut the followpins' via stacks to M5.
- `make signoff` runs the sign-off command on both levels and the strip
  revision, the own checks and the revision's own checks, and rebuilds every
  level first; the SDCs source the installed `/opt/signoff/sdc.tcl`, and the
  hand-off SDCs (`make handoff`) are written out so that they do not.
- The hand-off views of the partition and of the first outline
  (`make handoff-rhe_partition handoff-rhe_top`, from the databases of
  `773bd25` and `244b364`) are built: GDS, LEF, Liberty and SPEF at SS, TT
  and FF, the netlist and an SDC for each mode. Each SDC, read back with
  only the views, gives the writing session's worst slack at every corner.
  The strip revision's views (`make handoff-rhe_top_strip`) are built from
  its last ECO's database (`c62ffa9`), and its SDCs read back with the
  writing session's slack at every corner (func: setup +6.6 ps at SS, hold
  +6.0 ps at FF; shift hold at FF +9.3 ps against +6.0 ps in the sign-off
  run). The hand-off SDC is written with all three corners loaded and
  sign-off reads one corner a session; whether that accounts for the small
  differences was not checked.
