Hand-off SDC read-back against sign-off
=======================================

The hand-off SDCs were written once for each mode with all three corners
loaded, and were read back against the writing session's own slack. On the
strip revision's last ECO the shift SDC read back hold +9.3 ps at FF where
sign-off read +6.0 ps, and the functional SDC setup +6.6 ps at SS where
sign-off read +9.0 ps. A hand-off view must never be kinder than sign-off.

Cause
-----

Two causes were found on the partition (database of ``773bd25``).

* The SDCs take their port reference from ``at_mean_arrival``, which picks
  the register nearest the mean clock arrival at every loaded corner. With
  three corners loaded it picks one register for all of them, while sign-off
  loads one corner a session and picks the nearest at that corner. The port
  delays therefore counted from a different clock pin at each corner.
* The kit's clock gates condition their CLK to GCLK arc on
  ``(ENA) + (!ENA * SE)``. OpenSTA passes no clock through a gate held open by
  a constant, so in the shift mode (``scan_en`` at 1) the registers behind
  every clock gate went untimed in the read-back. Sign-off times them. With
  the per-corner SDC and the kit's libraries as shipped, the check failed:

.. code-block:: text

   PASS rhe_partition func slow setup: read back 4.84 ps, sign-off 4.84 ps, difference -0.00 ps (tolerance 0.5 ps)
   PASS rhe_partition func slow hold: read back 35.85 ps, sign-off 35.84 ps, difference +0.00 ps (tolerance 0.5 ps)
   FAIL rhe_partition shift slow setup: read back 5555.66 ps, sign-off 5176.97 ps, difference +378.69 ps (tolerance 0.5 ps)
   FAIL rhe_partition shift slow hold: read back 55.87 ps, sign-off 35.84 ps, difference +20.02 ps (tolerance 0.5 ps)

Fix
---

* ``scripts/handoff_sdc.tcl`` writes one SDC for each mode and corner, in a
  session with only that corner's Liberty and SPEF loaded
  (``<design>_<mode>_<corner>.sdc``).
* ``scripts/icg_liberty.py`` writes copies of the kit's sequential libraries
  in which the clock gates' open-gate arcs carry no condition, into
  ``build/handoff/liberty/``. Both the writing session and the read-back use
  them.
* ``scripts/handoff_sdc_check.tcl`` reads each SDC in a fresh ``sta`` with
  the netlist and that corner's Liberty and SPEF, and compares the worst
  setup and hold slack with the level's sign-off ``report.json`` for that
  mode and corner. ``make handoff`` fails on a difference above 0.5 ps.

Result
------

Differences in ps, read back minus sign-off, setup / hold:

==============  ======  ==============  ==============  ==============
level           mode    slow (SS)       typical (TT)    fast (FF)
==============  ======  ==============  ==============  ==============
rhe_partition   func    -0.00 / +0.00   -0.00 / -0.00   +0.00 / -0.00
rhe_partition   shift   +0.00 / +0.00   -0.00 / -0.00   +0.00 / -0.00
rhe_top         func    +0.00 / -0.00   -0.00 / -0.00   +0.00 / -0.00
rhe_top         shift   -0.00 / -0.00   -0.00 / -0.00   +0.00 / -0.00
rhe_top_strip   func    +0.00 / +0.00   -0.00 / +0.00   +0.00 / +0.00
rhe_top_strip   shift   -0.00 / +0.00   +0.00 / +0.00   -0.00 / +0.00
==============  ======  ==============  ==============  ==============

The partition was read against its sign-off run at ``2988f08``, the first
outline against the top's sign-off run on the same database of ``244b364``
that ended before this change; the run at ``2988f08`` gave the same slack
figures to the last digit. The worst slack read back, in ps:

==============  ======  ===================  ===================  ===================
level           mode    slow (SS)            typical (TT)         fast (FF)
==============  ======  ===================  ===================  ===================
rhe_partition   func    +4.84 / +35.85       +112.18 / +20.12     +166.37 / +8.65
rhe_partition   shift   +5,176.97 / +35.85   +5,384.44 / +20.12   +5,501.29 / +8.65
rhe_top         func    +12.19 / +17.59      +122.14 / +13.07     +180.02 / +7.30
rhe_top         shift   +545.51 / +17.59     +672.31 / +13.07     +738.99 / +7.30
rhe_top_strip   func    +8.70 / +23.97       +116.93 / +11.54     +175.31 / +6.04
rhe_top_strip   shift   +537.11 / +23.97     +668.93 / +11.54     +736.57 / +6.04
==============  ======  ===================  ===================  ===================

The strip revision was read back in ``make handoff-rhe_top_strip`` on the
databases of the ``make signoff`` of release 1.1, against that run's
sign-off report (``release_1_1``). The partition and the first outline were
read back there too, with the same differences. Every mode and corner of
the three levels lies within 0.01 ps of sign-off.
