Top, clock tree on the routed partition's views
===============================================

Runs: ``make NUM_CORES=8 rhe_top-cts`` on RTL ``7bc36d0``, with the
partition's LEF and Liberty written from its ECO'd routed database (commits
``1311148`` and ``68a0a8e``). Trials of the tree were run on the same
placement in scratch sessions (tree, hooks, then timing by path class), and
each change below was judged there before the stage ran.

Partition views
---------------

The views now come from ``eco/6_final.odb`` with its SPEF, one corner a
session, from the functional SDC less its ``set_driving_cell`` line. The clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` are 312 and 376 ps
at SS, the tree inside the partition. With the pins left on the tree, the
tree builder reaches them at 263 to 279 ps, so the partitions' registers
land at about the mean of the top's. The stand-in flops of the first tree
went. Hold misses on the links into the partitions fell from -405 ps to none.

Reset synchronizer
------------------

All setup misses after the tree (-193 ps worst, 100 endpoints) started at
``u_core_reset_sync/reset_second_q``, which forces every clock gate open and
clears ``ingress_tready`` and ``result_tvalid``. The gates are clocked some
250 ps before the registers behind them, and the flop itself sat at the end
of the ungated branch (738 ps at SS)::

    u_core_reset_sync/reset_second_q$_DFF_PN0_/CLK    738.0
    u_merge_gate/u_icg/ENA                          1471.1   data arrival
                                                    1278.4   data required
                                                    -192.7   slack (VIOLATED)

``cts_after.tcl`` moves its clock pin to the ungated branch's root (445 ps),
which cleared every reset path and made no new hold miss: its loads are
synchronous resets with more than 200 ps of path. The branch root itself
taps the delay chain two stages earlier, which brings the ungated registers
nearer the gated ones' mean.

Hold
----

After the tree some 4,400 endpoints missed hold at the 10 ps margin, with
160 ns of total miss at FF and 150 ns at SS, mostly in the ingress column:

==========================================  =========  ==============
path class                                  endpoints  total miss, SS
==========================================  =========  ==============
ingress data and keep inputs to the slice   1,152      82 ns
frame array scan links                      550        20 ns
slice scan links                            361        1.5 ns
free list to row queue                      106        5 ns
==========================================  =========  ==============

The inputs are referred to the register nearest the mean, whose clock path
shares only the root with the slice's, so 5% OCV on some 650 ps of tree takes
60 to 90 ps from their hold, and the input paths have about 300 ps of setup
to spare. Repaired with plain buffers this took 8,746 cells, and
legalization failed in the ingress column (DPL-0036, 67 cells). With the
kit's hold buffers freed for this repair it took 5,321 HB4xp67, but global
routing then ended with an overflow of 148 in the south strip under the
frame array, where most of them had been pushed. The 577 port buffers of
the ingress data inputs are now HB4xp67 in place, which halved the total
miss at SS (79 ns), and repair added 4,195 hold buffers at a 5 ps margin.

Slice gates
-----------

``ingress_tvalid`` enters the enable of the slice's two load gates, which
are clocked 180 ps before the slice registers. With ICGx1 in RVT (83 ps of
setup) the enable missed by 75 ps. ICGx4 in LVT, swapped before the tree,
brings it to -21 and -29 ps in the trial, and -17 ps after repair.

Result
------

=====================  ====================  ====================
stage                  setup, SS             hold
=====================  ====================  ====================
first tree             -142 ps (after GRT)   -56 ps, margin -50
this tree, after CTS   -17 ps                -27 ps, margin 5
=====================  ====================  ====================

Open: the slice gate enable and the hold left by repair (RSZ-0064) go to the
routed database's ECO.
