Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was worked through a concrete case, and the plan or the
specification was changed where the case held. The last column names the
testbench run (``+test=...``), model test or flow run that covers it. The
runs are described in *Verification*.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the input on adaptor port 1 the allpass is
       (−3/8 + z⁻¹)/(1 − 3/8·z⁻¹). The half-band output is then −1.3 dB at
       0.125π and −3.3 dB at 0.75π, so the bands do not split, and a format
       sized for state gain 1 overflows on the alternating full-scale input.
     - Input on port 2, delay on port 1, which gives
       (3/8 + z⁻¹)/(1 + 3/8·z⁻¹). One 22-bit format with 3 integer bits for
       the whole tree, worst node 4.08.
     - Model tests of each stage's response and of the bound at every node.
       ``square`` run: bank outputs bit-exact for the alternating input.
   * - R2
     - high
     - A stage-7 state word's clock gate opens once in 16,384 cycles, so a
       core reset in mid-traffic leaves old state in the gated banks.
     - Every clock gate is enabled while its domain's reset is asserted. The
       minimum reset length counts the gated banks' clear.
     - ``reset_core``: results after a mid-traffic reset equal the model
       started from zero. Four-state simulation after reset.
   * - R3
     - high
     - Toggle handshakes reset on one side only. After a core reset during a
       frame-buffer read the stale request is served, and a ``pclk`` reset
       after an odd number of frame closes replays the event.
     - A four-phase request channel that the core abandons when the request
       falls, toggle receivers that reload their last-seen value during
       either reset and two cycles after, and an error for a request
       waiting when the core enters reset.
     - ``reset_core``, ``reset_pclk`` and ``reset_both``: resets in each
       phase of a transfer, then an access in the first cycle after.
   * - R4
     - high
     - The statistics SRAM is never written before its first read after
       power-up, and a mid-frame core reset adds the interrupted frame into
       the next.
     - 96 first-term flags, set by reset and at each frame start, make a
       word's first term a write.
     - Gate-level runs from random and all-ones starts. ``reset_core``: the
       first frame after a mid-frame reset equals the model.
   * - R5
     - medium
     - A one-window frame needs 216 SRAM cycles in each 128-cycle window, so
       the event queue falls behind without bound and events are lost
       silently.
     - Frame length at least 2 windows, the first-term flags, a 16-entry
       event queue and a counter of dropped events.
     - ``stats_min``: L = 2 across the worst window, no dropped event,
       frames equal the model.
   * - R6
     - high
     - With updates back to back a completed profile is overwritten one
       cycle after it completes, and an APB read meets an update on the
       1R1W read port.
     - A stop takes effect at a frame end after the last update drains. An
       idle status bit. Accumulator reads only while idle.
     - ``corr_stop``: stop in several cycles of an update and of the last
       update, then every lag equals the model's completed frame.
   * - R7
     - medium
     - The peak lag and 39-bit magnitude span several registers, and with
       one-pair frames a quarter of read sequences mix two frames.
     - The ``pclk`` side captures the whole result when ``PEAK_LAG`` is read.
     - ``corr_band``: continuous reads of the peak registers, every triple
       matches one model frame.
   * - R8
     - medium
     - Software releases a slot and reads the status two cycles later while
       the cleared flag is still crossing, and reads the frame twice.
     - The ``pclk`` side owns the slot flags. The release write clears the
       flag at once.
     - ``stats_min``: release, then ``SLOT_STATUS`` in the first cycle after.
   * - R9
     - medium
     - A source change in mid-frame multiplies one band against another's
       history, and the published peak mixes two sources.
     - ``CORR_CFG`` writes end with an error and change nothing unless the
       correlator is idle.
     - ``corr_stop``: such writes return an error and the results still
       equal the model.
   * - R10
     - medium
     - The 740 ps stage budget left out skew, the derate on the unshared
       tree and scan-flop clock-to-Q. Stages sized to it miss by 70 to
       230 ps.
     - Budgets of 670 ps between flip-flops, 510 ps after a macro read and
       570 ps into a macro. Pipeline cuts are made against them.
     - Placed timing at the slow corner with scan flip-flops, clock gates,
       OCV and uncertainty (runs table).
   * - R11
     - medium
     - The block reaches about 2.5 to 3 W/mm², and the chip grid adds its
       own drop to the block's.
     - The limit stays at 2% per rail. The grid is designed for about 1%,
       and the integration notes give the block's drop and current per M9
       strap.
     - Static IR drop in the full sign-off run.
   * - R12
     - low
     - With the history between the accumulator macros, lane 3 or 4 has its
       bits about 60 µm apart on both sides of the history.
     - History at the west end of the correlator zone, accumulators in bit
       order eastward, mirrored to share channels.
     - Placed timing of the accumulate stage of the lanes that span two
       macros (lanes 1, 3 and 4 at six lanes), and the layout picture.

