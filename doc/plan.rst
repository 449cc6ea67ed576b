Jeddahite-RHE specification
===========================

Jeddahite-RHE hashes whole database rows for the offload accelerator. Rows
arrive from the DMA engine on a 512-bit AXI4-Stream, are held in an 8 KB
ingress buffer and are dispatched whole, round-robin, to four identical
partitions. Each partition walks its row one column a cycle, normalizes every
field, hashes it in ``HASH_LANES`` 32-bit lanes and folds lanes and columns
into a 64-bit row hash. The top returns the hashes in ingress order on a
256-bit AXI4-Stream. A 32-bit AHB-Lite slave on the fabric clock holds the
per-query seed, the table select and a four-table schema catalog. The chip has
two engines, one per host link, so nothing in the block assumes a single
instance.

The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV. Ports and registers are specified in the interface document; this
document gives the function, the pipeline, clocking, reset and the floorplan.

Row format
----------

A row starts on a beat boundary and ends with TLAST. Bytes are numbered
little-endian from byte 0 of the first beat.

========  ========  ===========================================================
bytes     field     meaning
========  ========  ===========================================================
0 to 1    length    whole row in bytes, header included (10 to 65,535)
2 to 9    nulls     bit i set means the column with schema index i is null
10 on     fixed     the fixed-width columns, in schema order
then      variable  the variable columns, in schema order, each a 16-bit
                    length followed by that many bytes
========  ========  ===========================================================

The length field, the length prefixes and the numeric columns are
little-endian. Null bit ``i`` is bit ``i mod 8`` of byte ``2 + floor(i / 8)``.

A null fixed column keeps its slot and its bytes are ignored. A null variable
column normally has length 0; a non-zero length is honoured for the layout and
the bytes are ignored.

A row normally places every fixed column before every variable one, whatever
their schema order, and the catalog holds each table's descriptors in
row-layout order. A table may also list a variable column before a fixed one,
because the block takes the descriptors' order as the layout for columns of
any kind. Each descriptor carries the column's 6-bit schema index, which
selects the null bit and is the index that the combine mixes in.

On the bus, every beat but the last carries 64 valid bytes (TKEEP all ones) and
the last carries 1 to 64 bytes as a contiguous run from byte 0. The bus length
of a row is 64 times the beats before the last plus the ones of the last
TKEEP.

Column descriptors
------------------

A descriptor is 28 bits, stored in bits 27:0 of a catalog word. Bits 31:28 of
the word are stored and read back but otherwise ignored.

=======  =========  ===========================================================
bits     field      meaning
=======  =========  ===========================================================
5:0      index      schema column index (null bit and combine index)
8:6      kind       see the kind table
9        ascii      fold ASCII case (string kinds)
10       latin1     fold Latin-1 case (string kinds)
11       strip      strip trailing spaces (string kinds)
12       key        column is a member of the hash key
13       last       last column of the table
27:14    width      width in bytes of a fixed column, 0 to 16,383
=======  =========  ===========================================================

====  ===========  ========  ====================================================
kind  name         width     normalized value
====  ===========  ========  ====================================================
0     INT          1,2,4,8   two's complement, sign-extended to 8 bytes
1     UINT         1,2,4,8   zero-extended to 8 bytes
2     FLOAT        4, 8      IEEE 754 binary32 or binary64, canonicalized, then
                             zero-extended to 8 bytes
3     CHAR         any       string rules
4     VARCHAR      variable  string rules
5     BINARY       any       the bytes as they are
6     VARBINARY    variable  the bytes as they are
7     (reserved)   --        descriptor error
====  ===========  ========  ====================================================

A table is the descriptors from entry 0 up to the first with ``last`` set, or
all 64 if none is set. An INT or UINT column whose width is not 1, 2, 4 or 8, a
FLOAT column whose width is not 4 or 8, and kind 7 are descriptor errors: every
row hashed with such a table reports an error. The flags ``ascii``, ``latin1``
and ``strip`` are read only for CHAR and VARCHAR. Width is read only for the
fixed kinds 0, 1, 2, 3 and 5.

Normalizer
----------

Each key column gives a normalized byte string ``N`` of length ``n``.

* Numeric kinds give ``n`` = 8. FLOAT turns -0.0 into +0.0 and every NaN into
  the canonical quiet NaN (``0x7FC00000`` for binary32,
  ``0x7FF8000000000000`` for binary64) before the extension. A binary32 value
  sits in bytes 0 to 3 with bytes 4 to 7 zero.
