Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is to be cut from the databases of one ``make signoff`` run from
a clean checkout with an empty build folder. The target now runs its
independent parts side by side, each at the thread count that the Makefile
fixes:

==================  ================================================  =========
part                contents                                          threads
==================  ================================================  =========
partition-flow      partition, synthesis to its ECO round and its     10
                    three timing views
partition-signoff   ``signoff run`` on the partition, ``--record``    8
top-flow            top, synthesis to its ECO round                   4, then 8
top-signoff         ``signoff run`` on the top, ``--record``          8
own-checks          ``make own-checks``, ``idle-power``,              2 to 4
                    ``flat-timing``, ``scripts/xcheck.sh``
strip-flow          strip revision, floorplan to its last ECO         4, then 8
strip-signoff       ``make rhe_top_strip-signoff``: sign-off,         8
                    pins, own checks
==================  ================================================  =========

The partition's sign-off runs beside the top's flow, and the top's sign-off
and own checks beside the strip revision's flow. The strip's sign-off comes
last, because its levels check reads the partition's verdict. Each part's
start, end and exit status go to ``build/signoff_times.log``, so that a run
started again on the same build folder shows what each start ran. The stage
keys rebuild nothing that was built.

Starts
------

The first start was from a clean checkout of ``2988f08`` into an empty build
folder, at 08:19 UTC. Times are wall-clock minutes.

==================  ========  ========  ========  ==============================
part                start     end       minutes   result
==================  ========  ========  ========  ==============================
partition-flow      08:19     10:29     130       synthesis to the three timing
                                                  views, every stage built
partition-signoff   10:29     10:47     18        SIGNOFF OPEN, 25 passed, open
                                                  on power and ir (``tool:``)
top-flow            10:29     13:17     168       synthesis to the ECO round
top-signoff         13:17     running
strip-flow          13:17     running
==================  ========  ========  ========  ==============================

The partition's figures equal those of its earlier builds: setup +4.8 ps at
SS, hold +8.7 ps at FF, 45,754 placed cells, no DRC marker, port skew
16.5 ps. In the clone, which has no lock folder beside it, the lock check
had nothing to compare (N/A), and ``--record`` renewed ``runs/signoff.csv``
for the partition, leaving out ``power_mw``, which the run could not
measure. That file was taken into the repository.

