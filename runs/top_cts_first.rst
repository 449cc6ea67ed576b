Top, first clock tree and global route
======================================

Runs: ``make NUM_CORES=6 rhe_top-cts`` and ``rhe_top-route`` on the RTL of
commit ``096538e``, with the partition as a hardened block from its early
abstract (written from the placed partition).

First tree
----------

CTS stopped in legalization::

    [ERROR DPL-0036] Detailed placement failed.

The abstract gives the partition's clock pin a ``max_clock_tree_path`` of
10.2 ns at SS, the placed partition's unbuffered clock net. The tree builder
balanced every top register against it and inserted 3,438 delay buffers, up
to 381 BUFx24 in series on one register's clock, which filled the ingress
logic column between the SRAM columns. The abstract's port timing, on the
other hand, assumes an ideal clock (``hash_data`` clock to output 124 ps), so
its registers count as clocked at its pin and the top's registers must be
balanced with that pin.

Changes
-------

* Each partition clock pin is replaced by a stand-in flop on the same net
  while the tree is built, and moved onto its stand-in's leaf afterwards
  (``flow/rhe_top/cts_before.tcl``, ``cts_after.tcl``). 76 delay buffers
  remain.
* The SRAM clock pins stay on the tree. Hung on the nearest register leaf
  after the tree, as tried twice, they arrived at 610 to 710 ps against 475 to
  645 ps for the registers (25 fF a pin), setup fell to -417 ps and hold
  repair ran out of buffers (RSZ-0060).
* The roots' double-spacing rule is off (``-apply_ndr none``): on some 160
  gate trees it made global routing overflow by about 30,000 in the south
  strip under partition 0.
* Global routing's layer adjustment is 0.10 (``fastroute.tcl`` before global
  routing), which took the last overflow of 85 to 0.
* Hold repair takes only violators below -50 ps (``HOLD_SLACK_MARGIN`` -50).
  With this tree about 4,000 endpoints miss hold, more than the repair's
  buffer limit. This is a stopgap: the tree must be rebuilt before full hold
  repair can run.

Result
------

=====================  ====================  ====================
stage                  SS setup / hold       FF setup / hold
=====================  ====================  ====================
after CTS              -108 ps / -50 ps      +76 ps / -50 ps
after global route     -142 ps / -56 ps      +43 ps / -60 ps
=====================  ====================  ====================

Clock latency at SS is 408 to 676 ps (skew 268 ps), at FF 252 to 442 ps. The
185 ungated registers sit on a one-level tree with long branches and a chain
of 14 BUFx24 (about 350 ps) to match the gated trees, which causes most of the
skew and of the hold misses (ingress ports to the slice, scan inputs of the
frame array and slice, SRAM write data, partition links). Global route has no
overflow, with at most 20% on any layer.

Open: a rebuilt register tree for the top, an abstract of the partition with
its real clock latency, hold repair at the full margin, the detailed route
and the top's sign-off run.