* String kinds take the field's bytes. With ``ascii``, bytes 0x41 to 0x5A get
  0x20 added. With ``latin1``, bytes 0xC0 to 0xDE except 0xD7 get 0x20 added.
  With ``strip``, trailing 0x20 bytes are removed, so ``n`` is the length up to
  and including the last byte that is not 0x20. Folding is applied first, and
  neither fold maps a byte to 0x20.
* BINARY and VARBINARY take the field's bytes with ``n`` equal to its length.

``N`` is then zero-padded to ``m`` chunks of ``C`` = 4 x ``HASH_LANES`` bytes,
with ``m = max(1, ceil(n / C))``. An empty string is one chunk of zeros.

A null key column is not hashed at all: its column value is the null token
``0x4E554C4C4E554C4C``. Columns with ``key`` clear are parsed for the layout
and checked for errors, but add nothing to the hash.

Hash
----

All arithmetic is modulo 2^32 on lane words and modulo 2^64 on row values;
``rotl32`` and ``rotl64`` rotate left. Lanes are numbered 0 to ``L``-1 with
``L`` = ``HASH_LANES``.

Lane constants::

    LANE_INIT = 0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344
    MIX_1 = 0xCC9E2D51   MIX_2 = 0x1B873593   LANE_ADD = 0xE6546B64
    COLUMN_MUL = 0x9E3779B97F4A7C15
    FINAL_MUL_1 = 0xFF51AFD7ED558CCD   FINAL_MUL_2 = 0xC4CEB9FE1A85EC53

Byte to lane mapping. Chunk ``j`` holds bytes ``jC`` to ``jC + C - 1`` of the
padded string. Lane ``i`` takes the word made of bytes ``jC + 4i`` to
``jC + 4i + 3``, little-endian. At four lanes a chunk is 16 bytes and lane 2
takes bytes 8 to 11; at three lanes a chunk is 12 bytes; at two, 8 bytes.

Lane update, for each chunk in order::

    k = rotl32(w * MIX_1, 15) * MIX_2
    h[i] = rotl32(h[i] ^ k, 13) * 5 + LANE_ADD

At the start of every column, ``h[i] = seed ^ LANE_INIT[i]``.

Column fold, after the column's last chunk::

    a = h[0] ^ rotl32(h[1], 8) ^ ... ^ rotl32(h[L-1], 8(L-1))
    b = (h[0] + h[1] + ... + h[L-1]) ^ n
    v = (a << 32) | b

For a null key column ``v`` is the null token. The column index ``x`` (6-bit
schema index) is then mixed in::

    u = rotl64(v, x) + (x + 1) * COLUMN_MUL

Row combine, for each key column in row-layout order, starting from
``R = (seed << 32) | (seed ^ 0xFFFFFFFF)``::

    R = rotl64(R, 27) + u

Final avalanche::

    F = R ^ (R >> 33)
    F = F * FINAL_MUL_1
    F = F ^ (F >> 33)
    F = F * FINAL_MUL_2
    F = F ^ (F >> 33)

The row hash is ``F``. A row with no key column hashes ``R`` as it starts.

Errors
------

Every ingress row gives exactly one result, in ingress order. A row with any of
the faults below gives hash 0 with its error bit set.

* The length field differs from the bus length, or is below 10, or the bus
  length is below 10 or above 65,535.
* A column runs past the end of the row, or the last column ends before it.
* A TKEEP pattern other than those in the row format.
* A descriptor error in the table in use.

A faulty row is still consumed up to TLAST, and the rows after it are hashed
normally. Its result may leave before its last beat is taken.

Throughput
----------

A partition takes one column a cycle, or ``C`` bytes of a longer column a
cycle. A column of ``w`` bytes (data bytes, without a variable column's length
prefix) takes ``max(1, ceil(w / C))`` cycles. The header costs no cycle of its
own. At four lanes, a variable column whose length prefix sits in byte 15 of a
16-byte word costs one more cycle when its data is longer than 15 bytes.

At four lanes a partition takes 16 bytes a cycle on long fields and the block
64 bytes, the rate of the ingress bus, so 64 GB/s at 1.0 GHz. The workload
bench measures this on rows of 4 KB holding two variable fields of about 2 KB;
the bar is 98% of 16 x ``HASH_LANES`` bytes a cycle (62.7 at four lanes). Short
rows of four 8-byte columns take four cycles a partition, so the block takes
one row a cycle, again the ingress bus rate of one beat a cycle, and the bar
is the same 98%.

Top
---

Ingress slice
  TDATA, TKEEP, TLAST and TVALID go straight into flops at the west edge, and
  TREADY leaves from a flop ANDed with the synchronized core reset. A skid
  register holds one beat, so TREADY can fall a cycle late. The slice checks
  the TKEEP pattern and counts each row's beats.

