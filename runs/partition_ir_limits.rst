Partition IR drop at the SRAMs' own power
=========================================

The partition's locked limits now set ``power.macro_mw`` to 0.0 for both of
its SRAM types, so that each SRAM counts at its own Liberty power under the
workload instead of that power plus 2 mW (design review L-1). The top's
limits keep 2 mW added to its SRAMs. The partition's database, netlist and
views are those frozen before (ECO'd database of ``773bd25``, rebuilt on this
machine at ``d806859`` with the same figures), and no flow file changed.

Sign-off of the partition
-------------------------

``signoff run signoff/rhe_partition.toml`` at ``2988f08`` (signoff 1.6d,
``-j 8`` and again at ``-j 4``, the same result both times):

.. code-block:: text

   ERROR power        0 of 1 items passed, 662 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 662 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   FAIL  record       19 of 20 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL rhe_partition (not signed off): 26 passed; failed: power, ir, record

The command accepts a ``power.macro_mw`` only above zero, and the locked
value is 0.0, so neither power nor IR drop can run, and the recorded power
figure is missing. Every other check passed with the figures recorded before
(setup +4.8 ps at SS, hold +8.7 ps at FF, DRC and LVS). The old ``tool:``
row, which said that the limit loaded each SRAM 2 mW above its Liberty power,
no longer applies and was removed. New rows stand in ``signoff/pending``
for ``power`` and ``ir``, each with a reason that starts with ``tool:``. A
third row, for ``record``, stood until the partition's sign-off in
``make signoff`` (``release_1_1``) recorded its figures with ``--record``,
which left ``power_mw`` out of ``runs/signoff.csv``. With the two rows and
that file the partition's run ends::

   SIGNOFF OPEN rhe_partition (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals

Own IR check
------------

``scripts/partition_ir.tcl`` now loads each SRAM at its own Liberty power
under the workload unless told a figure, with the sign-off run's activity
file, its feed points (465 on VDD, 480 on VSS, the top's M6 joins) and the
same database.

==============================  ================  ================
SRAM load                       VDD               VSS
==============================  ================  ================
Liberty power (the limits)      0.811% (5.68 mV)  0.832% (5.82 mV)
Liberty power plus 2 mW         1.377% (9.64 mV)  1.421% (9.95 mV)
sign-off, Liberty plus 2 mW     1.3731%           1.4157%
==============================  ================  ================

The second row was a one-off copy of the script that adds 2 mW to each SRAM,
run only to compare the check with the command on the same load. It agrees
within 0.006 points on both rails, so the first row stands for what the
command would read with the locked limits. The worst node on VDD lies at a
staging SRAM (5.3, 66.9 um) and on VSS at the descriptor SRAM (35.7, 3.8 um).
Run as committed with ``SRAM_MW=40`` (each SRAM at 40 mW), the check fails
as it should: 11.402% on VDD and 11.777% on VSS, ``PARTITION IR FAIL``.

SRAM power used
---------------

Partition, from the own check's log (TT, workload activity of the sign-off
run):

===================================  ==================  ========
instance                             macro               mW
===================================  ==================  ========
``u_descriptor_store/u_sram``        fakeram7_64x28      2.819
``u_staging/u_sram_high``            fakeregfile_64x64   5.509
``u_staging/u_sram_low``             fakeregfile_64x64   5.509
===================================  ==================  ========

Every SRAM of the partition draws more than the requirements' 2 mW, so the
limit is not under the specification. The standard cells draw 22.41 mW, and
the partition 36.25 mW in all.

Top, from the top sign-off run's ``power/instances.tsv`` (Liberty power) and
the 2 mW that its limits add for the ir check:

=========================================================  ==================  =========  ========
instance                                                   macro               Liberty    ir check
=========================================================  ==================  =========  ========
``u_ingress/u_buffer/g_bank[0].g_half[0].u_sram/u_macro``  fakeregfile_128x64  5.642      7.642
``u_ingress/u_buffer/g_bank[0].g_half[1].u_sram/u_macro``  fakeregfile_128x64  5.655      7.655
``u_ingress/u_buffer/g_bank[1].g_half[0].u_sram/u_macro``  fakeregfile_128x64  5.584      7.584
``u_ingress/u_buffer/g_bank[1].g_half[1].u_sram/u_macro``  fakeregfile_128x64  5.591      7.591
``u_ingress/u_buffer/g_bank[2].g_half[0].u_sram/u_macro``  fakeregfile_128x64  5.573      7.573
``u_ingress/u_buffer/g_bank[2].g_half[1].u_sram/u_macro``  fakeregfile_128x64  5.572      7.572
``u_ingress/u_buffer/g_bank[3].g_half[0].u_sram/u_macro``  fakeregfile_128x64  5.620      7.620
``u_ingress/u_buffer/g_bank[3].g_half[1].u_sram/u_macro``  fakeregfile_128x64  5.627      7.627
``u_catalog/u_copy0/u_macro``                              fakeram7_256x32     0.213      2.213
``u_catalog/u_copy1/u_macro``                              fakeram7_256x32     0.213      2.213
``u_partition0`` to ``u_partition3``                       rhe_partition       0          42.38
=========================================================  ==================  =========  ========

Figures are in mW. The catalog SRAMs draw 0.213 mW at their Liberty power,
well under 2 mW, which is why the top's limits keep the 2 mW added.

Partitions in the top
---------------------

The command takes a hardened partition's power from the partition's own
sign-off run. That run now has no power figure, and the partition's Liberty
views carry no power, so the top's IR analysis would load each partition at
nothing. ``signoff/rhe_top.toml`` and ``signoff/rhe_top_strip.toml`` therefore
give ``power.macro_mw.rhe_partition = 42.38``, the power that the command
measured on the same frozen partition database with 2 mW added to each of its
three SRAMs. With the locked limits it would be about 36.4 mW, so the top's
drop is judged with about 6 mW more a partition than the limits give.

Sign-off of the top
-------------------

``signoff run signoff/rhe_top.toml -j 4`` at ``2988f08`` on the first
outline's database of ``244b364``, after the partition's run above:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1211 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rhe_partition: build/signoff/rhe_partition/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN rhe_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the last run on the same database except those that the
partition's power feeds, which moved by the 0.0022 mW between 42.38 mW and
the measured 42.3822 mW:

=======================  ===============  ===============
figure                   before           ``2988f08``
=======================  ===============  ===============
setup at SS              +12.19 ps        +12.19 ps
hold at FF               +7.30 ps         +7.30 ps
power                    252.081 mW       252.072 mW
IR drop, worst rail      1.84686%         1.84671%
port skew                41.2 ps          41.2 ps
placed cells             26,007           26,007
DRC markers              0                0
=======================  ===============  ===============

The README had given 26,009 placed cells in the top. That figure came from
the sign-off run at ``47a234e``, and the ECO round of ``244b364`` left two
cells fewer. Every run on the database of ``244b364`` reads 26,007.

The strip revision's sign-off was not run again. Its database has not been
rebuilt on this machine, and it takes the same 42.38 mW a partition that its
last run took from the partition's own run.

Second attempt
--------------

The ``tool:`` rows were tried again at ``ec6a7f3`` with the same command
(signoff 1.6d), on the same database, with ``signoff run
signoff/rhe_partition.toml --only power,ir -j 4`` in a folder of its own. The
command stops on the locked value as before, so both rows stay:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 393 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 393 s
   SIGNOFF PARTIAL rhe_partition (not signed off): 0 passed; open: power, ir
