Three RTL faults after netlist freeze
=====================================

Tests of the RTL against the specification found three faults after the
netlists were frozen. We mended each at its cause and laid out every level
again from synthesis, because the frozen databases were not on this machine
and a new run costs no more than rebuilding them for an ECO. This record
covers the faults and their tests. The layout runs have records of their own
(``rebuild_fixes``).

Faulty row with a stripped key string (DR-19)
---------------------------------------------

A row whose key CHAR or VARCHAR with strip set ran more than about a chunk
and a half past the row end hung its partition, or took the next row's words
as the rest of the column. In ``rhe_space_strip`` the record that ends a
faulty row has no bytes and no column and is not final. With a chunk of the
column held, ``in_blank`` is true for its length of 0, so the strip counted
it as a space chunk and waited for the column to go on. A record with
``in_row_end`` set now ends the column in the space count, the close and the
held chunk's pending and trim flags.

The new case ``strip_overrun`` (144 rows, 68 of them faulty, each followed by
a good row) runs at the end of the bench's ``malformed`` run under both
settings. Bench group of ``signoff run signoff/rhe_partition.toml --only
bench``:

===========  =====================================================================
RTL          result
===========  =====================================================================
``4b876e5``  FAIL ``test=malformed``: "strip overrun rows, settings A: 136 results
             missing, 57 rows not yet taken, after 10344 cycles"
``6ea5da5``  PASS, 15 of 15
===========  =====================================================================

Only four lanes were run here. The run at two lanes is in
``two_lane_bench``.

Catalog access cut by a fabric reset (DR-20)
--------------------------------------------

A catalog read of a copy under reload waits in ``rhe_catalog`` for up to 64
core cycles, and the core read the slave's holding registers directly all
that time. A fabric reset withdrew the request, and seven fabric cycles after
the release the slave loaded the next access into the holding registers,
while the core was still waiting. In zero-delay simulation the core then
carried out the new write and acknowledged it against the withdrawn request,
so the ports showed nothing wrong. In silicon the 42 bits have no bound on
their skew. The core now copies word, copy and data when it takes the
request, and drops an access whose request is withdrawn while the SRAM is
still busy.

The bench may not reach inside the design, so the test is an immediate
assertion in ``rhe_catalog`` (synthesis reads the RTL with
``--ignore-assertions``): while an access is under way, the holding registers
equal the values taken with the request. The ``fabric_reset`` run ends with
12 rounds of a COMMIT on an idle engine, a read of the copy under reload, a
fabric reset 0 to 11 fabric cycles into the read, and a write to the other
copy as the first transfer after the release.

===========================================  =============================================
RTL                                          result of ``test=fabric_reset``
===========================================  =============================================
``4b876e5`` with the assertion and the       FAIL at 12,940 ns: "Assertion failed in
42-bit copy that it compares against         rhe_tb.dut.u_catalog"
``e1f79a6``, ``bbfb147``                     PASS; 16 of 16 runs of the top pass
===========================================  =============================================

The first sign-off run of the partition failed its gatesim group on this
assertion: that group runs the top's RTL around the partition netlist from
random starts, where the catalog can come up in an access with ``rst_n``
high. A flag with an initial value, set by the first reset, now arms the
check (``bbfb147``). Gatesim then passed 24 of 24, and the failing case above
fails the same way with the armed check.

A trace of the failing run showed the holding registers change at
13,164.6 ns, one core cycle before the waiting read state acknowledged, and
the new write being carried out twice.

Reset in the holding registers' load enables (DR-21)
----------------------------------------------------

``catalog_load`` and ``commit_load`` began with ``rst_n``, which the fabric
reset synchronizer clears asynchronously, so a reset edge inside the setup
window could load part of a value together with its request. The enables are
now formed from fabric flops alone. A zero-delay simulation cannot show this,
so ``scripts/check_held_loads.ys`` (in ``make ci``) asserts with Yosys that no
path from ``rst_n`` reaches the seven holding registers without passing a
flop:

.. code-block:: text

   4b876e5: ERROR: Assertion failed: selection is not empty: @cone w:rst_n %i
            Selection contains:
            rhe_ahb_slave/rst_n
   e1f79a6: exit 0

Function groups after the fixes
-------------------------------

``signoff run --only design,bench,coverage,mutants`` at ``e1f79a6``:

==========  ======  ======  ========  ==========================================
level       design  bench   coverage  mutants
==========  ======  ======  ========  ==========================================
partition   pass    15/15   pass      pass, one survivor of 20 control (109)
top         pass    16/16   pass      pass, four survivors of 30 (0, 16, 19, 30)
==========  ======  ======  ========  ==========================================

The survivors are the kinds listed in ``mutant_survivors``. The mutants are
numbered anew with the RTL, so the top's 15 and 18 of that record are 16 and
19 here, and the partition's 110 is 109.
