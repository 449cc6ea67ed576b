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
strip-flow          14:00     running
==================  ========  ========  ========  ==============================

The top's sign-off read the same figures as its run at ``2988f08`` on the
database of ``244b364``: setup +12.19 ps at SS, hold +7.30 ps at FF,
252.072 mW, 1.8467% on VDD and 1.5209% on VSS, port skew 41.2 ps, 26,007
placed cells and no DRC marker. The strip revision's detailed route started
at 14:23 and reached no violation at its twelfth iteration, at about 15:50.
