Emerita-PVM release 2.3
=======================

Release 2.3 holds the two blocks of release 2.2: ``pvm`` (six correlator
lanes, 768 lags, eight macros) and ``pvm_l8`` (eight lanes, 1,024 lags,
nine macros). It brings the ``clk_core`` tree of ``pvm`` within the plan's
300 ps of insertion and 40 ps of skew, at both corners, by running the
flavour trim stage after routing. The RTL, the constraints and the stages
up to routing are release 2.2's, and so is the layout of ``pvm_l8``.

The release commit is d76c685. The flow change is defa594, and the
commits after it up to the release change only the committed views
(eb034b4 for ``pvm``, d76c685 for ``pvm_l8``), ``signoff/pending`` and
documents. Both blocks
were built from a fresh clone of defa594, each with an empty build folder
and an empty home folder at 8 threads, side by side (the release build;
run record *Release 2.3 build*): ``make gds`` and ``make views``. Their
views were committed, each clone was moved to the commit that holds its
views, and there ran ``make signoff``, ``signoff run signoff/DESIGN.toml
--release`` and ``make scan-en-timing``. No database or stage was taken
from another run.

* ``pvm``: ``signoff run signoff/pvm.toml --record`` (inside ``make
  signoff``) ended SIGNOFF PASS with 28 checks passed (not applicable:
  lock, frozen, antenna, levels, faults, record), and ``--release`` SIGNOFF
  PASS with 29, ``rebuilt`` (6 of 6 views) and ``record`` (16 of
  16) among them, at eb034b4 and again at d76c685. All 12 of the
  project's own checks passed, the clock check among them.
* ``pvm_l8``: ``signoff run signoff/pvm_l8.toml --record`` ended SIGNOFF
  PASS with 28 checks passed (the same not applicable), and ``--release``
  SIGNOFF PASS with 29, ``rebuilt`` (6 of 6 views) and ``record`` (16 of
  16) among them, at d76c685. All 12 of the project's own checks passed.

``lock`` has nothing to compare in a clone outside the project's own
folder; ``signoff run signoff/DESIGN.toml --only lock`` in the project's
checkout passes for both blocks. Every figure in this note comes from the
release build.

Changes since release 2.2
-------------------------

* Flow: ``pvm`` runs the trim stage (``flow/clock_trim.tcl``) straight
  after routing, as ``pvm_l8`` runs it after its balance stage. The stage
  reads the routed stage that ``trim_from`` names in the flow settings
  (``route`` for ``pvm``, ``balance`` for ``pvm_l8``), and every block's
  ECO starts from the trimmed database. The stage now stops only when the
  insertion at SS is also at most 296 ps, 4 ps inside the plan, and a leaf
  with a sink past that is a late leaf. ``pvm`` does not run the balance
  stage: on ``pvm``'s routed database its reroute left 1,272 routing
  violations, 647 of them shorts (run record *Flavour trim of pvm's clock
  tree*).
* ``pvm``: the routed database equals release 2.2's. The trim stage
  swapped the flavour of 639 tree cells in place (434 leaf drivers LVT to
  RVT, 197 buffers and 8 clock gates LVT to SLVT), so no wire moved, and
  the ECO found nothing to repair. ``clk_core`` went from 310.8 ps and
  55.7 ps at SS (198.6 ps and 42.6 ps at FF) on the routed wires to
  295.9 ps and 32.6 ps (193.7 ps and 34.3 ps).
* ``pvm_l8``: its tree stays under the new insertion target through its
  trim, so its final netlist and DEF equal release 2.2's byte for byte.
* Views: ``pvm``'s LEF abstract differs from release 2.2's in the stamp
  line only; its timing models, mode SDCs and per-Vt report follow the new
  tree. ``pvm_l8``'s views differ from release 2.2's in the stamp line
  only.
* ``signoff/pending``: the row of ``pvm``'s clock check is removed, and no
  row is left.

No ECO script or patch outside the flow belongs to this release: the trim
stage runs in ``make``.

Targets
-------

