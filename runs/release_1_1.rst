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
partition-flow      08:19     running             synthesis to global route in
                                                  37 minutes
==================  ========  ========  ========  ==============================

The run goes on after the commit that records it. The strip revision's
flow follows the top's ECO round, so on this machine the whole target takes
longer than one working session, and it is started again on the same build
folder until it ends.
