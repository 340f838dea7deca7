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

A reading of the first signed-off database, as a block to be handed to chip
integration, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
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
