Emerita-PVM release 1.0
=======================

Release 1.0 of ``pvm`` is commit 4f552a7. It was built in a
fresh clone of that commit with an empty build folder, an empty home folder
and 8 threads (the release build; run record *Release 1.0 build*):
``make signoff``, then ``make views``, then ``signoff run signoff/pvm.toml
--release``. No database was taken from another commit or clone. The build
ran from synthesis to GDS in 86 minutes.

* ``signoff run signoff/pvm.toml --record`` (inside ``make signoff``) ended
  SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, levels,
  faults, record).
* ``signoff run signoff/pvm.toml --release`` ended SIGNOFF PASS with 30 checks
  passed, among them ``rebuilt`` (each of the six committed views equal to the
  one the build wrote) and ``record`` (16 of 16 figures within 2% of
  ``runs/signoff.csv``); not applicable: frozen, antenna, levels, faults. It
  reported nothing open.
* Of the project's own checks in ``make signoff``, 11 passed and one failed,
  the clock check, which is the open item below; ``make signoff`` therefore
  ends with ``signoff: 11 passed, 1 failed`` and a non-zero exit.

Every figure in this note comes from that build.

Contents
--------

* RTL (``rtl/``), the SRAM and register file models (``models/``), the
  bit-exact reference model (``model/``), the testbench (``tb/``) and its
  cases (``tests/``).
* Constraints for the modes ``func`` and ``shift`` (``sdc/``).
* The layout flow (``flow/``), which builds the block from the RTL to GDS,
  and the project's own checks (``scripts/``, ``flow/checks.mk``).
* The sign-off configuration, the specification's locked limits and the
  open items (``signoff/``).
* The committed hand-off views (``views/``): ``pvm.lef``, ``pvm_ss.lib``,
  ``pvm_ff.lib``, ``pvm_func.sdc``, ``pvm_shift.sdc`` and
  ``pvm_vt_leakage.txt``, each stamped with its generator and commit
  a170520, the last commit that changed the flow's inputs. Sign-off
  compares each with the view that the build has just written
  (``[[rebuilt]]``). ``make views`` also writes ``pvm.gds``, ``pvm.v`` and
  ``pvm.spef``, which are build outputs and not committed.
* The specification, interface, numerics, constraints, verification, design
  review and integration notes (``doc/``), and the run records, sign-off's
  figures (``runs/signoff.csv``), the layout picture and the worst-path
  excerpts (``runs/``).

Targets
-------

