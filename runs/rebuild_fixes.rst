Every level laid out again on the mended RTL
=============================================

The three faults of ``rtl_fixes`` change the RTL of both levels, so every
level was laid out again from synthesis by one ``make signoff`` into an
empty build folder on this machine. The first start, from ``2468593``, was
stopped after the partition's sign-off had failed its gatesim group on the
new catalog assertion (see ``rtl_fixes``), and the top's flow, which had
reached global route, was stopped with it. The second start was from
``bbfb147``, which arms the assertion at the first reset, on the same build
folder. The keys found the partition built and reran its sign-off, and the
top's flow started again from synthesis. The flow settings, hooks, ECO
scripts and thread counts are those of release 1.1.

Partition
---------

Synthesis to the timing views took 63 minutes (01:29 to 02:32 UTC). The
detailed route ended with no violation at its fifth iteration. The ECO round
split two slew nets of the aligner, added four hold buffers on scan inputs,
and read on its own extraction:

.. code-block:: text

   == before the round     worst slack max -34.76   worst slack min 6.89
   == after the round      worst slack max -6.92    worst slack min 9.25

Sign-off reads the same database slightly better, at +1.27 ps. The
partition's power and ir items ran for the first time, since its locked
limits no longer list ``power.macro_mw``:

.. code-block:: text

   PASS  power  36.09 mW on the run test=workload, mode func, corner TT
   PASS  ir     drop/VDD 0.81843 % (at most 1), 5.73 mV at u_staging/u_sram_high/u_macro
                drop/VSS 0.828 % (at most 1), 5.8 mV at u_descriptor_store/u_sram/u_macro
   SIGNOFF PASS rhe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Each SRAM at the power that the ir item used (``power/instances.tsv`` of the
sign-off run), all above the requirements' 2 mW an SRAM:

=====================================  =================  ========
instance                               macro              power
=====================================  =================  ========
``u_staging/u_sram_low/u_macro``       fakeregfile_64x64  5.565 mW
``u_staging/u_sram_high/u_macro``      fakeregfile_64x64  5.550 mW
``u_descriptor_store/u_sram/u_macro``  fakeram7_64x28     2.819 mW
=====================================  =================  ========

====================  ============  ============
figure                release 1.1   this run
====================  ============  ============
setup at SS (func)    +4.84 ps      +1.27 ps
setup at FF (func)    +166.37 ps    +165.09 ps
hold at SS            +35.84 ps     +30.38 ps
hold at FF            +8.65 ps      +9.25 ps
setup at SS (shift)   +5176.97 ps   +5238.9 ps
power                 not run       36.09 mW
IR drop VDD / VSS     not run       0.818% / 0.828%
synthesized cells     42,620        42,549
cell area             6,245 um2     6,230 um2
====================  ============  ============

The setup margin fell from +4.8 to +1.3 ps. The worst path is still
``hash_ready`` into the result gate's enable.

First outline
-------------

The top's flow ran from 02:48 to 04:46 UTC. Global route with its repair
read -23.6 ps against its 20 ps setup margin (-3.6 ps of slack), on the
second slice gate's enable, as in the earlier builds. The detailed route
took 13 iterations and ended with no violation. The ECO round then read:

.. code-block:: text

   == routed database      worst slack max -22.44   worst slack min -23.96
   u_ingress/u_slice/g_slot[0].u_load_gate/u_icg/ENA: buffered at 19.576 40.092, setup slack -6.902812
   u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA: buffered at 19.44 40.615, setup slack -19.122149
   544 hold buffers; 0 endpoints refused for setup
   == own extraction       worst slack max 1.79     worst slack min 4.73

The round's estimate before its route read the enable buffers as a loss.
After every net was routed again, the round's own extraction read +1.8 ps,
and sign-off read +3.3 ps on the same enable:

.. code-block:: text

   PASS  slack   setup/func/SS 0.003333 ns, ingress_tvalid to u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA
                 hold/func/FF 0.00473 ns, u_request_sync/data_out[0] to u_catalog/request_seen
   PASS  levels  rhe_partition: build/signoff/rhe_partition/report.json says PASS
   PASS  equiv   4639 of 4639 registers' next states proved equal to the synthesised netlist
   PASS  ir      drop/VDD 1.5741 % (at most 2), 11 mV at u_partition0
                 drop/VSS 1.4266 % (at most 2), 9.99 mV at u_ingress/u_buffer/g_bank[1].g_half[1].u_sram/u_macro
   PASS  power   226.9 mW on the run test=workload; each rhe_partition counts with the 36.09 mW of its own run
   SIGNOFF PASS rhe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each partition instance now loads the top's grid at the 36.09 mW of the