Ingress buffer
  Eight 128x64 two-port SRAMs form 128 beats of 512 bits. A beat is written to
  all eight at one address. The SRAMs pair into four banks, bank ``b`` holding
  bytes 16b to 16b+15 of every beat, each with its own read address. Beats are
  allocated from a free list. A frame array of flops holds for each beat the
  address of the row's next beat, a last-beat flag, the last beat's byte count
  and the row's error flag, so a row's beats form a linked list. A beat that is
  not its row's last is freed only after its link has taken the successor's
  address, and a last beat is freed once its words have been sent, so an
  address is never reused while a link still needs the frame entry that it
  overwrites.

Dispatcher
  Row k goes to partition k mod 4. A row starts when its link takes it. Each
  link holds one row behind the one that it sends. Rows start strictly in
  ingress order, so row k+1 never starts before row k even when its own link
  is free. Dispatch is cut through: a row's words are sent as soon as its
  beats are written. Link ``j`` reads bank ``(t + j) mod 4`` in cycle ``t``,
  so four links read four words a cycle with no conflict; a link that needs
  another bank waits for its slot, at most three cycles. Only the words that
  hold row bytes are sent, so a last beat of 10 bytes costs one word.

Links
  Each link is 128-bit valid/ready with a last flag, a byte count and an error
  flag, registered at both ends. ``wake`` of a partition rises at least two
  cycles before its first ``link_valid`` and before the first descriptor or
  seed write of a reload, and stays up through the reload, so that the
  partition's root clock gate is open.

Merge
  Takes partition results in round-robin order, so the order needs no tags,
  and packs one to four hashes of consecutive rows into a 256-bit beat. It
  sends whatever consecutive results are ready; it never waits to fill a beat,
  so the packing depends on timing and only the order is specified. The output
  is a register slice at the east edge and ``result_tready`` reaches only
  flops.

Schema catalog
  Two 256x32 single-port SRAMs hold two copies of the four-table catalog,
  word ``64t + i`` holding descriptor ``i`` of table ``t``. The host writes the
  standby copy over AHB-Lite at any time. The active-copy bit lives in the core
  domain, and the core refuses a write to the active copy, or to the copy of a
  commit that it has taken and not finished, with an ERROR response, because
  the reload reads it. While commit needed is set (after a core reset, before
  the first commit) no copy is in use and both copies can be written.

Commit
  The host writes SEED and TABLE, then writes COMMIT with the number of the
  catalog copy to use. The write loads holding registers (seed, table, copy)
  that have no reset and change only while no request is open, then raises a
  four-phase request into the core domain. The core copies the held values in
  the cycle it sees the request and acknowledges at once, and the AHB write
  completes when the acknowledge arrives. The core then:

  #. stops dispatch at the oldest row not yet started;
  #. waits until the hash of every older row has left the result port;
  #. raises ``wake`` on all partitions and waits two cycles;
  #. makes the chosen copy active, reads the chosen table's 64 descriptors from
     it and writes them into all four partitions at once, one a cycle, and
     loads the seed;
  #. drops ``wake``, clears commit needed and resumes dispatch;
  #. drops the acknowledge once the request has fallen.

  Rows from that oldest unstarted row on use the new settings. A commit that
  the core has taken always completes, whatever the fabric domain does. The
  fabric side shows commit busy from the write until the acknowledge has
  fallen, refuses COMMIT with ERROR while busy, and raises no new request until
  then. Software commits on an exact row boundary by waiting for engine idle.

AHB-Lite slave
  32-bit data, registered HREADYOUT, HRDATA and HRESP. Catalog accesses cross
  into the core domain by their own four-phase handshake, with address and
  data in holding registers, and complete with wait states. Holding registers
  keep what a fabric reset would clear out of a request that is already in
  the synchronizer.

Partition
---------

===========  ==================================================================
stage        function
===========  ==================================================================
staging      two 64x64 two-port SRAMs as 64 words of 128 bits (1 KB), written
             from the link, with each word's last flag, byte count and error in
             flops, read ahead into a prefetch queue of four words
aligner      a 32-byte window of two words and a byte pointer. Each cycle it
             takes one column, or one ``C``-byte chunk of a longer one. For a
             variable column it reads the 16-bit length at the pointer, so the
             pointer update is a one-cycle loop by design. The row header is
             captured from the next word while the previous row's last column is
             taken, and the pointer then starts at byte 10
descriptors  one 64x28 single-port SRAM with the active table, feeding a
             descriptor prefetch queue with a registered fill count, so the SRAM
             address is not in the aligner's loop. Written only by the reload
normalizer   null token, case folds, trailing-space strip, zero pad, integer
             extension and float canonicalization
lanes        ``HASH_LANES`` lanes of 32 bits. The two constant multiplies and the
             rotate are pipelined; only the lane update is in the loop
