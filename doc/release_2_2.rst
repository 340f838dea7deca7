Emerita-PVM release 2.2
=======================

Release 2.2 holds the two blocks of release 2.1: ``pvm`` (six correlator
lanes, 768 lags, eight macros) and ``pvm_l8`` (eight lanes, 1,024 lags,
nine macros). It repairs the behaviour of both blocks when ``rst_core_n``
is pulsed alone, and lays both out anew for it. The release commit is
67090b9. Both blocks were built from a fresh clone of that commit, each
with an empty build folder and an empty home folder at 8 threads, side by
side (the release build; run record *Release 2.2 build*): ``make gds``,
``make views``, ``make signoff``, then ``signoff run signoff/DESIGN.toml
--release`` and ``make scan-en-timing`` for each block. No database or
stage was taken from another run.

* ``pvm``: ``signoff run signoff/pvm.toml --record`` (inside ``make
  signoff``) ended SIGNOFF PASS with 28 checks passed (not applicable:
  lock, frozen, antenna, levels, faults, record), and ``--release`` SIGNOFF
  PASS with 29, ``rebuilt`` (6 of 6 views) and ``record`` (16 of 16) among
  them. Of the project's own checks 11 passed and the clock check failed.
* ``pvm_l8``: ``signoff run signoff/pvm_l8.toml --record`` ended SIGNOFF
  PASS with 28 checks passed (the same not applicable), and ``--release``
  SIGNOFF PASS with 29, ``rebuilt`` (6 of 6 views) and ``record`` (16 of
  16) among them. All 12 of the project's own checks passed.

``lock`` has nothing to compare in a clone outside the project's own
folder; ``signoff run signoff/DESIGN.toml --only lock`` in the project's
checkout passes for both blocks. Every figure in this note comes from the
release build.

Changes since release 2.1
-------------------------

* RTL (shared by both blocks): the published peak (``peak_lag``,
  ``peak_mag``, ``peak_window`` in ``rtl/pvm_corr.sv``) has no reset and
  loads only at a search's end, so a core reset no longer changes the held
  data that the ``pclk`` side may still load into its shadow register. The
  ``pclk`` side (``rtl/pvm_regs_apb.sv``) clears both slot flags while it
  sees the core in reset, so the flags and the core's record of the
  frame-buffer slots restart free together after a reset of either side.
  Before, a core reset that met a peak publish could show lag 0, magnitude
  0 and window 0 as a new peak, and after a core reset alone the core
  wrote new frames into slots whose flags were still set (run record *Core
  reset against the crossings*).
* Testbench: a new run, ``reset_crossing``, sweeps a core reset over 44
  points across a peak publish and holds both slots across a core reset;
  ``reset_core`` now expects ``SLOT_STATUS`` to read 0 after a core reset.
  Both failed on the RTL of release 2.1 and pass on this one. Each block
  has 12 runs.
* Flow: after the clock tree, the scan reorder (``flow/scan_reorder.tcl``)
  reconnects a chain's scan output at the input of the furthest buffer
  that serves the port alone. Before, it could move a buffer that also
  drove logic, which broke the final netlist of the first layout of the
  repair in both blocks (sign-off's equivalence and gate-level runs
  failed).
* Documents: the specification (Ownership, Events and results, Resets,
  Frames, Control, Identification, RTL freeze), the interface (register
  map, reserved bits, APB transfers, requests that meet), the constraints
  (Crossings) and the integration notes state the repaired behaviour and
  answer questions that the register map left open.
* Sign-off: the crossing entry for the published peak gives the reason that
  now holds, registers without a reset that load only at a search's end.
* Both blocks' views come from the new layouts. Their LEF abstracts differ
  from release 2.1's in the stamp line only, so the outline, pins, straps
  and obstructions stand where they stood; the timing models, the mode
  SDCs and the per-Vt reports are new.
* ``signoff/pending``: the row of ``pvm``'s clock check carries the new
  figures.

