Top, first route
================

Runs: ``make NUM_CORES=8 rhe_top-final`` on RTL ``096538e`` with the
partition rebuilt from an empty build folder to its ECO'd database and views
(``make NUM_CORES=10 rhe_partition-abstract``, the same figures as in
``partition_eco``), then trial global and detailed routes from the tree's
database (``4_cts.odb``) in scratch sessions, each named below.

Tree
----

The tree stage came out as in ``top_cts_second``: after its repair, setup
-16.7 ps and hold -27.5 ps at the 5 ps margin (RSZ-0064), both corners
loaded, placement wires.

Global route: overflow
----------------------

==========================  ========  =======================================
layer adjustment            overflow  where
==========================  ========  =======================================
0.10 (top_cts_second)       148       south strip under the frame array
0.05                        46        M6 27, M4 17, M2 1, M5 1: one track in
                                      single gcells at the frame array's west
                                      and east ends (x = 46 and 91 um,
                                      y = 2 to 12 um)
0.0                         0         total usage 10.5%
==========================  ========  =======================================

Global route: timing
--------------------

At 0.0 the stage's repair started from -1,078 ps and ended at -344 ps setup
(380 endpoints) and -183 ps hold after 19 minutes, so that run was stopped
before detailed routing. The worst paths are the frame array's read through
its select buffers (fanout 18 to 38) and OR trees to the link ports, and the
dispatch to the four link ports, 100 to 300 um across the south strip. A
trial global route from ``4_cts.odb`` read the same path class at -163 ps
before any repair, against -16 ps with the placement estimate: the router's
plain layer choice left these nets on M2 to M4 (46 to 20 ohm/um against 12
on M6 and M7). With ``-resistance_aware`` (``ENABLE_RESISTANCE_AWARE = 1``)
the same trial read -43 ps, and the stage then gave:

==========================  ===============  ==============
step                        setup, SS        hold
==========================  ===============  ==============
after repair_design         -166.5 ps, 225   --
after repair_timing         -16.7 ps, 1      +5.0 ps
==========================  ===============  ==============

The one setup miss is the slice load gate's enable (below).

Detailed route: no convergence
------------------------------

=========  ==========
pass       markers
=========  ==========
0          51,251
1          35,826
2          34,566
3          32,400
=========  ==========

The partition, for comparison, went from 12,110 to 1,376 to 0 in seven
passes. A one-pass trial from the same database (``-droute_end_iter 1``,
report after pass 1) placed 27,000 of its 29,302 markers in one band, y = 0 to
20 um and x = 20 to 100 um: the south strip under partition 0, where the frame
array sits. Markers per 20 um square, that band and the one above::

    y 20  31    4    4    2    0    0    0 ...
    y  0  32 1575 19535 5883  950   67    0 ...
          x 0   20   40   60   80  100  120

The nets with most markers are the frame array's select and data nets and
the supply rails. At a layer adjustment of 0 the global router finds room
there that the detailed router does not; at 0.05 and above it overflowed in
the same place. The strip is 14 um tall and holds the frame array's
registers, its read multiplexers and about half the hold buffers of the
ingress data inputs. More passes do not cure this: the frame array needs more
room, which is the strip revision of the plan (DR-12), or a lower density
there.

To reach GDS and a sign-off run with the misses known, the top's detailed
route stops after its fourth pass, passes 0 to 3
(``DETAILED_ROUTE_END_ITERATION = 3``).

Slice gate enable
-----------------

``ingress_tvalid`` reaches the two slice load gates' ENA through an OAI21x1,
the largest OAI21 in the library, which drives some 50 um of wire to the gate
(130 ps of slew). The input budget refers to the slice registers' clock,
about 140 ps after the gates' clock. ``eco/rhe_top_eco.tcl`` buffers that net
at its driver when the enable misses; the script has run only on placed
databases with estimated wires (where the enable met by 9.8 ps), not on a
routed top.