combine      column fold, index mix and row accumulation at one column a cycle,
              then the final avalanche as a pipeline
===========  ==================================================================

The trailing-space strip decides a chunk only when the next one arrives. The
first chunk of a column is held. A later chunk that is all spaces is counted
and not passed on. A chunk with a byte other than a space releases the held
chunk, then replays the counted all-space chunks (one stall cycle each), and is
itself held. At the column end the held chunk is passed on with its trailing
spaces made zero and the counted chunks are dropped. This gives exactly the
normalized string of the normalizer section.

Clocks, resets and test
-----------------------

========== ======== ===========================================================
clock      period   drives
========== ======== ===========================================================
clk_core   1.0 ns   ingress, buffer, dispatch, partitions, merge, catalog,
                    commit core side
clk_fabric 2.5 ns   AHB-Lite slave and the fabric side of the crossings
========== ======== ===========================================================

The clocks are asynchronous. ``clk_fabric`` runs at 2.5 ns, or slower up to
four ``clk_core`` periods. With a longer fabric period a core reset of 16 core
cycles can pass unseen by the fabric side, and a COMMIT that meets it is then
carried out after the reset. The window in which catalog and COMMIT accesses
get ERROR after ``rst_core_n`` rises also shrinks. In the shift mode both run
at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Crossings are the commit and catalog handshakes (two-flop synchronizers behind
a wrapper, the held values as qualified crossings), the status bits, and the
two resets.

Each reset is synchronized in its own domain, asserted asynchronously and
released two cycles after its input rises. Flops behind it use the synchronized
reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Every functional clock gate's enable is forced on while its domain's
synchronized reset is asserted, or the gated flops would never see the reset.
In ``test_mode`` the synchronizer is bypassed so that the tester controls
reset.

Core reset alone
  Empties the ingress slice, the buffer, the partitions and the merge, returns
  the active copy to 0, and holds dispatch with STATUS showing commit needed
  until the host commits again. The fabric registers are kept. The catalog
  keeps its contents. A row cut by the reset is lost; the DMA engine abandons
  it and starts a new row with its first beat after the reset. While the core
  is in reset, ``ingress_tready`` and ``result_tvalid`` are low, and the
  AHB-Lite slave answers a catalog or COMMIT access with ERROR. The core side
  shows itself ready to the fabric eight core cycles after its synchronized
  reset releases.

Fabric reset alone
  Clears SEED, TABLE and a request that the core has not yet taken. The core
  keeps hashing with the settings it has and finishes a commit that it has
  taken. A request already in the synchronizer may still be taken, and is then
  carried out with the held values of the COMMIT write. The core copies the
  word, copy and data of a catalog access when it takes the request. An
  access that still waits for a reload when its request is withdrawn is
  dropped within three core cycles. The slave loads the next access no
  earlier than seven fabric cycles after the release, and its holding
  registers load from flops of the fabric domain alone, so a reset edge
  cannot split a value from its request. The slave captures
  each address phase in flops without reset and holds the data phase with wait
  states until its synchronized reset has released, so a transfer in the first
  cycle after ``ahb_hresetn`` rises completes normally.

Clock gating
  A root gate in each partition is enabled from a flop fed by ``wake``, the
  partition's busy state, a result held at ``hash_`` and reset. Gates in the
  top serve the ingress slice (TVALID or a beat held in the slice), the
  dispatcher, the commit logic and the merge, with finer gates on wide
  pipeline registers. The test enable of every gate is ``scan_en``. Behind a
  gate with at most 16 registers, such as each of the frame array's 128 entry
  gates, the tree's buffers are BUFx6f in place of the tree builder's BUFx24.

Scan
  Full scan with ASAP7 SDFH flops, swapped after synthesis by the project's
  own script and stitched by location. Four chains a partition, chains in the
  top for each domain; no chain crosses a clock domain or a level, and none
  ends on a synchronizer's first stage. Every partition chain has its own
  top-level ``scan_in`` and ``scan_out`` pin.

Floorplan
---------

The planned size is the first synthesis's at four lanes: about 42,600 cells a
partition (42,623 cells and 5,945 um2 with its SRAMs) and 19,550 cells of the
top's own, against first estimates of 24,000 and 13,000. The outline below is
derived from these measured areas, as recorded in the trial-synthesis and
placement run records. The estimates (0.15 um2 a cell) had given a partition
of 126 x 66 um and a die of 319 x 158 um.

``HASH_LANES`` stays 4. Two to four lanes are acceptable after trial
synthesis, and the long-field bar scales with the lanes (see Throughput), so
only four keep the block at the ingress bus rate of 64 bytes a cycle. A lane
costs about 4,400 cells and the rest of the partition about 25,000 at any
lane count, so two lanes (33,750 cells) would still be far above the estimate
while halving the rate on long fields.