No ECO was made on either block, so no ECO script or patch belongs to this
release.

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
     - +4.8 ps at SS, +257.1 ps at TT, +387.8 ps at FF
     - +4.7 ps at SS, +256.2 ps at TT, +382.8 ps at FF
     - sign-off
   * - Hold, every mode and corner
     - no violation
     - +4.4 ps (FF)
     - +8.1 ps (FF)
     - sign-off
   * - ``pclk`` and shift
     - 5 ns, 10 ns
     - shift setup +5.61 ns at SS
     - shift setup +5.60 ns at SS
     - sign-off
   * - ``scan_en`` in shift
     - timed at 10 ns, 30% outside
     - setup +5,617.1 ps at SS, hold +42.7 ps at FF
     - setup +5,699.9 ps at SS, hold +22.3 ps at FF
     - own check (``make scan-en-timing``)
   * - Static IR drop
     - 2% per rail
     - 0.92% (``VSS``), 0.84% (``VDD``)
     - 1.29% (``VSS``), 1.15% (``VDD``)
     - sign-off
   * - Final netlist against the synthesized netlist and the RTL
     - proved
     - 9,649 of 9,649 registers; 697 of 30,218 RTL compare points on random
       cycles
     - 10,320 of 10,320 registers; 806 of 32,384 RTL compare points on
       random cycles
     - sign-off
   * - Power (workload, TT)
     - reported
     - 94.56 mW, 1.07 mW leakage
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
     - 310.6 ps and 55.7 ps at SS, 198.5 ps and 42.6 ps at FF (open)
     - 290.5 ps and 31.4 ps at SS, 183.7 ps and 23.2 ps at FF (met)
     - own check
   * - Worst setup path's clocks
     - reported
     - launch 303.6 ps, capture 242.7 ps at SS
     - launch 288.5 ps, capture 245.0 ps at SS
     - own check
   * - Port skew
     - 5% of the period or 30 ps
     - 27.1 ps at SS
     - 11.4 ps at SS
     - sign-off
   * - Vt mix
     - SLVT at most 25%, RVT at least 35%
     - LVT 8.9%, RVT 89.2%, SLVT 1.9%
     - LVT 9.3%, RVT 88.3%, SLVT 2.5%
     - own check
   * - Leakage recovery
     - reported by flavour
     - 16,968 cells moved toward RVT; standard cells 50.8 µW at TT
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

* ``pvm``: the clock tree against the plan (row ``clock-check`` in
  ``signoff/pending``), 310.6 ps of insertion and 55.7 ps of skew at SS and
  42.6 ps of skew at FF, against 300 ps and 40 ps. Release 2.1 read
  302.7 ps and 50.7 ps at SS and met the plan at FF. The balance and trim
  stages that bring ``pvm_l8`` within the plan were not applied to ``pvm``
  in this release, which asked for the repair alone.

Checks skipped, waived or not applicable
----------------------------------------

The sign-off N/A items, the allowed unread inputs, the limits of the
equivalence, crossing, macro, LVS, DRC, power, fanout and reset checks, and
the limits of the hand-off models are those listed in *Emerita-PVM release
1.0*, and hold for both blocks. ``lock`` is not applicable in the release
build's clones, as said above.

Weaknesses listed
-----------------

* The held-slot part of ``reset_crossing`` failed on the RTL of release 2.1
  only at its ``SLOT_STATUS`` read during the reset. The release that the
  run writes then cleared the old flags at once, so its check that a
  flagged slot is never written was not seen to fail.
* The sweep of ``reset_crossing`` places each reset from the ``irq`` rise
  of the previous peak, so whether a reset meets the crossing depends on
  the phase of ``pclk``. The run fails when none does, rather than passing
  without the case.
* The testbench's single-frame runs wait for ``CORR_STATUS.IDLE`` before
  they read the peak, where the specification names PEAK_READY as the sign
  that the last peak has reached ``PEAK_LAG``. No run has failed on it.
* ``make signoff`` has no equivalence check of its own between stages; the
  broken scan reorder of the first layout was found by sign-off's
  equivalence and gate-level runs on the final netlist.
* Hold at FF has 4.4 ps in ``pvm`` (9.6 ps in release 2.1) and 8.1 ps
  in ``pvm_l8``; flat timing at a chip's top can read hold inside a block a
  few ps worse than the block alone.
* Sign-off's comparison of the final netlist with the RTL is not a full
  proof: 697 of 30,218 compare points in ``pvm`` and 806 of 32,384 in
  ``pvm_l8`` rest on 20,000 random cycles, the same in each of the three
  sign-off runs of each block on the release build. The run on the
  rebuilt clone of ``pvm`` read 165 of 30,218; its report was lost with
  that clone, so whether the share varies between runs of one netlist was
  not settled. The comparison with the synthesized netlist proves every
  register.
* The static drop of ``pvm_l8`` (1.29%) leaves 0.71% of the 2% for the
  chip's grid, against 1.08% for ``pvm`` (*Integration*).
* The three surviving mutants of release 1.0 survive in both blocks, for
  the reasons given in *Verification*, section Surviving mutants.
* The weaknesses of releases 1.0 and 2.1 stand: the two leakage procedures
  of the same shape, ``scan_en`` outside the view check's slew bound, and
  the balance and trim stages' guards, which do not cover the register
  clock that an input's budget refers to.
