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
8           52          --          2
9           41          2,042       2
10          21          1,600       2
11          16          1,311       0
12          16          931         --
13          0           770         --
15          --          436         --
==========  ==========  ==========  ===========

From the first iteration on, the revision routes about as the first outline
does. The 198 markers of iteration 5 are no longer in the south strip:
178 lie at x 20 to 60 um and y 90 to 110 um, where the ingress column meets
the horizontal channel (the buffer's read data and link port 3), on M2 (94),
M4 (52) and M3 (39).

The route ended with no marker after 13 iterations and 406,234 um of wire,
in 46 minutes at 8 threads. The picture after detailed route
(``images/rhe_top_strip_route.png``, from the final stage's database) shows
the strip's long runs on M6 and M7 over partition 0.

Final stage and ECO round
-------------------------

The flow's final report reads -61.8 ps of setup (TNS -1,975 ps) and
-48.8 ps of hold. The worst setup path is the second slice gate's enable,
whose ENA slews to 118 ps; the top's final report read -11.2 ps and
-35.3 ps, which its ECO round took to +12.2 ps and +7.3 ps at sign-off. ::

    Startpoint: ingress_tvalid (input port clocked by clk_core)
    Endpoint: u_ingress/u_slice/g_slot[1].u_load_gate/u_icg
       118.34    5.09 1379.73 ^ u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA (ICGx4_ASAP7_75t_L)
                                -61.78   slack (VIOLATED)

The ECO round (``eco/rhe_top_eco.tcl``) stopped at its first edit::

    Slice gate enables: 3 buffers removed (u_ingress/u_slice/rebuffer11251 u_ingress/u_slice/rebuffer11625 u_ingress/u_slice/rebuffer11626)
    [WARNING STA-0349] instance '_68ca2d9621560000_p_Instance _80b22d9621560000_p_Instance _08b22d9621560000_p_Instance' not found.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round passes its list of enable buffers to ``remove_buffers`` as one
argument. In the top that list held one buffer and worked; here it holds
three, the argument matches no instance, and ``remove_buffers`` with an
unmatched argument strips every buffer (a known trap of the command; the
count of what it removed here was not read). Passed one by one, the three were found, but
removing the chain inside the incremental global route stopped it again
(GRT-0703). A trial that removes them before the incremental route opens
got through: its repair left -36.7 ps of setup on the same enable and
-20.2 ps of hold after four hold rounds (844 hold buffers), and its
incremental global route had not ended after 30 minutes when it was
stopped.

The same trial script on the top changed the top's ECO route (15,145
markers at its first iteration, against 15,220), so the top's recorded
figures would no longer rebuild from it. The committed ECO script is
therefore the recorded top's, and the strip revision's ECO round stays
open with this defect.

Not run and next
----------------

The revision's ECO round, sign-off, pin comparison, own checks, equivalence
and hand-off views have not run. Next:

* The slice gates' enables are the revision's only setup misses from the
  tree on. Their gates' clocks arrive 268 ps before the input reference at
  global route, against 238 ps in the top, because the slice registers under
  them moved out of the lost rows and their gated trees grew. The fix
  belongs in the tree, so that the ECO round starts near the top's -11 ps.
* The buffer removal must pass its instances one by one and must work on a
  chain. Any change to the ECO script reruns the top's ECO round, whose
  sign-off must then be run again.