* Partition: cells and SRAMs (two 8.36 x 28.0 um and one 14.63 x 6.0 um)
  over a core at 50% utilization, at 2:1, in whole rows of 0.27 um and
  columns snapped to 0.432 um, with a 1.08 um margin: core 158.11 x 79.92 um,
  die 160.27 x 82.08 um. The staging SRAMs stand against the west edge, pins
  facing the aligner, and the link pins enter between them. Hash pins are on
  the east edge. Descriptor, configuration, clock, reset and scan pins are on
  the south edge, which faces the channel in the top. All pins are on M4 and
  M5, and the partition routes and supplies up to M5.
* Block of partitions: 2 x 2 with channels of at most 10 um, so
  2 x 160.27 + 10 = 330.5 um wide and 2 x 82.08 + 10 = 174.2 um high. The
  bottom row is mirrored (MX), so that every partition's south edge faces the
  horizontal channel. Origins snap down to the M4 and M5 tracks, and the
  second row and column are placed from their neighbour, so both channels
  stay within 10 um after the snap.
* West strip, 35 um: two columns of four ingress SRAMs (8.36 x 33.6 um), pins
  facing a logic column between them that holds the ingress slice, the banks
  and the dispatcher.
* East strip, 22 um: the two catalog SRAMs (8.36 x 42 um) upright, pins
  facing west toward the commit logic, and the merge beside the result pins.
* South strip, 14 um: the frame array, the crossings, reset and test logic
  and the buffers of the south pins, with the strip reserve below. The
  placer puts the AHB-Lite slave at the strip's east end, beside the catalog
  SRAMs that its accesses reach (x 353 to 374 um). A soft partial placement
  blockage caps the placement density under the partitions at 70% (an
  absolute figure, not a share of PLACE_DENSITY), because the clock tree and
  the hold buffers on the frame array's scan links add about a third to its
  cells after placement.
* Die: 35 + 330.5 + 22 = 388 um by 14 + 174.2 + 4 = 192 um (387.94 x
  192.24 um after the snap), 2.02:1.
* Strip reserve: the south 3% of the die height, 0.03 x 192.24 = 5.77 um,
  rounded up to whole rows from the die edge: 22 rows, up to 5.94 um. The
  floorplan scripts and the floorplan check derive it from the die height.
  It holds no macro, no partition and no west, east or north pin, only
  movable top cells and the south pins. The strip revision raises the south
  edge by the reserve, keeps the first outline's track origin, and re-places
  only the top's own cells.

Power: M1 rails and M2 followpins, M5 straps (0.12 um at a 5.4 um pitch) and
an M4 and M5 ring in the partitions, with the supply pins on M5. M4 straps
inside the partition would cut the followpins' via stacks to M5, so M4 carries
only the ring. The top adds M6 straps (0.288 um at 5.4 um) and M7 straps
(0.544 um at 10.8 um, the supply pins) over everything and joins the
partitions' M5 pins. Static drop is shared 1% to each partition and 2% to the
top. Inside a partition each SRAM counts at its own Liberty power under the
workload, which is above 2 mW for every one of them. In the top each SRAM
counts at its Liberty power plus 2 mW, because the catalog SRAMs are read only
on a reload, and each partition instance loads the top's grid at its measured
full-load power.

Timing budgets
--------------

At SS with 5% OCV, 30 ps setup and 8 ps hold uncertainty, a scan flop costs
about 105 ps clock to output and 44 ps setup, and the derates apply to the
unshared clock path as well as the data. That leaves about:

==================================  ======
path class                          logic
==================================  ======
inside a partition                  730 ps
across the partition boundary       710 ps
after an SRAM read (218 ps access)  610 ps
into an SRAM pin                    670 ps
==================================  ======

Port budgets count from the mean clock arrival at the port registers:
ingress 550 ps outside, results 400 ps, AHB-Lite 1.1 ns of 2.5 ns, test ports
4.0 ns of 10 ns in shift. The partition's link and hash ports get 0.60 ns
outside, so its first and last flops sit near its pins.

A clock gate's enable is checked at the gate's own clock pin, which the tree
reaches ahead of the registers behind it, by about 240 ps at SS for the
slice load gates. An input that reaches a gate's enable therefore has that
much less than its port budget. Both slice load gates take their enable
from ``ingress_tvalid``, and synthesis put the port first in their cones, so
after the top's ECO round it passed three gates and a repeater on the way
to each gate. The first outline's last ECO (``eco/rhe_top_last.tcl``)
rebuilds such an enable from the cone's own function as an AO21 of the
port, a product of the cone's other inputs and the enable with the port
low, so that the port passes one gate. It also gives a BUFx2 to the clock of
any port register more than 42 ps ahead of the mean arrival, where its hold
allows.

