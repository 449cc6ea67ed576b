Runs
====

One line a run that decided something, newest last. Slack is at SS in ps,
with ideal clocks before the clock tree. Hold is at FF before hold repair
unless the stage is past the clock tree. Overflow is the global-route
estimate. Area is standard-cell area without macros, except on synthesis
lines, which include the three SRAMs (556 um2).

=======================  =======  ============  ====  ======  ====  ========  =====  ========  =======================
run                      commit   stage         WNS   TNS     hold  overflow  DRC    area um2  record
=======================  =======  ============  ====  ======  ====  ========  =====  ========  =======================
partition, lanes 2       7bc36d0  synthesis     --    --      --    --        --     4,806     trial_synthesis
partition, lanes 3       7bc36d0  synthesis     --    --      --    --        --     5,311     trial_synthesis
partition, lanes 4       7bc36d0  placement     +86   0       -10   0         --     5,656     partition_place
top, first               7bc36d0  placement     -110  -2,771  -14   8         --     3,318     top_place
top, lookup registered   096538e  placement     -15   -15     -14   0         --     3,238     top_place
partition, first route   7bc36d0  global route  -113  -1,900  >= 0  0         0      --        partition_route_first
partition, second route  7bc36d0  sign-off      +1.0  0       +7.2  0         0      6,245     partition_signoff_first
top, first tree          096538e  global route  -142  -1,653  -56   0         --     --        top_cts_first
partition, ECO           7bc36d0  sign-off      +4.8  0       +8.7  0         0      6,245     partition_eco
partition, rebuilt       5893274  sign-off      +4.8  0       +8.7  0         0      6,245     partition_eco
top, route adj. 0.05     096538e  global route  --    --      --    46        --     --        top_route
top, route adj. 0.0      096538e  global route  -344  -7,865  -183  0         --     --        top_route
top, resistance-aware    096538e  global route  -17   -17     +5.0  0         --     --        top_route
top, first routed pass   c17965b  sign-off      -238  -8,506  -35   0         26k    4,134     top_signoff_first
top, strip at 70%        e5f0f7a  routed        -17   -37     -62   0         0      --        top_route_second
top, split leaves        4c2d0f9  routed        -30   -75     -15   0         0      --        top_route_second
top, ECO round           4c2d0f9  sign-off      -7.3  -12     +8.1  0         0      4,177     top_route_second
top, land_word, tree     b777252  global route  -13   --      +5.0  0         --     --        top_closure
top, land_word, tree     b777252  sign-off      -10   -15     +9.0  0         1      4,184     top_closure
top, gates by enables    276465f  global route  -4.9  -7.7    +5.0  0         --     --        top_closure
top, ECO full reroute    e6e100f  sign-off      -31   -87     +8.2  0         0      4,056     top_closure
top, ECO margins         a474fc3  sign-off      -21   -62     +7.1  0         0      4,056     top_closure
top, SDC after SPEF      47a234e  global route  -5.8  -9.4    +5.0  0         --     --        top_closure
top, SDC after SPEF      47a234e  sign-off      -2.8  -2.8    +6.9  0         0      3,974     top_closure
strip revision, first    47a234e  global route  -37   -53     --    0         --     --        strip_first
strip revision, first    47a234e  DRT iter 7    --    --      --    --        4,999  --        strip_first
top, enable buffer out   244b364  sign-off      +12   0       +7.3  0         0      3,974     top_closure
strip revision, second   71cd1e0  global route  -37   -53     --    0         --     --        strip_second
strip revision, second   71cd1e0  DRT iter 15   --    --      --    --        436    --        strip_second
partition, clean build   ecbcfcc  sign-off      +4.8  0       +8.7  0         0      6,245     clean_rebuild
top, clean build         ecbcfcc  sign-off      +12   0       +7.3  0         0      3,974     clean_rebuild
strip, M2 and M4 held    c6392b7  global route  -34   -68     +5.0  0         --     --        strip_third
strip, M2 and M4 held    c6392b7  routed        -62   -1,975  -49   0         0      --        strip_third
strip, gate clocks       9952692  global route  -3.2  -5.8    +5.1  0         --     --        strip_fourth
strip, gate clocks       9952692  routed        -75   -1,195  -39   0         0      --        strip_fourth
strip, ECO full route    4ca347c  sign-off      -42   -899    -22   0         0      4,276     strip_fourth
strip, centred press     97be8a7  global route  -23   -41     +5.0  0         --     --        strip_fifth
strip, centred press     97be8a7  routed        -38   -718    -47   0         0      --        strip_fifth
strip, lattice kept      97be8a7  sign-off      -58   -1,472  -5.5  0         0      4,201     strip_fifth
strip, buffers kept      6fa84e7  placement     -25   --      --    --        --     --        strip_sixth
strip, buffers kept      6fa84e7  global route  -23   -37     +5.2  0         --     --        strip_sixth
strip, buffers kept      6fa84e7  routed        -53   -1,310  -37   0         0      --        strip_sixth
strip, buffers kept      6fa84e7  sign-off      -48   -458    -1.9  0         0      4,109     strip_sixth
strip, last ECO          c62ffa9  sign-off      +9.0  0       +6.0  0         0      4,124     strip_last_eco
partition, new machine   d806859  sign-off      +4.8  0       +8.7  0         0      6,245     clean_rebuild
partition, limits L-1    2988f08  sign-off      +4.8  0       +8.7  0         0      6,245     partition_ir_limits
top, limits L-1          2988f08  sign-off      +12   0       +7.3  0         0      3,974     partition_ir_limits
partition, make signoff  ec6a7f3  sign-off      +4.8  0       +8.7  0         0      6,245     release_1_1
top, make signoff        ec6a7f3  sign-off      +12   0       +7.3  0         0      3,974     release_1_1
strip, make signoff      ec6a7f3  sign-off      +8.7  0       +6.0  0         0      4,123     release_1_1
partition, mended RTL    bbfb147  sign-off      +1.3  0       +9.3  0         0      6,230     rebuild_fixes
top, mended RTL          bbfb147  global route  -3.6  --      --    0         --     --        rebuild_fixes
top, mended RTL          bbfb147  sign-off      +3.3  0       +4.7  0         0      3,994     rebuild_fixes
top, last ECO            fbbe3a3  sign-off      +32   0       +7.9  0         0      3,994     last_eco_ports
strip, mended RTL        fbbe3a3  sign-off      +19   0       +6.2  0         0      4,141     last_eco_ports
partition, empty build   d92254d  sign-off      +1.3  0       +9.3  0         0      6,230     clean_rebuild
top, empty build         d92254d  sign-off      +32   0       +7.9  0         0      3,994     clean_rebuild
=======================  =======  ============  ====  ======  ====  ========  =====  ========  =======================

