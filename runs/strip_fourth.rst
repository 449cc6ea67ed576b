Strip revision, fourth run: slice gate clocks and the ECO round
================================================================

The third run (``strip_third.rst``) routed with no marker, but its final
stage missed setup and its ECO round stopped at its first edit. This run
keeps the third run's floorplan, placement and routing settings and changes
the clock tree step and the ECO round.

Causes
------

Both slice load gates take their enable from ``ingress_tvalid`` under one
input budget, so each gate's clock arrival sets its own check. Read as
sign-off reads it (parasitics before the SDC), the third run's final
database gave:

==========================  ==========  ==========  =========================
gate                        CLK (ps)    ENA slack   on the enable path
==========================  ==========  ==========  =========================
``g_slot[0]`` (first)       437.9       -26.6       three BUFx6f from the
                                                    tree's repair (63 ps)
``g_slot[1]`` (second)      406.2       -33.1       OAI21x1 into 51 um of
                                                    wire, ENA slew 118 ps
==========================  ==========  ==========  =========================

In the first outline both gates hang on the same leaf. Here the tree put
the second gate on another leaf, 32 ps ahead of the first. The first gate's
path carried a chain of three buffers that the ECO round could not remove.

The final stage's own report (-61.8 ps) reads the SDC before the
parasitics, so its port reference register differs. Read the sign-off way,
the worst path of the third run was not an enable but the dispatcher's
frame array read into the link ports (-42.8 ps, TNS -744 ps): the array's
read multiplexer is spread along the edge with the array, and its nets run
60 to 160 um between x2 gates. The ECO round's sizing, tried on that
database in a scratch folder, took those paths above zero, leaving only
the slice gates' enables below it (-44.7 ps, TNS -78 ps, before the
round's own route).

Fixes
-----

* ``flow/rhe_top_strip/cts_repair.tcl``, the revision's own repair hook
  after the tree, first gives the earlier slice gate BUFx2 stages ahead of
  its clock pin until it is within 10 ps of the later one. Two stages took
  the second gate from 463.6 to 506.9 ps, against 501.6 ps for the first,
  by the placement estimate. It then runs the top's repair, and removes the
  repair's buffers from the enables' worst paths, where the placement
  estimate serves and no incremental global route is open.
* The ECO round passes the enable buffers to ``remove_buffers`` as
  separate arguments. With one buffer, as in the first outline, the call is
  the same, and the top's ECO round rebuilt its database, DEF and netlist
  byte for byte.
* The ECO round takes its number of hold rounds from ``ECO_HOLD_ROUNDS``,
  four unless told and eight on the revision: the third run's database
  still held -20.2 ps of hold after four rounds.
* The revision's floorplan is keyed on the content of the frozen top's ECO'd
  database, so that a change to the ECO script that leaves the frozen top
  as it is does not rerun the revision.

Two further changes were tried in scratch folders and not adopted:

* A global-route setup margin of 50 ps, against the third run's loss of up
  to 45 ps on the frame array read between global and detailed route:
  the incremental repair stopped with RSZ-0074 (no global route tree for a
  net of the frame array) after 20 minutes.
* Buffer insertion in the ECO round's setup repair, with the placement
  estimate made before the extracted parasitics were read, so that changed
  nets would take it: the first insertion stopped with EST-0104
  (inconsistent parasitics state).

Clock tree and global route
---------------------------

The clock tree and global route were first run from the third run's
placement in scratch folders, and the flow's own stages then gave the same
databases (clock tree 52de4117, global route 85b993a5 by the flow's
checksum).

=====================  ==========  ==========  ==========================
stage                  third run   this run    worst path
=====================  ==========  ==========  ==========================
global route, setup    -34.2       -3.2        ``g_slot[1]`` enable
global route, TNS      -68.2       -5.8
=====================  ==========  ==========  ==========================

Detailed route and final stage
------------------------------

==========  ==========  ==========
iteration   this run    third run
==========  ==========  ==========
0           16,457      15,880
1           2,829       2,681
2           2,033       2,068
3           631         477
5           314         198
8           91          52
9           32          41
10          3           21
13          0           0
==========  ==========  ==========

The route ended with no marker after 13 iterations, in 51 minutes at 8
threads. Read as sign-off reads it, the final database misses setup by
74.5 ps (TNS -1,195 ps) on the dispatcher's frame array read into the
link ports' ``info_link`` registers, and hold by 38.8 ps. The slice gates'
enables read +30.0 ps and -0.1 ps.

ECO round
---------

The round found no buffer left on the enables' paths, and buffered the
second gate's enable at its driver. Sizing took setup from -74.5 ps to
-7.2 ps (TNS -18.7 ps) by its own estimate, in which the changed nets have
no parasitics. Eight hold rounds placed 1,123 delay cells (690 endpoints
under the 10 ps margin in the first round, 9 in the last), and seven
endpoints were refused because they kept less than 50 ps of setup: the
write data of ingress bank 3's SRAMs (34 to 50 ps). The round's estimate
then read -11.4 ps of hold.