Strip revision
--------------

Once its owner approves, the host-link controller south of the block takes a
strip of 3% of the die's height along the whole south edge, and until then
both outlines ship. The revision starts from the frozen top's routed
database after its ECO round, not from synthesis. The synthesized netlists and the partition
databases stay as they are, and the top absorbs the strip.

Outline
~~~~~~~

The strip is 0.03 x 192.24 = 5.77 um, rounded up to whole rows from the die
edge: 22 rows of 0.27 um, 5.94 um, the first outline's reserve. The south
edge rises by that much. The north, west and east edges stay, and so does the
core margin of 1.08 um.

=========  ===========================  ===========================
outline    first                        strip revision
=========  ===========================  ===========================
die        0 0 387.936 192.240          0 5.940 387.936 192.240
core       1.080 1.080 386.856 191.160  1.080 7.020 386.856 191.160
rows       704 row heights              682, the lowest 22 removed
size       387.94 x 192.24 um, 2.02:1   387.94 x 186.30 um, 2.08:1
=========  ===========================  ===========================

Tracks and rows keep the first outline's origin. 5.94 um is a whole number of
rows and of the M1 to M3 pitches, but not of the 48 nm M4 pitch or the 64 nm
M6 and M7 pitches. Tracks laid from the new edge with the platform's offsets
would sit 12 nm off the first outline's, and every kept west and east pin
(M4) would be off its track (the design review, DR-12). Each track grid
therefore starts at its first track above the new edge, and the remaining
rows keep their origins and orientations.

A kept west or east pin must also clear the reserve by more than its own
depth. Otherwise its centre lies nearer the revision's south edge than its
own edge, and it reads as a south pin in the corner. The top's pin
placement must therefore keep west and east pins at least 1.08 um (the core
margin) above the reserve. The ECO'd top at ``4c2d0f9`` does not: its
``ingress_tkeep[18]`` lies at y 5.952 to 5.976 um, 12 nm above the reserve,
and fails both the pin order of the revision's frozen check and the own pin
check.

Kept, moved and redone
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - object
     - in the revision
   * - the top's logic
     - kept: every logic cell and register of the frozen netlist by name, and
       the scan chains in their order
   * - partitions and SRAMs
     - kept FIRM at their coordinates and orientations
   * - west and east pins (579 and 294)
     - kept: name, layer (M4) and shape
   * - north pins
     - none in either outline
   * - south pins (134)
     - moved up by exactly 5.94 um, with the same x, order and layer (M5)
   * - clock tree buffers and dummy loads
     - removed and built again by the flow
   * - repair and hold buffers in the south strip
     - removed; the flow's repair and ECO round add their own
   * - repair and hold buffers outside the strip, and port buffers
     - kept with their sizes, placed again with the other cells
   * - the top's own standard cells
     - kept at their frozen places, the south strip's pressed into its
       remaining rows and spread along the edge, then placed again from
       there, clock tree, route and ECO again
   * - taps and power grid
     - removed and made again on the new outline by the top's own tap and
       grid scripts, with the horizontal straps (M6) on the first outline's
       lattice
   * - placement blockages
     - cut to the new core, so the south strip's blockage covers y 7.02 to
       14.00 um
   * - routing and fill
     - removed

The kept buffers keep the buffering that closed in the first outline. With
every buffer removed (the fifth run), the repair strung the ingress slice's
select to the ingress SRAMs along the west column through a chain of six
BUFx24, and setup missed by 58.5 ps there, outside the strip. The
timing-driven global placement removes buffers before it places, so the
strip script marks the kept ones dont_touch and a hook after global
placement clears the mark; the place stage buffers no port again.

South strip
~~~~~~~~~~~

Rows and the top's own cells by region in the ECO'd routed top at
``4c2d0f9``, in um2 without taps. The south strip is the part under the
partitions, x 35.0 to 365.5 um and below 13.99 um.

============  ======  ========  ===========  =====  ========
region        rows    rows      cells        fill   fill
              first   revision  logic + buf  first  revision
============  ======  ========  ===========  =====  ========
west strip    3,617   3,416     1,248 + 505  48.5%  51.3%
south strip   4,022   2,059     548 + 232    19.4%  37.9%
east strip    3,050   2,923     513 + 88     19.7%  20.6%
the rest      4,950   4,950     826 + 217    21.1%  21.1%
total         15,640  13,348    3,135 +      26.7%  31.3%
                                1,042
============  ======  ========  ===========  =====  ========

