Closure pass: designed clock tree, fixed pins, timed scan enable
================================================================

A review of clone-Y's signed-off database found four faults that each need
a rebuild: the clock tree misses the plan's figures, the pins move with
every database, ``scan_en`` is timed in no mode, and a ``presetn`` pulse
alone leaves both frame-buffer slots busy in the core. The locked limits
changed at the same time: ``clk_core`` and ``pclk`` are now driven by
``BUFx8_ASAP7_75t_R``, and a goal holds the die area at the frozen outline.
Every fix went into the flow, and three full builds were started from fresh
clones with an empty home folder, each of one commit at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Contents
     - Outcome
   * - clone-A
     - 7d184ec
     - pins, clock drivers, shift timing of ``scan_en``, slot record fix
     - stopped in detailed routing, superseded by clone-B
   * - clone-B
     - ce66125
     - clone-A and scan chains stitched again by clock leaf
     - stopped in the ECO stage (GRT-0116), setup −14.0 ps after sizing
   * - clone-C
     - e64756c
     - clone-B and the designed clock tree
     - routed at −0.2 ps setup, stopped in the ECO stage (DRT-1231)

Pins
----

The pin placer had put the 130 carrier-recovery pins within 12.4 µm and
moved them with each database. Every signal pin now has a computed position
(``pin_plan`` in ``flow/settings.tcl``, ``flow/pin_plan.tcl``), one pin every
nine M5 tracks (0.432 µm): ``cr_a_*`` from x = 3.036 µm and ``cr_b_*`` from
33.036 µm on the north edge over the two front ends, APB, ``irq`` and
``pclk`` from 72.012 µm on the south edge under the register file, and
``clk_core`` at 148.476 µm, the middle of the south edge, where the trunk
starts. ``make check-floorplan`` holds every pin to its plan, and failed on
a copy with one pin moved by one track (record of the checks). Placed timing
of the ``cr_*`` inputs on the closure RTL (ideal clocks, SS, placement
parasitics, ``report_checks`` on the placed database):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Worst setup slack at SS
     - Worst hold slack at FF
   * - ``cr_a_*``
     - +430.1 ps (``cr_a_data[19]``)
     - −0.4 ps (``cr_a_data[42]``), before hold repair
   * - ``cr_b_*``
     - +434.5 ps (``cr_b_data[6]``)
     - −0.3 ps (``cr_b_data[61]``), before hold repair

Scan enable
-----------

Shift now leaves ``scan_en`` free (``scan_enable_timed`` in
``sdc/pvm_shift.sdc``), so that its tree to the scan-enable pins and the
clock gates' test enables is timed at 10 ns with 30% of the period outside,
and so are both inputs of every scan flip-flop. No build of this pass
reached sign-off, so the worst ``scan_en`` path at SS and its hold at FF
were not measured.

Slot record after a ``pclk`` reset
----------------------------------

While the core sees the ``pclk`` side in reset, and for 15 ``clk_core``
cycles after, its record of both slots is held free
(``rtl/pvm_stats.sv``). The 15 cycles outlast the two ``pclk`` cycles after
``presetn`` rises in which the ``pclk`` side still ignores slot events. A
hold of 0 cycles left a slot stuck at 2 of 27 points of a sweep around the
end of a frame move, 5 cycles at 1, and 10 and 15 cycles at none. The
extended run ``reset_pclk`` fails on the RTL before the fix with 10 errors
(``5 frames closed and 5 dropped after the pclk reset, expected two
kept``) and passes after it. Synthesis gives 57,855 cells, 914 fewer than
before, since ABC maps the changed logic differently, and 9,649 flip-flops,
4 more for the hold counter.

Hold buffers by kind
--------------------

``scripts/hold_census.tcl`` (``make hold-census``) counts the buffers that
repair inserts for hold (named ``hold*``; their count matched the tool's
``Inserted N hold buffers`` line in every run checked) by the path that
they pad. On clone-Y, before this pass:

.. list-table::
   :header-rows: 1

   * - Kind
     - Repair stage
     - Final stage
   * - scan hop, QN to SI
     - 4,672
     - 4,852
   * - scan hop whose net also feeds logic
     - 367
     - 406
   * - into a macro input pin
     - 1,482
     - 1,544
   * - from an input port
     - 725
     - 727
   * - functional, flop to flop or clock gate
     - 134
     - 164
   * - total
     - 7,380
     - 7,693

Every one is a ``BUFx2_ASAP7_75t_R``. Scan hops carried 68%, because the
chains are stitched by location before the tree and hop between leaves at
every other flop. ``flow/scan_reorder.tcl`` stitches each chain again after
the tree, leaf by leaf, keeping its ports, domain and length and the rule
that no synchronizer's first stage ends a chain. On clone-Y's tree database,
repair then inserted 3,155 hold buffers in place of 7,127 (scan hops 840
in place of 4,969), for 290 µm² less cell area and 9.4 mm more scan wire.
In the full builds, ``Inserted N hold buffers`` of the repair stage read
6,800 on clone-A (stock tree, old chains), 3,045 on clone-B (stock tree,
chains by leaf) and 2,037 on clone-C (designed tree, chains by leaf), with
72,300, 68,571 and 66,450 cells after repair.

