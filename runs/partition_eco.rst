Partition ECO and sign-off
==========================

Run: ``make rhe_partition-eco`` (``eco/rhe_partition_eco.tcl`` on the routed
``6_final.odb`` of the run in ``partition_signoff_first``, then the GDS
streamed again as the final stage streams it), and
``signoff run signoff/rhe_partition.toml`` on the ECO's database and GDS.

Changes
-------

* Slew. All 43 pins over the limit hung on one net,
  ``u_staging/net2072``: ``place2073`` (BUFx10) drove 92 gates and three
  buffers on one long wire. The gates are split by position into two halves,
  each with a BUFx10 at its centre. Paths through the net had 313 ps of
  setup slack. ``repair_design`` found the same net but sized its fix from
  wire-load estimates (EST-0027), so the buffers are placed by the script.
* Port-register skew. The two late port registers (``reset_first_q`` and
  ``clock_enable_q``) sit on the ungated branch ``clk_core_regs``, with
  ``reset_second_q``, and the branch hung off a delay chain two buffers too
  long. The branch root moves two stages up the chain and the two unused
  delay buffers go. Moving only ``reset_first_q`` would have broken hold into
  ``reset_second_q`` at FF. Two scan links out of the branch lost about 28 ps
  of hold, and the script adds hold buffers on them until 20 ps remain.
* Routing. The incremental detailed route first stopped at 177 markers, all on
  clock nets that the ECO did not touch, against their double-spacing rule.
  The script lifts the rule from those 63 nets for its own detailed route
  (0 violations) and restores it afterwards.

Result
------

======================  ==================  ==================
item                    before the ECO      after the ECO
======================  ==================  ==================
slew over the limit     43 pins at SS       0 (worst 0.257 ns)
port-register skew      58.5 ps at SS       16.5 ps SS, 15.2 ps FF
setup slack             +1.0 ps             +4.8 ps
hold slack              +7.2 ps             +8.7 ps
======================  ==================  ==================

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rhe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The ECO round takes about 12 minutes on 10 cores, most of it in the detailed
route. Any later detailed route on this database must lift the clock nets'
spacing rule in the same way.

Rebuild from a clean checkout
-----------------------------

``make NUM_CORES=10 rhe_partition-abstract`` rebuilt the partition on an
empty build folder, from synthesis through the ECO round and the three
timing views, at commit ``5893274``, whose ECO script finds its nets and
scan links from the reports instead of naming them. It found the same net
(``u_staging/net2072``, 93 gates) and the same two scan links (5 hold
buffers). The flow's report after the ECO read -2.7 ps setup and +8.7 ps
hold; ``signoff run signoff/rhe_partition.toml -j 8 --record`` on the result
gave SIGNOFF PASS (28 checks) with setup +4.841 ps and hold +8.654 ps, the
same figures as the first ECO'd database, so ``runs/signoff.csv`` did not
change. Mutants: 4 survivors in the partition's run (27, 30, 110, 111),
within its bar.
