Emerita-PVM release 2.1
=======================

Release 2.1 holds the two blocks of release 2.0: ``pvm`` (six correlator
lanes, 768 lags, eight macros), as released in 1.0, and ``pvm_l8`` (eight
lanes, 1,024 lags, nine macros). It closes the one own check that release
2.0 left failing in ``pvm_l8``, the clock tree's skew. The release commit
is afce55d. Both blocks were built from a fresh clone of that commit, each
with an empty build folder and an empty home folder at 8 threads, side by
side (the release build; run record *Release 2.1 build*): ``make signoff``
and then ``signoff run signoff/DESIGN.toml --release`` for each block. No
database or stage was taken from another run.

* ``pvm``: ``signoff run signoff/pvm.toml --record`` (inside ``make
  signoff``) ended SIGNOFF PASS with 29 checks passed (not applicable:
  frozen, antenna, levels, faults, record), and ``--release`` SIGNOFF PASS
  with 30, ``rebuilt`` (6 of 6 views) and ``record`` (16 of 16) among them.
  Of the project's own checks 11 passed and the clock check failed, as
  released in 1.0.
* ``pvm_l8``: ``signoff run signoff/pvm_l8.toml --record`` ended SIGNOFF
  PASS with 29 checks passed (the same not applicable), and ``--release``
  SIGNOFF PASS with 30, ``rebuilt`` (6 of 6 views) and ``record`` (16 of
  16) among them. All 12 of the project's own checks passed.

Every figure in this note comes from that build.

Changes since release 2.0
-------------------------

* ``pvm_l8``: a trim stage (``flow/clock_trim.tcl``) follows the balance
  stage. On the extracted wires it swaps the threshold flavour of clock
  tree cells in place, LVT to SLVT on the lowest node of a late branch and
  LVT to RVT on an early leaf driver, while the skew at SS is over 36 ps.
  Each swap is held to the balance stage's setup and hold guards. Flavours
  share a footprint, so no wire moves. In the release build it made 19
  swaps and took ``clk_core`` from 295.0 ps and 40.2 ps to 292.5 ps and
  33.4 ps at SS, with setup and hold unchanged (run record *Flavour trim of
  pvm_l8's clock tree*). The stage list that marks databases with a built
  tree names the new stage, so that the ECO times it with propagated
  clocks.
* The balance stage's procedures are in ``flow/clock_procs.tcl``, shared by
  both stages; the balance stage's report is unchanged.
* The row ``clock-check-pvm_l8`` is removed from ``signoff/pending``.
* The views of ``pvm_l8`` in ``views/pvm_l8/`` come from the new tree. The
  views of ``pvm`` differ from release 2.0's in the stamp line only, which
  now names 0d67f87.

``pvm`` is as released in 1.0: its flow runs neither the balance nor the
trim stage, and the release build wrote its synthesized and final netlists
and its DEF byte for byte equal to release 1.0's.

Targets of pvm_l8
-----------------

"Sign-off" is ``signoff run --record`` in the release build, "own check"
the project's check of that name in the same ``make signoff``. ``pvm``'s
figures equal release 1.0's, as listed in *Emerita-PVM release 1.0*.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 14 12

   * - Target
     - Specification
     - ``pvm_l8``, release 2.1 build
     - Source
     - State
   * - ``clk_core`` setup, 5% OCV, extracted
     - 889 ps, WNS >= 0
     - +4.7 ps at SS, +250.9 ps at TT, +384.2 ps at FF
     - sign-off
     - met
   * - Hold, every mode and corner
     - no violation
     - +5.4 ps (FF)
     - sign-off
     - met
   * - ``pclk`` and shift
     - 5 ns, 10 ns
     - shift setup +5.64 ns at SS
     - sign-off
     - met
   * - Static IR drop
     - 2% per rail
     - 1.41% (``VSS``), 1.24% (``VDD``)
     - sign-off
     - met
   * - Power (workload, TT)
     - reported
     - 105.95 mW, 1.21 mW leakage
     - sign-off
     - reported
   * - Cell count
     - 8 lanes planned
     - 66,485 synthesized, 75,253 in the final netlist
     - sign-off
     - reported
   * - Outline
     - 4:1 die, fixed at RTL freeze
     - die 312.12 x 78.03 µm (24,354.7 µm²), 61.7% utilization
     - sign-off
     - met
   * - Clock tree (plan)
     - insertion at most 300 ps, skew at most 40 ps
     - 292.4 ps and 33.5 ps at SS, 183.0 ps and 25.2 ps at FF
     - own check
     - met
   * - Worst setup path's clocks
     - reported
     - launch 292.3 ps, capture 244.8 ps at SS
     - own check
     - reported
   * - Port skew
     - 5% of the period or 30 ps
     - 16.8 ps at SS
     - sign-off
     - met
   * - Vt mix
     - SLVT at most 25%, RVT at least 35%
     - LVT 9.1%, RVT 88.4%, SLVT 2.5% of 75,253 cells
     - own check
     - met
   * - Hold buffers
     - reported
     - 2,213 after repair, 2,245 in the final netlist
     - own check
     - reported
   * - Hand-off views
     - flat timing within 10 ps (SS) and 6 ps (FF), pins as planned
     - within 6.0 ps (SS) and 2.0 ps (FF); 242 pins as planned
     - own check
     - met
   * - Coverage, mutants
     - 90% of lines and branches; 85% of mutants, 70% in control
     - 97.8%, 96.7%; 27 of 30, 20 of 20
     - sign-off
     - met
   * - Scan
     - full scan, chains by domain
     - 8 chains, 10,320 flops flushed
     - own check
     - met

Open items
----------

* ``pvm``: the clock tree against the plan (row ``clock-check`` in
  ``signoff/pending``), 302.7 ps of insertion and 50.7 ps of skew at SS, as
  released in 1.0.

Checks skipped, waived or not applicable
----------------------------------------

The sign-off N/A items, the allowed unread inputs, the limits of the
equivalence, crossing, macro, LVS, DRC, power, fanout and reset checks, and
the limits of the hand-off models are those listed in *Emerita-PVM release
1.0*, and hold for both blocks. ``make scan-en-timing`` was not run in this
build.

Weaknesses listed
-----------------

* The balance and trim stages guard the paths that cross a moved subtree's
  boundary, not the register clock that an input's budget refers to, so a
  moved branch can take hold margin from input paths that it does not
  touch. The worst hold path of ``pvm_l8`` at FF is such an input path
  (``scan_in[5]`` to ``peak_window[1]``, +5.4 ps).
* Hold at FF has 5.4 ps in ``pvm_l8``, against 9.6 ps in ``pvm``; flat
  timing at a chip's top can read hold inside a block a few ps worse than
  the block alone.
* The trim stage's steps (about 4 ps for LVT to SLVT and 9 ps for LVT to
  RVT at SS) were measured on this block's tree only. Where every late
  branch is held by its guards, the stage changes nothing and leaves the
  skew as the balance stage left it.
* The static drop of ``pvm_l8`` (1.41%) leaves 0.59% of the 2% for the
  chip's grid, against 1.10% for ``pvm`` (*Integration*).
* The earlier weaknesses of release 1.0 stand: the two leakage procedures
  of the same shape, and ``scan_en`` outside the view check's slew bound.
