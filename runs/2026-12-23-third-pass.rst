Third pass: clock tree and leakage recovery
===========================================

Clone-3 ended SIGNOFF PASS once the stale pending rows were removed
(``signoff run signoff/pvm.toml --record`` on the clone-3 build at d3838d6:
28 checks passed, figures unchanged in ``signoff.csv``). Two items were
left: the plan's clock tree figures, and the leakage recovery that the
requirements ask for after closure.

Clock tree
----------

The tree stage's log on clone-3 shows how the tree builder splits
``clk_core``::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 165 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2492 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

The 165 "macro" sinks are the clock gates, since the macros' own pins leave
the net before the tree is built. Clock paths read on clone-3's tree
database at SS showed where the insertion went:

* The port's assumed driver (a BUFx2) drove 15.4 fF to the two roots:
  52 ps at the port and 47 ps in the first buffer, against 25 ps for the
  other buffers.
* The gates' tree reached the gates between 217 and 304 ps, through up to
  three delay buffers that the builder adds to balance gates with small
  branches, so the register tree started with four delay buffers
  (100 ps) to match it.
* Four register leaves with two to four sinks each hung on a branch 40 to
  110 µm away (one through a repair buffer), and arrived 30 to 60 ps after
  the rest.

Variants of the tree stage were run on clone-3's placed database (3 or 4
threads, 4 to 5 minutes each) and read with the tree estimate at SS:

.. list-table::
   :header-rows: 1

   * - Variant
     - Median
     - 98th percentile
     - Latest
     - Spread
     - Clock buffers
   * - clone-3's tree stage
     - 390.8
     - 410.3
     - 448.5
     - 83.0
     - 2,343
   * - ``-balance_levels``
     - 390.8
     - 410.3
     - 448.5
     - 83.0
     - 2,343
   * - gates in clusters of 12 within 60 µm
     - 356.1
     - 377.9
     - 415.6
     - 90.8
     - 2,200
   * - gates in clusters of 20 within 80 µm
     - 357.8
     - 376.5
     - 415.8
     - 82.7
     - 2,172
   * - 12 within 60 µm, ICGx3 gates
     - 355.5
     - 373.1
     - 415.6
     - 79.6
     - 2,202
   * - 12 within 60 µm, late leaves' sinks moved (25 µm, leaves at least 15 ps under the median plus 30)
     - 351.0
     - 372.7
     - 414.5
     - 89.6
     - 1,986
   * - the same and a BUFx24 at the port
     - 333.4
     - 354.4
     - 396.8
     - 88.7
     - 1,969
   * - the same, sinks moved within 40 µm to any leaf 15 ps earlier, emptied leaves removed
     - 331.5
     - 353.2
     - 374.7
     - 74.5
     - 1,853

Latencies in ps. ``-balance_levels`` changed nothing, and larger clusters
or stronger gates no more than a few ps, so the last row went into the tree
stage (3a3fe7d).

Leakage recovery
----------------

The requirements ask for leakage to be recovered once the block closes, and
for a per-Vt report of cell counts and leakage at hand-off. The new stage
``flow/leakage.tcl`` was developed on a copy of clone-3's ECO database
(4 threads). Three faults showed on the way:

* ``sta::instance_power`` took 55 ms a cell, so summing leakage by flavour
  in the stage would have taken two hours; the stage now counts cells only,
  and ``scripts/vt_leakage.py`` adds the leakage from Liberty (4 s).
* Every round from the first was given back whole: after 7,024 swaps on
  cells with more than 250 ps of slack, the worst path moved by 0.1 ps with
  none of them on it. A swapped flop loads the clock leaf that clocks the
  path, and a swapped cell loads the path's nets; both are now searched.
* The path ``u_stokes_a.g_pair[0].g_product[3].nibble_high[0]`` to
  ``u_stokes_a.partial_low[0][59]`` still moved by up to 0.6 ps through
  something else in the rounds from 60 ps down. The cause was not found; a
  round that moves a failing path that way is now taken back and put again
  in halves, keeping each half that holds, and the floor allows 0.3 ps.

The result on clone-3's ECO database, on the flow's own extraction:

::

    setup_ss_before        3.7 ps
    hold_before            1.6 ps
    setup_floor            3.4 ps
    round 250.0 ps:  7024 swapped,    0 given back for setup,    0 for hold, setup 3.6 ps, hold 1.6 ps
    round 160.0 ps:  3221 swapped,    0 given back for setup,    0 for hold, setup 3.5 ps, hold 1.6 ps
    round 110.0 ps:  2051 swapped,   71 given back for setup,    0 for hold, setup 3.4 ps, hold 1.6 ps
    round  80.0 ps:  1526 swapped,  157 given back for setup,    0 for hold, setup 3.5 ps, hold 1.6 ps
    round  60.0 ps:  1518 swapped,  283 given back for setup,    0 for hold, setup 3.5 ps, hold 1.5 ps
    round  45.0 ps:  1910 swapped,  699 given back for setup,    0 for hold, setup 3.4 ps, hold 1.5 ps
    round  35.0 ps:  2040 swapped, 1246 given back for setup,    0 for hold, setup 3.4 ps, hold 1.5 ps
    round  25.0 ps:  2733 swapped, 2165 given back for setup,    0 for hold, setup 3.4 ps, hold 1.5 ps
    round  18.0 ps:  2809 swapped, 2556 given back for setup,    0 for hold, setup 3.4 ps, hold 1.5 ps
    round  12.0 ps:  3315 swapped, 3159 given back for setup,    0 for hold, setup 3.4 ps, hold 1.5 ps
    cells_swapped          17408
    after   LVT     6584   9.1%
    after   RVT    64634  89.1%
    after   SLVT    1353   1.9%

Clone-Y: leakage recovery on clone-3
------------------------------------

A fresh clone of 3bb7467 with the tree commit (3a3fe7d) reverted in the
clone only, so that its stages equal clone-3's, took clone-3's databases up
to the ECO and the leakage database above, and ran ``make signoff`` at 6
threads (final stage and GDS 160 s, ``signoff run`` about 27 minutes):

::

    SIGNOFF PASS pvm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    failed steps: clocks
    signoff: 7 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Clone-3
     - Clone-Y
   * - Setup WNS, SS
     - +3.7 ps
     - +3.4 ps
   * - Hold WNS
     - +2.2 ps
     - +4.1 ps
   * - Static IR drop
     - 1.06%
     - 1.05%
   * - Power (workload, TT), of which leakage
     - 96.95 mW, 1.108 mW
     - 96.47 mW, 1.073 mW
   * - LVT, RVT, SLVT cells
     - 31.0%, 65.8%, 3.2%
     - 9.1%, 89.1%, 1.9%
   * - Standard-cell leakage, TT (``make vt-leakage``)
     - 100.2 µW
     - 58.0 µW
   * - Standard-cell leakage, SS
     - 862.0 µW
     - 517.8 µW

The macros' typical views give the rest of the command's leakage figure,
about 1.0 mW, which no Vt choice changes.

Clone-4: the changed tree, to sign-off
--------------------------------------

A fresh clone of 3a3fe7d took clone-3's databases up to placement and ran
``make eco`` (8 threads, 15:00 to 16:30 UTC). The tree stage printed::

    late leaves: median 309.9 ps, 36 leaves after 339.9 ps, 318 sinks moved, 28 buffers removed
    balance round 0: target leaf 345.8 ps, 602 leaves delayed

Routed timing came out thinner than clone-3's: setup +1.0 ps and hold
+0.2 ps after detailed routing, so the ECO changed nothing. The clone was
then moved to e5fcfa8 (leakage stage), its databases touched, and ``make
signoff`` run. Leakage recovery swapped 17,653 cells (LVT 30.5% to 8.5%)
and left setup at +0.7 ps and hold at +3.3 ps on the flow's extraction.

::

    SIGNOFF FAIL pvm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 103.28 ps (at most 60), u_stokes_a.merged_high[1][13]$_DFF_P_/CLK; 160 of 9645 pins over

Setup was +0.7 ps, hold +1.5 ps, and the other checks passed. The own
clock check read insertion 405.9 ps and skew 120.8 ps at SS (236.3 ps and
63.9 ps at FF), against clone-3's 456.8 and 119.9 ps. Two causes were read
from the routed database:

* The late-leaf move hung registers on leaves up to 40 µm from them, and
  160 clock pins then saw more than the command's 60 ps clock slew. The
  move needs a bound on each receiving leaf's wire and load, or the tree
  builder's own repair run after it.
* Lane 0's magnitude registers (39 sinks, one clock gate) arrive at 383 to
  406 ps where every other leaf ends by 361 ps. Their gate, an ICGx1 at
  (149, 37) µm, sits behind a delay buffer of the gates' tree and drives a
  root buffer 16 µm away, and the balancing rounds then put one or two
  buffers on each of its leaves. Without that branch the skew would read
  about 76 ps.

The tree commit was reverted (8cf5582), since only sign-off's verdict
counts and clone-3's tree passed it. The measured gains and the two causes
are the starting point for the next tree.

Open
----

* The plan's clock tree figures (insertion at most 300 ps, skew at most
  40 ps at SS) are not met by either tree; the row stays in
  ``signoff/pending``.
* ``make views`` was run on clone-Y's build (4 threads) and *Integration*
  takes its clock tree arcs, clock-to-output and slacks from it; the pin
  x ranges there are still clone-2's, and the clone-Y models were not read
  back in OpenSTA.
* The cause of the 0.6 ps moves of the worst path during leakage recovery,
  away from the swapped cells, their loads and their clock leaves, was not
  found; the bisection and the 0.3 ps tolerance stand in for it.