Second review
-------------

A second reading of the plan found the cases below. Each held for the plan,
and the specification settles each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - In continuous mode the correlator is never idle, so an accumulator
       read that waits for idle holds ``apb_pready`` low for good, and only
       a reset frees the bus.
     - An accumulator read while the correlator is not idle ends at once
       with ``apb_pslverr``.
     - ``corr_stop``: read while running and while a stop is pending.
   * - S2
     - high
     - A ``presetn`` pulse while the core holds an accepted frame-buffer read
       behind a frame move lets the core's late answer complete a later
       read with the old word.
     - Requests are levels. The core abandons a request whose level falls
       before it answers, and the ``pclk`` side starts a new request only
       when the acknowledge is low.
     - ``reset_pclk``: ``presetn`` during a read behind a frame move, then a
       read of another word in the first cycle after.
   * - S3
     - medium
     - A source write after clearing the enable lands while the stopping
       frame still runs, so its peak mixes two bands.
     - ``CORR_CFG`` writes and ``CORR_CTRL`` writes with ENABLE = 1 end with
       an error until the correlator is idle.
     - ``corr_stop``.
   * - S4
     - medium
     - Band events still queued at a frame close have no defined frame, and
       one event's terms can split between two frames.
     - Events belong to the frame that holds their window. The close is
       queued behind the last window's events.
     - ``stats_min`` and ``stats_long``: closes on the worst window.
   * - S5
     - medium
     - After a reset of one domain the two domains' copies of the control
       registers disagree.
     - Each register has one owner. Core controls live in the core and are
       read and written through the request channel, so there is no copy.
     - ``reset_core`` and ``reset_pclk``: control reads after each reset.
   * - S6
     - medium
     - A band without an event in a frame reports an older frame's sums,
       because its SRAM word is never rewritten.
     - At the close a word whose first-term flag is still set is copied as
       zero.
     - ``stats_min``: two-window frames, in which band 7 has no event in
       most frames.

Review of the signed-off database
---------------------------------

