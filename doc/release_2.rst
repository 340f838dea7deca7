Emerita-PVM release 2.0
=======================

Release 2.0 holds two blocks built from the same RTL, model, testbench and
flow: ``pvm`` (six correlator lanes, 768 lags, eight macros), as released in
1.0, and ``pvm_l8`` (eight lanes, 1,024 lags, nine macros), the
requirements' planned configuration. The release commit is d1e7263. Both
blocks were built from a fresh clone of that commit, each with an empty
build folder and an empty home folder at 8 threads, side by side (the
release build; run record *Release 2.0 build*): ``make signoff`` and then
``signoff run signoff/DESIGN.toml --release`` for each block. No database or
stage was taken from another run.

* ``pvm``: ``signoff run signoff/pvm.toml --record`` (inside ``make
  signoff``) ended SIGNOFF PASS with 29 checks passed (not applicable:
  frozen, antenna, levels, faults, record), and ``--release`` SIGNOFF PASS
  with 30, ``rebuilt`` (6 of 6 views) and ``record`` among them. Of the
  project's own checks 11 passed and the clock check failed, as released.
* ``pvm_l8``: ``signoff run signoff/pvm_l8.toml --record`` ended SIGNOFF
  PASS with 29 checks passed (the same not applicable), and ``--release``
  ended SIGNOFF PASS with 30 checks passed, ``rebuilt`` (6 of 6 views)
  and ``record`` (16 of 16 figures) among them. Of the project's own checks 11 passed and the clock check
  failed, on 40.0 ps of skew at SS against the plan's 40 ps.

Every figure in this note comes from that build.

Changes since release 1.0
-------------------------

* ``pvm_l8``: LANES is a parameter of ``pvm`` (default 6), and the top
  ``pvm_l8`` fixes it at 8 with the same instance names. The identification
  register reads 0x50564D01 in ``pvm`` and 0x50560400 in ``pvm_l8``. The
  model, test cases, testbench, coverage and mutants run at both lane
  counts. The RTL of ``pvm_l8`` is frozen at f959821 with a die of
  312.12 x 78.03 µm, which the locked limits now hold.
* The floorplan of ``pvm_l8`` keeps zone 1, the ``cr_*`` pins and the APB
  pins of ``pvm``, and centres the clock pin and the scan groups on its
  longer die.
* ``pvm_l8`` balances its clock leaves again on the routed database (stage
  ``balance``, design review R18 and R20). A refused edit is reported and
  not counted, and a change above a path that ends below its floor is given
  back.
* The ECO and balance stages share the changed-net clearing and the
  retrying detailed route (``flow/routed.tcl``, R21).
* Placement moves a synthesized buffer that is a port's only load to its
  pin when it stands more than 10 µm away. In ``pvm_l8`` it moved the
  buffer of ``apb_paddr[5]`` by 63.6 µm; in ``pvm`` nothing moved.
* Hand-off views of ``pvm_l8`` in ``views/pvm_l8/``, checked against flat
  timing at SS and FF and against the pin plan, and the integration notes'
  section on ``pvm_l8`` (R22).
* The clock check prints the launch and capture arrivals of the worst setup
  path. CI runs the function checks and the flow to global placement for
  both blocks.

``pvm`` is as released in 1.0. The release build wrote its synthesized and
final netlists and its DEF byte for byte equal to release 1.0's, and its
views differ from those of 1.0 only in the stamp line, which now names
6bbc509.

Targets
-------

"Sign-off" is ``signoff run --record`` in the release build, "own check"
the project's check of that name in the same ``make signoff``. ``pvm``'s
figures equal release 1.0's, as listed in *Emerita-PVM release 1.0*; the
table gives those of ``pvm_l8``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 14 12

   * - Target
     - Specification
     - ``pvm_l8``, release build
     - Source
     - State
   * - ``clk_core`` setup, 5% OCV, extracted
     - 889 ps, WNS >= 0
     - +4.7 ps at SS, +250.9 ps at TT, +384.2 ps at FF
     - sign-off
     - met
   * - Hold, every mode and corner
     - no violation
     - +4.9 ps (FF)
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
     - 105.96 mW, 1.21 mW leakage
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
     - 294.9 ps and 40.0 ps at SS, 184.1 ps and 27.4 ps at FF
     - own check
     - open
   * - Worst setup path's clocks
     - reported
     - launch 292.3 ps, capture 244.8 ps at SS
     - own check
     - reported
   * - Port skew
     - 5% of the period or 30 ps
     - 19.3 ps at SS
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
* ``pvm_l8``: the clock tree's skew (row ``clock-check-pvm_l8``), 40.0 ps at
  SS against the plan's 40 ps, over it by less than 0.05 ps. The corrected
  balance stage estimated 37.4 ps before its detailed route. After the route
  the latest sink came 2.8 ps later, while the earliest sinks, whose paths
  have no hold margin for a later clock, stayed (run record *Balance stage
  of pvm_l8, corrected*). Sign-off's clock checks passed, and timing closes
  with this tree.

Checks skipped, waived or not applicable
----------------------------------------

The sign-off N/A items, the allowed unread inputs, the limits of the
equivalence, crossing, macro, LVS, DRC, power, fanout and reset checks, and
the limits of the hand-off models are those listed in *Emerita-PVM release
1.0*, and hold for both blocks.

Weaknesses listed
-----------------

* The balance stage's give-back follows the clock pins of a path's own
  registers. An input's budget refers to the earliest register clock at its
  corner, so a branch that is sped up can take hold margin from input paths
  that the stage did not touch. In the trial on the first pass's database
  this took a ``scan_in[0]`` path at FF from +11.3 ps to +3.9 ps.
* Hold at FF has 4.9 ps in ``pvm_l8``, against 9.6 ps in ``pvm``.
* The static drop of ``pvm_l8`` (1.41%) leaves 0.59% of the 2% for the
  chip's grid, against 1.10% for ``pvm`` (*Integration*).
* The earlier weaknesses of release 1.0 stand: the two leakage procedures
  of the same shape, and ``scan_en`` outside the view check's slew bound.
