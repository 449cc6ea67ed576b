Partition, first clock tree and route
=====================================

Run: ``make NUM_CORES=8 rhe_partition-route`` on the RTL of commit
``7bc36d0`` and the flow of commit ``af2759a``.

The tree was built from the root clock gate with the register tree and the
SRAM clock pins on one tree. After the tree, the post-CTS hook read the SDC
again with the tree built and repaired setup and hold at both corners::

    cts final report_worst_slack: worst slack max -103.44, worst slack min 14.54
    global route report_worst_slack: worst slack max -112.79
    global route report_tns: tns max -1900.29
    setup violation count 31, hold violation count 0

Detailed routing converged to no violation in 27.5 minutes (peak 14.9 GB),
with no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.

Global route used 45% of M2, 25% of M3, 16% of M4 and 2% of M5, with no
overflow.

Diagnosis
---------

The worst path ran from ``rst_core_n`` to the enable of an avalanche stage's
clock gate::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_hash_unit/u_avalanche/g_stage_gate[1].u_gate/u_icg
    -112.79   slack (VIOLATED)

That path exists only in test mode, where ``rst_core_n`` bypasses the
partition's reset retiming. The hook had freed ``test_mode`` as well as
``scan_en`` so that hold repair would see the scan chains, which turned the
bypass into a 1 GHz path from a port with a 600 ps budget to every reset load.
The hook now frees ``scan_en`` only (commit ``9d846c7``), and the next run
repairs only functional paths.

The tree also shows the cost of one tree for flops and SRAMs. Every register
leaf sits behind the root gate (64 ps) and three delay buffers (75 ps) that
balance the flops against the SRAM clock pins, for about 450 ps of insertion
at SS. The derates act on all of it below the common point, which the
aligner's loop (``window_last_q`` to ``window_reach_q``, +15 ps) can least
afford. Taking the SRAM clock pins off the tree while it is built and hanging
them on the register tree afterwards is the next change to the clock script.

Not judged: sign-off timing with extracted parasitics (this database was
superseded before the final stage).