A reading of the first signed-off database (clone-Y), as a block to be
handed to chip integration, found the cases below. It covered the
constraints, the floorplan and pins, the clock tree, the views and the
records. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13
     - high
     - The clock check on clone-Y's final database read 456.6 ps of
       insertion and 119.9 ps of skew for ``clk_core`` at SS, against the
       plan's 300 ps and 40 ps. The tree builder put the 165 clock gates on
       a tree of their own and balanced them with delay buffers, which
       pushed the register tree back by about 100 ps. The ``BUFx2`` assumed
       at the clock pin took 52 ps at the port and 47 ps in the first
       buffer, against about 25 ps for a normal stage. Repair then inserted
       7,380 hold buffers, a tenth of the block's cells, 5,039 of them on
       scan hops.
     - ``flow/cts.tcl`` builds the tree from the outline. A trunk of
       ``BUFx16f`` buffers runs along the long axis from above the
       ``clk_core`` pin, now at the middle of the south edge, and ends in
       8 taps at equal wire length. Each clock gate is placed at the
       centroid of its registers, and local trees under each tap clock the
       registers, gates and macros. ``flow/scan_reorder.tcl`` stitches the
       chains again by clock leaf after the tree. The locked limits drive
       ``clk_core`` and ``pclk`` with ``BUFx8_ASAP7_75t_R``, as the chip's
       last clock buffer would. After routing, ``flow/clock_trim.tcl``
       swaps the threshold flavour of tree cells in place on the extracted
       wires until the skew at SS is at most 36 ps and the insertion at
       most 296 ps.
     - Clock check (``make clock-check``) on the final database with its
       extracted parasitics, and hold buffers by path kind (``make
       hold-census``). The release 2.3 build of ``pvm`` read 295.8 ps and
       32.6 ps at SS (193.6 ps and 34.3 ps at FF), within the plan; the
       routed database before the trim had read 310.8 ps and 55.7 ps. Its
       repair inserted 1,875 hold buffers. See also R18.
   * - R14
     - high
     - The pin placer put the 130 carrier-recovery pins within 12.4 µm,
       about 95 nm apart, and moved every pin with each new database, as
       the integration notes then said. The abutting carrier recovery, on
       which the 355 ps input delay rests, cannot line up with pins that
       move.
     - Every signal pin has a computed position (``pin_plan`` in
       ``flow/settings.tcl``), one every nine M5 tracks (0.432 µm), and is
       placed fixed. ``cr_a_*`` start at x = 3.036 µm and ``cr_b_*`` at
       33.036 µm on the north edge, over the two front ends. Every
       position is listed in *Emerita-PVM integration*, section Outline and
       pins.
     - Floorplan check (``make check-floorplan``, in CI and in ``make
       signoff``), which holds each pin to its plan within 0.5 nm and
       failed on a copy with ``cr_b_data[17]`` moved by one M5 track. The
       release build passed it with 242 pins. Placed timing of the
       ``cr_*`` inputs on the closure RTL gave at least +430.1 ps of setup
       at SS.
   * - R15
     - medium
     - ``scan_en`` was held constant in both modes, and the flow gave it a
       setup false path, so its tree to the 9,645 scan-enable pins and the
       165 clock-gate test enables was timed in no mode. It switches
       between shift and capture at the 100 MHz scan clock.
     - ``shift`` leaves ``scan_en`` free (``scan_enable_timed`` in
       ``sdc/pvm_shift.sdc``) with 30% of the 10 ns period outside the
       block, so its tree and both inputs of every scan flip-flop are timed
       there. ``func`` still holds it at 0, and the flow removes only its
       setup paths at the functional period.
     - Sign-off's ``shift`` mode at SS and FF, and the worst ``scan_en``
       paths on the final database with its extracted parasitics (``make
       scan-en-timing``). On the release 2.3 build they read +5,613.0 ps
       of setup at SS and +40.5 ps of hold at FF in ``pvm``, and
       +5,699.9 ps and +22.3 ps in ``pvm_l8``.
   * - R16
     - medium
     - Two frames fill both slots, then ``presetn`` is pulsed alone.
       ``SLOT_STATUS`` reads both slots free, but the core still holds both
       as filled and drops every later frame. A release cannot free them,
       since it acts only on a slot whose flag is set, so only a core reset
       ends it.
     - While the core sees the ``pclk`` side in reset and for 15
       ``clk_core`` cycles after, its record of both slots is free. A frame
       move that ends in that time sets no flag and is counted as dropped,
       because the ``pclk`` side would miss its event.
     - ``reset_pclk``: after ``presetn`` alone, with no release and no core
       reset, the next two frames fill slots 0 and 1 in turn, none is
       dropped, and both equal the model.
   * - R17
     - medium
     - The timing models had never been compared with flat timing of the
       netlist and SPEF, and those of the signed-off database had not been
       read back. The integration notes carried pin positions from an
       older database, and the README took its figures from databases of
       several commits.
     - The models take every port arc from flat timing
       (``scripts/port_timing.tcl``). The view check (``make views-check``)
       times the netlist and SPEF flat and through each model, and fails
       on a difference over 10 ps at SS or 6 ps at FF or on a path that
       one reading lacks. ``scripts/check_lef.tcl`` reads the abstract
       back. The small views are committed with a stamp, and sign-off
       compares each with the one that the build has just written
       (``[[rebuilt]]``). The README, the release note and the integration
       notes take every figure from one release build, for release 2.3
       fresh clones of defa594.
     - ``tests/views/faults.sh`` on the release 2.2 build's views. Every
       damaged model and abstract failed its check, the models of ``pvm``
       as ``write_timing_model`` wrote them failed on 802 (SS) and 835 (FF)
       of 890 edges, and the undamaged abstract passed. The LEF check of
       release 1.0 passed an abstract without its east-most strap, and
       was tightened after that release. The release 2.2 build passed the
       view check at both corners, and ``signoff run --release`` with
       ``rebuilt`` 6 of 6 and ``record`` 16 of 16.

