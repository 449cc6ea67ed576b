Last ECO of both outlines: port-driven gate enables and port skew
=================================================================

After the layout on the mended RTL (``rebuild_fixes``), the first outline
passed sign-off with two misses in its own checks, and the strip
revision's last ECO stopped in its route. Both come from the same few
cells at the ingress slice, so both outlines now end with a last ECO that
shares its procedures (``eco/rhe_top_port_fixes.tcl``).

Causes
------

* Flat timing read -0.9 ps of setup at SS from ``ingress_tvalid`` into the
  enable of ``u_ingress/u_slice/g_slot[1].u_load_gate`` (sign-off +3.3 ps).
  The gate's clock pin is reached about 240 ps ahead of the port registers
  that the input budget counts from, because the gate drives 577
  registers. Synthesis put the port first in the enable's cone: the port
  buffer, an inverter, an OR3x1, the OAI21x1 and the round's BUFx6f, then
  a 50 um wire to the gate, 97 ps in all. Sizing along the path gained
  about 1 ps in a trial, because the cells on it have no larger size or
  were sized already.
* The own port-skew check read 52.1 ps against 50 ps for three slice
  registers on the control gate's leaves (``slot_valid[1]``,
  ``slot_valid[0]``, ``write_slot``), early against the mean.
* The strip revision's last ECO took as port registers every register
  that any port reaches through logic, against the mean of every register
  on the clock. It pulled eight free list registers that no timed port
  path reaches 134 ps earlier, and setup into them missed by 18 ps. Its
  setup fixes also left both slice gates' enables (+0.7 and +8.6 ps on the
  round's extraction), because the cell that drives each is a buffer.
* The same ECO's detailed route stopped with DRT-1231 (``Pin
  u_ingress/u_dispatcher/g_link\[3\].u_link_port/skid_data\[22\]$_DFF_P_/SE
  does not have access point``), on a scan enable net that the ECO had not
  touched, with no new or moved cell near the flop. Routing that net again
  in the same session began from a broken state (15,867 violations after
  the first pass), and the run was stopped.
* In a new session, with that net's wires destroyed before the route, the
  route ended with one M2 spacing marker between ``u_ingress/read_data[248]``
  and partition 0, which sign-off's routing item fails.

Fixes
-----

=================================  ==========================================
item                               change
=================================  ==========================================
enables that a port reaches        rebuilt from the cone's own function as
under ``LAST_SETUP_PS`` (15 ps)    AO21(port, product, rest), so that the
                                   port passes one gate; the product and the
                                   rest are found by truth table over the
                                   cone's other inputs, and the old cells go
early port registers, more than    a BUFx2 in front of their clock pins, one
``LAST_EARLY_PS`` (42 ps) ahead    for each leaf net, where their captured
of the mean                        hold keeps 15 ps and their launched setup
                                   40 ps
the strip's port registers         those of timed port paths, against the
                                   mean of their late arrivals, as sign-off
                                   and the own check count them
no access point in the route       the pins are written down, the pass fails
                                   and make runs it once more in a new
                                   session, which routes their nets again
a marker left by the first route   the hold pass, in its own session, routes
                                   the marked nets again
=================================  ==========================================

The first outline's ECO round now writes ``build/rhe_top/round`` and the
new stage ``make rhe_top-eco`` runs ``eco/rhe_top_last.tcl`` and the hold
pass into ``build/rhe_top/eco``, as the strip revision's stages do. The
strip revision starts from the round's database, so its floorplan key did
not change.

For the slice load gates the rebuild found, with ``ingress_tvalid``'s
buffer output as the port:

.. code-block:: text

   enable: u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA from ingress_tvalid, was 2.1 ps, 2 cells of 4 removed;
           product !u_ingress/u_slice/_0000_ !u_ingress/u_slice/_2089_ !u_ingress/u_slice/_0006_, rest !u_ingress/net4301
   enable: u_ingress/u_slice/g_slot[0].u_load_gate/u_icg/ENA from ingress_tvalid, was 4.5 ps, 2 cells of 3 removed;
           product u_ingress/u_slice/_0000_ u_ingress/u_slice/_2084_ u_ingress/net4301, rest u_ingress/u_slice/_2089_

