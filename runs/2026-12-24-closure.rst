Closure pass, second part: ECO retries, setup after the last route, a third tree
================================================================================

The closure pass (record of 2026-12-23) left three untested changes in the
ECO stage and no build that had reached sign-off. This record covers the
builds that followed. Clone-H (7ecda0f) ended SIGNOFF PASS. Each full build ran ``make signoff`` in a fresh clone
with an empty home folder at 8 threads; the tree experiment ran on a copy of
a placed database at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Contents
     - Outcome
   * - clone-D
     - 93d1538, with ``flow/eco.tcl`` of 76828d9 put in by hand before its
       ECO stage
     - clone-C and the ECO's route retry
     - flow to GDS; SIGNOFF FAIL on setup alone (−0.9 ps at SS)
   * - clone-E
     - 93d1538 and ``2026-12-24-trunk-rows.patch``, from clone-D's placed
       database
     - two rows of taps, a third tree structure
     - routed, clock check on the routed database
   * - clone-F
     - 76828d9
     - the same flow as clone-D
     - stopped in its ECO stage once clone-D had failed, since it could only
       repeat clone-D
   * - clone-G
     - 62349ec
     - setup speed-up in the leakage stage, ECO without neighbour reroute
     - flow to GDS and views; SIGNOFF FAIL on setup alone (−0.985 ps)
   * - clone-H
     - 7ecda0f
     - speed-up judged a cell at a time, capture leaves slower
     - flow to GDS, views, SIGNOFF PASS (setup +4.7 ps, hold +9.6 ps)

ECO stage
---------

``tee`` in OpenROAD takes its command as a list and substitutes no variable
in it: a first version of the route retry passed ``$out/eco_drc.rpt`` to the
router as literal text. A test in an OpenROAD session showed it before any
build reached the stage (76828d9). Clone-D's copy of the stage was replaced
by the corrected one before the stage began; nothing before it differs
between the two commits.

On clone-D the stage read −0.2 ps of setup and +3.8 ps of hold on the
routed database, upsized 2 flops, delayed no register (no register met the
conditions for a later clock), rerouted 69 changed nets and 3,460 nets of
neighbouring cells, and estimated +11.5 ps of setup before its detailed
route. The first detailed route stopped with ``[ERROR DRT-1231] Pin
u_bank.g_stream\[0\].g_stage\[3\].allpass_word\[15\]$_DFF_P_/D does not
have access point``, the pin that stopped clone-C. The retry destroyed the
wires of that cell's nets, and the second route completed. The stage took
29 minutes.

Setup after the last route
--------------------------

Extracted after the ECO, clone-D read −0.9 ps of setup at SS, 12.4 ps below
the stage's estimate. Leakage recovery held that floor while it swapped
18,760 cells, and sign-off read −0.889 ps: 21 of 20,039 endpoints missed, by
10.3 ps in all, the worst from ``u_stokes_a.low_first`` to
``u_stokes_b.g_sum[2].low_carry[0]``. Every other check passed (27 passed,
hold +9.0 ps).

Two changes followed (b34e89b, 62349ec), built as clone-G:

* The leakage stage, on the extracted wires and before recovery, swaps the
  cells of every path under its 5 ps margin one flavour faster in place
  (RVT to LVT, LVT to SLVT), a round at a time, and gives a round back if
  hold falls under its floor. No wire moves. On a copy of clone-D's ECO
  database, six rounds took setup from −0.9 to +3.3 ps, one cell a round,
  since most cells on those paths were SLVT already; hold stayed at
  +3.6 ps. Recovery then held +3.0 ps. The stage now allows 20 rounds.
* The ECO reroutes only the nets that it changed and, after a failed route,
  the nets of the cell that the router names. The neighbour reroute of
  clone-D touched 3,460 nets and still missed the failing pin.

Clock tree
----------