* Under the partitions the strip keeps 23 rows (y 7.02 to 13.23 um) of the
  45 it had.
* The frame array (2,369 cells, 555 um2) is nearly all of the strip's logic.
  In the first outline it took x 38 to 138 um and y 2.0 to 11.7 um (5th to
  95th percentile), about 1,215 um2 of rows, 46% full after placement and 62%
  once its tree (81 um2) and hold buffers (121 um2) came in.
* At the same fill in 23 rows it needs about 196 um of strip, so we expect it
  to reach x = 235 um, under the vertical channel and the first 30 um of
  partition 1. The strip is 330 um long, so it fits, only lower and longer.
* The frame array and the AHB-Lite side stay in the strip at 70% placement
  density (``SOUTH_STRIP_DENSITY``), by the first outline's soft partial
  blockage cut to the new core. We set no region or fence: tree and hold
  buffers join no group, and a region over the strip does not fit, because
  the global placer counts the partial blockage as blocked area (GPL-0301 at
  102% in a trial).
* The revision's placement starts from the frozen top's cell places, not
  from the middle of the core. Started from the middle, the timing-driven
  placer pulled 1,269 frame array cells out of the strip into the channel
  crossing (x 150 to 210 um, y 95 to 108 um), and detailed route did not
  converge there (``runs/strip_first.rst``).
* Every cell of the strip is pressed into its remaining rows, in the same
  order from the edge (y scaled by 6.98 / 12.92 = 0.540). Pressed alone, the
  frame array filled 75 to 83% of its rows and the tree's buffers could not
  be legalized among it (DPL-0036). The strip's cells are therefore also
  spread along the edge, in their order, so that no stretch of it holds more
  than ``STRIP_PRESS_DENSITY`` of its rows. Each cell takes a length of edge
  in proportion to its area, and runs of cells that would overlap are merged
  and centred on their frozen places (a one-row legalization in the manner
  of Abacus), so cells move along the edge only as far as they must.
* The first four runs held the strip at 40% with a map that spread its cells
  over the whole edge by cumulative area. The array then ran from x 70 to
  261 um (10th to 90th percentile, median 161 um), and its read into the
  link ports missed setup by up to 75 ps after routing. From the fifth run
  the strip is held at 50% by the centred spreading: x 40 to 165 um, median
  99 um, nearer the dispatcher and link ports in the west channel.
* Global placement then runs in its incremental mode from those places.
* The AHB-Lite slave itself sits in the east strip beside the catalog SRAMs
  (x 353 to 374 um). On its side of the south strip lie the buffers of the
  AHB-Lite, clock, reset and scan pins and the fabric reset synchronizer
  (9 cells), which follow their pins up.
* In the west strip the 22 rows under ingress bank 0 (201 um2) held 74 um2 of
  the slice and its port buffers. They move up into the logic column, whose
  fill rises to 51.3%, still below the 60% placement density.
* In the east strip the lost rows under the catalog SRAMs held only taps.
* The trial placement of the revision from the ECO'd top at ``4c2d0f9`` put
  a quarter of the frame array (635 of 2,481 cells) into the foot of the
  vertical channel (x 195 to 205 um, y 14 to 50 um) and the rest into x 70
  to 218 um of the strip. After the tree the strip was 30% full, and its
  densest bin 80%.

The risk is timing, not area. The frame array's read trees and scan links
span a longer strip, so its wires to the dispatcher grow by up to 100 um. The
first outline read +4.0 ps of setup at global route. Before detailed routing
we judge the placement and the global route: no overflow, no bin of 6 x 3.24
um in the strip at 90% or more after the tree, and setup at global route. If
the strip's bins overfill, the first remedy is a lower strip density, at the
price of a longer spread.

Spread along the edge, the array runs further in x than in the first
outline (1.4 times at 50%, twice at 40%), in half the rows, so its
horizontal wiring needs a larger share of the strip's M2 and M4 tracks. With the full track
count given to the global router, detailed route stalled there. The
revision's global route therefore holds back half of the M2 and M4 tracks
inside the south strip (``STRIP_ROUTING_ADJUSTMENT``), so that the longer
horizontal runs go to M6, which is free over the partitions.

Flow
~~~~

The revision's flow takes every setting of the top's and overrides only the
outline (``STRIP_TAKEN_SHARE`` = 0.03 of the frozen height, ``STRIP_SHARE`` =
0 for no reserve) and its first stage. Placement starts from a floorplan DEF,
so it neither places pins nor spreads cells without them, and it skips the
scan stitch, because the frozen netlist has its chains.