``_0000_`` is ``write_slot``'s inverted output, ``_0006_`` that of
``tready_q``, ``net4301`` the synchronized core reset and ``_2089_`` its
inverse. The products are ``tready_q & rst_n & (write_slot == slot)``, as
the RTL gives, and sign-off's equivalence item proves the netlist.

Moving the cells instead
------------------------

The strip revision's sign-off compares its logic with a reference database
(``[frozen]`` logic), which allows sizes, buffers, inverter pairs, cloned
gates and swapped pins only. Against the first outline's round database,
the rebuilt enables failed it (1,154 registers behind the two gates). A
trial that kept the cells and moved each enable's cone next to its gate,
with the round's repeater taken out, read on its own extraction:

.. code-block:: text

   enable: u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA setup -61.7 ps, routed
   enable: u_ingress/u_slice/g_slot[0].u_load_gate/u_icg/ENA setup 12.4 ps, routed

The moved inverter and OR3 also drive loads back at the port, so their
weak outputs then carried the 50 um wire. The trial was dropped. Both
outlines rebuild the enables in the same way, and the revision's
``[frozen]`` table now takes the first outline's final database as its
reference, against which logic, pins and pin order pass.

Results
-------

``make signoff`` at ``fbbe3a3`` on the build folder of the layout at
``bbfb147``: the keys found the partition built and reran its sign-off,
and the first outline's flow ran only its new last ECO (10:01 to 10:17 UTC,
eight threads), which read on its own extraction:

.. code-block:: text

   == after the last ECO   worst slack max 30.48    worst slack min 5.79
   enable: u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA setup 45.1 ps, routed
   enable: u_ingress/u_slice/g_slot[0].u_load_gate/u_icg/ENA setup 36.8 ps, routed
   early: u_ingress/u_slice/slot_valid[1]$_SDFF_PN0_ 32.0 ps before the mean, routed
   == after the second pass worst slack max 30.48   worst slack min 7.91

The detailed route of the 17 changed nets ended with no marker at its fourth
iteration. The partition's sign-off repeated its figures (SIGNOFF PASS,
setup +1.27 ps, hold +9.25 ps, 36.09 mW, IR 0.818% / 0.828%).

First outline
~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack   setup/func/SS 0.031681 ns, ingress_tdata[20] to u_ingress/u_slice/g_slot[1].data[20]$_DFF_P_/D
                 hold/func/FF 0.007906 ns, u_ingress/u_dispatcher/g_link[3].u_link_port/link_data[90]$_DFF_P_/QN
                 to u_ingress/u_frame_array/g_entry[126].entry_last$_DFF_P_/SI
   PASS  clocks  port_skew/func/SS/clk_core 0.034579 ns (at most 0.05), 0 of 1444 port registers over
   PASS  equiv   4639 of 4639 registers' next states proved equal to the synthesised netlist
   PASS  rtl     4634 of 4634 registers' next states proved equal to the RTL
   SIGNOFF PASS rhe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The enables' slack is read on the ECO's own extraction (own RC), since
neither is the worst path at sign-off any longer.

==============================  ==============  ==============
figure                          ECO round       last ECO
==============================  ==============  ==============
setup at SS (func)              +3.33 ps        +31.68 ps
slice gate enables, own RC      +2.1 / +4.5 ps  +45.1 / +36.8 ps
hold at SS / FF                 +21.22 / +4.73  +20.93 / +7.91
port skew, sign-off             46.7 ps         34.6 ps
port skew, own check at SS      52.1 ps (fail)  40.4 ps
flat timing setup at SS         -0.9 ps (fail)  +26.9 ps
placed cells                    26,022          26,027
==============================  ==============  ==============

Strip revision
~~~~~~~~~~~~~~

The revision's last ECO ran beside the first outline's sign-off (10:17 to
10:59 UTC). Its first session stopped on the same DRT-1231 pin as before,
wrote it down, and the second session routed that scan enable net again:

.. code-block:: text

   == ECO round's routed database   worst slack max -27.14   worst slack min -15.55
   enable: u_ingress/u_slice/g_slot[1].u_load_gate/u_icg/ENA from ingress_tvalid, was 0.7 ps, 2 cells of 4 removed
   enable: u_ingress/u_slice/g_slot[0].u_load_gate/u_icg/ENA from ingress_tvalid, was 8.6 ps, 2 cells of 3 removed
   setup: u_ingress/tail_info[2]$_DFF_P_/D, 3 skew stages, setup 19.1 hold 82.1 ps
   hold: 23 delay cells
   route: u_ingress/u_dispatcher/g_link\[3\].u_link_port/skid_data\[22\]$_DFF_P_/SE had no access point, net7687 routed again
   40 cells new, resized or moved; 66 nets routed again
   == after the fix                 worst slack max 18.81    (one M2 marker left)
   route markers: 1 nets (u_ingress/read_data\[248\])
   == after the second pass         worst slack max 18.81    worst slack min 6.26   (no marker)

No port register lay more than 42 ps ahead of the mean, so the revision
took no clock delay.

.. code-block:: text

   PASS  slack   setup/func/SS 0.018813 ns, u_ingress/u_dispatcher/lookup_address[1]$_DFF_P_/QN
                 to u_ingress/u_dispatcher/g_link[0].u_link_port/info_link[1]$_DFFE_PP_/D
                 hold/func/FF 0.006178 ns, ingress_tdata[100] to u_ingress/u_slice/g_slot[1].data[100]$_DFF_P_/D
   PASS  clocks  port_skew/func/SS/clk_core 0.041471 ns (at most 0.05), 0 of 1444 port registers over
   PASS  frozen  logic, pins and pin order against the first outline's final database: 0 changes
   PASS  routing 0 violations, 0 shorts, 0 of 28882 signal nets open
   PASS  rtl     4634 of 4634 registers' next states proved equal to the RTL
   PASS  ir      drop/VDD 1.5864 %, drop/VSS 1.4031 % (at most 2)
   PASS  faults  the command exited with 2 and printed 'STRIP PINS CHECK FAIL'
   SIGNOFF PASS rhe_top_strip: 31 passed; not applicable: antenna, rebuilt, record
   STRIP PINS CHECK PASS (873 west, east and north pins identical; 134 south pins up by 5.940 um in order)
   STRIP OWN CHECKS PASS
   SIGNOFF TARGET PASS

==============================  ==============  ==============
figure                          release 1.1     this run
==============================  ==============  ==============
setup at SS (func)              +8.70 ps        +18.81 ps
hold at SS / FF                 -- / +6.0       +7.26 / +6.18
port skew, sign-off             --              41.5 ps
port skew, own check at SS      --              41.2 ps
flat timing setup SS / hold FF  --              +18.8 / +2.9 ps
IR drop VDD / VSS               --              1.586 / 1.403%
idle ratio                      --              6.1%
power                           252.73 mW       227.50 mW
placed cells                    --              27,543
==============================  ==============  ==============

Release 1.1's column has the figures that its record keeps; the others were
not kept there. The ``[frozen]`` logic item was read against the first
outline's final database, as the revision's configuration now names it; the
revision's floorplan comes from the round one stage earlier.

Not run
-------

``make signoff`` reused the stages that its keys found built, so the
partition and the first outline up to its ECO round come from the layout
at ``bbfb147`` (``rebuild_fixes``). The CI rehearsals of ``fbbe3a3`` and ``0f7fb55`` on a
clean clone each passed (``CI_EXIT=0``).

Hand-off
--------

``make handoff`` at ``0f7fb55`` wrote the views of the partition and both
outlines from the final databases. Each mode and corner's SDC, read back in
a fresh ``sta`` with the netlist, that corner's Liberty and SPEF, gave the
sign-off run's worst setup and hold within 0.00 ps, 36 of 36:

.. code-block:: text

   PASS rhe_top func slow setup: read back 31.68 ps, sign-off 31.68 ps, difference +0.00 ps (tolerance 0.5 ps)
   PASS rhe_top func fast hold: read back 7.91 ps, sign-off 7.91 ps, difference -0.00 ps (tolerance 0.5 ps)
   PASS rhe_top func slow setup: read back 18.81 ps, sign-off 18.81 ps, difference +0.00 ps (tolerance 0.5 ps)
   PASS rhe_top func fast hold: read back 6.18 ps, sign-off 6.18 ps, difference -0.00 ps (tolerance 0.5 ps)

The strip revision's design keeps the name ``rhe_top``; the last two lines
are its own.
