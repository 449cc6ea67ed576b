Strip revision: last ECO on the sixth run's routed database
===========================================================

The sixth run (``strip_sixth.rst``) ended its ECO round with a handful of
misses rather than a class of them: setup on two path families, one hold
end, seven long data nets, one clock pin and one port register. The round
routes every net again, so these are seen only on its own extraction. A
last ECO was added as a stage of its own (``make rhe_top_strip-eco`` now runs
the round into ``build/rhe_top_strip/round`` and then
``eco/rhe_top_strip_fix.tcl`` and ``eco/rhe_top_strip_hold.tcl`` into
``build/rhe_top_strip/eco``). It reads the round's extracted wires, changes
cells only where an item lies, and routes only the nets of new, resized or
moved cells. Placement, tree, route and round are those of the sixth run;
their stage keys are unchanged.

Causes
------

* Setup, -48.4 ps at SS: the frame array's lookup into the four link ports'
  ``info_link`` registers. Those registers launch paths with 370 ps or more
  to spare, and their hold at FF had 40 to 57 ps.
* Setup, -15.6 ps: the free list's ``allocate_address[4]`` into some frame
  array entries' ``entry_link[4]``, registers with 450 ps to spare behind
  them and 240 ps of hold.
* Setup, -21.8 ps: the core reset synchronizer's last stage into ten frame
  array entry gates' enables. Its clock ran through five single-load BUFx2
  (94 ps at SS) that the tree's port balancing had left, and the reset then
  runs along the strip through three BUFx24 with long wires before an
  OAI21x1 at each entry.
* Data slew, 622 ps: link port 1's skid data inputs, driven by kept BUFx3
  of the frozen top at x 33 um. The router takes these nets around
  partition 0 through the channel between the partition rows on M2 to M4,
  250 um in all. A BUFx16f at the driver took the worst only to 529 ps.
* Clock slew, 61.1 ps at TT: one frame array entry's leaf BUFx6f driving
  26 fF along the strip.
* Port skew, 54.4 ps: a frame array register behind its entry gate and two
  BUFx6f, on a late branch of the tree.

Fixes
-----

==============================  ============================================
item                            change
==============================  ============================================
``info_link``, ``entry_link``   BUFx2 stages in front of the capturing
                                registers' clock pins, one at a time while
                                their own paths keep 60 ps and their hold
                                20 ps (FIX\_ settings in the revision's
                                config)
reset into the entry gates      one of the five BUFx2 removed from the
                                synchronizer's clock, within the port skew
                                bar; a BUFx6f after each enable's OAI21 that
                                still missed
skid data nets                  a BUFx6f every 60 um along the channel
                                between the partition rows
entry clock slew                the entry's leaf buffers sized up to BUFx12f
port register skew              the entry's two leaf buffers removed, their
                                registers on the root buffer, sized up
hold                            delay cells before the route, and again on
                                the first pass's own extraction
==============================  ============================================

Trials that did not serve, each on the same database:

* Repeaters at the straight line's middle on the skid nets were legalized
  40 um away onto the south strip, and a path through one of them lost
  105 ps (-13.6 ps at sign-off).
* Sizing up the late entry's two leaf buffers moved its register by 0.3 ps,
  because the larger input slowed the gate as much.
* Sizing up a single leaf buffer of an entry left the registers on its
  sibling leaf 16 ps under hold on their scan inputs, and a sized leaf net
  that was routed again took 290 um against 123 um before, so its pins
  slewed to 136 ps at TT. Only the entries that need it are touched now.

Results
-------

The first pass placed 156 cells (69 BUFx2 skew stages on 38 registers, 10
BUFx6f after entry gate enables, 28 repeaters on the seven skid nets, 5
buffers on a gate's long net and the frame array's scan enable, 40 delay
cells, and four resized tree buffers), removed the two leaf buffers of one
entry and one BUFx2 of the reset synchronizer's clock, and routed 230 nets
again (largest legalization move 5.8 um). Its own extraction read +6.3 ps
of setup and +4.4 ps of hold; the second pass added three delay cells and
routed six nets. Both detailed routes ended with no marker.

The full sign-off run of ``rhe_top_strip`` on this database (``make
rhe_top_strip-signoff``, after the five rows of the sixth run were taken
out of ``signoff/pending``)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
            fail rhe_partition: build/signoff/rhe_partition/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN rhe_top_strip (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, record

The levels check reads the partition's verdict, which stays OPEN on its
``tool:`` row for static drop, as for the first outline.

==========================  ======================  ======================
check                       sixth run               last ECO
==========================  ======================  ======================
setup, SS (func)            -48.4 ps, 31 endpoints  +9.0 ps
setup, TT / FF              +118.8 / +176.1 ps      +113.6 / +174.4 ps
hold, FF                    -1.9 ps, 1 endpoint     +6.0 ps
hold, SS / TT               +12.5 / +4.5 ps         +24.6 / +11.5 ps
data slew, SS               18 pins, worst 622 ps   0 pins, worst 310 ps
clock slew, TT              61.1 ps, 1 pin          56.1 ps
port skew, SS               54.4 ps, 1 register     40.7 ps
static IR drop              1.86% VDD, 1.51% VSS    1.86% VDD, 1.51% VSS
DRC, LVS, frozen, equiv     pass                    pass
cell area                   4,109.2 um2             4,123.5 um2
placed cells                --                      27,477
power                       252.7 mW                252.7 mW
==========================  ======================  ======================

Own checks (``make rhe_top_strip-signoff``): the pin comparison passes
(134 south pins in the frozen order and layers, each 5.940 um higher, 873
kept pins identical). SLVT (0 cells), channels, utilization, the
partition's drop, the port skew (worst 49.9 ps at SS, the ingress slice's
valid registers, against 50 ps) and the scan shift of every chain pass. The
idle ratio passes at 5.9% (6.35 mW idle against 107.23 mW busy). Flat
timing failed in that run with hold -7.7 ps at FF on an ingress input: the
flat run took the port reference's mean clock arrival over the partitions'
registers as well, which sign-off leaves out with the partitions as macros,
and so counted the inputs' delays from a register 15.5 ps earlier. The flat
script now takes the mean over the top's own registers (``69b77fa``), and
``make flat-timing`` on this database reads setup +6.7 ps at SS and hold
+6.0 ps at FF, a pass; on the first outline it reads +12.2 ps and +3.4 ps.

The hand-off views were written again from this database (``make
handoff-rhe_top_strip``). Each SDC, read back in a fresh ``sta`` with only
the views, gave the writing session's slack (ps):

=====  ========  =========  =========
mode   corner    setup      hold
=====  ========  =========  =========
func   SS        +6.6       +24.6
func   TT        +115.2     +11.5
func   FF        +173.6     +6.0
shift  SS        +819.8     +25.8
shift  TT        +876.8     +17.0
shift  FF        +905.5     +9.3
=====  ========  =========  =========

The hand-off SDC's func setup at SS (+6.6 ps) is 2.4 ps below the sign-off
run's, and its shift hold at FF (+9.3 ps) 3.3 ps above it. The hand-off
SDC is written with all three corners loaded, so that one port reference
register serves every corner, while sign-off reads its SDC one corner a
session. Whether that accounts for the difference was not checked.

Not checked here: the release run (``signoff run --release``) and
``make signoff`` as one command from a clean checkout.
