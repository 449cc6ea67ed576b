Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it (area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards). A second review later read the plan and the
requirements again. Every finding below held for the plan; the fix is in the
specification and the design. The fifth column names the testbench run (by
its ``+test`` name) or the flow run that covers the finding; the last gives its
result. Bench results are those of the sign-off command's bench group on the
RTL of each level, in the sign-off runs of ``make signoff`` at ``bbfb147``
(16 of 16 runs at the top, 15 of 15 in the partition); the four-state run is
``rhe_xcheck_tb`` in ``make ci``. Flow results name their run record.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - Commit on an idle engine. Every root clock gate is shut because ``wake``
       is low, so the 64 descriptor writes and the seed load are lost and the
       next query is hashed with the old table. A result held at ``hash_``
       while the gate closes is taken twice.
     - serious
     - ``wake`` rises two cycles before the first descriptor or seed write and
       stays up through the reload. The root gate also stays open while a
       result waits at ``hash_``.
     - ``commit_idle``
     - pass, both levels
   * - DR-2
     - Synchronous reset behind closed clock gates. With TVALID, ``wake`` and
       busy low at a core reset, gated flops see no edge, so
       ``ingress_tready`` and the valids stay unknown and a beat can be taken
       during reset.
     - serious
     - Every functional gate's enable is forced on during its domain's reset.
       Port ready and valid outputs are cleared by the synchronized reset
       itself.
     - ``core_reset``, four-state run (``rhe_xcheck_tb``)
     - pass, both levels; four-state run passes
   * - DR-3
     - The ingress slice's gate, enabled by TVALID alone, closes after the last
       beat of a burst while that beat still sits in the skid register, so the
       row never reaches its partition.
     - serious
     - The slice gate's enable is TVALID or a beat held in the slice, or
       reset.
     - ``tlast_full``
     - pass, both levels
   * - DR-4
     - Rows started out of order. With a 4 KB row on partition 0, row 5 starts
       on partition 1 before row 4, and a commit then waits for partition 1 to
       empty, which needs row 4 first. The AHB bus hangs in wait states.
     - serious
     - Rows start strictly in ingress order. A commit stops at the oldest
       unstarted row and waits only for older rows' hashes.
     - ``commit_long``
     - pass, both levels
   * - DR-5
     - A reset of one domain alone corrupts the settings: a fabric reset in a
       reload changes seed and table while the core reads them, and a core
       reset makes the core re-read uncommitted fabric registers.
     - serious
     - The core copies seed, table and copy when it takes the request, always
       finishes a taken commit and keeps the active-copy bit. After a core
       reset dispatch waits for a new commit.
     - ``fabric_reset``, ``commit_reset``
     - pass, both levels
   * - DR-6
     - The two catalog SRAMs (8.36 x 42 um) do not fit the south strip, whose
       lower 5 um is the reserve, and the west strip is full.
     - serious
     - Catalog SRAMs stacked upright in a 22 um east strip, pins facing the
       commit logic. Die re-derived at about 319 x 158 um.
     - top floorplan run and the CI floorplan check
     - pass: the top is placed with both SRAMs in the east strip
   * - DR-7
     - Freeing buffer space only behind the oldest row holds two whole rows,
       so 4 KB rows of long fields run at about 48 bytes a cycle.
     - serious
     - Beats come from a free list and are freed as soon as their words are
       sent, with a next-beat address per beat.
     - ``workload`` (``long_field_bytes_per_cycle``)
     - pass, both levels (64.0 bytes a cycle)
   * - DR-8
     - Descriptors read by schema index while the row holds the fixed columns
       first. For (INT32, VARCHAR, INT64) the aligner reads the INT64's low
       bytes as a string length.
     - serious
     - Descriptors in row-layout order, each with its 6-bit schema index for
       the null bit and the combine.
     - ``mixed`` (model cases with variable columns between fixed ones)
     - pass, both levels
   * - DR-9
     - A header cycle of its own makes rows of four 8-byte columns take 5
       cycles, so the block takes 0.8 rows a cycle.
     - serious
     - The header is captured from the next word while the previous row's last
       column is taken, and the pointer starts at byte 10.
     - ``workload`` (``short_rows_per_cycle``)
     - pass, both levels (1.000 rows a cycle)
   * - DR-10
     - At three lanes a fixed 16-byte step gives the rate of two lanes, and the
       fixed bar cannot be met at two or three lanes.
     - serious
     - The long-field step is 4 x ``HASH_LANES`` bytes, the byte-to-lane
       mapping is specified for each lane count, and the bar is 98% of
       16 x ``HASH_LANES``.
     - model test at 2, 3 and 4 lanes, ``workload``
     - pass
   * - DR-11
     - The 800 ps logic budget left out OCV and the SRAMs' typical-only derate.
       A stage sized to 800 ps arrives at 965 ps against 896 ps.
     - serious
     - Budgets by path class (730, 710, 610 and 670 ps). The descriptor
       prefetch queue takes the SRAM address out of the aligner's loop.
     - placed timing at SS at each level, worst paths by class in the run
       records
     - partition pass (setup +4.8 ps at SS, sign-off); top miss: -7.3 ps
       at SS on two endpoints after the second route and its ECO round at
       ``4c2d0f9`` (``runs/top_route_second.rst``)
   * - DR-12
     - The strip revision with tracks started from its new lower edge moves M4
       tracks by 6 nm and M6 by 10 nm, so every kept pin falls off its track.
     - serious
     - The revision keeps the first outline's track origin. The reserve is
       whole rows (18 at 158 um).
     - strip revision run and pin comparison (not built yet)
     - miss: the strip revision is not built
   * - DR-13
     - A beat that is not its row's last is freed once its words are sent,
       before its successor's address is known. With the buffer nearly full
       the successor is given that same address, its frame entry is
       overwritten by the next row's beat, and the link skips 64 bytes of the
       row with no error.
     - serious
     - Such a beat is freed only after its link has taken the successor's
       address. Older rows are complete and still drain, so this cannot
       deadlock.
     - ``tlast_full`` (buffer nearly full, a row cut by DMA pauses),
       ``mixed``, ``limits``
     - pass, both levels
   * - DR-14
     - A fabric reset clears a commit request while the core is still draining
       for it. The host commits again, and the core's late acknowledge of the
       old commit is taken as the answer to the new one, which is lost. COMMIT
       also held the AHB for the whole drain.
     - serious
     - The core acknowledges as soon as it has copied the settings, and the
       COMMIT write completes then. The acknowledge stays high until the
       reload is done, and COMMIT gets ERROR while it is high.
     - ``fabric_reset``, ``commit_long``
     - pass, both levels
   * - DR-15
     - A core reset during a commit with a swap bit. The active copy returns to
       0 while the fabric request is still up, so the retried commit swaps to
       the wrong copy and rows are hashed with the old schema.
     - serious
     - COMMIT carries the number of the copy to use instead of a swap bit.
     - ``commit_reset``
     - pass, both levels
   * - DR-16
     - A fabric reset clears the seed and table registers while the request is
       already in the synchronizer, so the core commits seed 0 and table 0. A
       catalog write can store cleared data the same way.
     - serious
     - Commit values and catalog address and data cross from holding
       registers that have no reset and load only while request and
       acknowledge are both low.
     - ``fabric_reset`` (the reset swept over six fabric cycles after the
       COMMIT address phase, at two clock alignments)
     - pass, both levels
   * - DR-17
     - The top's IR-drop analysis has a load only for its own cells and SRAMs,
       so the drop of the four partitions' current through the top grid is
       missed and both levels can pass while the total exceeds 3%.
     - serious
     - Each partition instance loads the top grid at its own measured
       full-load power, SRAMs included, for both outlines.
     - top IR analysis (sign-off ``ir``)
     - first outline: 1.57% at the top with each partition instance loaded
       at the 36.09 mW of its own run, 2.39% with the partition's own 0.82%,
       against 3% (``runs/rebuild_fixes.rst``); the strip revision on the
       current RTL is not finished
   * - DR-18
     - A core reset in the middle of a row. The plan did not say whether the
       block drops the rest of the row or the DMA engine abandons it, and the
       two choices lose or misalign rows.
     - moderate
     - The DMA engine abandons the cut row, and its first beat after the reset
       starts a new row. Stated in the interface document.
     - ``core_reset``
     - pass, both levels
   * - DR-19
     - A faulty row whose key CHAR or VARCHAR with strip set runs more than
       a chunk and a half past the row end. The space strip holds a chunk of
       the column, and counts the record that ends the row (no bytes, no
       column, not final) as a space chunk. The row end and its error never
       reach the combine, so the partition takes the next row as the rest
       of the column, or hangs when no row follows.
     - serious
     - The strip takes a record that ends the row as the end of the column,
       in its space count, its close and the held chunk's flags.
     - ``malformed`` (case ``strip_overrun``: 68 such rows among 144, CHAR
       and VARCHAR, null and bus-faulty ones too, under both settings)
     - pass, both levels; the run hangs on the RTL without the fix
   * - DR-20
     - A fabric reset while a catalog read waits for a reload of its copy.
       The slave loads the next access into its holding registers seven
       fabric cycles after the release, while the core still reads them
       directly for the refusal check and the SRAM's enable, address and
       data. In silicon the 42 bits arrive with no bound on their skew, so
       a write can land mixed, in the active copy, or be answered as the cut
       read and never be written.
     - serious
     - The core copies word, copy and data when it takes a catalog request
       and drops an access whose request is withdrawn while it waits. An
       assertion in the catalog checks that the holding registers equal the
       copied values while an access is under way.
     - ``fabric_reset`` (the reset swept over 12 fabric cycles into a read
       that waits for a reload, then a write to the other copy)
     - pass, both levels; the assertion fires on the RTL without the fix
   * - DR-21
     - The holding registers' load enables contained the synchronized fabric
       reset, which asserts between clock edges. A reset edge inside the
       setup window lets each holding bit and the request flop decide alone
       whether the load happened, so a commit or catalog write can be
       carried out with a mixed value.
     - moderate
     - The load enables are formed from fabric-domain flops alone (state,
       settle count and the synchronized status and acknowledge). A request
       raised at the reset edge then carries values that all loaded at that
       edge.
     - ``scripts/check_held_loads.ys`` in ``make ci``: no path from the
       synchronized reset into the seven holding registers that does not
       pass a flop. A zero-delay simulation cannot show the fault
     - pass; the check fails on the RTL without the fix

