Own checks, each seen failing once
==================================

The project's own checks cover what the sign-off command does not measure.
Each was run on the design and once on a deliberately bad input, in scratch
copies outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - On the design
     - Bad input
     - Result on the bad input
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - 87 passed, 0 failed on the placed database, 86 on the globally
       placed one
     - ``apb_psel`` moved onto the west short edge with ``place_pin``
     - exit 1, ``FAIL signal pins on their edge and span (1:
       {apb_psel(0.1,37.0 M4)})``
   * - ``scripts/xcheck.sh`` (``make xcheck``), four-state reset check
     - 98 APB transfers, 4,287 output samples, 0 errors
     - ``ready_q`` reset removed from a copy of ``pvm_regs_apb.sv``
     - exit 1, ``apb_pready`` unknown from 43.56 ns, 13 errors
   * - ``scripts/scan_shift.py`` (``make scan-shift``)
     - 8 chains flush: 6 of 1,262, one of 1,263 on ``clk_core``, one of
       267 on ``pclk``
     - SI nets of two neighbouring flip-flops of chain 3 swapped in a copy
       of the netlist
     - exit 1, 653 of 1,326 bits wrong, ``chain 3 shifts as 1261 flops``

Each script also exits 1 with its reason when its tool, its input database
or its time runs out. The scan shift uses cell models generated from the
ASAP7 TT Liberty with no delays, so it checks chain order and polarity, not
timing or capture. The four-state check runs in Icarus, which takes the else
branch of an unknown condition, so it covers the outputs and register reads
rather than every internal flip-flop.

Threshold-voltage mix and clock tree
------------------------------------

``scripts/check_vt_mix.tcl`` (``make vt-mix``) counts the standard cells of
a database by threshold-voltage flavour and holds SLVT to at most 25% and
RVT to at least 35% of them, the specification's Vt mix. Macros, taps,
fillers and decaps are not counted. ``scripts/check_clocks.tcl``
(``make clock-check``) loads a stage as the flow does and measures the
insertion delay and skew of ``clk_core`` and ``pclk`` at SS and FF over
every register and macro clock pin, against the specification's 300 ps and
40 ps. Both take the final stage by default. No final database exists yet,
so both were run on the clock-tree database of the first tree
(``build/pvm/cts.odb``, built on place-6lanes) and on bad inputs, with two
threads. The bad databases are scratch copies in ``build/checks_dev``, and
the ``vt-mix`` runs also set ``BUILD_DIR=build/checks_dev`` to keep their
logs there.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result line
   * - ``make vt-mix VT_DB=build/pvm/cts.odb``
     - the first tree
     - ``vt-mix: PASS``, exit 0
   * - ``make vt-mix VT_DB=build/pvm/place.odb``
     - place-6lanes
     - ``vt-mix: PASS``, exit 0
   * - ``make vt-mix VT_DB=build/checks_dev/place_half_slvt.odb``
     - place-6lanes with every second RVT cell swapped for its SLVT twin
     - ``vt-mix: FAIL SLVT 35.84% above 25%, RVT 32.75% below 35%``,
       exit 1
   * - ``check_vt_mix.tcl`` on ``build/checks_dev/place_sram_vt.odb``
     - two ``INVx2`` cells swapped for the kit's ``INVx2_ASAP7_75t_SRAM``
     - ``vt-mix: FAIL 2 cells of no known flavour``, both listed, exit 1
   * - ``make vt-mix BUILD_DIR=build/checks_dev``
     - no ``final.odb``
     - ``vt-mix: FAIL no database build/checks_dev/final.odb``, exit 1
   * - ``make clock-check CHECK_STAGE=cts``
     - the first tree, parasitics estimated from placement
     - ``clocks: FAIL clk_core insertion 440.0 ps at ss, clk_core skew
       123.8 ps at ss, clk_core skew 104.2 ps at ff``, exit 1
   * - the same with ``CHECK_SPEF`` naming a SPEF written by
       ``estimate_parasitics`` on the first tree
     - both corners read from the SPEF
     - the same line and figures, exit 1
   * - ``check_clocks.tcl`` with ``CHECK_STAGE=place``
     - ideal clocks
     - ``clocks: FAIL clk_core not propagated, pclk not propagated``,
       exit 1
   * - ``check_clocks.tcl`` with ``CHECK_STAGE=cts`` and a missing
       ``CHECK_SPEF``
     - no SPEF
     - ``clocks: FAIL no parasitics file build/checks_dev/none.spef``,
       exit 1
   * - ``make clock-check BUILD_DIR=build/checks_dev``
     - no ``final.odb``
     - ``clocks: FAIL no database build/checks_dev/final.odb``, exit 1

