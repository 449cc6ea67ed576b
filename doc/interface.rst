Jeddahite-RHE interface
=======================

The block has two clock domains. ``clk_core`` carries the row streams and the
partitions; ``clk_fabric`` carries the AHB-Lite slave. Every port below is
sampled or driven on the rising edge of the clock named with it. Widths are in
bits.

Top ports (rhe_top)
-------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ==========  ===========================================
port           dir  width  clock       function
=============  ===  =====  ==========  ===========================================
clk_core       in   1      --          core clock, 1.0 ns
rst_core_n     in   1      async       core domain reset, active low
clk_fabric     in   1      --          fabric clock, 2.5 ns, or slower up to
                                       four ``clk_core`` periods
ahb_hresetn    in   1      async       fabric domain reset, active low
scan_en        in   1      both        scan shift enable, also the clock-gate
                                       test enable
test_mode      in   1      static      bypasses the reset synchronizers
scan_in        in   21     both        chain inputs, see the chain table
scan_out       out  21     both        chain outputs
=============  ===  =====  ==========  ===========================================

===========  ============  ================================================
chain bits   clock         flops
===========  ============  ================================================
4p to 4p+3   clk_core      partition ``u_partition<p>`` (p = 0 to 3)
16 to 19     clk_core      the top's own core flops
20           clk_fabric    the top's fabric flops
===========  ============  ================================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` carries
no meaning.

Ingress stream (AXI4-Stream slave, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  =================================================
port             dir  width  function
===============  ===  =====  =================================================
ingress_tvalid   in   1      beat valid
ingress_tready   out  1      beat accepted when both are 1
ingress_tdata    in   512    row bytes, byte 0 in bits 7:0
ingress_tkeep    in   64     byte valid
ingress_tlast    in   1      last beat of a row
===============  ===  =====  =================================================

Rows follow the row format of the specification. ``ingress_tready`` is a flop
ANDed with the synchronized core reset, and may stay high one cycle after the
buffer fills. The port takes up to two beats more than the buffer holds, which
wait in the slice. The reset synchronizer is cleared asynchronously, so
``ingress_tready`` falls as soon as ``rst_core_n`` is asserted, between clock
edges. The block refuses transfers from the first moment of a reset, as
AXI4-Stream treats its reset, and the DMA engine's stream logic must take
``rst_core_n`` as the stream's reset. ``ingress_tready`` stays low while the
core domain is in reset and for three cycles after ``rst_core_n`` rises.
Before the first commit after a core reset the buffer still accepts beats
until it is full or holds 16 rows that have not started, but dispatch waits.

Result stream (AXI4-Stream master, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  =================================================
port             dir  width  function
===============  ===  =====  =================================================
result_tvalid    out  1      beat valid
result_tready    in   1      beat taken when both are 1
result_tdata     out  256    hash ``i`` of the beat in bits 64i+63:64i
result_tkeep     out  32     bytes 8i to 8i+7 set for each hash present
result_tuser     out  4      bit ``i`` is the error bit of hash ``i``
===============  ===  =====  =================================================

A beat carries one to four hashes of consecutive rows in hash positions 0 up,
so TKEEP is 0x000000FF, 0x0000FFFF, 0x00FFFFFF or 0xFFFFFFFF, and TUSER bits
of absent hashes are 0. Results leave in ingress order; how they are packed
into beats depends on timing and is not specified. An errored row gives hash 0
with its TUSER bit set. The port follows AXI4-Stream: once TVALID is high it
stays high, with TDATA, TKEEP and TUSER unchanged, until TREADY. TVALID is a
flop ANDed with the synchronized core reset in the same way as
``ingress_tready``. It falls as soon as ``rst_core_n`` is asserted and is low
while the core domain is in reset. The join engine's stream logic must
take ``rst_core_n`` as the stream's reset. While TVALID is low, TKEEP and TUSER
are 0, except in the first two core cycles of a core reset, when they can
still show the last beat. Outside a core reset and the first two core cycles
after ``rst_core_n`` rises, TDATA holds its value whenever no row is in the
engine.

AHB-Lite slave (clk_fabric)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  =================================================
port             dir  width  function
===============  ===  =====  =================================================
ahb_hsel         in   1      slave select
ahb_haddr        in   12     byte address
ahb_htrans       in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite       in   1      write
ahb_hsize        in   3      transfer size; only 2 (32 bits) is accepted
ahb_hwdata       in   32     write data (data phase)
ahb_hready       in   1      bus ready
ahb_hreadyout    out  1      slave ready, from a flop
ahb_hrdata       out  32     read data, from a flop
ahb_hresp        out  1      0 OKAY, 1 ERROR (two-cycle response)
===============  ===  =====  =================================================

A transfer is NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high. IDLE and
BUSY get a zero-wait OKAY. A transfer with ``ahb_hsize`` other than 2, with
``ahb_haddr[1:0]`` not 0, or to an address that the register map does not
name gets ERROR and changes nothing. Register accesses complete with no wait
state; catalog and COMMIT accesses insert wait states while they cross into
the core domain.

Register map
------------

=========  ==========  ====  ======  ==========================================
address    name        type  reset   function
=========  ==========  ====  ======  ==========================================
0x000      ID          RO    --      0x52484501
0x004      STATUS      RO    --      see below
0x008      SEED        RW    0       query seed
0x00C      TABLE       RW    0       bits 1:0 select the table; others read 0
0x010      COMMIT      WO    --      write starts a commit; bit 0 is the copy
                                     to make active; reads 0
0x400      CATALOG0    RW    --      copy 0, words 0x400 to 0x7FC
0x800      CATALOG1    RW    --      copy 1, words 0x800 to 0xBFC
=========  ==========  ====  ======  ==========================================

Writes to ID and STATUS are ignored with OKAY. Catalog word ``64t + i`` of a
copy is descriptor ``i`` of table ``t``, at byte offset ``4(64t + i)``. The
catalog's contents after power-up are unknown.

=====  ===============  ======================================================
bit    STATUS field     meaning
=====  ===============  ======================================================
0      commit_busy      a COMMIT is open: from its write until the core has
                        finished the reload and the handshake has closed
1      engine_idle      no row is in the slice, buffer, partitions or merge
2      commit_needed    the core has been reset and no commit has completed
                        since
3      active_copy      the catalog copy in use
4      core_in_reset    the core domain is in reset or not yet ready
31:5   --               0
=====  ===============  ======================================================

Bits 1 to 4 come from the core domain through synchronizers and lag it by up
to four fabric cycles.

Where requests meet
-------------------

============================================  ================================
case                                          outcome
============================================  ================================
catalog write to the active copy              ERROR, nothing written
catalog write to either copy while            written, OKAY
commit_needed is set and no commit is open
catalog write to the copy of a commit that    ERROR, nothing written
the core has taken and not finished
catalog write to the standby copy             written, OKAY
catalog read of either copy                   data, OKAY; a read of the copy
                                              that a reload is reading waits
                                              until its 64 reads are done
COMMIT while commit_busy                      ERROR, nothing changes
SEED or TABLE written while commit_busy       written; used by the next commit
COMMIT while rows are in flight               rows already started finish with
                                              the old settings; the oldest
                                              unstarted row and every later
                                              one use the new settings
catalog or COMMIT access while the core is    ERROR, nothing changes
in reset, or at the first three
``clk_fabric`` edges after ``rst_core_n``
rises (four at 2.5 ns)
catalog or COMMIT access after that window    ERROR and nothing changes, or
and before STATUS shows the core ready        served normally
SEED, TABLE, ID, STATUS while the core is in  served normally
reset
access that is waiting in the core domain     ERROR or OKAY. A catalog write
when the core is reset                        that got OKAY was carried out. A
                                              COMMIT that got OKAY is undone by
                                              the reset, which commit_needed
                                              shows. Both are safe to repeat
transfer in the first cycle after             register accesses are served
``ahb_hresetn`` rises                         normally with up to two wait
                                              states; catalog and COMMIT
                                              accesses wait up to eight fabric
                                              cycles longer (12 to 13 wait
                                              states, against 5 to 7 at
                                              other times)
fabric reset while a COMMIT waits for the     the commit is lost or carried out
core                                          with the values of its write;
                                              commit_busy, and active_copy
                                              where the copy changes, show
                                              which
fabric reset after the core has taken a       the commit completes; STATUS
commit                                        shows commit_busy until it has
                                              finished
fabric reset while a catalog access waits     a write is carried out with its
for the core                                  own word and data, or not at
                                              all; a read changes nothing.
                                              Accesses after the release are
                                              served normally
core reset in the middle of a row             the row is lost; the DMA engine
                                              starts a new row with its first
                                              beat after the reset
beat offered in the first cycles after a      taken only when
core reset ends                               ``ingress_tready`` is high; it
                                              starts a row
============================================  ================================

Commit sequence seen at the ports: the COMMIT write completes (OKAY) once the
core has taken the request, typically within a few fabric cycles. STATUS then
shows commit_busy until the core has drained older rows, reloaded the table
and closed the handshake. After a core reset no row is dispatched until a
commit completes. The catalog, SEED and TABLE keep their values through a
core reset, so a COMMIT alone restarts dispatch.

Partition ports (rhe_partition)
-------------------------------

All on ``clk_core``. ``rst_core_n`` here is the top's synchronized core reset,
which the partition retimes through two flops of its own.

==============  ===  =====  ===================================================
port            dir  width  function
==============  ===  =====  ===================================================
clk_core        in   1      core clock
rst_core_n      in   1      synchronized core reset, active low
link_valid      in   1      row word valid
link_ready      out  1      word taken when both are 1, from a flop
link_data       in   128    row bytes 16w to 16w+15 of word ``w``
link_last       in   1      last word of the row
link_bytes      in   5      valid bytes in the word, 1 to 16; 16 on every word
                            but the last
link_error      in   1      with ``link_last``: the row is malformed on the bus
hash_valid      out  1      row hash valid, from a flop
hash_ready      in   1      hash taken when both are 1
hash_data       out  64     row hash
hash_error      out  1      error bit of the row
desc_write      in   1      write a descriptor
desc_addr       in   6      descriptor entry
desc_data       in   28     descriptor
cfg_seed_load   in   1      load the seed
cfg_seed        in   32     query seed
wake            in   1      opens the root clock gate ahead of work
scan_en         in   1      scan shift enable
test_mode       in   1      reset retiming bypass
scan_in         in   4      chain inputs
scan_out        out  4      chain outputs
==============  ===  =====  ===================================================

The partition takes descriptor and seed writes only while it is empty and
``wake`` has been high for two cycles. Its results leave in the order its rows
arrived; ``hash_valid`` stays high with its data unchanged until
``hash_ready``.

``link_error`` carries the faults that only the bus shows (a TKEEP pattern
outside the row format, a bus length above 65,535). The partition checks the
length field, the layout and the descriptors itself.

For a row, ``wake`` may fall once the row's first word is taken. A row that
arrives while the partition is busy needs no ``wake``.
