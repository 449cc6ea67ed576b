Trial synthesis and the lane count
==================================

The partition was synthesized with the flow's Yosys (``flow/rhe_partition``,
slang front end, hierarchy kept, LVT and RVT libraries at the slow corner) at
each allowed lane count, from the RTL of commit ``7bc36d0``. The two- and
three-lane runs set ``VERILOG_TOP_PARAMS="HASH_LANES 2"`` (or 3) on the same
configuration, in scratch folders. Counts are the synthesized netlist's cells,
macros included, before scan replacement.

=====  ======  =========  ==================================
lanes  cells   area um2   long-field bar (98% of 16 x lanes)
=====  ======  =========  ==================================
2      33,750  4,806      31.4 bytes a cycle
3      37,531  5,311      47.0 bytes a cycle
4      42,623  5,945      62.7 bytes a cycle
=====  ======  =========  ==================================

Each lane costs about 4,400 cells (two constant multipliers and the lane
pipeline). The rest of the partition comes to about 25,000 cells whatever the
lane count: the aligner (7,800), the staging buffer's flags and prefetch queue
(6,700), the column fold with its index table (3,600), the avalanche's two
64-bit constant multipliers (1,900) and the descriptor store (1,500). So no
lane count brings the partition near the plan's estimate of 24,000 cells.
Two lanes come nearest, at 33,750, and would halve the block's rate on long
fields.

``HASH_LANES`` stays at 4. The specification's rate of 64 bytes a cycle on
long fields (the ingress bus rate) and its goal of 62.7 need four lanes, and
the partition's planned size in its sign-off limits is 48,000 cells, which
the four-lane count meets. The choice differs from taking the count nearest
24,000 and is recorded as such.

The top's own logic synthesizes to 19,550 cells (partitions and SRAMs as
black boxes), against an estimate of 13,000. It is register-bound: the ingress
slice holds two beats of 577 bits, the frame array 128 entries of 8 bits with
an entry clock gate each, the row queue 16 entries, and each of the four link
ports an output word and a skid word of 128 bits. ASAP7 flops have only an
inverted output, so each data flop brings an inverter or a mux of its own.
Nothing was padded or cut to reach a size.