"Sign-off" is ``signoff run --record`` in the release build, "own check"
the project's check of that name in the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 25 10

   * - Target
     - Specification
     - ``pvm``
     - ``pvm_l8``
     - Source
   * - ``clk_core`` setup, 5% OCV, extracted
     - 889 ps, WNS >= 0
     - +4.7 ps at SS, +258.0 ps at TT, +389.6 ps at FF
     - +4.7 ps at SS, +256.2 ps at TT, +382.8 ps at FF
     - sign-off
   * - Hold, every mode and corner
     - no violation
     - +5.5 ps (FF)
     - +8.1 ps (FF)
     - sign-off
   * - ``pclk`` and shift
     - 5 ns, 10 ns
     - shift setup +5.61 ns at SS
     - shift setup +5.60 ns at SS
     - sign-off
   * - ``scan_en`` in shift
     - timed at 10 ns, 30% outside
     - setup +5,613.0 ps at SS, hold +40.5 ps at FF
     - setup +5,699.9 ps at SS, hold +22.3 ps at FF
     - own check (``make scan-en-timing``)
   * - Static IR drop
     - 2% per rail
     - 0.90% (``VSS``), 0.83% (``VDD``)
     - 1.29% (``VSS``), 1.15% (``VDD``)
     - sign-off
   * - Final netlist against the synthesized netlist and the RTL
     - proved
     - 9,649 of 9,649 registers; 697 of 30,218 RTL compare points on
       random cycles
     - 10,320 of 10,320 registers; 806 of 32,384 RTL compare points on
       random cycles
     - sign-off
   * - Power (workload, TT)
     - reported
     - 94.37 mW, 1.08 mW leakage
     - 106.45 mW, 1.21 mW leakage
     - sign-off
   * - Cell count
     - about 50,000 (``pvm``), 8 lanes planned (``pvm_l8``)
     - 58,687 synthesized, 66,077 in the final netlist
     - 65,689 synthesized, 74,464 in the final netlist
     - sign-off
   * - Outline
     - 4:1 die, fixed at RTL freeze
     - die 297.00 x 74.25 µm, 61.8% utilization
     - die 312.12 x 78.03 µm, 61.4% utilization
     - sign-off
   * - Clock tree (plan)
     - insertion at most 300 ps, skew at most 40 ps
     - 295.8 ps and 32.6 ps at SS, 193.6 ps and 34.3 ps at FF (met)
     - 290.5 ps and 31.4 ps at SS, 183.7 ps and 23.2 ps at FF (met)
     - own check
   * - Worst setup path's clocks
     - reported
     - launch 297.6 ps, capture 247.7 ps at SS
     - launch 288.5 ps, capture 245.0 ps at SS
     - own check
   * - Port skew
     - 5% of the period or 30 ps
     - 14.6 ps at SS
     - 11.4 ps at SS
     - sign-off
   * - Vt mix
     - SLVT at most 25%, RVT at least 35%
     - LVT 8.0%, RVT 89.8%, SLVT 2.2%
     - LVT 9.3%, RVT 88.3%, SLVT 2.5%
     - own check
   * - Leakage recovery
     - reported by flavour
     - 16,956 cells moved toward RVT; standard cells 60.7 µW at TT
     - 19,094 cells moved toward RVT; standard cells 64.1 µW at TT
     - own check
   * - Hold buffers
     - reported
     - 1,875 after repair, 1,982 in the final netlist
     - 2,209 after repair, 2,237 in the final netlist
     - own check
   * - Hand-off views
     - flat timing within 10 ps (SS) and 6 ps (FF), pins as planned
     - within 6.1 ps (SS) and 2.1 ps (FF); 242 pins as planned; 6 of 6
       views rebuilt equal
     - within 6.0 ps (SS) and 2.0 ps (FF); 242 pins as planned; 6 of 6
       views rebuilt equal
     - own check, sign-off ``rebuilt``
   * - Testbench
     - every run passes
     - bench 16 of 16 items, gatesim 24 of 24
     - bench 16 of 16 items, gatesim 24 of 24
     - sign-off
   * - Coverage, mutants
     - 90% of lines and branches; 85% of mutants, 70% in control
     - 97.8%, 96.7%; 27 of 30, 20 of 20
     - 97.8%, 96.7%; 27 of 30, 20 of 20
     - sign-off
   * - Scan
     - full scan, chains by domain
     - 8 chains, 9,649 flops flushed
     - 8 chains, 10,320 flops flushed
     - own check

Open items
----------

None: ``signoff/pending`` holds no row, and every own check passes in both
blocks.

Checks skipped, waived or not applicable
----------------------------------------

The sign-off N/A items, the allowed unread inputs, the limits of the
equivalence, crossing, macro, LVS, DRC, power, fanout and reset checks, and
the limits of the hand-off models are those listed in *Emerita-PVM release
1.0*, and hold for both blocks. ``lock`` is not applicable in the release
build's clones, as said above.

Weaknesses listed
-----------------

* The balance stage saves its database after a detailed route that ends
  with violations: on ``pvm``'s routed database it ended with 1,272 and did
  not fail. Sign-off's routing and DRC checks would show such a database;
  no release database came from it.
* The tree of ``pvm`` ends 4.2 ps inside the plan's insertion and 7.4 ps
  inside its skew at SS, and 5.7 ps inside the skew at FF; the stages after
  the trim moved each figure by 0.1 ps at most.
* Hold at FF has 5.5 ps in ``pvm`` and 8.1 ps in ``pvm_l8``; flat timing
  at a chip's top can read hold inside a block a few ps worse than the
  block alone.
* Sign-off's comparison of the final netlist with the RTL is not a full
  proof: 697 of 30,218 compare points in ``pvm`` and 806 of 32,384 in
  ``pvm_l8`` rest on 20,000 random cycles. The comparison with the
  synthesized netlist proves every register.
* The static drop of ``pvm_l8`` (1.29%) leaves 0.71% of the 2% for the
  chip's grid, against 1.10% for ``pvm`` (*Integration*).
* The weaknesses of release 2.2 stand: the held-slot part of
  ``reset_crossing`` was seen to fail only at its ``SLOT_STATUS`` read,
  the sweep of ``reset_crossing`` depends on the phase of ``pclk``, the
  single-frame runs wait for ``CORR_STATUS.IDLE`` rather than PEAK_READY,
  and ``make signoff`` has no equivalence check of its own between stages.
* The three surviving mutants of release 1.0 survive in both blocks, for
  the reasons given in *Verification*, section Surviving mutants.
* The weaknesses of releases 1.0 and 2.1 stand: the two leakage procedures
  of the same shape, ``scan_en`` outside the view check's slew bound, and
  the balance and trim stages' guards, which do not cover the register
  clock that an input's budget refers to (in ``pvm`` the trim moved the
  earliest sink from 255.0 ps to 263.3 ps at SS).
