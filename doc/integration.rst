Integration notes
=================

The chip places two Jeddahite-RHE engines, one beside each host link. Each is
the hardened top ``rhe_top`` with its four ``rhe_partition`` instances inside.
The block ships in two outlines until the host-link controller's owner decides
on the south strip: the first outline and the strip revision, which is 5.94 um
lower and otherwise keeps its pins. Ports and registers are in the interface
document and the function in the specification.

Both outlines and the partition are signed off: ``make signoff`` at
``fbbe3a3`` ended SIGNOFF TARGET PASS. The README lists what stays open under
"Open".

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` (``HANDOFF_DIR`` moves it), from the level's ECO'd
final database. The levels are ``rhe_partition``, ``rhe_top`` (first outline)
and ``rhe_top_strip`` (strip revision). Files are named after the design, so
both outline folders hold ``rhe_top.*``.

=================================  =============  ===========================
file                               levels         contents
=================================  =============  ===========================
``<design>.gds``                   all            layout; the top's includes
                                                  the partitions' layout, and
                                                  the fake SRAMs are empty
                                                  cells
``<design>.lef``                   all            abstract with pins and
                                                  blockages
``<design>_<corner>.lib``          all            timing model at slow,
                                                  typical and fast
``<design>.v``                     all            final netlist, without
                                                  fill, tap and decap cells
``<design>_<corner>.spef``         all            extracted parasitics, one
                                                  file a corner
``<design>_<mode>_<corner>.sdc``   all            constraints of ``func`` and
                                                  ``shift`` at one corner
``../liberty/*_SEQ_*.lib``         all            the kit's sequential
                                                  libraries with the clock
                                                  gates' open arcs
                                                  unconditioned (see below)
=================================  =============  ===========================

The partition's abstract and models are those the top was built and timed
with. The chip needs them only to read the top's database hierarchically.

Parasitics are extracted by OpenRCX from the routed database with the kit's
``rcx_patterns.rules``. For ASAP7 that file holds a single model (nominal RC,
model index 0), so the slow, typical and fast SPEF come from the same rules
and are the same extraction. The corners differ only in their Liberty.
Sign-off extracts with the same rules, one set for every corner, and ORFS's
final stage and the ECO rounds write the same extraction as a single
``6_final.spef``. On both levels of the first outline the hand-off SPEF
matches the ECO round's and sign-off's line for line, apart from the header
and sign-off's hierarchy divider.

Each SDC holds one mode's constraints at one corner, and goes with that
corner's Liberty and SPEF only: ``rhe_top_func_slow.sdc`` with
``rhe_top_slow.lib`` (or the kit's SS libraries) and ``rhe_top_slow.spef``,
and so on for ``typical`` (TT) and ``fast`` (FF). The port delays count from
a reference pin, the clock pin of the register whose arrival lies nearest
the mean of its clock's registers, and that register differs from corner to
corner. An SDC written with all three corners loaded picked one register for
all of them, and the strip revision's read back differently from sign-off
(shift hold at FF +9.3 ps against +6.0 ps), so each corner now has its own
file, written by OpenROAD (``write_sdc``) in a session with
only that corner loaded, with every variable and expression resolved. A
``set_units`` line (ps, fF) heads it. The written SDC carries no comments, so
the reason for each exception stays in the project's constraint files.

The kit's clock gates (ICGx*) condition their CLK to GCLK arcs on
``(ENA) + (!ENA * SE)``. OpenSTA then passes no clock through a gate whose
enable or test enable is held at 1, so in the shift mode, with ``scan_en``
held at 1, every register behind a clock gate goes untimed. The hand-off
therefore writes copies of the kit's sequential libraries without that
condition (``scripts/icg_liberty.py``) into ``build/handoff/liberty/``, and
both the writing session and the read-back use them. The chip's timing of
this block in OpenSTA should use the same copies.

``make handoff`` reads each SDC back in a fresh ``sta`` with only the
netlist, that corner's Liberty and its SPEF. The read fails on any message,
and the worst setup and hold slack must equal the level's sign-off run
(``report.json``) for that mode and corner within 0.5 ps. With the kit's
libraries as shipped, the partition's shift SDC at SS read back setup
+5,555.7 ps and hold +55.9 ps against +5,177.0 ps and +35.8 ps at sign-off,
and the target failed.

Each outline's final database is its ECO round followed by a last ECO of
its own (``build/rhe_top/eco`` and ``build/rhe_top_strip/eco``). Both have
a full sign-off run in which every check passes (see the README), and their
views are written by the same target from those databases.

Outlines and pins
-----------------

The first outline's die is 387.936 x 192.24 um with its origin at (0, 0).
Signals route up to M7. No pin stands on the north edge, and no west, east or
north pin stands in the south 5.94 um.

=====  =====  ============================================  ===================
edge   layer  ports                                         position (um)
=====  =====  ============================================  ===================
west   M4     ``ingress_*`` (579 pins)                      y 5.96 to 185.20
east   M4     ``result_*`` (294 pins)                       y 102.16 to 130.28
south  M5     ``ahb_*`` and ``clk_fabric``                  x 213.4 to 349.1
south  M5     ``clk_core``, ``scan_en``, ``test_mode``      x 174.6 to 174.8
south  M5     ``rst_core_n``                                x 213.1
south  M5     ``scan_in[0:15]``, ``scan_out[0:15]``         under each
                                                            partition's column,
                                                            x 37.0 to 354.9
south  M5     ``scan_in[16:20]``, ``scan_out[16:20]``       x 0.8 to 245.9
north  --     none                                          --
=====  =====  ============================================  ===================

Positions are pin centres in the routed top of commit ``4c2d0f9``. The supply
pins are the top's M7 straps, 36 for VDD and 36 for VSS, 0.544 um wide at a
10.8 um pitch for each net, over the whole height.

The strip revision differs from the first outline as follows.

* The south edge rises by 5.94 um (22 rows of 0.27 um, 3% of 192.24 um
  rounded up to whole rows). The die becomes 387.936 x 186.30 um, from y 5.94
  to 192.24 in the same coordinates, so a kept pin has the same coordinates
  in both GDS. A LEF counts from the die's lower-left corner, so in the
  revision's LEF every kept pin reads 5.94 um lower, and the chip places the
  revision's abstract 5.94 um higher to keep its pins where they were.
* Every south pin moves up by 5.94 um with the edge, on the same layer and at
  the same x, so the order along the edge holds.
* West, east and north pins keep their location and layer exactly.
* The partitions and SRAMs stay where they are. The top's own cells, its
  clock tree and its routing are built again.
* The M7 supply straps are laid again by the same grid script over the
  shorter die.

The strip revision's flow compares the kept edges' pins with the first
outline's and checks the south pins' move. Both run once the revision is
built.

Clocks
------

``clk_core`` and ``clk_fabric`` are asynchronous to each other, and nothing in
the block assumes a phase between them. The constraints set no source latency
at either clock port, so the chip's tree up to the port is the chip's own.
Insertion delay is the mean clock arrival at the top's port registers, from
the port, as measured by the top's full sign-off run at commit ``244b364``.

============  =========  ==========  ===========  =======  =======  =======
clock         func       shift       uncertainty  SS       TT       FF
                                     setup/hold
============  =========  ==========  ===========  =======  =======  =======
clk_core      1.0 ns     10 ns       30/8 ps      641 ps   487 ps   401 ps
clk_fabric    2.5 ns     10 ns       75/8 ps      124 ps   93 ps    76 ps
============  =========  ==========  ===========  =======  =======  =======

Every port register lies within 41.2 ps of that mean at SS, against the
50 ps bar. In the strip revision the mean of ``clk_core`` at SS is 671 ps,
and every port register lies within 40.7 ps of it. The timing models
count their arcs from the clock pin, so they include the insertion delay.
Because the port budgets count from the mean arrival inside the block, the
chip's flops that talk to the block should be clocked at the block's clock
port arrival plus the insertion delay above.

Port timing
-----------

The block was timed against these budgets: the time left outside the
block, counted from the mean clock arrival at the top's own registers on the
port's clock.

==================================  ==========  ========  ========  =======
ports                               clock       func      shift     minimum
==================================  ==========  ========  ========  =======
``ingress_*``                       clk_core    550 ps    4.0 ns    0
``result_*``                        clk_core    400 ps    4.0 ns    0
``ahb_*``                           clk_fabric  1.1 ns    4.0 ns    0
``scan_in[0:19]``,                  clk_core    400 ps    4.0 ns    0
``scan_out[0:19]``
``scan_in[20]``, ``scan_out[20]``   clk_fabric  1.0 ns    4.0 ns    0
==================================  ==========  ========  ========  =======

The scan ports carry no function in the func mode, but their paths to the
chains' first and last flops stay timed there. The resets are asynchronous
(see Resets). ``scan_en`` and ``test_mode`` are static in each mode.

Inputs are driven by a BUFx4_ASAP7_75t_R and outputs drive 5 fF. Timing used
5% OCV derates, early and late, and 10% on the SRAMs. ``ingress_tready`` and
``result_tvalid`` leave from flops ANDed with the synchronized core reset,
whose synchronizer is cleared asynchronously. Both therefore fall as soon as
``rst_core_n`` is asserted, between clock edges, and stay 0 while the core
domain is in reset. The block refuses transfers from the first moment of a
reset, as AXI4-Stream treats its reset, and the stream logic of the DMA
engine and of the join engine must take ``rst_core_n`` as the stream's reset.

Only the shift and functional modes are constrained. ``scan_en`` and
``test_mode`` are held by case analysis in each, so the switch of ``scan_en``
between shift and capture is not timed.

Resets
------

* ``rst_core_n`` and ``ahb_hresetn`` are active low and may be asserted at any
  time, without a clock. Each is synchronized in its own domain and released
  two edges of its clock after it rises. The path from each pin to its
  synchronizer is bounded to 1.0 ns and has no removal check.
* The flops behind each synchronizer are reset synchronously, so each clock
  must run while its reset is low. The testbench holds the core reset for at
  least 16 core cycles and the fabric reset for four fabric cycles. Shorter
  pulses are not tested, so the chip should hold each reset at least that
  long.
* The order of release is free, and either domain can be reset alone. The
  interface document gives the outcome of every access that meets a reset.
* After power-up, the host waits until STATUS shows the core ready
  (``core_in_reset`` clear), then writes the catalog, SEED and TABLE and
  commits. Catalog and COMMIT accesses are refused with ERROR while the core
  is in reset and at the first three ``clk_fabric`` edges after
  ``rst_core_n`` rises (four at 2.5 ns).
* After a core reset the DMA engine abandons any row it was sending and
  starts a new row with its next beat.

Scan
----

The block has 21 chains, each with its own ``scan_in`` and ``scan_out`` pin.
No chain crosses a clock domain or a level.

======  ==========  ===============================  ===========  ==========
chains  clock       flops                            length       output
======  ==========  ===============================  ===========  ==========
4p to   clk_core    partition ``u_partition<p>``,    1,178 or     even chains
4p+3                p = 0 to 3                       1,179        true, odd
                                                                  inverted
16      clk_core    top's core flops                 1,101        inverted
17 to   clk_core    top's core flops                 1,102        true
19
20      clk_fabric  top's fabric flops               177          inverted
======  ==========  ===============================  ===========  ==========

Lengths and polarities are those of the scan shift check on the final
databases (commit ``4c2d0f9``). ASAP7's scan flop has only an inverted
output, so a chain with an odd count of flops delivers its pattern inverted.

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
1, and both resets are held high. ``test_mode`` bypasses the reset
synchronizers so that the tester drives the resets directly. ``scan_en`` is
also the test enable of every clock gate.

Timing models and corners
-------------------------

==========  ===========================  =============================
corner      standard cells               SRAMs
==========  ===========================  =============================
slow (SS)   0.63 V, 100 C                typical (0.70 V, 25 C)
typical     0.70 V, 25 C                 typical
fast (FF)   0.77 V, 0 C                  typical
==========  ===========================  =============================

The kit's SRAMs are fake macros with a typical view only, which stands in at
every corner with a 10% derate in place of 5%. Every figure that rests on an
SRAM arc at the slow or fast corner is therefore an estimate: the arcs of the
SS and FF models that pass through an SRAM, and the slack of paths that start
or end at one. Each model was written in a session of its own corner from an
SDC without the input driver, and counts its arcs from the clock pin.

Supply and chip grid
--------------------

The block has one supply pair, VDD and VSS. Its pins are the top's M7 straps
(0.544 um, each net every 5.4 um). Below them the top has M6 straps (0.288 um
at 5.4 um) and M5 straps (0.12 um at 5.4 um) that drop onto the M1 and M2
followpins of its own rows and onto each SRAM's M4 supply stripes. The
partitions' supply pins are their M5 straps, which the top's M6 straps cross
and join.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1% inside each partition and 2% in the top's grid, which
also carries the partitions' current. The 3% counts from the block's M7 pins.
The chip grid's own drop down to those pins is outside it.

The chip grid below is an assumption, and the sign-off runs feed the block only at
its joins with it (``power.sources``, written by ``scripts/power_sources.tcl``
from the routed top with ``make power-sources``).

=============  ==============================================================
layer          M8, horizontal straps over the whole block
strap width    1.6 um
pitch          20 um for each net, VDD and VSS alternating every 10 um
position       first VDD strap 5 um below the north edge, first VSS strap
               15 um below it
joins          a V7 array at every crossing with an M7 strap of the same net
=============  ==============================================================

The grid counts from the north edge, so the strip revision keeps it and loses
only the joins below its new south edge. A join lies where a chip strap
overlaps a top strap; where the top's M7 strap ends under the chip's strap,
as the revision's do 1.08 um above its south edge, the join sits in the
overlap. Both outlines have 710 VDD and 648 VSS joins. The revision's M6
straps keep the first outline's lattice, so each partition's joins are the
same in both outlines. Inside the block, the top's M6 straps join each
partition's M5 pins every 5.4 um along them (465 VDD and 480 VSS joins a
copy, taken over ``u_partition2``).

Static drop at TT and 0.7 V under the sign-off workload. Inside the
partition each SRAM is loaded at its own Liberty power under the workload,
which is above the requirements' 2 mW an SRAM: 5.57 and 5.55 mW for the
staging SRAMs and 2.82 mW for the descriptor SRAM. In the top each partition
is loaded at the 36.09 mW that the partition's own sign-off run measured,
and each of the top's SRAMs at its Liberty power plus 2 mW (7.57 to 7.66 mW
for an ingress SRAM, 2.21 mW for a catalog SRAM). The strip revision's own
sign-off run reads its ingress SRAMs at 7.57 to 7.67 mW under the same
workload; its catalog SRAMs are at 2.21 mW as in the first outline. The SRAM
models are typical-only, so every figure here is an estimate.

==============  =====  ================  ================  ===================
level           share  VDD               VSS               run
==============  =====  ================  ================  ===================
top, first      2%     1.574% (11.0 mV)  1.427% (10.0 mV)  top sign-off in
outline                                                    ``make signoff``
                                                           at ``bbfb147``
top, strip      2%     1.586% (11.1 mV)  1.403% (9.8 mV)   strip revision's
revision                                                   sign-off in
                                                           ``make signoff``
                                                           at ``fbbe3a3``
partition       1%     0.818% (5.7 mV)   0.828% (5.8 mV)   partition sign-off
                                                           in ``make
                                                           signoff`` at
                                                           ``bbfb147``
==============  =====  ================  ================  ===================

The drops of the two levels add. Against the 3% per rail:

=================  ======  ======  =====
outline            VDD     VSS     limit
=================  ======  ======  =====
first outline      2.39%   2.25%   3%
strip revision     2.40%   2.23%   3%
=================  ======  ======  =====

The partition's worst node is at a staging SRAM on VDD and at the descriptor
SRAM on VSS. With the top's M7 at 10.8 um the top read 2.49%, which is why
its M7 straps run at the M6 pitch.
