Top, second route
=================

The first routed pass (``top_route``) left 32,400 router markers, 27,000 of
them in the south strip under partition 0, where the frame array sits. This
record covers the cause, the trials from the tree's stage that chose the fix,
and the route that followed.

Cause
-----

At placement the frame array filled its part of the strip at the target
density of 60%. After the tree its densest bins (6 x 3.24 um) were at 95 to
100%, because two kinds of cells landed in its footprint after placement:

==========================================  =====  ========
cells added in the strip after placement    count  um2
==========================================  =====  ========
BUFx24 behind the 128 entry gates           384    168
hold buffers, nearly all on scan links      1,088  111
dummy clock loads                           32     16
==========================================  =====  ========

The tree builder puts a root and two leaf BUFx24 behind every clock gate,
eight registers or not. The scan links between entries miss hold by a few
picoseconds, because the entries hang on tree branches that part at the root
and carry separate delay chains, so 5% OCV on some 300 ps of unshared clock
path costs about 10 ps.

Trials
------

Each trial ran floorplan, placement and the tree at 3 or 4 threads in a
scratch work folder. Bins are those of the top's own area; setup and hold are
after the tree's repair, at SS with placement wires.

=====================================  =====  =====  ======  ======  ==========================
trial                                  >=90%  80-90  setup   hold    frame array
=====================================  =====  =====  ======  ======  ==========================
first pass (``c17965b``)               32     9      -16.7   -27.5   strip, x 44 to 104 um
west strip 45 um                       38     16     -22.8   -14.2   west column
south strip 24 um                      33     16     -51.5   +1.9    strip, x 68 to 115 um
west 45, south 20, density 0.50        26     12     -81.7   +4.3    strip, x 34 to 85 um
density 0.45                           11     8      -110.1  +1.7    strip, x 63 to 145 um
west 45, gates drive registers         10     21     -21.4   -14.2   west column
gates drive registers                  6      8      -13.4   -27.5   strip, x 44 to 104 um
strip at 70%, gates drive registers    0      6      -0.1    +0.2    strip, x 46 to 136 um
strip at 55%, gates drive registers    0      2      -29.9   +0.9    strip, x 46 to 161 um
strip at 70%, BUFx6f behind gates      0      8      -6.8    +1.2    strip, x 46 to 136 um
=====================================  =====  =====  ======  ======  ==========================

A wider west strip drew the frame array into the logic column beside the
ingress SRAMs, where it was as crowded as before. A lower density everywhere
spread the ingress column too and cost 80 to 110 ps of setup. A partial
placement blockage over the strip at 70% (``SOUTH_STRIP_DENSITY``) spread
only the frame array.

Gate without a tree
-------------------

The first route on the 70% strip let each small gate drive its registers
directly, with the tree cells behind it removed. It routed to 0 markers in
five passes, but an entry's eight registers lie in eight bit columns (the
read OR tree of each bit pulls that bit of every entry together), and the
median half-perimeter of the 158 small gate nets was 66 um. The ICGx1 then
slewed to 459 ps at SS on 838 clock pins. The tree stays, with BUFx6f in place
of BUFx24 behind a gate of at most 16 registers (``cts_after.tcl``).

Reset synchronizer
------------------

The core reset synchronizer's second stage had been moved to the register
branch's root, 224 ps before the mean, which failed port-register skew. On
the new placement, with the stage back on its leaf, its paths into the clock
gates met by 102 ps after the tree, and ``ingress_tready`` by 113 ps, so the
move went.

Register leaves
---------------

The route with BUFx6f behind the small gates converged to 0 markers in six
passes (12,043, 1,767, 1,159, 18, 7, 7, 0), and its ECO and sign-off left
clock slew of up to 111 ps at TT on 88 clock pins, against 60. These were
the ungated registers' leaf nets: the builder ends that tree in 16 leaf
buffers without sink clusters, and with its long-wire repeaters some leaf
nets spanned 100 to 150 um. Smaller sink clusters (``-sink_clustering_size
12 -sink_clustering_max_diameter 30``) changed none of them. ``cts_after.tcl``
now clones a register-only leaf buffer whose registers span over 60 um and
gives each clone half of them (23 leaves), and puts a repeater beside
registers that lie over 60 um from their buffer (10 leaves). A first version
that also split the tree's upper nets upset its balance (-232 ps of hold
before repair) and was dropped.

Route and ECO
-------------

With the split leaves, global route ended at +4.0 ps setup with no overflow,
and the detailed route converged to 0 markers in 7 passes (12,395, 1,808, 1,241, 48, 7, 7, 0). The routed database read -30.2 ps
setup and -14.7 ps hold. The ECO round (``make rhe_top-eco``) buffered
``scan_in[20]``, which the scan stitch had tied straight to a register,
repaired 104 slew violations with 59 buffers, sized for setup and added
2,012 hold cells, then routed 3,136 nets again to 0 markers:

==============================  ==========  ==========  =========
database                        setup, SS   hold        slew
==============================  ==========  ==========  =========
first pass (``c17965b``)        -237.9      -35.1       333 pins
routed, ``4c2d0f9``             -30.2       -14.7       104 pins
after the ECO, ``4c2d0f9``      -7.3        +8.1        none
==============================  ==========  ==========  =========

Setup and hold are the sign-off run's worst over both modes and all corners,
in ps. The two setup misses are link port 3's data registers behind the
dispatcher's bank phase select, ``phase[0]`` through an XOR and a BUFx6f with
a fanout of 81; the ECO reached +8.5 ps by sizing and its own route took it
back. The sign-off run passes routing, DRC, LVS, electrical, hold, mutants
(26 of 30) and every other check except slack (that setup miss) and clocks:
port-register skew of 62.2 ps at SS on the core reset synchronizer and clock
slew of up to 96.4 ps at TT on 31 pins. The own checks on the same database:
flat timing -9.8 ps setup at SS with hold and every boundary path met, idle
power 5.7%, 0 SLVT cells, channels and scan shift pass, and port skew fails
on the reset synchronizer (72.4 ps).