Review of release 1.0
---------------------

A reading of release 1.0 as a hand-off (the README, the release note, the
record of the release build, the open item, the constraints, the worst
setup and hold paths and the layout picture) found the case below. No flow
was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - medium
     - The worst setup path of the release build at SS,
       ``u_bank.slot_stage[1]`` to ``u_bank.read_state[11]`` with 4.7 ps of
       slack, launches from a register whose clock passes a trunk tap and a
       delay buffer (300.1 ps) and captures at a register behind a clock
       gate driven straight from a trunk buffer (241.1 ps). The 59 ps of
       skew against the path is twelve times its slack. The gated branches
       arrive early because the leaves were balanced on placement
       parasitics.
     - In ``pvm_l8`` the leaves are balanced again on the routed database,
       and the latest branches are sped up to bring insertion down. In both
       blocks the trim stage then swaps tree cells' flavours on the
       extracted wires.
     - Clock check (``make clock-check``): insertion, skew, and the launch
       and capture arrival of the worst setup path. In the release 2.3
       build the worst setup path of ``pvm`` (+4.7 ps) launches at
       297.6 ps and captures at 247.7 ps at SS (release 2.2: 303.6 ps and
       242.7 ps); in ``pvm_l8`` (+4.7 ps) at 288.5 ps and 245.0 ps.

Review of the derivative plan
-----------------------------

The plan for ``pvm_l8`` (eight lanes, 1,024 lags, nine macros) was read
against the requirements, the plan and the released specification,
interface and RTL. The released RTL already handles eight lanes in the five
accumulator macros, the 10-bit lags, the address decode, the tie rule and
the history write cycle. The cases below held for the plan, which was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - The plan passed each history word's eight samples straight to the
       lanes. At pair n = 9 the staging word 1 holds b[8] and b[9] in slots
       0 and 1. Lane 0 would take b[8] where lag 0 needs b[9], and lane 2
       would take b[2], left in slot 2 from the word before, where lag 2
       needs b[7] from word 0. Seven updates in eight would add into the
       wrong lags.
     - At every lane count the funnel rotates the word by the slot of the
       newest sample and joins it with the previous word, as the released
       RTL does. The specification derives the eight-lane case.
     - Testbench at eight lanes: correlations whose pair counts cover every
       residue modulo 8, with all 1,024 lag sums compared with the model.
   * - D2
     - medium
     - LANES was a local parameter in the body of ``pvm``, so
       ``pvm #(.LANES(8))`` did not elaborate. A wrapper around ``pvm``
       adds a level to every name, so the crossings named in the sign-off
       configuration (``u_regs.request``, ``u_regs.answer_data``,
       ``peak_lag``) and the flow's path queries would match nothing in
       ``pvm_l8``, and CI would stop on a constraint that matches nothing.
     - LANES is a parameter of ``pvm`` with a default of 6. ``pvm_l8`` is a
       top module of its own that fixes LANES at 8 and includes the same
       ports and body, so every name is the same in both blocks.
     - CI on both blocks with no constraint that matches nothing, and
       ``signoff run --early`` on ``pvm_l8``. ``pvm`` rebuilt from the same
       commit, with its figures as released.
   * - D3
     - medium
     - Balancing the leaves again on the routed database was planned for
       both blocks. In ``pvm`` it changes the clock arrivals and with them
       the timing models, so the committed views no longer rebuild equal
       and ``pvm`` is no longer as released. Delaying early leaves also
       lowers skew only, not insertion.
     - The step runs in ``pvm_l8`` only, before its RTL freeze. Insertion is
       taken down separately, by trunk sizing and fewer levels on the
       latest branches. Until the step reaches 40 ps, the timing budget of
       ``pvm_l8`` carries the skew measured in ``pvm``.
     - Clock check on ``pvm_l8``. ``pvm`` rebuilt, with its committed views
       equal to the rebuilt ones.
   * - D4
     - medium
     - The ``cr_*`` pins lie within 1% to 21% of the 297 µm length of
       ``pvm`` (2.97 to 62.37 µm). Placed by the same shares on a die about
       309 µm long, they move by up to 2.5 µm, and again whenever the share
       of zone 1 is derived again. The abutting carrier-recovery block, on
       which the 355 ps input delay rests, then no longer lines up.
     - Zone 1 and the ``cr_*`` pins keep the absolute positions of ``pvm``
       from the west edge. Only zones 2 and 3 are derived again.
     - Floorplan check on ``pvm_l8`` (``make check-floorplan
       DESIGN=pvm_l8``): every ``cr_*`` pin at the coordinates of ``pvm``.
       Placed timing of the ``cr_*`` input paths.
   * - D5
     - low
     - The ``ID`` register was one constant with no lane field. A lane
       field in both blocks would change the netlist of ``pvm`` and the
       value that its software matches.
     - ``pvm`` keeps its released value, and any other lag count gives
       its own value, by the rule of the ``ID`` row of the interface's
       register map.
     - ``regs`` at six and at eight lanes: the ``ID`` read returns each
       block's value.
   * - D6
     - low
     - The plan said that a lag accumulator read during an update waits
       with ``apb_pready`` low. The released specification, interface and
       RTL end it at once with ``apb_pslverr``.
     - The plan states the released behaviour, which ``pvm_l8`` inherits.
       The specification and interface are unchanged on this point.
     - ``corr_stop`` at six and at eight lanes: lag reads while an update
       runs end at once with an error.

