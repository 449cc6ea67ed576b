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

The run goes on after the commit that records it. The strip revision's
flow follows the top's ECO round, so on this machine the whole target takes
longer than one working session, and it is started again on the same build
folder until it ends.
