Top, first sign-off run
=======================

Runs: ``signoff run signoff/rhe_top.toml -j 10 --record``, twice, on the
first routed top (``runs/top_route.rst``: route at commit ``c17965b``,
detailed route stopped after pass 3), with the partition's ECO'd views and
GDS. The own checks ran on the same databases: ``make own-checks``,
``make flat-timing``, ``make idle-power``, ``scripts/xcheck.sh``.

Verdict
-------

First run, configuration of ``c17965b``: ``SIGNOFF FAIL rhe_top: 20 passed;
failed: structure, crossings, routing, drc, lvs, slack, clocks, electrical;
open: mutants``. ``structure`` and ``crossings`` failed on the configuration,
not the design: ``ahb_htrans[0]`` is read by nothing, and the top listed no
clock-domain crossing.

Second run, configuration of ``363dd57``: the input is under ``[[allow]]``,
the crossings are listed (the handshake synchronizers, the two reset
synchronizers, and the held commit and catalog values as ``qualified``), and
the layout misses stand in ``signoff/pending`` by class::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  crossings    8 of 8 items passed, 56 s
    SIGNOFF OPEN rhe_top (not signed off): 22 passed; open: mutants, routing, drc, lvs,
      slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both runs gave the same figures.

Figures
-------

=================================  =====================================
item                               result
=================================  =====================================
setup, func, SS                    -237.9 ps, 165 of 10,902 endpoints,
                                   -8.5 ns in all
setup, func, TT and FF             +82.5 ps, +175.2 ps
setup, shift, SS/TT/FF             +550.4, +672.7, +738.5 ps
hold, func and shift, SS/TT/FF     -14.8, -26.5, -35.1 ps (3, 11 and 53
                                   endpoints at func)
removal, shift, SS/TT/FF           -68.8, -49.6, -37.6 ps, rst_core_n into
                                   the core reset synchronizer
port-register skew, clk_core       223.6 ps at SS (reset_second_q)
clock slew, TT                     76.4 ps against 60, 40 pins
signal slew and capacitance        333 pins over 0.32 ns at SS (worst
                                   0.797 ns); 24 pins over capacitance
router markers (sign-off's check)  26,186; 4 of 42 routing items pass
DRC                                3 of 23 judged rules pass; the markers
                                   it lists lie at x 40 to 62 um, y 1 to
                                   15 um, the south strip
LVS                                58 shorts, same band
static IR drop                     1.57% (10.98 mV), each partition at its
                                   own run's 42.38 mW; default sources
power                              251.4 mW (partitions and SRAMs 234.7)
die area                           74,577 um2 (core 73,328)
mutants                            25 of 30, bar 26 (listed before)
=================================  =====================================

Every slack, slew, routing, DRC and LVS miss but the reset synchronizer's
skew and removal lies in or comes from the south strip under the frame
array, where the detailed route did not converge.

Own checks
----------

==============================  ==========================================
check                           result
==============================  ==========================================
SLVT share                      0 of 208,855 cells (top 25,839, partition
                                45,754 each): pass
channels                        9.984 and 9.960 um: pass
utilization                     partition 54.1% of its core; top's own
                                cells 24.0% of the free core: pass
port skew, partition            17.1 ps SS, 16.6 ps FF: pass
port skew, top                  fail: reset_second_q 230.5 ps SS, 164.9
                                ps FF; three scan-port registers 50.7 to
                                51.5 ps at SS
scan shift                      21 chains at the top, 4 in the partition:
                                pass
flat timing                     fail: setup -237.9 ps SS; hold -35.1 ps FF
                                (-4,467 ps in all); partition to u_merge
                                hold -2.2 ps FF
four-state reset check          pass
idle power                      did not run to a figure: sta 3.1 stopped
                                on a failed assertion (std::vector index)
                                in delete_clock -all after read_vcd, on
                                the routed netlists with their SPEF, in
                                both windows (miss)
==============================  ==========================================

Excerpt::

    FAIL  slack        35 of 45 items passed, 76 s
        fail setup/func/SS: -0.23792 ns (at least 0), u_ingress/u_dispatcher/lookup_address[6]$_DFF_P_/QN
             to u_ingress/u_dispatcher/g_link[3].u_link_port/info_link[2]$_DFFE_PP_/D; 165 of 10902 endpoints miss
    PASS  ir           2 of 2 items passed, 358 s
    FAIL  lvs          6 of 7 items passed, 403 s
        fail shorts: 58 shorts
    FAIL  drc          3 of 23 items passed, 1020 s
        note: 84969 markers lie in 18 rules that stock blocks break too, and are not judged