=========  =============================  ===============================  =======
stage      input                          runs                             threads
=========  =============================  ===============================  =======
floorplan  the frozen top's routed        the strip script: outline,       4
           database after its ECO round   rows, tracks, pins, buffers,
                                          taps, grid on the first
                                          outline's lattice
place      the revision's floorplan       global and detailed placement    4
cts        placement                      the top's tree hooks, the        4
                                          frame array's wide gated leaves
                                          cut, and the slice gates'
                                          clocks aligned ahead of the
                                          repair
route      tree                           the top's route settings, half   8
                                          of M2 and M4 held back in the
                                          strip
final      route                          fill, extraction, GDS            8
round      final                          the top's ECO script, with       8
                                          eight hold rounds and a full
                                          global route
eco        round                          the revision's last ECO: fixes   8
                                          on the round's extracted
                                          wires, only their nets routed
                                          again, then a second pass for
                                          hold; GDS
=========  =============================  ===============================  =======

Both slice load gates take their enable from ``ingress_tvalid`` under the
same input budget, so the earlier gate's clock sets the check. The
revision's tree put the second gate on another leaf, 32 ps ahead of the
first. Its repair hook (``flow/rhe_top_strip/cts_repair.tcl``) therefore
gives the earlier gate BUFx2 stages at its clock pin until the two are
within 10 ps, and after the top's repair it removes the buffers that the
repair left on the enables' paths. The ECO round routes every net globally
again with the revision's own route settings, because its incremental
global route did not end after the round had changed some 1,900 cells.

The round routes every net again, so what it leaves over is seen only on
its own extraction, and in the sixth run that was a few paths and pins
rather than a class. The last ECO (``eco/rhe_top_strip_fix.tcl``) reads the
round's wires and treats each item where it lies:

* a register at the end of a path under ``FIX_SETUP_PS`` gets its clock
  later by BUFx2 stages in front of its clock pin, while the paths that it
  launches keep ``FIX_LAUNCH_KEEP_PS`` and its hold keeps
  ``FIX_HOLD_KEEP_PS``; port registers keep their clocks, because of the
  port skew bar,
* a register that launches such a path from the end of a chain of
  single-load clock buffers loses stages of that chain under the same
  bounds, and stays within ``FIX_PORT_SKEW_PS`` of the mean clock arrival,
* a long data net over the slew limit gets repeaters every
  ``FIX_REPEAT_UM`` along the channel between the partition rows, which is
  where the router takes it, and a gate's long net a BUFx6f at its output,
* a clock pin over ``FIX_CLOCK_SLEW_PS`` at SS, or a port register more than
  ``FIX_PORT_SKEW_PS`` after the mean, has its tree buffers sized up, with
  the buffers that share their input,
* a clock gate's enable that an input port reaches under ``LAST_SETUP_PS``
  and a port register more than ``LAST_EARLY_PS`` ahead of the mean are
  treated as in the first outline's last ECO (``eco/rhe_top_port_fixes.tcl``),
* hold ends under ``FIX_HOLD_PS`` get delay cells, before its route and
  again on its own extraction (``eco/rhe_top_strip_hold.tcl``), where the
  nets that the first route left with a marker are routed again.

A pass whose route stops on a pin with no access point (DRT-1231) runs once
more in a new session, which routes that pin's net again.

Port registers are those that sign-off counts: the ends of timed paths from
an input port and the starts of timed paths to an output port, on
``clk_core``, against the mean of their late arrivals at SS.

Only new, resized or moved cells move, and only their nets are routed again.

The grid is built by the top's own script, whose strap offsets count from
the core's edge. The edge rose by 5.94 um, which is no multiple of the M6
pitch (5.4 um), so the M6 straps came out 0.54 um higher over every
partition than in the first outline, and every join with a partition's M5
pins moved with them. The fourth run read 2.075% of static drop on VDD at
partition 0, against 1.85% in the first outline at the same point. The strip
script therefore takes each horizontal strap's offset back by the strip's
height, modulo its pitch, so the grid keeps the first outline's lattice as
the rows and tracks do.

Behind each frame array entry's clock gate the tree has a root and two leaf
BUFx6f. Spread along the narrowed strip, one leaf net of the fourth run
spanned 144 um, and 109 register clock pins slewed over 60 ps at TT. The
revision's tree hook cuts every gated leaf net whose registers span more
than 60 um into parts of at most 60 um, each with its own BUFx6f from the
net above, as the top's hook does for the ungated registers' leaves.

The revision is signed off with the top's limits, modes and macros. Its
frozen check compares it with the frozen top: logic and pin order are kept,
and so are the pin shapes except those of the 134 south pins. An own check
compares the pins of the two databases: west, east and north pins identical
in name, layer and shape, and south pins in the same order and layer, moved
by exactly the strip's height.