Strip revision
--------------

The revision's floorplan and flow plan (the specification, section Strip
revision) was reviewed the same way before its first run, by a reviewer who
had no part in it and read only the requirements and the plan. The findings
and what followed are below. Results name the revision's run records.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S-1
     - The frame array loses 22 of its 45 rows under the partitions. At the
       same fill it needs about 196 um of strip instead of 100 um, so its
       read and write paths to the dispatcher grow by up to 96 um, against
       +4 ps of setup at global route in the first outline. The plan's only
       remedy, a lower strip density, lengthens the same paths.
     - serious
     - The revision is judged on routed setup at SS after its ECO round, not
       at global route. The strip keeps the first outline's density cap
       rather than a lower one.
     - revision sign-off, ``slack``
     - pass: setup +9.0 ps at SS after the last ECO
       (``runs/strip_last_eco.rst``); the sixth run's round had left
       -48.4 ps on the frame array's lookup into the link ports
       (``runs/strip_sixth.rst``)
   * - S-2
     - The strip's density cap was written once as 70% of the placement
       density (42%) and once as 70% outright. At 42% the frame array would
       spread to x = 251 um, and at 70% a bin grows by the tree and hold
       buffers (about 1.36 times) to 95%.
     - moderate
     - The cap is an absolute 70% (a soft partial blockage's maximum
       density), now stated so in the plan. The bins are judged after the
       tree against 90%.
     - revision placement and global route
     - pass: the strip's bins hold 48 to 60% of their rows after
       placement (``runs/strip_fifth.rst``), and global route has no
       overflow (fifth and sixth runs)
   * - S-3
     - Signing off with the top's limits would fail on the outline if the
       limits held the die's exact size.
     - moderate
     - None needed. The limits hold the die area as a maximum (75,000 um2),
       which both outlines meet (74,577 and 72,273 um2).
     - revision sign-off, ``goals``
     - pass: 72,272 um2 (last ECO)
   * - S-4
     - The plan named only the sign-off run, the frozen check and the pin
       compare for the revision, while the exit criteria also need its idle
       ratio, SLVT share, flat timing, scan shift and four-state check, and
       the equivalence of its netlist with the frozen RTL.
     - moderate
     - ``make signoff`` runs every own script on the revision's databases as
       on the first outline's, and its sign-off run includes ``equiv`` and
       ``rtl``.
     - ``make signoff``
     - run: ``make rhe_top_strip-signoff`` ran the sign-off, the pin
       check and every own script on the last ECO's database;
       ``make signoff`` as one command into an empty build folder at
       ``d92254d`` rebuilt the revision byte for byte, and its sign-off
       there had no result yet (``runs/clean_rebuild.rst``)
   * - S-5
     - The frozen check compares every pin shape but the south pins'. The
       supply pins are the M7 straps, which the new grid shortens by 5.94 um
       at their south ends.
     - minor
     - The frozen check's ``pins`` item judges signal pins; the supply
       straps are checked by the grid and IR checks of the revision.
     - revision sign-off, ``frozen``
     - pass: ``frozen``, ``grid`` and ``ir`` (last ECO)
   * - S-6
     - The plan's flow table runs fill and extraction before the ECO round,
       so cells that the ECO adds find no free site, and the revision starts
       from a database that already holds one ECO round.
     - moderate
     - No change. The ECO round removes the fill, edits, routes and fills
       again, then extracts and streams the GDS, as in the first outline.
       The revision removes the fill and routes of the frozen round, the
       tree, and the repair and hold buffers in the strip; outside the
       strip it keeps the frozen round's buffers and hold cells, and its
       own round adds to them after its own route.
     - revision ECO round
     - run: the sixth run's round added 799 delay cells after its own
       route (``runs/strip_sixth.rst``)
   * - S-7
     - The revision's die starts at y = 5.94 um. A LEF drawn from the die's
       lower-left corner puts every kept pin 5.94 um lower than in the first
       outline's LEF, so a compare of the two LEFs would report every kept
       pin as moved.
     - minor
     - The integration notes state that the revision keeps the first
       outline's coordinates and that its LEF origin is 5.94 um higher.
     - integration notes
     - stated
   * - S-8
     - The plan put the AHB-Lite slave in the south strip in one place and
       in the east strip in another.
     - minor
     - The plan now gives its place at the strip's east end beside the
       catalog SRAMs (x 353 to 374 um).
     - placement picture
     - corrected

Limits
------

A later finding on the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - L-1
     - The partition's limits gave each SRAM ``power.macro_mw = 2.0``,
       which the sign-off command adds to the SRAM's own Liberty power, so
       the staging SRAMs were judged at 7.55 mW and the descriptor SRAM at
       4.82 mW instead of the requirements' 2 mW an SRAM, and the partition
       read 1.42% against its 1% share.
     - serious
     - The partition's limits add nothing, so each SRAM draws its Liberty
       power under the workload (2.82 to 5.51 mW, all above 2 mW). The top
       keeps 2 mW added, so that its rarely read catalog SRAMs stay above
       2 mW.
     - partition sign-off ``ir``, with each SRAM's power listed in the run
       record
     - pass: 0.818% on VDD and 0.828% on VSS, with the SRAMs at 5.57,
       5.55 and 2.82 mW (``runs/rebuild_fixes.rst``)