Three structures have now reached a routed database. The clock check
(``make clock-check``) on each, at SS and FF, with the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Structure
     - Run
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
     - Hold buffers after repair
   * - stock tree builder, gates on a tree of their own
     - clone-Y, final database
     - 456.6, 119.9
     - 260.3, 65.7
     - 7,380
   * - one trunk along the long axis, 8 taps (``flow/cts.tcl``)
     - clone-D, routed database
     - 303.0, 50.9
     - 189.5, 33.7
     - 2,037
   * - the same trunk, each tap split into a row below and a row above it
     - clone-E, routed database
     - 300.5, 42.4
     - 188.1, 28.7
     - 2,032

On the tree estimate after the tree stage, clone-D read 305.9 ps and
39.8 ps at SS, and clone-E 319.8 ps and 46.1 ps, so the estimate ranked the
two the other way round. Routed, clone-D's sinks arrive between 252.1 and
303.0 ps at SS, most of them (8,423 of 9,396) between 255 and 280 ps. The
skew comes from a tail: 11 sinks at 300 ps and over, 64 between 295 and
300, 30 between 290 and 295 and 166 between 285 and 290. The latest sinks
are the magnitude registers of correlator lane 1 and ``u_corr.issue_a``,
behind their gates and the buffers that leaf balancing added on the
estimate (target leaf 295.8 ps); the earliest are ``u_stats.product`` and
``u_stokes_a`` registers on short gated branches. Balancing is done on
placement parasitics with clock wires on M5, and routed leaf wires came out
faster than estimated, so the balanced leaves end up late. Neither trunk
meets the plan's 300 ps and 40 ps. Routed setup was −0.2 ps on clone-D and
−2.4 ps on clone-E.

Clone-E's change is ``2026-12-24-trunk-rows.patch``: each trunk tap drives
two ``BUFx16f`` buffers at the median height of the registers below and
above the trunk (17.7 and 46.8 µm), and each register and gate group joins
the row of its side, 16 tap regions in all. It was not adopted: the release
build needs the inputs of the build whose views are committed, and a
second full build did not fit in the time left.

Hold buffers by kind on clone-D (``make hold-census``), against clone-Y's
before the closure pass:

.. list-table::
   :header-rows: 1

   * - Kind
     - clone-Y repair
     - clone-D repair
     - clone-D final
   * - scan hop, QN to SI
     - 4,672
     - 518
     - 546
   * - scan hop whose net also feeds logic
     - 367
     - 30
     - 31
   * - into a macro input pin
     - 1,482
     - 893
     - 894
   * - from an input port
     - 725
     - 531
     - 533
   * - functional, flop to flop or clock gate
     - 134
     - 65
     - 66
   * - total
     - 7,380
     - 2,037
     - 2,070

Clone-G
-------

Clone-G took 90 minutes from synthesis to GDS. Its ECO stage routed the 69
changed nets, stopped once on the same DRT-1231 pin as clone-D and
completed on the retry, and estimated +11.5 ps before its route. Extracted,
setup read −1.0 ps at SS, on one endpoint only: lane 1's
``partial_middle[3]`` to ``product[31]``, through 24 cells that were all
SLVT already; with the 5% derates its launching clock arrived 287.4 ps
after the edge and its capturing clock 242.1 ps, under the same gate. The
speed-up found one cell to swap, the launching flop, and its swap took hold
under the floor of 4.7 ps; the round was judged whole, so the step ended
there and sign-off read −0.985 ps (1 of 20,039 endpoints; every other check passed, hold +9.6 ps).

Clone-H (7ecda0f) judges each swap on its own, and with no data cell left
it moves the capturing leaf buffer of a failing path one flavour slower
(``BUFx12`` from LVT to RVT), kept only where the worst setup improves and
hold keeps its floor. On a copy of clone-G's ECO database that took setup
from −1.0 to +7.7 ps with hold at +5.9 ps, and the setup floor of recovery
rose to 4.7 ps.

``scan_en``
-----------

