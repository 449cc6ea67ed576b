Strip revision, sixth run: the frozen top's buffers kept outside the strip
===========================================================================

The fifth run (``strip_fifth.rst``) removed every buffer of the frozen top,
and the flow buffered the whole top again. Its sign-off missed setup by
58.5 ps in the west column, outside the strip, where the repair strung the
ingress slice's select to the ingress SRAMs through a chain of six BUFx24.
This run changes only the floorplan script, the place stage's settings and
one hook; route and ECO settings are those of the fifth run. It ran with
``make rhe_top_strip-eco`` from the frozen top's database, in a build folder
of its own, at the Makefile's thread counts; its stage keys match the files
of the commit that records it, and the database was then moved into the
build folder that the sign-off reads (``make rhe_top_strip-eco`` there
reports every stage up to date).

Change
------

* ``eco/rhe_top_strip.tcl``: the tree's buffers (output net of sigType
  CLOCK, 1,117) and the data buffers in the south strip (559) are removed;
  the port buffers (1,006) and the data buffers outside the strip (4,660:
  repair, hold and the frozen ECO round's cells) stay with their sizes.
  remove_buffers left 9 more next to kept ones (clock port buffers among
  them); they stay and the log lists them. The kept ones are marked
  dont_touch, so that the timing-driven global placement's remove_buffers
  keeps them too.
* ``flow/rhe_top_strip/place_release.tcl`` (after global placement) clears
  the mark on the 5,666 kept buffers, so that the repair may size them.
* ``flow/rhe_top_strip/config.mk``: ``DONT_BUFFER_PORTS = 1``, as every
  port keeps its buffer.

Stages
------

Setup and hold are the flow's own reports (ideal clocks up to the tree).

==========================  =============  =============
stage                       fifth run      this run
==========================  =============  =============
detailed placement, setup   -402.2 ps      -25.4 ps
tree, hold buffers          1,998          290
global route, setup         -22.7 ps       -22.8 ps
global route, TNS           -41.3 ps       -36.8 ps
global route, overflow      0              0
detailed route              21 iterations  12 iterations
                            (53 min)       (37 min)
final, setup (flow order)   -37.8 ps       -53.3 ps
final, setup TNS            -718 ps        -1,310 ps
final, hold                 -46.5 ps       -37.3 ps
==========================  =============  =============

At global route the worst path is again the second slice gate's enable,
from ``ingress_tvalid`` (-22.8 ps), the class that the ECO round buffers.

ECO round
---------

The round (the top's ``eco/rhe_top_eco.tcl``, eight hold rounds and a full
global route, as in the fifth run) read -53.3 ps of setup on the final
stage's parasitics, on the frame array's lookup into the link ports'
``info_link`` registers, and sized it to -28.1 ps by its own estimate. Six
hold rounds placed 799 delay cells (533 endpoints under the margin at the
first, 1 at the last) and refused none for setup. Its repair found 161 pins
over the slew limit and inserted 120 buffers. After its full global route
and 12 detailed-route iterations with no marker, its own extraction read
-48.4 ps of setup (TNS -458 ps) and -1.9 ps of hold.

Sign-off
--------

The full sign-off run of ``rhe_top_strip`` on this database, after the
misses below were listed in ``signoff/pending``::

    SIGNOFF OPEN rhe_top_strip (not signed off): 27 passed; open: slack, clocks, electrical, levels
    fail setup/func/SS: -0.048404 ns (at least 0), u_ingress/u_dispatcher/lookup_address[4]$_DFF_P_/QN
         to u_ingress/u_dispatcher/g_link[3].u_link_port/info_link[6]$_DFFE_PP_/D; 31 of 10902 endpoints miss, by 0.458 ns in all
    fail hold/func/FF: -0.001868 ns (at least 0), u_ingress/u_row_queue/g_entry[3].entry_address[1]$_DFF_P_/QN
         to u_ingress/u_row_queue/read_pointer[2]$_SDFF_PN0_/SI; 1 of 10828 endpoints miss
    fail port_skew/func/SS/clk_core: 0.054403 ns (at most 0.05), u_ingress/u_frame_array/g_entry[83].entry_link[2]$_DFF_P_/CLK
         at 0.7278, mean 0.6734; 1 of 1444 port registers over
    fail slew/func/TT (clocks): 61.091 ps (at most 60), u_ingress/u_frame_array/g_entry[56].entry_link[0]$_DFF_P_/CLK; 1 of 4596 pins over
    fail slew/func/SS (electrical): 18 pins over; worst u_ingress/u_dispatcher/g_link[1].u_link_port/_2866_/A2 0.6223 ns (at most 0.32)
    fail rhe_partition: build/signoff/rhe_partition/report.json says OPEN

The shift mode shows the same hold and slew items. The first run of the
sign-off on this database, before the clock items were listed, ended
SIGNOFF FAIL on ``clocks``; nothing else differed.

==========================  ========================================  ========
check                       strip revision, sixth run                 verdict
==========================  ========================================  ========
setup, SS                   -48.4 ps, TNS -458 ps, 31 endpoints       fail
                            (fifth run: -58.5 ps, 81 endpoints)
hold, FF                    -1.9 ps, 1 endpoint in each mode          fail
                            (fifth run: -5.5 ps, 2 endpoints)
clock slew, TT              61.1 ps, 1 of 4,596 pins over 60 ps       fail
                            (fifth run: 57.9 ps)
data slew                   18 pins at SS (worst 622 ps), 14 at TT,   fail
                            24 at FF, over 320 ps (fifth run: 15 at
                            SS, worst 427 ps)
port skew                   54.4 ps at SS, 1 of 1,444 registers over  fail
                            50 ps (fifth run: 41.5 ps)
static IR drop              1.86% VDD (13.0 mV), 1.51% VSS            pass
frozen (logic, pins,        0 changes beyond the 134 south pins       pass
pin order)
equiv, rtl                  pass                                      pass
DRC, LVS, routing           pass                                      pass
die                         72,272 um2                                --
cell area                   4,109.2 um2 (fifth run: 4,200.6)          --
power                       252.7 mW                                  --
==========================  ========================================  ========

Own checks (``make rhe_top_strip-signoff``, which runs the sign-off, the pin
comparison and ``make strip-own-checks``): the pin comparison passes (134
south pins in the frozen order and layers, each 5.940 um higher, 873 kept
pins identical). SLVT (0 cells), channels, utilization, the partition's drop
and the scan shift of every chain pass. The idle ratio passes at 5.9%
(6.35 mW idle against 107.15 mW busy). The own port-skew check fails on one
clk_core port register at 50.1 ps from the mean at SS. Flat timing fails:
-48.4 ps setup at SS (the sign-off miss) and -11.5 ps hold at FF (TNS
-256 ps), where the sign-off run reads -1.9 ps; the boundary paths hold
(+5.5 ps at FF). Its worst hold path is an input port, ``ingress_tkeep[43]``,
to a slice register through two delay cells: the flat run counts the input
delay from a clock arrival of 377.7 ps, the sign-off run from 393.2 ps (the
SDC takes its port reference from the clock arrivals of the view it is read
with), and with the same data path the sign-off run reads +3.8 ps there.
Why the two views give different references was not looked into.

Hand-off views
--------------

``make handoff-rhe_top_strip`` wrote the views again from this database.
Each SDC, read back in a fresh ``sta`` with only the views, gave the
writing session's worst slack (ps):

=====  ========  ==============  ==============
mode   corner    setup           hold
=====  ========  ==============  ==============
func   SS        -48.4           +12.5
func   TT        +118.8          +4.5
func   FF        +176.1          -1.9
shift  SS        +819.8          +26.0
shift  TT        +876.8          +17.1
shift  FF        +905.5          +2.8
=====  ========  ==============  ==============

As in the fifth run, the shift mode's hold at FF reads +2.8 ps here and
-1.9 ps in the sign-off run, on the same database; the cause was not looked
into.

Causes of the remaining misses
------------------------------

* Setup: the frame array's lookup (``lookup_address`` to the compare of
  every entry, then an AND4 and an OR tree out of the strip to the four
  link ports' ``info_link[6]``). On the worst path a NAND2 and an OR2 drive
  the compare's fanout through a chain of three load-splitting buffers that
  the ECO round's repair added, and an AND4x2 drives 25.9 fF across the
  strip at 178 ps of slew. The ECO round may only size cells, and its full
  route took setup from -28.1 ps by its estimate to -48.4 ps.
* Hold: one row queue register's scan input at FF (-1.9 ps).
* Data slew: link port 1's skid data inputs. A BUFx3 of the frozen top at
  x 33 um drives two pins at x 198 um (55 fF of wire); they read 622 ps at
  SS. The same BUFx3 drove the same pins in the first outline, where the
  net passed; the ECO round's full route put it on other layers.

Trials of a last ECO stage, not adopted
---------------------------------------

A script on the ECO round's routed database, with the round's parasitics,
that changes only the cells on failing nets and paths and routes only their
nets again (incremental global route, detailed route with every other wire
kept, 6 to 7 iterations to no marker, about 17 minutes a trial). Figures are
the script's own extraction and timing, with the flow's SDC:

===========================================  =========  ========  ===============
trial                                        setup      hold      pins over 320 ps
===========================================  =========  ========  ===============
ECO round's database                         -48.4 ps   -1.9 ps   18 (worst 622)
repeaters on 53 nets over 300 ps, BUFx6f     -63.4 ps   +3.1 ps   4 (worst 367)
at 25 gates over 12 fF on paths under
15 ps, sizing, 66 delay cells
as above, and the buffer chains behind six   -69.2 ps   -80.6 ps  new tree buffers
gates built again in two levels (loads                             at up to 576 ps
within 200 um)
===========================================  =========  ========  ===============

The repeaters and drive buffers fixed the slew and hold but lengthened the
frame array's compare paths: the worst path then ran through five
load-splitting BUFx6f of about 40 ps each. Built again as groups of ten
under one BUFx12f, the tree of the 128 compare pins spans up to 200 um of
the strip, and the BUFx12f could not drive it. Neither trial was kept; the
script is not in the repository.

Next
----

The lookup's fanout needs a tree built for its spread (a BUFx12f per
quarter of the strip, each under the gate's own BUFx16f), or a register
stage before the link ports' ``info_link`` in the RTL, which the frozen
logic does not allow. The link port 1 skid nets want repeaters on the
first outline's layers. Neither was run.