"Sign-off" is ``signoff run --record`` in the release build; "own check" is
the project's check of that name in the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 14 12

   * - Target
     - Specification
     - Release build
     - Source
     - State
   * - ``clk_core`` setup, 5% OCV, extracted
     - 889 ps, WNS >= 0
     - +4.7 ps at SS, +239.7 ps at TT, +363.3 ps at FF
     - sign-off
     - met
   * - Hold, every mode and corner
     - no violation
     - +9.6 ps (FF)
     - sign-off
     - met
   * - ``pclk`` and shift
     - 5 ns, 10 ns
     - shift setup +5.42 ns at SS
     - sign-off
     - met
   * - ``scan_en`` in shift
     - timed at 10 ns, 30% outside
     - setup +5,800.9 ps at SS, hold +26.1 ps at FF
     - own check (``make scan-en-timing``)
     - met
   * - Slew, capacitance
     - Liberty and SDC limits
     - no violation
     - sign-off
     - met
   * - Static IR drop
     - 2% per rail
     - 0.90%
     - sign-off
     - met
   * - Final netlist against the RTL
     - proved
     - passed; 164 of 30,218 compare points rest on 20,000 random cycles, not on a proof
     - sign-off
     - met
   * - DRC, LVS, routing, placement
     - clean
     - clean (macros as black boxes)
     - sign-off
     - met
   * - Throughput
     - at most 128 cycles a sample
     - 128
     - testbench ``workload``
     - met
   * - Power (workload, TT)
     - reported
     - 93.94 mW, 1.08 mW leakage (macros about 1.0 mW)
     - sign-off
     - reported
   * - Cell count
     - about 50,000
     - 57,847 synthesized, 66,679 in the final netlist
     - sign-off, own check (``make vt-mix``)
     - above the estimate
   * - Outline
     - 4:1 die, fixed at RTL freeze
     - core 294.84 x 72.09 µm, die 297.00 x 74.25 µm, 61.8% utilization
     - sign-off
     - met
   * - Pins
     - planned positions
     - 242 signal pins at their planned positions
     - own check (``make check-floorplan``)
     - met
   * - Clock tree (plan)
     - insertion at most 300 ps, skew at most 40 ps
     - 302.7 ps insertion, 50.7 ps skew at SS; 189.3 ps insertion, 33.5 ps skew at FF
     - own check (``make clock-check``)
     - open
   * - Port skew
     - 5% of the period or 30 ps
     - 13.2 ps at SS
     - sign-off
     - met
   * - SLVT share
     - at most 25%
     - 3.4%
     - own check (``make vt-mix``)
     - met
   * - RVT share
     - at least 35%
     - 88.2%
     - own check (``make vt-mix``)
     - met
   * - Leakage recovery, per-Vt report
     - recovered after closure, reported by flavour
     - 18,463 cells moved toward RVT; standard-cell leakage 65.4 µW at TT
     - own check (``make vt-leakage``)
     - met
   * - Hold buffers
     - (closure review)
     - 2,037 after repair, 2,070 in the final netlist (7,380 after repair before the closure pass)
     - own check (``make hold-census``)
     - reported
   * - Signal layers
     - M2 to M7
     - no net above M7
     - sign-off
     - met
   * - Testbench
     - every run passes
     - bench 15 of 15 items on the RTL, gatesim 22 of 22 on the netlists
     - sign-off
     - met
   * - Coverage
     - 90% of lines and branches
     - 97.9%, 96.7%
     - sign-off
     - met
   * - Mutants
     - 85% of all, 70% in control
     - 27 of 30 caught, 20 of 20 in control
     - sign-off
     - met, survivors listed
   * - Scan
     - full scan, chains by domain
     - 8 chains, 9,649 flops flushed
     - own check (``make scan-shift``)
     - met

Open items
----------

* Clock tree against the plan (``signoff/pending``, the project's own
  ``make clock-check``): ``clk_core`` 302.7 ps insertion and 50.7 ps skew at
  SS, against the plan's 300 ps and 40 ps; 189.3 ps and 33.5 ps at FF. Three
  tree structures reached a routed database in earlier runs. The stock tree
  read 456.6 ps and 119.9 ps. The trunk of ``flow/cts.tcl``, which this release
  uses, read 303.0 ps and 50.9 ps on clone-D. A trunk with two rows of taps
  read 300.5 ps and 42.4 ps on clone-E, which is still over the plan, so it was
  not adopted (run record *Closure pass, second part*). Leaf balancing works on
  placement parasitics. The routed leaf wires came out faster than that
  estimate, so the balanced leaves end late. Sign-off's clock check (the tree's
  reach, port skew and clock slew in both modes) passed, and timing is closed
  with this tree.
* ``signoff run --release`` listed no open item of its own.

Checks skipped, waived or not applicable
----------------------------------------

* Sign-off checks reported N/A in the release build:

  * ``frozen``: the configuration freezes nothing, since the release is a
    full build and not an ECO of a frozen database.
  * ``antenna``: the kit has no antenna rules.
  * ``levels``: the block holds no hardened block of its own; the macros
    are SRAM and register file views.
  * ``faults``: no ``[[fault]]`` is listed, so sign-off plants no fault
    of the project's own. Where the project's checks were shown failing on
    a bad input, the run records and *Verification* say so.
  * ``record``: not applicable in the ``--record`` run, which writes the
    figures; the ``--release`` run compared them and passed.

