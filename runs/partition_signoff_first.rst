Partition, second route and first full sign-off
===============================================

Run: ``make NUM_CORES=6 rhe_partition-final`` on the RTL of commit
``7bc36d0`` and the flow of commit ``9d846c7`` (the post-CTS hook keeps
``test_mode`` at 0), then ``signoff run signoff/rhe_partition.toml --record``
on the result.

Flow
----

After the tree and global route the flow's own report read WNS -21 ps and
TNS -30 ps at SS (two endpoints, both ``hash_ready`` into the result gate's
enable), hold clean and no overflow. Detailed routing converged to no
violation in 34 minutes. The final report::

    tns max 0.00
    worst slack max 3.16
    clk_core period_min = 996.84 fmax = 1003.17
    max slew violation count 43
    setup violation count 0
    hold violation count 0

Sign-off
--------

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": link_bytes[4]
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 43 pins over; worst u_staging/_06744_/B 0.3443 ns (at most 0.32)
            fail slew/func/FF: 69 pins over; worst u_staging/_06744_/B 0.3632 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk_core: 0.058529 ns (at most 0.05), reset_first_q$_DFF_P_/CLK at 0.4338, mean 0.3753; 2 of 291 port registers over
    SIGNOFF FAIL rhe_partition (not signed off): 25 passed; failed: structure, clocks, electrical

=====================  ====================================================
figure                 value
=====================  ====================================================
setup slack            +1.0 ps (worst over both modes and all corners)
hold slack             +7.2 ps
power (workload, TT)   42.4 mW
cell area              6,245 um2 in a core of 12,636 um2
wire length            182,253 um
synthesized cells      42,620
=====================  ====================================================

Every other check passed: placement, size, grid, crossings, design, bench,
equiv, macros, coverage, parasitics, corners, LVS, exceptions, constrained,
sdc, routing, gatesim (24 runs), rtl, mutants, DRC, power, IR and the two
planted faults. Equivalence of the final netlist with the RTL rests on a full
proof except for two avalanche sum bits, which rest on 20,000 random cycles.

Diagnosis and next step
-----------------------

* ``link_bytes[4]`` is redundant in the partition, which keeps the count in
  four bits and reads 0 as 16. It is listed under ``[[allow]]`` with that
  reason rather than read by logic that would do nothing.
* The slew misses are on one high-fanout net in the staging buffer. They are
  repaired by an ECO stage on the routed database.
* The two late port registers are the flops that must stay on the ungated
  clock (the reset retiming flop and the root gate's enable flop). The tree
  builder balanced the gated leaves among themselves but not these two
  against them, and they arrive 58.5 ps after the mean of the port registers.
  The ECO moves their clock pins up the tree.