Some 1,900 cells were new, resized or moved, and the incremental global
route that the first outline's round uses was still in its maze stage
after 35 minutes (a stack sample showed ``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::endIncremental``). The platform's global-route hook,
which the round sources, holds back a quarter of every layer, against none
in the top's route stage, and a scratch round with the revision's own hook
was in the same stage after 6 minutes. With ``ECO_FULL_GLOBAL_ROUTE`` the
round routes every net globally again with the revision's own hook: 3 min
23 s, no overflow, 461,991 um.

Detailed route then took 31 iterations (17,551 markers at the first, 879
at the eighth, 0 at the last), about 80 minutes at 8 threads, against 13
in the route stage. The round's own extraction read:

==========================  ==========  ==========
after the ECO round         setup (ps)  hold (ps)
==========================  ==========  ==========
worst                       -42.5       -22.3
TNS                         -898.8      --
==========================  ==========  ==========

Sign-off
--------

The full sign-off run of ``rhe_top_strip`` on that database ends SIGNOFF
FAIL, with 26 checks passed::

    fail setup/func/SS: -0.042476 ns (at least 0), u_ingress/u_dispatcher/g_link[1].u_link_port/land_bank[1]$_DFF_P_/QN
         to u_ingress/u_dispatcher/g_link[1].u_link_port/skid_data[35]$_DFF_P_/D; 60 of 10902 endpoints miss, by 0.8988 ns in all
    fail hold/func/FF: -0.02234 ns (at least 0), u_ingress/u_dispatcher/g_link[0].u_link_port/skid_data[47]$_DFF_P_/QN
         to u_ingress/u_dispatcher/g_link[0].u_link_port/link_data[47]$_DFF_P_/D; 36 of 10828 endpoints miss
    fail slew/func/TT: 116.86 ps (at most 60), u_ingress/u_frame_array/g_entry[101].entry_link[4]$_DFF_P_/CLK; 109 of 4596 pins over
    fail slew/func/SS: 12 pins over; worst u_ingress/u_dispatcher/g_link[1].u_link_port/_2802_/A2 0.3674 ns (at most 0.32)
    fail drop/VDD: 2.075 % (at most 2), 14.5 mV at u_partition0 (118.098, 55.032)

==========================  ====================================  ========
check                       strip revision                        verdict
==========================  ====================================  ========
setup, SS                   -42.5 ps, TNS -899 ps, 60 endpoints   fail
hold, FF                    -22.3 ps, 36 endpoints                fail
clock slew, TT              116.9 ps, 109 pins over 60 ps         fail
data slew                   12 pins at SS, 34 at FF over 320 ps   fail
static IR drop              2.075% VDD, 1.82% VSS                 fail VDD
port skew                   45.6 ps SS, 36.4 ps TT, 33.0 ps FF    pass
frozen (logic, pins,        0 changes                             pass
pin order)
equiv, rtl                  every output, register, clock,        pass
                            reset and macro input proved
DRC, LVS, routing           0 markers                             pass
die                         72,272 um2                            --
power                       253.4 mW                              --
==========================  ====================================  ========

The levels check also failed, but only because it read the partition's
report from a ``--release`` run of the same session
(``build/signoff/release_rhe_partition``), which fails on the partition's
``tool:`` row. The partition's own run reads OPEN.

The own checks (``make strip-own-checks``) pass SLVT, channels,
utilization, the partition's drop, scan shift and the idle ratio (5.8%,
6.28 mW idle against 107.9 mW busy). The own port-skew check fails by one
register at SS (54.8 ps from the mean, against 50 ps), and flat timing
fails with the sign-off misses (-42.1 ps setup, -6.5 ps hold at SS). The
pin comparison (``make strip-pins``) passes: 134 south pins in the frozen
order and layers, each 5.940 um higher, and the kept edges unchanged.

Causes of the misses
--------------------

* Setup and data slew: the link ports' skid and info registers behind the
  frame array's read. The array and its read multiplexer are spread along
  the whole narrowed strip (40% fill), so their nets run 60 to 180 um, up
  over partition 0 on M6 and M7. Global route saw those paths above zero,
  and detailed route lost up to 75 ps on them. Sizing in the ECO round
  cannot recover wire delay behind x2 gates.
* Hold: 1,123 delay cells went in, but the round refuses a delay cell
  where setup keeps less than 50 ps, and the wide read cone leaves little.
* Clock slew: the small gated branches of the frame array's entries
  (BUFx6f behind each gate) now drive registers spread twice as far.
* IR drop: 2.075% at partition 0, with the chip grid cut to the shorter
  outline (639 VDD points against 710).

Not run and next
----------------

The strip revision's hand-off views were not built. The ECO round's key
had been written by hand after a run with the Makefile's own command
lines, and the config change for the full global route changed the final
stage's key, so ``make handoff-rhe_top_strip`` started the final stage and
the ECO round again; they were stopped, and the final stage's database
came out byte for byte as before. The next run of the target rebuilds the
ECO round.

The misses all come from the frame array's spread along the narrowed
strip. The next attempt is in the floorplan: a denser press than 40%
(the first outline's blockage holds the array at 70%), judged at detailed
route, with the frame array's small gated branches clustered by entry.