``scripts/scan_en_timing.tcl`` (``make scan-en-timing``) reports the worst
paths from ``scan_en`` in shift, where the port is free, on the final
database with its extracted parasitics. Its first version crashed (signal
11) reading a path after printing it. On clone-D's final database: setup at
SS +5,800.8 ps to ``u_regs.u_apb.event_sync[2]`` (SE pin, a
``set_max_delay`` of 10 ns across to ``pclk``) and +5,853.5 ps within
``clk_core``, through a tree of ``BUFx2`` fanout buffers with up to 241 ps
of slew; hold at FF +26.6 ps to ``u_corr.stage_beat[1][6]``.

Records of clone-G
------------------

``signoff.csv`` holds clone-G's sign-off figures (``--record``), and
``2026-12-24-clone-G-setup-ss.txt`` and ``2026-12-24-clone-G-hold-ff.txt``
are the paths with the least slack in sign-off's setup report at SS and hold report at FF
in mode ``func``. Sign-off's worst setup path, from
``u_stokes_a.g_pair[0].g_product[2].nibble_high[1]`` to
``u_stokes_a.partial_high[0][69]``, differs from the flow's, since
recovery had brought many paths down to the flow's floor of −1.0 ps.
``pvm_final.png`` is clone-G's final database. Clone-G's own checks: scan
shift, four-state check, floorplan (pins included), Vt mix, per-Vt leakage
and both hold censuses passed; the clock check failed on the plan's figures
(302.7 ps and 50.7 ps at SS, the pending row); the view check failed at
both corners on the pin-slew bound, which then still counted ``scan_en``
(80.3 ps at SS). With ``scripts/check_views.tcl`` of 6ef396d, run on the
same views afterwards, the view check passed at both corners and the LEF
check passed. ``make scan-en-timing`` on the final database read +5,801.0
ps of setup at SS and +26.1 ps of hold at FF.

Clone-H
-------

Clone-H, a fresh clone of 7ecda0f with an empty home folder at 8 threads,
took 79 minutes from synthesis to GDS and repeated clone-G's stages up to
the ECO to the figure (2,037 hold buffers after repair, −0.2 ps after
routing, +11.5 ps estimated in the ECO, the same DRT-1231 retry). Its
leakage stage read −1.0 ps, refused the launching flop for hold, moved the
capturing leaf buffer of lane 1's ``product[31]`` from LVT to RVT (+7.7 ps)
and held a floor of 4.7 ps through recovery. ``signoff run signoff/pvm.toml
--record`` ended SIGNOFF PASS with 28 checks passed: setup +4.7 ps at SS
(worst path ``u_bank.slot_stage[1]`` to ``u_bank.read_state[11]``), hold
+9.6 ps at FF, IR drop 0.90%. Of the project's own checks, the scan shift
(8 chains, 9,649 flops), four-state check, floorplan and pins, Vt mix
(SLVT 3.4%, RVT 88.2%), per-Vt leakage, both hold censuses (2,037 and
2,070) and the view check at SS and FF with the LEF check passed; the
clock check failed on the plan's figures (302.7 ps and 50.7 ps at SS, the
pending row). ``make scan-en-timing`` read +5,800.9 ps of setup at SS and
+26.1 ps of hold at FF. The final netlist holds 66,679 standard cells.

``signoff.csv``, ``pvm_final.png`` and the worst-path excerpts came from
clone-H. The release 1.0 build (record *Release 1.0 build*) repeated each
of them byte for byte, so they now name that build
(``2026-12-24-release-setup-ss.txt``, ``2026-12-24-release-hold-ff.txt``). Clone-H's stamped views
(``make views-handoff``, commit 7ecda0f) were committed in ``views/``, and
``signoff run --only rebuilt`` in clone-H's checkout with them passed 6 of
6 items; for the release they were stamped again (see *Release 1.0 build*). Clone-G's path excerpts stay beside them for its record.
