Strip revision, fifth run: centred press, kept grid lattice, split leaves
=========================================================================

The fourth run (``strip_fourth.rst``) routed and passed its ECO round, but
its sign-off failed on setup, hold, clock and data slew and VDD drop. This
run changes the floorplan script, the strip's tree hook and its press
density, and keeps the route and ECO settings of the fourth run. It ran
with ``make rhe_top_strip-eco`` from the frozen top's database, in a build
folder of its own, at the Makefile's thread counts; its stage keys match the
files of ``97be8a7``, and the database was then moved into the build folder
that the sign-off reads (``make rhe_top_strip-eco`` there reports every
stage up to date).

Causes found in the fourth run's database
-----------------------------------------

* VDD drop (2.075% at partition 0, against 1.85% in the first outline at the
  same point). The top's grid script counts strap offsets from the core's
  edge, and the edge rose by 5.94 um, no multiple of the M6 pitch (5.4 um).
  Every M6 strap lay 0.54 um higher over every partition, as a count of the
  M5 to M6 joins by odb script showed (the same 465 VDD and 480 VSS joins
  on each partition, all moved by 0.54 um). The feed points did not cause
  it: with the chip grid's southern VDD strap added back (710 points instead
  of 639, see below), the same database still read 2.075%.
* Clock slew (116.9 ps at TT): an entry of the frame array has two leaf
  BUFx6f behind its gate, and one leaf net spanned 144 um (x 80 to 224 um)
  in the revision against 67 um in the first outline.
* Setup: the frame array's median lay at x 161 um against 93 um in the first
  outline. The press spread the strip's cells over the whole edge by
  cumulative area, so the array moved away from the dispatcher and link
  ports in the west channel, which read it.

Fixes
-----

* ``eco/rhe_top_strip.tcl``, grid: each horizontal strap's offset is taken
  back by the strip's height, modulo its pitch (M6: 0.513 um becomes
  5.373 um), so the grid keeps the first outline's lattice as rows and
  tracks do. Tried first on a copy of the fourth run's database whose grid
  was built again so: a sign-off ``ir`` run read 1.861% on VDD and 1.507%
  on VSS, against 2.075% and 1.817%.
* ``eco/rhe_top_strip.tcl``, press: the strip's cells keep their order and
  take a length of edge in proportion to their area; runs of cells that
  would overlap are merged and centred on their frozen places (a one-row
  legalization in the manner of Abacus). ``STRIP_PRESS_DENSITY`` goes from
  0.40 to 0.50. Floorplan trials, frame array cells in the strip, 10th
  percentile, median and 90th percentile of x (um):

  ===============================  ======  ======  ======
  floorplan                        x10     median  x90
  ===============================  ======  ======  ======
  fourth run (whole edge, 0.40)    69.9    160.9   261.3
  centred, 0.40                    49.7    123.3   205.6
  centred, 0.50 (adopted)          40.0    98.9    164.7
  centred, 0.55                    39.4    92.9    152.8
  ===============================  ======  ======  ======

  After placement the array lies at x 41 to 164 um (median 99 um), and the
  strip's 10 um bins hold 48 to 60% of their rows.
* ``flow/rhe_top_strip/cts_repair.tcl``: a gated branch's leaf net whose
  registers span more than 60 um (half perimeter) is cut into parts of at
  most 60 um, each with a BUFx6f from the net above, as the top's hook does
  for the ungated registers. Tried on the fourth run's tree: 107 leaf nets,
  249 buffers. In this run: 55 leaf nets, 130 buffers.
* ``scripts/power_sources.tcl``: a feed point lies where the chip's strap
  overlaps the top's. Where a top strap ends under a chip strap, as the
  revision's M7 straps do 1.08 um above its south edge, the point moves from
  the chip strap's centre line into the overlap. The revision keeps 710 VDD
  points against 639; the first outline's and the partition's points come
  out byte for byte as committed.

Stages
------

==========================  =============  =============
stage                       fourth run     this run
==========================  =============  =============
tree, setup (estimate)      -41.4 ps       -41.2 ps
global route, setup         -4.2 ps        -22.7 ps
global route, TNS           -4.2 ps        -41.3 ps
global route, overflow      0              0
detailed route              13 iterations  21 iterations
                            (51 min)       (53 min)
final, setup (flow order)   -61.8 ps       -37.8 ps
final, setup TNS            --             -718 ps
final, hold                 -38.8 ps       -46.5 ps
==========================  =============  =============

The setup and hold figures above are the flow's own reports, which read the
SDC before the parasitics. At global route the worst path is the second
slice gate's enable (the OAI21x1 into its ENA, 128 ps of slew), the class
that the ECO round buffers; the frame array's read did not show among the
violations.

ECO round
---------

The round found one buffer on the enables' paths and buffered the second
gate's enable, which its estimate then read at -43.3 ps; sizing did not move
it. Seven hold rounds placed 968 delay cells (575 endpoints under the margin
at the first, 1 at the last) and refused none for setup. The full global
route and 23 detailed-route iterations ended with no marker. Its own
extraction read -58.5 ps of setup (TNS -1,468 ps) and -5.5 ps of hold.

