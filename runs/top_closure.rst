Top, closure
============

The sign-off run at ``4c2d0f9`` left the top with three misses: setup of
-7.3 ps at SS on link port 3's data registers, port-register skew of 62.2 ps
on the core reset synchronizer, and clock slew of up to 96.4 ps at TT on 31
clock pins. This record covers their causes, the three rebuilds of the top
from synthesis or from the tree that followed, and the grid change for the
chip-grid IR analysis. Each rebuild ran at the Makefile's pinned thread
counts (4 up to the tree, 8 from routing on).

Link ports
----------

The select of each link port's 128-bit landing mux came from the
dispatcher's bank phase, ``phase + link - 1``, through an XOR and a BUFx6f
with a fanout of 81, from the dispatcher to link port 3's registers at the
far end of the column. Sizing in the ECO could not hold it. Each link port
now selects by its own ``land_word`` register, which holds ``slot_bank - 1``
outside reset (``rtl/rhe_link_port.sv``, ``b777252``). The bench and both
equivalence checks pass on the new RTL. From the first rebuild on, no link
port path is among the worst at any stage.

Clock tree
----------

``flow/rhe_top/cts_after.tcl`` was rebuilt around the tree's own arrivals:

* Register leaves. The ungated registers' branch ended in 16 leaf buffers
  without sink clusters, and some leaf nets spanned 100 to 150 um. Every
  register below the branch root is now taken off its leaf and the registers
  of each leaf net are cut in halves along the longer side until a cluster
  holds at most 12 registers within 30 um, each with a BUFx6f at its centre.
  The two stages of a synchronizer stay on one cluster.
* Register branch. The branch root taps the delay chain where the ungated
  registers' mean comes closest to the gated registers' mean (one or two
  stages early), measured, where it was fixed at two.
* Port-register balance. A branch whose port registers arrive more than
  30 ps before the port registers' mean gets BUFx2 stages ahead of it. The
  reset synchronizer's cluster took six; at a bar of 15 ps it took seven,
  and its reset to the slice's enables and to ``ingress_tready`` missed by
  17 and 23 ps after the tree.
* Scan reorder (``flow/scripts/scan_reorder.tcl``). Chains are stitched
  again by clock subtree once the tree stands.
* Slice gates (``cts_before.tcl``). The two slice load gates move beside the
  OAI21 that drives their enables before the tree is built.

