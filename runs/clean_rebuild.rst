Clean rebuild of both levels
============================

Both levels were built again from the checkout of ``ecbcfcc`` (the flow
files of both levels unchanged since) into an empty build folder, with the
thread counts that the Makefile fixes. The steps were the targets that
``make signoff`` runs for the two levels, started one at a time so that the
strip revision could start as soon as the top's ECO round ended:

* ``make rhe_partition-eco``, then ``make rhe_top-eco``
* ``signoff run signoff/rhe_partition.toml --record`` and the same for
  ``signoff/rhe_top.toml``
* ``make own-checks``, ``make idle-power``, ``make flat-timing`` and
  ``scripts/xcheck.sh``

The last part of ``make signoff``, the strip revision's own sign-off, did not
run (``strip_third.rst``).

Every figure came back exactly as recorded from the earlier builds, so the
README's table stands for this rebuild too. ``--record`` wrote
``runs/signoff.csv`` again for both levels and left it unchanged.

Wall time
---------

================================  ============  =======
step                              threads       minutes
================================  ============  =======
partition, synthesis to GDS       10            61
partition, ECO round              10            12
partition, three timing views     10            5
top, synthesis to the tree        4             10
top, global route                 8             13
top, detailed route to GDS        8             45
top, ECO round                    8             38
partition sign-off                8             11
top sign-off                      6             23
================================  ============  =======

Figures
-------

====================================  ====================  ====================
figure                                earlier build         clean rebuild
====================================  ====================  ====================
partition, route markers at iter. 0   12,110                12,110
partition sign-off, setup / hold      +4.8 / +8.7 ps        +4.8 / +8.7 ps
partition power                       42.38 mW              42.38 mW
partition IR (sign-off, ``tool:``)    1.37% / 1.42%         1.37% / 1.42%
top, global route setup (TNS)         -5.8 ps (-9.4 ps)     -5.8 ps (-9.4 ps)
top, route markers at iter. 3, 4, 5   383, 218, 48          383, 218, 48
top sign-off, setup SS / hold FF      +12.2 / +7.3 ps       +12.2 / +7.3 ps
top power                             252.08 mW             252.08 mW
flat timing, worst boundary hold FF   +3.4 ps               +3.4 ps
own port skew, top SS / FF            39.4 / 29.5 ps        39.4 / 29.5 ps
partition IR stand-in, VDD / VSS      0.667% / 0.591%       0.667% / 0.591%
idle ratio                            5.8%                  5.8%
SLVT                                  0 of 209,023          0 of 209,023
====================================  ====================  ====================

The partition's sign-off ends SIGNOFF OPEN on its IR row alone, which stays
a ``tool:`` row (signoff 1.6d, tried again in this run). The top's ends
SIGNOFF OPEN with 28 checks passed and only levels open, on that row.
The scan shift passed on every chain of both levels, and the four-state
check passed.

Second clean rebuild, on a new machine
--------------------------------------

On a new machine with an empty build folder, ``make signoff`` was started
as one command from a clean checkout of ``d806859``. Beside it, once the
partition's views were written, ``signoff run signoff/rhe_partition.toml``
(in a folder of its own) and ``make own-checks`` ran on the partition's
ECO'd database.

The partition came back exactly as before: 12,110 route markers at the
first iteration, and its sign-off run ended SIGNOFF OPEN on its ir item
alone, with setup +4.8 ps at SS, hold +8.7 ps at FF, 42.38 mW, 45,754 placed
cells and 0 router markers. The ``tool:`` row was tried again with signoff
1.6d and read the same 1.3731% on VDD and 1.4157% on VSS. The own checks
that read the partition passed with the same figures: IR stand-in 0.667% on
VDD and 0.591% on VSS, port skew 17.1 ps at SS and 16.6 ps at FF,
utilization 54.1%, 0 SLVT cells, four scan chains. The top's own checks
failed there, as they must, since the top's database did not yet exist.

The top then ran the same route: 383, 218 and 48 markers at detailed
route's fourth, fifth and sixth iterations, as in the first rebuild.

This machine ran each stage about 1.8 times slower than the earlier one:

================================  ============  =======
step                              threads       minutes
================================  ============  =======
partition, synthesis to GDS       10            113
partition, ECO round              10            17
partition, three timing views     10            3
partition sign-off                8             20
top, synthesis to the tree        4             17
top, global route                 8             32
================================  ============  =======

``make signoff`` therefore did not end within the session: it was in the
top's route stage when this record was written, and the session's end
stops it. As one command from a clean checkout, it has still not run to its
end; the top's and the strip revision's databases of this rebuild were not
judged.

Third clean rebuild, make signoff at d92254d
--------------------------------------------

``make signoff`` ran as one command in a clean clone of ``d92254d``, whose
RTL, constraints, flow and ECO scripts are those of the signed-off
``fbbe3a3``, into an empty build folder on this machine. The design files
that it wrote came back byte for byte as those of the run at ``fbbe3a3``:

=============================================  =========
file                                           compared
=============================================  =========
partition, placement, tree and route guides    identical
partition, ECO'd ``6_final.def`` and ``.v``    identical
top, placement, tree and ``5_route.odb``       identical
top, ECO round's ``6_final.def`` and ``.v``    identical
top, last ECO's ``6_final.def`` and ``.v``     identical
=============================================  =========

The databases and GDS files differ in their bytes only, because they carry
the date of writing. The sign-off reports of the partition and the first
outline hold the same status for every item and the same figures, except
the RTL simulation's run time. The ``lock`` item reads not applicable in the
clone, which has no locked copy beside it, where the earlier run read pass.
``--record`` left ``runs/signoff.csv`` unchanged.

==================  =========  =========================================
part                minutes    result
==================  =========  =========================================
partition-flow      62         synthesis to the three timing views
partition-signoff   10         SIGNOFF PASS, 27 passed, setup +1.27 ps
                               SS, hold +9.25 ps FF, 36.09 mW
top-flow            116        synthesis to the last ECO
top-signoff         22         SIGNOFF PASS, 28 passed, setup +31.7 ps
                               SS, hold +7.9 ps FF, 226.9 mW
own-checks          4          OWN CHECKS PASS, the same figures
idle-power          15         idle ratio 6.0%, IDLE POWER PASS
flat-timing         5          +26.9 ps setup SS, +3.7 ps hold FF, PASS
xcheck              0          XCHECK PASS
==================  =========  =========================================

The strip revision's flow (``strip-flow``) ran from 15:31 to 18:18 UTC
beside the top's sign-off, 167 minutes. Its placement, tree, route, ECO round
and last ECO wrote the same ``6_final.def`` and ``.v`` as the earlier run.
The last ECO took the same course, a new session after DRT-1231 on the same
scan enable pin and a second route of one marked net. Its sign-off
(``strip-signoff``) started at 18:18 UTC and had no result when this record
was written.
