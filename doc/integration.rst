Integration notes
=================

These notes are for the chip team that places the two Jeddahite-RHE engines,
one beside each host link. Ports and registers are in the interface document
and the function in the specification.

Views
-----

The block is handed over as the top's database and GDS, with the partition
abstract (LEF) and timing models (Liberty at SS, TT and FF) that the top was
built with. ``make`` builds the hand-off views of each level under
``build/<level>/`` (GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode).
The run records in ``runs/`` say which of them have been built and judged.

Clocks and resets
-----------------

* ``clk_core`` (1.0 ns) and ``clk_fabric`` (2.5 ns) are asynchronous to each
  other. The block needs no fixed phase between them, and nothing in it
  assumes one.
* ``rst_core_n`` and ``ahb_hresetn`` may be asserted asynchronously. Each is
  synchronized inside the block, so release takes two edges of its clock.
  Either domain can be reset alone; the interface document gives the outcome
  of each access that meets a reset.
* After a core reset the DMA engine must abandon any row it was sending and
  start a new row with its next beat. The host must write the catalog, SEED
  and TABLE and commit before it expects results.
* In the shift mode both clocks run at 10 ns with ``scan_en`` and
  ``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so the
  tester drives the resets directly.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.

==========  ===========  ======================================================
ports       clock        time allowed outside the block
==========  ===========  ======================================================
ingress_*   clk_core     550 ps (the DMA engine is across the die)
result_*    clk_core     400 ps (the join engine is adjacent)
ahb_*       clk_fabric   1.1 ns
scan_*      both         4.0 ns in the shift mode
==========  ===========  ======================================================

Inputs are characterized with a BUFx4 driver and outputs with a 5 fF load.
``ingress_tready`` and ``result_tvalid`` are driven from flops gated by the
synchronized reset, so they are 0 during reset.

Floorplan and pins
------------------

* The block is a rectangle of about 2:1, long side east-west. Ingress pins
  are on the west edge, result pins on the east edge, and AHB-Lite, clock,
  reset and test pins on the south edge. Signals route up to M7 and the
  supply pins are the M7 straps.
* The south strip reserve (18 rows) is kept free of macros and of west, east
  and north pins. When the host-link controller takes that strip, the second
  outline moves the south edge and the south pins up and keeps every other
  pin, the partition placements and their databases.

Scan
----

There are 21 chains: four in each partition (chain bits 4p to 4p+3 of
``scan_in`` and ``scan_out``), four for the top's core flops (bits 16 to 19)
and one for its fabric flops (bit 20). ASAP7's scan flop has only an inverted
output, so the shifted value inverts at every stage; pattern tools must count
the flops of each chain.

Power
-----

The IR-drop limit of 3% is shared: 1% inside each partition and 2% in the
top's M6 and M7 grid, which also carries the partitions' current to their M5
pins. The chip's grid above is taken to join the top's M7 straps at 20 um
intervals.