History
-------

Partition. Trial synthesis set ``HASH_LANES`` to 4 (``trial_synthesis``).
The second route was the first to pass sign-off timing, and an ECO round on
the routed database gave the frozen database, setup +4.8 ps and hold +8.7 ps
(``partition_eco``). Its netlist and database were frozen at ``a474fc3``.

First outline. The top's first routed pass missed setup by 238 ps and left
26,000 router markers (``top_signoff_first``). Splitting the frame array's
clock leaves, registering the link ports' landing select (``b777252``),
reading the SDC again after the SPEF in the ECO round (``47a234e``) and
removing a buffer from the first slice gate's enable path (``244b364``)
closed it at +12.2 ps (``top_closure``).

Strip revision. The revision keeps the frozen top's netlist and the kept
edges' pins and absorbs the 5.94 um strip.

* First run: the frame array was placed in the channel crossing
  (``strip_first``).
* Second: the top's cells held at their frozen places and the strip's cells
  pressed into its remaining rows; detailed routing stalled in the strip
  (``strip_second``).
* Third: half of M2 and M4 held back in the strip at global route, routed
  with no marker (``strip_third``).
* Fourth: the slice gates' clocks aligned in its own tree hook; sign-off
  failed on setup, hold, slew and VDD drop beside the frame array
  (``strip_fourth``).
* Fifth: the first outline's M6 strap lattice kept and the strip's cells
  centred on their frozen places; IR, clock slew and port skew passed, and
  setup (-58.5 ps), hold (-5.5 ps) and data slew still missed. Release 1.0
  was tagged on it (``strip_fifth``).
* Sixth: the frozen top's port and data buffers kept outside the strip;
  setup -48.4 ps at sign-off (``strip_sixth``).
* Last ECO on the sixth run's routed database: later capture clocks,
  repeaters along the channel for link port 1's skid nets, and two frame
  array entries' leaves changed; every check of its own passed
  (``strip_last_eco``).

Clean rebuilds. Both levels were rebuilt from an empty build folder with the
same figures at ``ecbcfcc`` and, on a new machine, at ``d806859``
(``clean_rebuild``). One ``make signoff`` into an empty build folder at
``d92254d`` wrote the final netlists and DEF of all three levels byte for
byte as the signed-off run at ``fbbe3a3`` did. The limits' change for the partition's SRAM power and
the sign-off command's refusal of it are in ``partition_ir_limits``, the
hand-off SDCs in ``handoff_sdc``, and the starts of ``make signoff`` for
release 1.1, its release runs and its figures in ``release_1_1``. The tests
added for the mutants that release 1.1 left alive are in
``mutant_survivors``.

Mended RTL. Three faults found after netlist freeze were mended in the RTL,
each with its test (``rtl_fixes``), and every level was laid out again from
synthesis by one ``make signoff``. The partition and the first outline ended
SIGNOFF PASS, the partition's power and IR-drop checks running for the first
time (``rebuild_fixes``). A last ECO on each outline then rebuilt the slice
load gates' enables and delayed three early slice registers' clocks, and
the strip revision's ECO gained a route retry and a second route of marked
nets (``last_eco_ports``).

Two lanes. The bench's malformed and stripped-string rows pass on the RTL at
``HASH_LANES`` = 2, and fail there with the space strip from before its fix;
three other runs fail on bounds set for four lanes (``two_lane_bench``).