Clock tree
----------

The stock tree builder put the 165 clock gates on a tree of their own,
balanced them with delay buffers, and pushed the register tree back about
100 ps. ``flow/cts.tcl`` now builds the tree from the outline instead:

* a trunk of ``BUFx16f`` buffers along the long axis at the registers'
  median height below the macro row, from a root at mid-core above the
  ``clk_core`` pin, halving each span in turn down to 8 taps at equal wire
  length;
* at each tap, a ``BUFx12`` that roots the tree of the region's free
  registers, and drivers for groups of up to 6 clock gates;
* each gate at the centroid of its registers, cloned for each other tap
  region that holds at least 16 of them, and moved beside its root buffer
  once the local tree is built;
* the tree builder building only the local trees (``-clk_nets``), then the
  gated branches balanced against their tap's registers, each gate against
  its tap, and the early leaves delayed as before;
* macro clock pins on buffers of their own, one level above the nearest
  free register's leaf.

Variants on clone-Y's placed database with the ``clk_core`` pin moved to
the middle of the south edge, read by the clock check on the tree estimate
(4 threads, about 6 minutes each; hold buffers from ``flow/repair.tcl`` on
a copy of the tree database, before the scan chains were stitched again):

.. list-table::
   :header-rows: 1

   * - Variant
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
     - Worst clock pin slew (ps)
     - Hold buffers
   * - stock tree (``flow/cts.tcl`` before this pass)
     - 378.5, 84.3
     - 238.4, 63.9
     - 70.5
     - 6,730
   * - 8 taps, gates on the tap nets
     - 345.7, 62.7
     - 212.0, 34.8
     - 50.6 (209 at the gates)
     - not run
   * - the same without leaf balancing
     - 328.8, 105.9
     - 205.2, 61.9
     - 50.2
     - not run
   * - gate drivers, balancing at each tap
     - 327.9, 56.7
     - 203.5, 38.7
     - 50.6
     - not run
   * - 4 taps
     - stopped in leaf balancing (572 leaves delayed)
     -
     -
     - not run
   * - gate rounds, ``BUFx24`` trunk
     - 336.1, 51.6
     - 205.4, 28.4
     - 50.6
     - not run
   * - ``BUFx16f`` trunk, gates beside their root (the stage)
     - 308.1, 39.9
     - 188.7, 25.0
     - 50.6
     - 4,884
   * - the same, balancing one side of each tap only
     - 318.2, 58.0
     - 193.7, 34.8
     - 50.6 (129.7 at the gates)
     - not run

The trunk takes 139 ps from the pin to the tap outputs (39, 44, 31 and
25 ps a stage) and the local trees about 150 ps more. A ``BUFx24`` trunk
was slower, from its input capacitance. Four taps made the register trees a
level deeper. A balancing step of one buffer (25 to 30 ps) is larger than
the window, so taps move up in steps. The largest free-register taps (826
and 1,206 sinks) arrive about 285 ps after the edge and set the insertion.

On clone-C (the closure RTL and pins, 8 threads) the stage read 305.9 ps
and 39.8 ps at SS and 188.7 ps and 25.7 ps at FF with the clock check on
the tree estimate (``pclk`` 149.4 ps and 13.5 ps), the same to 0.1 ps as a
4-thread run of the stage on clone-B's placed database. Setup after repair
was −4.5 ps (clone-B −11.2 ps), −25.0 ps at global route and −0.2 ps on
the routed, extracted database. The clock check was not run on the routed
database, so the plan's figures are not yet shown after routing.

Failures
--------

Clone-B's ECO stage stopped at ``global_route -end_incremental`` with
GRT-0116. A copy of the stage with ``-allow_congestion`` showed one track of
overflow on M2 among the 33 nets that it rerouted; its detailed route then
ran past the copy's 40-minute time-out. Its worst path, the lane 1 product
adder (24 cells, all SLVT) behind a launch leaf 51 ps later than the
capture leaf, was still −14.0 ps after sizing.

Clone-C's ECO stage stopped in detailed routing with ``[ERROR DRT-1231] Pin
u_bank.g_stream[0].g_stage[3].allpass_word[15]$_DFF_P_/D does not have
access point``, on a net that the ECO did not touch.

The ECO stage now takes three changes for the next build, none of them yet
run through to a routed database: the incremental route allows congestion
(detailed routing and sign-off judge the result), the nets of every cell
within about a micron of a changed cell are routed again, and a register
still short after sizing whose own paths and hold checks have room takes
its clock through one more buffer.
