Mutants that survived the bench
===============================

The sign-off runs of release 1.1 left four mutants alive in the partition's
run and five in the top's (``mutants`` passed its bar at both levels). We
read each one against the RTL and the specification, and wrote new tests
where the mutant changes what the ports show.

New tests
---------

Two generated cases were added to ``model/gen_cases.py`` and the two bench
runs that use them:

* ``word_corners`` (36 rows) puts a CHAR 2 at bytes 12 and 13 of the first
  link word and a VARCHAR length prefix at bytes 14 and 15. VARCHAR lengths of
  16 to 18 put the next prefix at byte 0, 1 or 2 two words on, where VARBINARY
  lengths of 11 to 13 follow. The run ``commit_idle`` streams it and then
  spaces it, under settings A and B.
* ``single_word`` (512 rows of 14 bytes, one link word and one column each)
  lets a partition finish results one cycle apart. The run ``tlast_full``
  now ends with these rows behind the held result port, released in bursts.

Each mutation was applied by hand to a copy of the RTL, limited to the named
instance, and the bench was run on it with ``signoff run ... --only bench``
in a folder of its own:

========  ==================================================  ===============  ===================================================================
mutant    change                                              killed by        first failure
========  ==================================================  ===============  ===================================================================
P27       descriptor store, fill mask ``read_step > 1``       ``commit_idle``  streamed rows of word_corners: 36 results missing
          where it was ``> 3``
P30       aligner, reach of byte 1 of a loaded word with      ``commit_idle``  row 16 of word_corners: got hash 0 error 1, expected bd5f07dcb96be86e
          bit 0 forced
P111      partition's spare-result gate always open           ``tlast_full``   row 33 of single_word: got 8c3ac7555ce46612, expected a95768f4086956db
T103      the same gate in ``u_partition2`` after reset       ``tlast_full``   row 35 of single_word: got 2a4e02d5c6904f87, expected e554a534cdecab8e
========  ==================================================  ===============  ===================================================================

P27 and P30 make a field look as if it ends at a word end, so the window
moves a word early. P111 and T103 let a held spare result be overwritten when
two rows finish one cycle apart, which breaks "one result for every ingress
row, in ingress order". The unmutated RTL passes every run of both levels.

Survivors left
--------------

The remaining five change power or latency only, and the bench, which sees
only the ports, cannot tell them apart from the design:

========  ==================================================  ===============================================================
mutant    change                                              why the ports do not show it
========  ==================================================  ===============================================================
T0        dispatcher's round-robin phase resets to 1, not 0   every use of the phase is relative to the link number, and the
                                                              mutant's reset state is one that traffic reaches anyway; only
                                                              the slot wait shifts, within its three cycles
T15       column fold's busy term inverted                    the partition's root gate stays open while idle, or skips one
                                                              cycle at a row's tail that the next term reopens; values and
                                                              order are unchanged
T18       hash unit's busy stuck at 1 (partition 1)           root gate always open while idle, so only power rises
P110      hash unit's busy stuck at 1                         as T18
T30       one ingress SRAM half read every cycle              the extra reads go where nothing reads them, so only SRAM power
                                                              changes
========  ==================================================  ===============================================================

T15, T18 and P110 raise idle power, which ``make idle-power`` measures against
the idle limit, but a mutant is not run through that check. Result timing is
not specified at the ports, so T0's and T15's cycle shifts are not errors.

Sign-off groups on the new bench
--------------------------------

``signoff run signoff/<level>.toml --only design,bench,coverage,mutants -j 2``
with the new bench, each in a folder of its own, on the same RTL as release
1.1:

==============  ========================  ========================  ========================
level           bench                     mutants, all              mutants, control
==============  ========================  ========================  ========================
rhe_partition   15 of 15 (12 runs)        28 of 30 → 30 of 30       18 of 20 → 19 of 20
rhe_top         16 of 16 (12 runs)        26 of 30 → 26 of 30       19 of 20 → 20 of 20
==============  ========================  ========================  ========================

The partition's survivors 27 and 30 and its control survivor 111 are caught,
and so is the top's control survivor 103. The top's survivors 0, 15, 18 and
30 and the partition's control survivor 110 stay, for the reasons above.
Line coverage reads 99.1% in the partition and 98.5% in the top, branch
coverage 97.8% and 97.3%. The runs of ``commit_idle`` and ``tlast_full`` grew
from 17,878 to 24,910 and from 8,865 to 11,392 core cycles. The sign-off runs
of release 1.1 itself used the bench as it stood before these tests.

After the RTL fixes of ``rtl_fixes`` the mutants are drawn anew. At
``bbfb147`` the top's survivors are 0, 16, 19 and 30 (the dispatcher's
phase reset, the column fold's busy term, the hash unit's busy in partition
1 and an ingress SRAM's read enable, as T0, T15, T18 and T30 above) and the
partition's only control survivor is 109 (the hash unit's busy, as P110).
