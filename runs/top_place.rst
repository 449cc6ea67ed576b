Top placed at the slow corner
=============================

Runs: ``make rhe_top-place`` then ``make rhe_top-report`` (NUM_CORES = 4),
with the partition as a hardened block from its early abstract (LEF and
Liberty written from the placed partition, one corner a session).

First run: RTL of commit ``7bc36d0``, flow of commit ``af2759a``. Second
run: RTL and flow of commit ``096538e``.

First run
---------

Placed setup WNS at SS was -110 ps, TNS -2,771 ps, all on one path of 27
cells: the dispatcher's rotation phase selected the link that owns the bank-0
slot, that link's grant chose the frame-array entry, and the 128-entry lookup
landed in another link's ``info_link`` register, all in one cycle::

    Startpoint: u_ingress/u_dispatcher/phase
    Endpoint:   u_ingress/u_dispatcher/g_link[2].u_link_port/info_link
    slack (VIOLATED) -110.2

The grant and the lookup cannot share a cycle, so the fix went into the RTL.
Each link now names the address of its next bank-0 lookup in its bank-3
cycle, the dispatcher registers it, and that register drives the frame array
and bank 0's read address. Unit synthesis of the ingress path went from 811 ps
worst internal arrival to 562 ps, and the bench still measures 64.0 bytes a
cycle and one short row a cycle.

The partitions also stood 10.03 um (columns) and 10.01 um (rows) apart,
because each origin was rounded to the nearest track. Origins now snap down,
and the second column and row are measured from the placed neighbour.

Second run
----------

::

    REPORT die 387.94 x 192.24 um, core 385.78 x 190.08 um
    REPORT counts cells 20032 flops 4596 scan_flops 4584 buffers 2074 taps 4666 macros 14 slvt 0 lvt 19874 rvt 158 gates 158
    REPORT area cells 3237.5 um2, macros 55569.9 um2, utilization 80.2%, SLVT share 0.0%
    REPORT chain 20: 177 flops, ends at {{scan_out[20]}}
    REPORT setup wns -15.399515058050353 tns -15.399515058050353
    Macro u_partition0 (rhe_partition) at 34.992 13.992 MX
    Macro u_partition1 (rhe_partition) at 205.248 13.992 MX
    Macro u_partition2 (rhe_partition) at 34.992 106.032 R0

=====================  ==========  ===========================================
class                  slack (ps)  worst path
=====================  ==========  ===========================================
input to register      +987        AHB-Lite inputs on the 2.5 ns clock
register to output     -15         core reset synchronizer to ``ingress_tready``
inside                 +557        ingress and merge logic
after an SRAM read     +592        catalog SRAM to the commit logic
into an SRAM pin       +558        ingress buffer write
clock-gate enable      +155        reset to the row queue's entry gates
=====================  ==========  ===========================================

Setup WNS -15 ps at SS against the bar of -50 ps, on one endpoint. The miss is
the port's reset gating: the synchronized reset travels from the reset
synchronizer in the south strip through three placement buffers to the AND
at the west edge, and the port keeps only 420 ps of the cycle after its
550 ps budget. Channels are 9.98 um between columns and 9.96 um between rows.
Global route estimate: 0 overflow, at most 22% on any layer.

Utilization is given over the whole core, partitions included (80%). The
top's own cells take 3,238 um2.

.. image:: images/rhe_top_place.png

At this scale only the macros show: the four partitions 2 x 2 with the
bottom row mirrored, the eight ingress SRAMs in two columns on the west and
the two catalog SRAMs on the east.

Not judged here: clocks (ideal), hold after repair, routing.
