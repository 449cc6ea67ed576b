Strip revision, third run: M2 and M4 held back in the strip
============================================================

The second run (``strip_second.rst``) kept the frame array in the narrowed
south strip, but its detailed route stalled there: 436 markers after
iteration 15, then 820, nearly all on M2 and M4 on the array's own nets
under partition 0. Spread to 40% along the edge, the array runs about twice
as far in x as in the first outline, in half the rows. Its horizontal wiring
therefore needs about four times the share of the strip's M2 and M4 tracks,
and the top's global route gives the router every track (layer adjustment
0.0), so the guides left the detailed router no room for pin access.

Fix
---

The revision's own global-route hook, ``flow/rhe_top_strip/fastroute.tcl``,
sources the top's and then holds back part of M2 and M4 inside the south
strip's placement blockage (x 35.0 to 365.5 um, y 7.02 to 14.00 um), as
``STRIP_ROUTING_ADJUSTMENT`` in the revision's config gives it. The global
router then takes the array's longer horizontal runs to M6, which is free
over the partitions. Placement and tree are those of the second run,
rebuilt from the top of the clean rebuild (``clean_rebuild.rst``).

Two settings were routed globally from the same tree, in scratch folders:

==================  ========  ========  ========  ========  ========  =========
M2 and M4 held      setup     TNS       M4        M6        M7        overflow
back in the strip   (ps)      (ps)      demand    demand    demand
==================  ========  ========  ========  ========  ========  =========
none (second run)   -36.6     -52.7     --        --        --        0
0.3                 -34.5     -78.2     137,895   129,236   42,432    0
0.5                 -34.2     -68.2     132,024   135,300   53,070    0
==================  ========  ========  ========  ========  ========  =========

Demand is in the global router's track units, over the whole die. 0.5
moved the most demand off M4 with no overflow and no loss of slack, and
was adopted. The flow's own global route at 8 threads gave exactly the
scratch run's figures. The misses are still the two slice gates' enables
only.

Detailed route
--------------

==========  ==========  ==========  ===========
iteration   third run   second run  top, same
                                    scripts
==========  ==========  ==========  ===========
0           15,880      21,683      15,220
1           2,681       9,347       3,072
2           2,068       8,472       2,594
3           477         4,764       383
4           314         3,965       218
5           198         3,514       48
6           107         --          47
7           80          --          47
==========  ==========  ==========  ===========

From the first iteration on, the revision routes about as the first outline
does. The 198 markers of iteration 5 are no longer in the south strip:
178 lie at x 20 to 60 um and y 90 to 110 um, where the ingress column meets
the horizontal channel (the buffer's read data and link port 3), on M2 (94),
M4 (52) and M3 (39).