* Unread inputs allowed in ``signoff/pvm.toml`` (``[[allow]]``), each with
  its reason there: ``apb_pprot``, ``apb_paddr[1:0]``, ``apb_penable`` and
  ``apb_pwdata[15:8]``.
* Equivalence of the final netlist with the RTL: 164 of 30,218 compare points
  rest on 20,000 random cycles, not on a proof. It is compared with ``scan_en``
  = 0 only, and the scan outputs are not compared. The scan chains are flushed
  by the project's own ``make scan-shift`` instead (9,649 flops in 8 chains).
* Crossings: structure only, with the scan inputs taken as 0. Gray coding,
  pulse widths and the data's stability are left to the testbench.
* Macros: the SRAM and register file macros have typical views only, so
  paths through them are estimates at every corner (derated by 10%), as are
  their power and the IR drop. They are black boxes in DRC and LVS, taken
  as their LEF pins.
* LVS: the kit has no LVS deck. Sign-off traced the GDS's metal and vias to
  the cells' pins, and no device was extracted.
* DRC ran on 48 of the die's 240 windows. Its markers in 19 rules that
  stock blocks break too are not judged.
* Power: the activity comes from a run without cell delays, so glitch power
  is left out. IR drop is static, with ideal supplies on the M9 straps.
* Fanout: neither Liberty nor the SDC limits it, so it is not checked.
* ``presetn`` and ``rst_core_n`` are timed by ``set_max_delay`` alone, with
  no port budget.
* Nets with a non-default rule (the clock trunk) were held to the LEF's
  spacing, not to the rule's.
* The hand-off models cannot carry hold at SS, setup at FF against the
  outputs, the clock-pin slew, scan shift or the macros' corners (see
  *Integration*, section Checks on the views, for what the chip team must
  time flat).
* CI runs the flow only through global placement, with the timing-driven
  iterations left out. The full flow runs in ``make signoff``.

Surviving mutants
-----------------

27 of 30 mutants caught, 20 of 20 in control logic. The survivors, and why no
port shows each (see *Verification*, section Surviving mutants):

* ``rtl/pvm_regs_core.sv``: bit 5 of ``event_due`` stuck at 0 where the event
  hold-off starts. Bit 5 is the correlator-drop event. It is raised only for
  a pair that arrives while an update still holds the history. Pairs arrive
  at most once a window, exactly 128 cycles apart on the undivided stream,
  when the previous update is in its last beat. So the bit is never set,
  and the mutant never acts.
* ``rtl/pvm_clock_gate.sv``: the clock inverted at the gate of the stage-7
  allpass state of stream A.S3. The state word then loads the same value at
  the falling edge in the middle of its write cycle, instead of at the next
  rising edge. The word is read only in the slot of that stream and stage,
  four cycles before the write and once in 128 windows, so no read falls in
  the half cycle. The change is one of timing only, which static timing
  judges.
* ``rtl/pvm_corr_lane.sv``: the reset inverted in the enable of the magnitude
  register's clock gate. The register then loads in every cycle outside
  reset, instead of only in the last update's beats. The first level of the
  peak tree reads it only in the cycle after such a beat, when both versions
  hold the magnitude of that beat, and nothing else reads it. The register
  has no reset, so the missing load during reset changes nothing either.

Weaknesses listed
-----------------

* ``flow/leakage.tcl`` holds two procedures of the same shape (one for each
  direction of a flavour swap). The duplicates tool finds them; they are
  left as they are.
* The view check leaves ``scan_en`` out of its input-slew bound, because the
  port is held at 0 and has no arc in either reading.
* ``make signoff`` ends with one failed step, the clock check, which is the
  open item above.
* The LEF check of the release commit held only the pitch between each
  net's M9 straps, so an abstract missing its first or last strap passed
  it. A damaged copy of the release build's abstract showed this after the
  build. The check now also holds the outer straps to the grid, and it
  passes the release build's abstract (27 ``VDD`` and 28 ``VSS`` straps);
  the fix came after the release commit, which still holds the weaker
  check.
