Partition placed at the slow corner
===================================

Run: ``make rhe_partition-place`` then ``make rhe_partition-report``
(NUM_CORES = 4), RTL of commit ``7bc36d0`` and the flow of commit
``af2759a`` (committed after the run, unchanged).

The partition is synthesized with the hierarchy kept, the DFFHQN flops are
swapped for SDFH scan flops before the floorplan reads the SDC, and the four
chains are stitched by location after global placement. Timing below is at SS
with the LVT and RVT libraries, 5% derates, 30 ps setup uncertainty and ideal
clocks, from ``scripts/stage_report.tcl``.

Floorplan
---------

The outline is sized at 50% utilization from the synthesized cell and macro
area, at 2:1, on a grid of 2.16 um rows by 0.432 um columns::

    REPORT die 160.27 x 82.08 um, core 158.11 x 79.92 um
    REPORT counts cells 40950 flops 4715 scan_flops 4714 buffers 901 taps 1425 macros 3 slvt 0 lvt 40929 rvt 21 gates 21
    REPORT area cells 5656.0 um2, macros 555.9 um2, utilization 49.2%, SLVT share 0.0%
    REPORT macro u_descriptor_store/u_sram/u_macro fakeram7_64x28 at 28.404 1.104 MY
    REPORT macro u_staging/u_sram_high/u_macro fakeregfile_64x64 at 1.080 52.992 MY
    REPORT macro u_staging/u_sram_low/u_macro fakeregfile_64x64 at 1.080 1.104 MY
    REPORT chain 0: 1178 flops, ends at {{scan_out[0]}}

The staging SRAMs stand against the west edge with their pins turned east,
and the link pins enter between them. A first run spread the link pins along
the whole west edge. Global routing then overflowed by 333 over the SRAMs,
because M4 has no track across a macro and the partition routes only to M5,
so the pins were confined to the gap between the two SRAMs (overflow 0).

Timing by path class
--------------------

=====================  ==========  ===========================================
class                  slack (ps)  worst path
=====================  ==========  ===========================================
input to register      +89         ``wake`` to ``u_staging/link_ready``
register to output     +168        ``u_hash_unit/hash_valid`` to ``hash_valid``
inside                 +86         descriptor queue to ``u_aligner/window_reach_q``
after an SRAM read     +367        descriptor SRAM to the descriptor queue
into an SRAM pin       +488        ``u_staging/stored_q`` to the staging SRAM
clock-gate enable      +186        ``hash_ready`` to the result gate
=====================  ==========  ===========================================

Setup WNS +86 ps and TNS 0 at SS, against the bar of -50 ps. The aligner's
loop (window, pointer and reach flags) is the worst internal path, at 12 cells.
Hold at the fast corner is -10 ps before any hold repair, which comes after
the clock tree.

Global route estimate: 0 overflow, M2 at 44%, M3 24%, M4 13%, M5 1%.

.. image:: images/rhe_partition_place.png

Not judged here: clocks (ideal), hold after repair, routing. These are in the
later run records.