Sign-off
--------

The full sign-off run of ``rhe_top_strip`` on this database::

    SIGNOFF OPEN rhe_top_strip (not signed off): 28 passed; open: slack, electrical, levels
    fail setup/func/SS: -0.058465 ns (at least 0), u_ingress/u_slice/head_slot$_SDFF_PN0_/QN
         to u_ingress/u_buffer/g_bank[3].g_half[1].u_sram/u_macro/wdata_in[49]; 81 of 10902 endpoints miss, by 1.472 ns in all
    fail hold/func/FF: -0.005492 ns (at least 0), u_ingress/u_dispatcher/g_link[0].u_link_port/skid_data[47]$_DFF_P_/QN
         to u_ingress/u_dispatcher/g_link[0].u_link_port/link_data[47]$_DFF_P_/D; 2 of 10828 endpoints miss
    fail slew/func/SS: 15 pins over; worst u_ingress/u_dispatcher/g_link[1].u_link_port/_2959_/A2 0.4273 ns (at most 0.32)
    fail rhe_partition: build/signoff/rhe_partition/report.json says OPEN (levels, the partition's tool: row)

Every fail is under a row of ``signoff/pending``, so the run ends OPEN, not
FAIL. The shift mode shows the same hold and slew items.

==========================  ========================================  ========
check                       strip revision, fifth run                 verdict
==========================  ========================================  ========
setup, SS                   -58.5 ps, TNS -1,472 ps, 81 endpoints     fail
hold, FF                    -5.5 ps, 2 endpoints in each mode         fail
clock slew, TT              57.9 ps, 0 of 4,596 pins over 60 ps       pass
data slew                   15 pins at SS (worst 427 ps), 2 at        fail
                            TT, 2 at FF, over 320 ps
static IR drop              1.86% VDD (13.0 mV), 1.51% VSS            pass
port skew                   41.5 ps SS, 32.2 ps TT, 29.2 ps FF        pass
frozen (logic, pins,        0 changes beyond the 134 south pins       pass
pin order)
equiv, rtl                  every output, register, clock,            pass
                            reset and macro input proved
DRC, LVS, routing           DRC deck, LVS and routing pass            pass
die                         72,272 um2                                --
power                       253.0 mW                                  --
==========================  ========================================  ========

Own checks (``make strip-own-checks``): SLVT, channels, utilization, the
partition's drop, scan shift and port skew pass (worst port register
49.2 ps from the mean at SS, against 50 ps). The idle ratio passes at 5.8% (6.28 mW idle against 107.5 mW busy). Flat timing fails with the sign-off misses (-58.5 ps setup at SS, -5.5 ps hold at FF). The pin comparison
(``make strip-pins``) passes: 134 south pins in the frozen order and
layers, each 5.940 um higher, and the kept edges unchanged.

Causes of the remaining misses
------------------------------

The frame array's read no longer shows among the worst paths. The misses
lie in the west column, outside the strip:

* Setup: the ingress slice's ``head_slot`` select fans out to the write data
  of all ingress SRAMs. The repair strung it along the west column through
  six BUFx24 in a chain (fanouts of 47 to 80, 78 to 128 ps each), and a
  hold cell sits in front of each SRAM pin. The revision removes every
  buffer of the frozen top and the flow buffers the whole top again, so
  these nets, which closed in the first outline, are buffered anew.
* The ECO round took setup from -37.8 ps at the final stage (flow order) to
  -58.5 ps: its 968 hold cells and its full global and detailed route of
  every net. In the fourth run the round went from -74.5 ps to -42.5 ps.
* Hold: two link port 0 skid-to-link-data endpoints at FF.
* Data slew: link port 1's skid data inputs, behind the same kind of
  chain from its ``land_bank`` select.

Next
----

Keep the frozen top's buffers, repair and hold cells outside the strip,
and remove and rebuild only those of the strip's cells, so that the west
column keeps the buffering that closed in the first outline. That was not
run.

Hand-off views
--------------

``make handoff-rhe_top_strip`` wrote the revision's GDS, database, LEF,
netlist, Liberty and SPEF at SS, TT and FF, and an SDC for each mode, from
this database. Each SDC, read back in a fresh ``sta`` with only the views,
gave the writing session's worst slack (ps):

=====  ========  ==============  ==============
mode   corner    setup           hold
=====  ========  ==============  ==============
func   SS        -58.5           +9.1
func   TT        +104.7          +1.8
func   FF        +164.1          -5.5
shift  SS        +797.5          +23.4
shift  TT        +863.2          +13.6
shift  FF        +897.4          +5.1
=====  ========  ==============  ==============

The shift mode's hold at FF reads +5.1 ps here and -5.5 ps in the sign-off
run, on the same database; the cause of the difference was not looked into.
