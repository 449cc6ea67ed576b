Strip revision, second run: placement from the frozen places
============================================================

The first run placed the top's cells of the revision from the middle of the
core, and the placer pulled 1,269 frame array cells into the channel crossing,
where detailed route did not converge (``strip_first.rst``). This run starts
from the frozen top of ``244b364`` and keeps the top's cells at their frozen
places (``eco/rhe_top_strip.tcl``, section TOP CELLS). Global placement then
runs in its incremental mode (``GLOBAL_PLACEMENT_ARGS = -incremental``).

Placement trials
----------------

Each trial was judged at placement by the cell area in the south strip and
the cell count in the channel crossing (x 150 to 210 um, y 95 to 108 um),
from the top of ``47a234e``:

======================================  ============  ===========  =========
start of placement                      frame array   crossing,    result
                                        in the strip  dispatcher
======================================  ============  ===========  =========
first outline, ``3_place``              552 of 552    582          --
middle of the core (first run)          0 of 552      1,269 array  DRT stuck
frozen places, strip pressed in y       566 of 566    574          DPL-0036
frozen places, pressed and spread       583 of 583    573          routed
======================================  ============  ===========  =========

Pressed in y alone (by 6.98 / 12.92 = 0.540), the frame array filled 75 to
83% of its rows in x 60 to 140 um, and the tree's detailed placement failed
on 236 cells (DPL-0036), nearly all of them frame array registers. The
first outline had the array at 38 to 40% in x 40 to 160 um, and the strip
east of x 160 um empty. The strip's cells are therefore also spread along
the edge, in their order: the cell area per um is evened out, and the
densest part is held to 40% of the rows (``STRIP_PRESS_DENSITY``). The
array then spans x 40 to 300 um at 36 to 39% after placement, and 40 to 52%
after the tree and the repair at global route.

Tree and global route
---------------------

The tree's repair left -53.4 ps of setup by its estimate, and global route
ended with no overflow (13.0% of the resources) and -36.6 ps of setup
(TNS -52.7 ps), on the two slice gates' enables only. The top at the same
stage read -5.8 ps. In the revision the slice gates' clocks arrive 268 ps
before the input reference at global route, against 238 ps in the top,
because the gated trees below the slice gates are some 38 ps deeper.

The revision at global route (``images/rhe_top_strip_grt.png``) shows the
frame array along the whole narrowed strip under partitions 0 and 1.

Detailed route
--------------

==========  ==========  ==========  ===========
iteration   second run  first run   top, same
                                    scripts
==========  ==========  ==========  ===========
0           21,683      22,932      15,220
1           9,347       11,182      3,072
2           8,472       9,838       2,594
3           4,764       6,952       383
4           3,965       6,319       218
5           3,514       5,763       48
7           2,901       4,999       47
9           2,042       --          --
10          1,600       --          --
11          1,311       --          --
12          931         --          --
13          770         --          --
14          532         --          --
15          436         --          --
==========  ==========  ==========  ===========

The markers of iteration 5 lie in the south strip between x 100 and
200 um, most on M2 (1,576) and M4 (1,069), end-of-line keep-outs and shorts
on the frame array's own nets (its read and write logic, the entries'
enables and their clock branches)::

    (140, 0) 867   (160, 0) 474   (140, 10) 445   (120, 0) 374   (120, 10) 321

At iteration 10, 981 of the 1,600 markers lie in x 140 to 160 um and
y 0 to 20 um, the middle of the array under partition 0.

The array keeps its logic in 23 rows instead of 45, so its local wiring
runs on half the horizontal tracks. A trial with the strip spread to 30%
(the array out to x 340 um) started detailed route at 22,691 markers, no
fewer, and was stopped.

Not run and next
----------------

The route was left running when these records were written, so the
revision's final stage, ECO round, sign-off, pin comparison, own checks,
equivalence and hand-off views have not run on it. The ECO round routes
every net again, which on this strip will cost about as much as the flow's
route.

* Give the frame array more rows than the strip's 23: its read logic could
  sit in the foot of the vertical channel, as the first outline's trial at
  ``4c2d0f9`` put it there on its own, with a guide that keeps the entries
  in the strip.
* The slice gates' enables miss by 36.6 ps at global route, against 5.8 ps
  in the top. Their clock pins arrive 268 ps before the input reference
  (238 ps in the top). The ECO round's buffer on the OAI21 recovered about
  40 ps in the top.