Hold cells on scan links, from tree trials on one placement at 4 threads
(``hold*`` instances in the database after the tree's repair):

==================================  ======  =======
                                    before  reorder
==================================  ======  =======
hold buffers after the tree         4,416   2,804
of which on scan links              2,359   87
on scan links in the south strip    1,076   38
scan links within one leaf net      1,162   3,764
chain wire, clk_core                8.7 mm  23.0 mm
==================================  ======  =======

Power grid
----------

Fed only at the joins of an assumed chip grid of M8 straps at 20 um, the
top's M7 straps at 10.8 um read 2.49% on VDD against the top's 2% share,
worst at the partition copies and the ingress SRAMs (drop along M7 between
the joins, and along M6 to the SRAMs' M5 straps). M7 now runs at the M6
pitch of 5.4 um. M7 carried 1.4% of the signal demand at global route.

Runs
----

Figures in ps at SS from each sign-off run unless marked; hold is the
worst over both modes and corners. Cells count the top's own.

================================  ======  ======  ======  ========  =======================
run                               setup   TNS     hold    markers   open in sign-off
================================  ======  ======  ======  ========  =======================
``4c2d0f9``, ECO round            -7.3    -12.1   +8.1    0         slack, port skew, slew
first rebuild ``b777252``, GR     -13.1   --      +5.0    --        --
first rebuild, routed             +1.3    0       -33.8   1         --
first rebuild, ECO round          -10.1   -15.3   +9.0    1         slack, routing
third rebuild ``276465f``, GR     -4.9    -7.7    +5.0    --        --
third rebuild, routed             -16.0   -18.9   -39.7   0         --
third rebuild, ECO ``e6e100f``    -30.6   -87.3   +8.2    0         slack, port skew, slew
third rebuild, ECO ``a474fc3``    -21.2   -61.9   +7.1    0         slack, port skew, slew
================================  ======  ======  ======  ========  =======================

The second rebuild (the first with the scan reorder) was stopped after its
tree, once the third carried the same change with the others. GR is the
flow's global route with its repair, at 20 ps of setup margin; routed is the
flow's detailed route, read by the ECO round before it edits.

* First rebuild. The link-port class is gone. Port-register skew and clock
  slew pass. One M2 spacing marker between a link port 0 net and partition
  0's west edge survived both the flow's route and the ECO's own route, and
  setup missed by 10.1 ps on the second slice load gate's enable
  (``ingress_tvalid`` through an OAI21x1 and a long wire).
* Third rebuild. With the slice gates beside their drivers the gate paths
  read -4.9 ps at global route. The ECO round's incremental route stopped
  twice on DRT-1231 at a frame array register's SE pin, so the round now
  routes every net again. That full route moved the wires under the timing
  that the round had repaired against: the worst path is now an ingress data
  input (``ingress_tdata[44]``) behind the flow's two HB4 cells and three of
  the round's HB1 cells, at -30.6 ps, with the slice gates' enables at -18.8
  and -11.0 ps, and one pin (``place4417/Y``) slews to 373 ps against 320.
  The round of ``a474fc3`` sizes for 30 ps of setup, keeps 50 ps of setup
  behind each hold cell and repairs slew at a 30% margin; on the same routed
  database it reads -21.2 ps (the same input, the gates' enables at -17.0 and
  -8.0 ps) and one pin (``wire8291/A``) at 329 ps.
* Port-register skew fails on ``u_request_sync/data_out[0]``, 77.4 ps
  before the mean at SS. After the scan reorder it ends chain 19, so the
  scan_out[19] budget makes it a port register, while the port-register
  balance in the tree script looks only at the ingress and result ports.

Hold cells, counted in the ECO'd databases (``hold*`` from the flow's
repairs, ``eco_hold_*`` from the ECO round):

==============================  ==========  =========  =====
database                        flow        ECO round  total
==============================  ==========  =========  =====
first rebuild, no reorder       3,787       1,378      5,165
third rebuild, scan reorder     1,224       2,064      3,288
==============================  ==========  =========  =====

Own checks on the third rebuild's database after the round of ``a474fc3``:
SLVT 0 of 210,571 cells, channels 9.984 and 9.960 um, utilization (partition
54.1%, top's own cells 23.7% of the free core) and scan shift through all 25
chains pass. Port skew fails as above (89.1 ps at SS by the own check, and
link port 1's ``skid_data[72]``, which starts chain 19, at 50.5 ps). Flat
timing reads -42.0 ps of setup at SS and -3.4 ps of hold at FF on partition
3's ``hash_data`` into the merge's ``slot_hash``, a boundary path whose hold
the top judges from the partition's timing model.

Idle power on the same database passes at 5.8% (6.18 mW idle against
106.82 mW busy). The full sign-off run ends SIGNOFF OPEN: 25 checks pass, and
slack, clocks and electrical hold only the items above (levels is open on the
partition's IR row). Not run: the strip revision past its floorplan, and a
full clean make signoff after the rebuild.

Fourth rebuild: the port reference
----------------------------------

The ECO round of ``a474fc3`` read ``ingress_tdata[44]`` at +10.4 ps, and
sign-off read -21.2 ps on the same database. Both load the same SDC, which
takes its port budgets from ``at_mean_arrival``: the register whose clock
arrival is nearest the mean when the SDC is read. Sign-off reads the SPEF
first. The tree hook, its repair and the ECO round read the SDC first, so the
register was chosen on arrivals without wires::

    means slow 642.4 ps, fast 389.0 ps
    chosen  u_ingress/u_dispatcher/g_link[0].u_link_port/link_data[19]  slow 611.1 ps, fast 364.6 ps
    nearest u_ingress/u_frame_array/g_entry[108].entry_link[6]          slow 642.4 ps, fast 387.6 ps

Every input therefore looked 31 ps better for setup than at sign-off, and
24 ps worse for hold, which the round paid for with hold cells. With the
sign-off run's libraries and SPEF loaded ahead of the SDC, a plain sta
session gives -21.18 ps on that path, as sign-off does. From ``47a234e``
the tree hook (``cts_after.tcl``), its repair (``cts_repair.tcl``) and the
ECO round load parasitics before the SDC. Flat timing does the same.

The same commit runs the scan reorder ahead of the port-register balance and
gives the balance the core domain's scan ports, so the register that ends
chain 19 is balanced with the rest (10 BUFx2 stages in all, one of them at
link port 1's skid gate). The ECO round keeps 20 ps of hold on paths
launched in a partition, for the 10.5 ps by which flat timing read the merge's
``slot_hash`` below the partition's timing view.

The top was rebuilt from its tree at the pinned thread counts. Its global
route read -5.8 ps (TNS -9.4 ps), all on the slice gates' enables, and the
flow's route ended with 0 markers.

================================  ======  ======  ======  ========  =========================
run                               setup   TNS     hold    markers   open in sign-off
================================  ======  ======  ======  ========  =========================
third rebuild, ECO ``a474fc3``    -21.2   -61.9   +7.1    0         slack, port skew, slew
fourth rebuild, GR                -5.8    -9.4    --      --        --
fourth rebuild, routed            -15.5   -33.7   -33.8   0         --
fourth rebuild, ECO ``47a234e``   -2.8    -2.8    +6.9    0         slack (one endpoint)
================================  ======  ======  ======  ========  =========================

Sign-off of the fourth rebuild ends SIGNOFF OPEN with 27 checks passed.
Port-register skew (40.2 ps at SS) and slew pass, and their rows are gone.
Slack holds one endpoint, the first slice load gate's enable at -2.8 ps at
SS, and levels stays open on the partition's IR row. TT and FF setup, shift
and all hold pass (+6.9 ps at FF). IR reads 1.85% on VDD and 1.52% on VSS,
and DRC and LVS pass.
Hold cells fell from 3,288 to 1,720 (1,209 from the flow, 511 from the
round). Own checks pass: port skew 37.9 ps at SS and 30.1 ps at FF against
50, SLVT 0 of 209,025 cells, channels, utilization and scan shift through all
25 chains. Flat timing reads -1.4 ps of setup at SS on the same gate and
passes hold at both corners (+2.9 ps at FF).

The slice gates stay open. cts_before.tcl places each gate beside the
OAI21 or AO21 that drives its enable (the OAI21 has no size above x1), but
the tree builder moves a clock gate to the middle of its 577 registers,
57 um up the west edge, as the databases before and after the tree show::

    3_place: g_slot[1] gate (20.466, 40.230)  driver _3717_ (20.358, 40.500)
    4_1_cts: g_slot[1] gate (11.934, 88.830)  driver _3717_ (20.358, 40.500)

The enable then slews to 140 ps under that wire. The round's BUFx6f at the
driver does not recover it (-7.0 ps before it, -2.8 ps after the route).

A trial round outside the committed flow moved each gate back beside its
driver (legalized before any cell was locked) in place of the BUFx6f, on the
same routed database at 4 threads. Read by sta with the round's SPEF loaded
ahead of the SDC, setup met everywhere (+17.1 ps at SS, the slice gates no
longer among the worst), but hold at FF missed by 6.9 ps on
``g_slot[1]`` data registers behind ``ingress_tdata``: the gated clock now
runs the 57 um to the tree, and the round judged hold on the moved gate's
old wires. The next step is to return the gates beside their drivers in
``cts_after.tcl``, ahead of the tree's repair, so that hold repair sees the
wire where it is.


Fifth round: the first slice gate's enable
------------------------------------------

At ``47a234e`` sign-off left one endpoint, ``ingress_tvalid`` to the first
slice load gate's ENA, at -2.8 ps at SS::

    ingress_tvalid (in)                          1.2448
    input1153/Y (BUFx12f)                        1.2668
    u_ingress/u_slice/rebuffer4956/Y (BUFx2)     1.2880
    u_ingress/u_slice/_3672_/Y (AND3x4)          1.3156
    u_ingress/u_slice/_3715_/Y (AO21x2)          1.3412
    u_ingress/u_slice/eco_enable_8206/Y (BUFx6f) 1.3659
    ...g_slot[0].u_load_gate/u_icg/ENA           1.3779   required 1.3751

The input is referred to the slice registers' clock (0.685 ns), and the gate's
own clock arrives 228 ps earlier (0.457 ns), so the enable has about 140 ps.
The BUFx2 was left by the tree's repair. It isolates nothing, since the port
buffer is a BUFx12f with two loads, and it costs 21 ps.

Two fixes were tried:

* Gates moved back beside their enables' drivers in ``cts_after.tcl``,
  ahead of the tree's repair (not adopted). The gate's clock input and its
  output then both ran the 57 um to the tree that the builder had placed for
  the old position. The slice registers' clocks spread, the port-register
  balance needed 17 delay stages instead of 10, and after the tree's repair
  setup read -55.8 ps on ``ingress_tkeep[31]`` into a slice register, behind
  four hold buffers. The run was stopped before routing.
* The ECO round removes every buffer other than a port buffer on the
  enables' worst paths before it buffers an enable (adopted). It found one,
  ``rebuffer4956``. The first gate then read +14.3 ps by the round's
  estimate and needed no BUFx6f, and the second gate kept its BUFx6f. The
  round's route ended with 0 markers, and its own extraction read +12.2 ps
  of setup and +7.3 ps of hold.

================================  ======  ======  ======  ========  ==============
run                               setup   TNS     hold    markers   open
================================  ======  ======  ======  ========  ==============
fourth rebuild, ECO ``47a234e``   -2.8    -2.8    +6.9    0         slack, levels
fifth round, ECO                  +12.2   0       +7.3    0         levels
================================  ======  ======  ======  ========  ==============

Sign-off of the fifth round ends SIGNOFF OPEN with 28 checks passed. Only
levels stays open, on the partition's IR row. Setup is +12.2 ps at SS
(``slot_valid[0]`` to a free-list register), +122.1 ps at TT and +180.0 ps at
FF, and the slice gates' enables are no longer among the SS worst. Hold is
+17.6 ps at SS, +13.1 ps at TT and +7.3 ps at FF. Shift passes (setup
+545.5 ps at SS). Port-register skew is 41.2 ps at SS, 25.6 ps at TT and
21.3 ps at FF against 50, clock slew 48.8 ps at TT, data slew 290 ps. IR
reads 1.85% on VDD and 1.52% on VSS. DRC, LVS, routing and equivalence pass.
Hold cells stay at 1,720 (1,209 from the flow, 511 from the round).

Flat timing passes: setup +12.2 ps at SS, hold +17.6 ps at SS and +0.4 ps at
FF, and the boundary paths' worst hold is +3.4 ps at FF (a partition's
``hash_data`` into the merge). The own checks pass on the same database.
The own port-skew check reads 39.4 ps at SS, SLVT is 0 of 209,023 cells,
and the channels, utilization, scan shift and the partition's IR stand-in
are as before.