partition's own run, in place of the 42.38 mW given by hand before. Each
SRAM and partition at the power that the ir item used (the sign-off run's
``ir/VDD.tcl``, with the top's locked 2 mW added to each SRAM):

=================================================  ===================  =========
instance                                           macro                power
=================================================  ===================  =========
``u_partition0`` to ``u_partition3``               rhe_partition        36.09 mW
``u_ingress/u_buffer/g_bank[b].g_half[h].u_sram``  fakeregfile_128x64   7.57 to
(eight)                                                                 7.66 mW
``u_catalog/u_copy0``, ``u_catalog/u_copy1``       fakeram7_256x32      2.21 mW
=================================================  ===================  =========

====================  ============  ============
figure                release 1.1   this run
====================  ============  ============
setup at SS (func)    +12.19 ps     +3.33 ps
setup at FF (func)    +180.02 ps    +168.84 ps
hold at SS            +17.59 ps     +21.22 ps
hold at FF            +7.30 ps      +4.73 ps
setup at SS (shift)   +545.51 ps    +690.75 ps
port-register skew    41.2 ps       46.7 ps
IR drop VDD / VSS     1.85 / 1.52%  1.57 / 1.43%
power                 252.07 mW     226.93 mW
placed cells          26,007        26,022
====================  ============  ============

The setup margin fell to +3.3 ps and the port skew rose to 46.7 ps of the
50 ps allowed (``u_ingress/u_slice/slot_valid[1]``, 47 ps early). Both pass,
with little to spare.

Hand-off views of both levels (``make handoff-rhe_partition
handoff-rhe_top``, beside the strip revision's flow) read back the sign-off
runs' worst setup and hold in all 24 mode, corner and check combinations
with a difference of 0.00 ps.

Own checks
----------

``make own-checks`` on the final databases of both levels:

=======================  ==============================================================
check                    result
=======================  ==============================================================
SLVT share               0 of 26,022 top cells and 0 of 208,142 in the block: pass
channels                 9.984 and 9.960 um: pass
utilization              partition 54.0% of its core; top's own cells 23.3% of the
                         free core: pass
port skew, partition     20.3 ps at SS, 16.6 ps at FF: pass
port skew, top           FAIL at SS: 52.1 ps, three slice registers on ``ingress_tvalid``;
                         34.8 ps at FF: pass
scan shift               4 chains in the partition, 21 at the top: pass
=======================  ==============================================================

.. code-block:: text

   FAIL clk_core at slow: 1444 port registers, mean arrival 608.1 ps early, 697.3 ps late; worst 52.1 ps from the mean, 3 beyond 50.0 ps
     over u_ingress/u_slice/slot_valid[1]$_SDFF_PN0_/CLK 52.1 ps from the mean (early 563.2, late 645.2 ps), ports ingress_tvalid
     over u_ingress/u_slice/write_slot$_SDFF_PN0_/CLK 51.9 ps from the mean (early 563.3, late 645.4 ps), ports ingress_tvalid
     over u_ingress/u_slice/slot_valid[0]$_SDFF_PN0_/CLK 51.8 ps from the mean (early 563.4, late 645.6 ps), ports ingress_tvalid

The own check reads derated early and late arrivals on the ECO round's own
extraction, where the sign-off command's ``port_skew`` item reads nominal
arrivals and gives 46.7 ps for ``slot_valid[1]``. The three registers hang
on two leaves of the slice control gate's clock (8 and 10 sinks). At SS on
the same extraction their worst launched setup slack is 63.9, 67.1 and
554.2 ps and their worst captured hold slack 24.6, 61.6 and 51.8 ps, so a
clock delay of 10 to 20 ps in front of their clock pins alone has room at
SS. The fast corner was not read.
The miss stands in ``signoff/pending``.

Idle power and flat timing
--------------------------

``make idle-power`` reads 6.3 mW of standard-cell power idle against
105.4 mW busy, an idle ratio of 6.0% against 15%: pass. ``make flat-timing``
reads both levels' netlists with their extracted parasitics:

.. code-block:: text

   SETUP slow: WNS -0.9 ps, TNS -0.9 ps, worst slack -0.9 ps
   HOLD slow: WNS 0.0 ps, TNS 0.0 ps, worst slack 21.2 ps
   SETUP fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 169.6 ps
   HOLD fast: WNS 0.0 ps, TNS 0.0 ps, worst slack 3.7 ps
   FLAT TIMING FAIL

The setup miss is the sign-off run's worst path, ``ingress_tvalid`` through
an OR3x1, the OAI21x1 and the round's BUFx6f into the enable of
``u_ingress/u_slice/g_slot[1].u_load_gate``, which the sign-off command
reads at +3.3 ps on the top with the partition's timing views. The flat
session counts the input delay from the port registers' mean late clock
arrival (698.6 ps), 4.2 ps later than the reference that sign-off uses. The
worst hold at FF is the boundary path from ``u_partition3``'s ``hash_data``
into the merge. The X check passes.

A trial last ECO on a copy of the routed top (not part of the build) tried
both misses: sizing along the worst paths, where repair found no move and
only the other gate's enable buffer took a BUFx12f, and a BUFx2 in front of
the early slice registers' clock pins on each of their two leaves. After
its own route it read setup +3.06 ps (from +2.12 ps on the same session's
reading of the round) and the three registers 29 to 30 ps from the mean.
About 1 ps of setup was judged too little to carry into the build, and both
misses stand in ``signoff/pending``.

Strip revision
--------------

The strip revision's flow started at 04:46 UTC from the new first outline's
routed database, beside the top's sign-off. Placement and the tree took six
minutes and global route eight. The detailed route ran from 05:00 to 05:41
and ended with one violation left after its last iteration. The ECO round,
which routes every net again, started at 05:44. Its own extraction read
setup -24.2 ps and hold -20.0 ps on the routed database (the second slice
gate's enable at -24.2 ps, as in the first outline's round). Its route had 19
violations left at the fifteenth iteration at 06:34, when this record was
written. The last ECO, the revision's sign-off, the pin comparison and its
own checks follow in the same ``make signoff`` and have no result here.

That session ended during the round, which stopped with it. The round ran
again from its start in the next session (06:49 to 07:52 UTC) and ended
with one marker, which the last ECO's routes cleared. The last ECO and the
revision's sign-off are in ``last_eco_ports``.