The top's flow routed with the same marker counts as the earlier builds
(383, 218 and 48 at the router's fourth to sixth iterations), its ECO round
read +12.19 ps of setup and +7.30 ps of hold on its own extraction as before,
and the final netlists of both levels equal those of the earlier build on
this machine byte for byte.

The first start was stopped during the top's sign-off and the strip
revision's flow, which ended both.

The second start was from a clean checkout of ``ec6a7f3``, which changes
only records against ``2988f08``, on the same build folder, at 13:46 UTC.
The keys found the partition and the top built, so only the sign-off runs
repeated, and the strip revision's flow went on from its placement:

==================  ========  ========  ========  ==============================
part                start     end       minutes   result
==================  ========  ========  ========  ==============================
partition-flow      13:46     13:46     0         every stage up to date
partition-signoff   13:46     14:00     15        SIGNOFF OPEN, 25 passed, open
                                                  on power and ir (``tool:``)
top-flow            13:46     13:46     0         every stage up to date
top-signoff         14:00     14:38     37        SIGNOFF OPEN, 27 passed, open
                                                  on levels
own-checks          14:38     14:49     11        OWN CHECKS PASS
idle-power          14:49     15:20     30        5.8%, IDLE POWER PASS
flat-timing         15:20     15:27     7         FLAT TIMING PASS
xcheck              15:27     15:27     0         XCHECK PASS
strip-flow          14:00     17:59     239       tree, route, final stage, ECO
                                                  round, last ECO
strip-signoff       17:59     19:15     76        sign-off 17:59 to 18:44,
                                                  SIGNOFF OPEN, 29 passed, open
                                                  on levels; STRIP PINS CHECK
                                                  PASS, STRIP OWN CHECKS PASS
                                                  (idle 5.9%, flat timing)
==================  ========  ========  ========  ==============================

The top's sign-off read the same figures as its run at ``2988f08`` on the
database of ``244b364``: setup +12.19 ps at SS, hold +7.30 ps at FF,
252.072 mW, 1.8467% on VDD and 1.5209% on VSS, port skew 41.2 ps, 26,007
placed cells and no DRC marker.

The strip revision's flow is the first build of it on this machine. Its
detailed route ran from 14:23 to 15:43 and ended with no violation at the
twelfth iteration. The ECO round (15:48 to 17:25) routes every net again,
and its own extraction read setup -48.40 ps and hold -1.87 ps at its end, as
the sixth run's did on the earlier machine (``strip_sixth``). The last ECO's
fix script then read +4.86 ps and its hold script +6.40 ps of setup and
+6.04 ps of hold. Sign-off on the result:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 114 s
   PASS  frozen       4 of 4 items passed, 136 s
   PASS  ir           2 of 2 items passed, 806 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN rhe_top_strip (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, record

Against the last ECO's run on the earlier machine (``strip_last_eco``):

=======================  ===============  ===============
figure                   ``c62ffa9``      ``make signoff``
=======================  ===============  ===============
setup at SS              +9.0 ps          +8.70 ps
setup at FF              +174.4 ps        +175.31 ps
hold at SS               +24.6 ps         +23.97 ps
hold at FF               +6.0 ps          +6.04 ps
IR drop, VDD / VSS       1.86% / 1.51%    1.8613% / 1.5067%
power                    252.7 mW         252.73 mW
port skew                40.7 ps          40.7 ps
placed cells             27,477           27,477
DRC markers              0                0
=======================  ===============  ===============

The target ended at 19:15 with ``SIGNOFF TARGET PASS``, which says that
every part ran to its end without failing, not that any level is signed off.
The second start took 5 h 29 min. The pin comparison and the strip's own
checks had also been run beside its sign-off from 18:00, on the same
databases, with ``make strip-pins STRIP_PINS_LOG=...`` and
``make strip-own-checks STRIP_VIEW=...`` pointing at a folder of their own,
so that their results were known before the target reached them. Both runs
read the same lines:

.. code-block:: text

   PASS kept_edges: 873 west, east and north pins identical in name, layer and shape
   PASS south_edge: 134 south pins in the frozen order and layers, each moved up by exactly 5.940 um
   STRIP PINS CHECK PASS
   PASS clk_core at slow: 1444 port registers, mean arrival 631.8 ps early, 724.2 ps late; worst 49.9 ps from the mean, 0 beyond 50.0 ps (5% of 1000 ps or 30 ps)
   OWN CHECKS PASS
   IDLE RATIO 5.9% (bar 15%)
   IDLE POWER PASS
   SETUP slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 6.6 ps
   HOLD fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 6.0 ps
   FLAT TIMING PASS

Release runs
------------

``signoff run signoff/<name>.toml --release`` ran on each configuration from
the project's checkout, with the lock folder beside it, on the databases of
this ``make signoff``, each into a folder of its own (``-j 3``, ``-j 5`` and
``-j 5``). In a release run the levels check reads the partition's release
report.

.. code-block:: text

   SIGNOFF FAIL rhe_partition (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals
   SIGNOFF FAIL rhe_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rhe_top_strip (not signed off): 31 passed; failed: levels; not applicable: antenna, rebuilt

The lock check passed on all three. The partition fails only on the two
``tool:`` rows, because the command refuses the locked ``power.macro_mw`` of
0.0, and both outlines fail only on levels, which reads that verdict. The
release is therefore recorded as not signed off, with these misses listed.

Hand-off
--------

``make handoff-rhe_partition``, ``handoff-rhe_top`` and
``handoff-rhe_top_strip`` ran on the same databases in the same clone,
each after its level's sign-off. All 36 read-backs (three levels, two
modes, three corners, setup and hold) lie within 0.01 ps of the sign-off
report, against the 0.5 ps that the target allows (``handoff_sdc``).

Figures by configuration
------------------------

From the sign-off runs of this ``make signoff``. Slack in ps, setup / hold.

==============================  =====================  =====================  =====================
figure                          partition              first outline          strip revision
==============================  =====================  =====================  =====================
func at SS                      +4.84 / +35.84         +12.19 / +17.59        +8.70 / +23.97
func at FF                      +166.37 / +8.65        +180.02 / +7.30        +175.31 / +6.04
shift at SS                     +5,176.97 / +35.84     +545.51 / +17.59       +537.11 / +23.97
shift at FF                     +5,501.29 / +8.65      +738.99 / +7.30        +736.57 / +6.04
TNS, setup and hold             0                      0                      0
IR drop, VDD / VSS              0.811% / 0.832% (own   1.8467% / 1.5209%      1.8613% / 1.5067%
                                check)
sum with the partition          --                     2.66% / 2.35%          2.67% / 2.34%
idle ratio                      --                     5.8%                   5.9%
port skew at SS                 16.5 ps                41.2 ps                40.7 ps
DRC markers                     0                      0                      0
die                             160.272 x 82.08 um,    387.936 x 192.24 um,   387.936 x 186.3 um,
                                13,155 um2             74,577 um2             72,272 um2
placed cells                    45,754                 26,007                 27,477
power (TT, workload)            not measured           252.07 mW              252.73 mW
==============================  =====================  =====================  =====================

SRAM power in the IR analyses: in the partition each SRAM at its Liberty
power (descriptor 2.819 mW, staging 5.509 mW each); in both outlines each
ingress SRAM at 5.57 to 5.66 mW Liberty plus 2 mW, each catalog SRAM at
0.213 mW plus 2 mW, and each partition at 42.38 mW
(``partition_ir_limits``).

The sign-off runs left these mutants alive, each level within its bar: in the
partition 27 and 30 (all) and 110 and 111 (control), in both outlines 0, 15,
18 and 30 (all) and 103 (control).
