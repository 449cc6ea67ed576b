Bench at two lanes
==================

The fault with a stripped key string (``rtl_fixes``) had been simulated at
four lanes only. ``make two-lane-bench`` (``scripts/two_lane_bench.sh``) now
runs the bench's ``malformed`` run, which ends with the ``strip_overrun``
rows, on the RTL with ``HASH_LANES`` = 2. It writes the two cases for two
lanes with ``model/gen_cases.py --lanes 2`` and builds the bench with
Verilator from a run-time copy of ``rtl/rhe_partition.sv`` whose default is
2. Every unit below the partition takes the lane count from it. CI runs the
target after the X check. It takes about a minute.

Fault at two lanes
------------------

``TWO_LANE_RTL`` puts other files in place of the RTL files of the same
name. With the space strip from before the fix (``6ea5da5^``) the run fails,
already in the malformed rows, because a chunk is 8 bytes at two lanes and
those rows run more than a chunk and a half past the row end:

.. code-block:: text

   BENCH FAIL malformed: malformed rows, settings A: 3 results missing, 0 rows not yet taken, after 16928 cycles at 19653.1 ns
   TWO-LANE BENCH FAIL: malformed at HASH_LANES = 2 (exit 0)

With the mended RTL:

.. code-block:: text

   FIGURE cycles 15398
   BENCH PASS
   TWO-LANE BENCH PASS

The other runs
--------------

We also ran the bench's other eleven runs once by hand, on a two-lane build
made as the script makes it and with every case written for two lanes. Eight
pass. Three fail on bounds that the bench sets for four lanes:

==============  =======================================================  ==========================
run             result at two lanes                                      with the bound widened
==============  =======================================================  ==========================
``workload``    FAIL: long fields at 32.00 bytes a cycle, below 62.72    not run
``limits``      FAIL: watchdog, not finished after 50,000 core cycles    PASS, 63,594 cycles
``tlast_full``  FAIL: the DMA never reached beat 1 of row 16             PASS, 31,582 cycles
==============  =======================================================  ==========================

* ``workload``: 32 bytes a cycle is the two-lane rate, four partitions at
  8 bytes each. The bar of 62.72 is 98% of the four-lane rate.
* ``limits``: its 65,535-byte rows take twice the cycles at two lanes. With
  the watchdog at 200,000 cycles the run passed.
* ``tlast_full``: with the result port held, 18 rows queued and the ingress
  stalled at beat 62 of row 15, three beats short of the pause point. A
  partition holds fewer bytes in flight at two lanes, so the rows held
  behind the port fill the ingress buffer sooner. With the result port let
  go after 20,000 stalled cycles, the run went on and every result matched.

The widened bounds were tried in a scratch copy of the bench, which is not
kept. The committed bench stays as it is, so its full run passes only at
four lanes.