Review of the first full pass of pvm_l8
---------------------------------------

A reading of the first full pass of ``pvm_l8`` as a hand-off (the README,
the specification's freeze and floorplan sections, the run records, the
placed and final pictures, the worst placed path, and the balance stage
with its correction) found the cases below. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - medium
     - The signed-off database of ``pvm_l8`` was assembled by hand. Its
       balance stage ran from a worktree of another commit than the rest of
       the flow, and make was told to keep that database, so no commit is
       known to rebuild it.
     - Release 2.0 builds both blocks from a fresh clone of one commit with
       an empty build folder.
     - Release build: ``make signoff`` for each block, then ``signoff run
       --release`` for each.
   * - R20
     - medium
     - The balance stage's smaller-leaf-driver step tried its swap on a
       register, because a loop variable took the driver's name. The swap
       was refused without an error and the stage's report still counted
       the leaves. No refused edit was reported or stopped.
     - The step acts on the leaf driver, and any change above a path that
       ends below its floor is given back. Every swap checks the answer of
       ``replace_cell`` and every new cell the answer of the database. A
       refused edit is reported as refused, and the report counts only
       edits that were made.
     - Balance stage on the routed database of ``pvm_l8``: each edit with
       the arrivals below it before and after, the clock check with the
       worst setup path's launch and capture arrivals, and setup at SS and
       hold at FF before and after. A register swapped to a buffer is
       reported as refused.
   * - R21
     - low
     - The balance stage repeated the ECO stage's detailed route with its
       retry after a pin-access failure, and several of its loops measured
       the tree the same way. A fix made in one copy would be missed in the
       other.
     - ``flow/routed.tcl`` holds the changed-net clearing and the retrying
       detailed route for both stages. One procedure times the tree again
       after each round of edits.
     - ``pvm`` rebuilt: final netlist and DEF compared with those of
       release 1.0.
   * - R22
     - low
     - The static drop of ``pvm_l8`` is 1.41%, against 0.90% for ``pvm`` and
       the grid's design figure of about 1% (R11). The chip grid's own drop
       adds to it, and the integration notes gave figures for ``pvm``
       only.
     - The integration notes give the drop and the current per M9 strap of
       each block. The 2% limit is unchanged.
     - Release build: the static drop of each block, and the integration
       notes' figures taken from it.