Make reports exit 2 where the script exits 1. The mix on the two real
databases is below.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - LVT
     - RVT
     - SLVT
   * - first tree
     - 72,044
     - 28.15%
     - 67.37%
     - 4.48%
   * - place-6lanes
     - 61,495
     - 31.41%
     - 65.50%
     - 3.09%

The clock figures of the first tree follow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Earliest sink (ps)
   * - ``clk_core``
     - SS
     - 8,847
     - 440.0
     - 123.8
     - 316.2
   * - ``clk_core``
     - FF
     - 8,847
     - 280.4
     - 104.2
     - 176.2
   * - ``pclk``
     - SS
     - 267
     - 148.7
     - 4.9
     - 143.8
   * - ``pclk``
     - FF
     - 267
     - 82.0
     - 3.8
     - 78.2

These are the figures that ``flow/cts.tcl`` wrote into its report during
the run. The lower figures in the record First clock tree (275 and 72 ps
at SS) are those of the same database with no wire parasitics at all. A
scratch copy of the check with the parasitic estimate left out gives 275.3 and
71.6 ps at SS, 160.3 and 42.7 ps at FF, and 85.8 and 0.4 ps for ``pclk``.
The first tree therefore misses the insertion delay at SS as well as the
skew at both corners.

The latest sinks are macros. At SS the eight macro clock pins arrive
between 376.2 and 440.0 ps, the four register files latest (407.5 to
440.0 ps), while the registers span 316.2 to 394.2 ps. The register
files' write clock launches nothing, so ``::clock_arrival::latencies``,
which the SDC uses for its port budgets, leaves it out, and the check reads
every macro clock pin itself. This gives 8,847 ``clk_core`` sinks where the tree report
counts 8,843.

The clock check has not been seen to pass, because no database meets its
limits yet, and it has not been run on extracted parasitics, because no
routed database exists.

Per-Vt leakage report
---------------------

``scripts/vt_leakage.py`` (``make vt-leakage``), added with the leakage
stage, counts a netlist's cells by flavour and adds up their leakage from
the Liberty files that the flow reads. It was run on 2026-12-23:

* on clone-3's ``final.v``: pass, 22,521 LVT, 47,760 RVT and 2,290 SLVT
  cells, 100.2 µW of standard-cell leakage at TT (862.0 µW at SS, 58.9 µW
  at FF);
* on a missing netlist: ``vt-leakage: FAIL no netlist /nonexistent``;
* on a netlist with a cell of no known flavour: ``vt-leakage: FAIL 1 cell
  types with no flavour, first FOOx1_ASAP7_75t_Q``;
* on a netlist with an RVT cell that no Liberty file describes:
  ``vt-leakage: FAIL NOPEx1_ASAP7_75t_R is in no RVT TT Liberty file``.

Planned pin positions
---------------------

``scripts/check_floorplan.tcl`` holds every signal pin to the position that
``planned_pins`` (``flow/pin_plan.tcl``) computes from the pin plan in
``flow/settings.tcl``: its edge, the x of its centre within 0.5 nm, layer
M5 and a fixed placement status, with no pin outside the plan and no planned
pin missing. It was run on 2026-12-23 on the floorplan database of the
closure pass:

* as built: ``ok signal pins fixed at their planned positions``, with the
  other two pin checks passing;
* on a copy with ``cr_b_data[17]`` moved east by one M5 track (48 nm):
  ``FAIL signal pins fixed at their planned positions (1:
  {cr_b_data[17](40.860,74.166 M5, planned top 40.812)})``.

The scan chain checks fail on a floorplan database, since the chains are
stitched after global placement.
