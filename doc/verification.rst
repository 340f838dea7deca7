Verification
============

Both blocks, ``pvm`` and ``pvm_l8``, are verified at their ports by one
self-checking testbench, ``pvm_tb``, written from *Emerita-PVM specification*
and *Emerita-PVM interface* separately from the RTL. The testbench drives both
carrier-recovery ports from a defined stimulus generator, works the register
file through an APB4 master, and compares every statistics frame, lag sum and
peak that it reads with values that it computes itself from the band events of
the reference model (``model/pvm_model.py``). Results are aligned to the input
through the window indices that the design publishes (frame header word 100
and ``PEAK_WINDOW``), so no check depends on an internal latency.

The testbench consists of ``tb/pvm_tb_pkg.sv`` (register map, generator, test
case tables, the model's correlator frames and the expected-value
computations) and ``tb/pvm_tb.sv`` (clocks, resets, stimulus, APB master, port
monitors and the runs). It builds with Verilator (``--binary --timing``) and
runs from the repository root once for each run below, selected by
``+test=NAME``. ``+period_ns`` sets the ``clk_core`` period (0.889 ns in every
run). ``pclk`` is driven at exactly 5 ns, asynchronous to ``clk_core``. The
testbench overrides no parameter, does not reach inside the design, calls no
foreign code and writes no file. It reads the case files with ``$readmemh``.

The testbench instantiates ``pvm`` as ``dut``, or ``pvm_l8`` when it is built
with the define ``PVM_L8``, which the bench entry of ``design_pvm_l8.json``
sets. The define also sets the lane count and the expected ``ID`` value, and
the lag count follows as 128 lags per lane. Every check that depends on the
lane count takes it from there, so both blocks run the same runs on the same
cases.

.. list-table::
   :header-rows: 1

   * - Block
     - Design file
     - Define
     - Lanes
     - Lags
   * - ``pvm``
     - ``design.json``
     - none
     - 6
     - 0 to 767
   * - ``pvm_l8``
     - ``design_pvm_l8.json``
     - ``PVM_L8``
     - 8
     - 0 to 1,023

Each block's function checks run the testbench on that block
(``signoff run signoff/pvm.toml --only lock,design,bench,coverage,mutants``,
and the same with ``signoff/pvm_l8.toml``), and CI runs both.

Test data
---------

Every run takes its input from one or more test cases. A case is a line of
``tests/cases/cases.txt`` (name, mode, seed, windows, delay, period, valid),
and ``tests/cases/generate.py`` writes two files for it with the reference
model. For ``delay37`` it also writes one file of correlator frames for each
block, with the model set to that block's lane count. All are committed, and
CI checks that they equal what the generator writes
(``generate.py --check``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stim.hex``
     - Six lines, one 32-bit hexadecimal word each: mode, seed, windows,
       delay, period, valid
   * - ``events.hex``
     - The model's band events of windows 0 to windows−1 in the order of
       the specification (per window band 8 port A, band 8 port B, then
       band 0 A, 0 B, up to 7 B for the bands present), one event a line as
       22 hexadecimal digits {window[31:0], port[3:0], band[3:0], s1[15:0],
       s2[15:0], s3[15:0]}, samples in two's complement. A line of 22 ``f``
       digits follows the last event.
   * - ``pvm/frames.hex``, ``pvm_l8/frames.hex``
     - The model's single correlator frames for ``corr_delay``, one for each
       residue of the pair count modulo the block's lane count. Each frame
       is a header {first window[31:0], pairs[15:0], band[7:0],
       component[7:0]}, the peak lag, the peak magnitude and then the sum of
       every lag as 40-bit two's complement, one hexadecimal word a line.
       Comment lines name the generator and each frame. A line of 16 ``f``
       digits follows the last frame.

Drive and sampling
~~~~~~~~~~~~~~~~~~

No input of the design changes at an active clock edge. Every input is
written with blocking assignments by a module-level process of the
testbench, never by a class method, because Verilator 5.046 did not
reevaluate the design's combinational logic after inputs written from class
methods (the APB decode kept the result of the previous address). The
``cr_*`` inputs change at the falling edge of ``clk_core`` and the APB
inputs at the falling edge of ``pclk``, and both resets change at least
30 ps away from every edge of either clock. The runs compute the next APB
values at a rising edge of ``pclk``, and a process copies them to the ports
at the following falling edge. Outputs are sampled at the rising edge of
``pclk``, before the design's own updates of that edge.

Cycle numbering
~~~~~~~~~~~~~~~

Generator cycle 0 is the cycle whose input is registered at the third rising
edge of ``clk_core`` after ``rst_core_n`` rises, which is the first pair of
window 0. Window n holds cycles 128n to 128n+127. The testbench releases
``rst_core_n`` in the high phase of ``clk_core``, counts the rising edges
after the release, and sets up the values of cycle c at the falling edge
after edge c+2, so that they are registered at edge c+3. Before cycle 0,
during and just after a reset, both ports carry zero data with valid low.
After every core reset the generator starts again at cycle 0, so the
expected results after a reset are those of the model started from zero.

Generator
~~~~~~~~~

The generator is xorshift32 on a 32-bit state s with a non-zero seed. A draw
computes s ^= s << 13, s ^= s >> 17, s ^= s << 5 (modulo 2³²) and returns
the new s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Stimulus
   * - 0, random
     - Each cycle draws a_lo, a_hi, b_lo, b_hi and v, in this order.
       ``cr_a_data`` = {a_hi, a_lo}, ``cr_b_data`` = {b_hi, b_lo}.
   * - 1, delay
     - Port B is drawn as in mode 0 from its own generator, three draws a
       cycle (b_lo, b_hi, v). Port A is port B delayed by 128·delay cycles,
       with zero data and valid low before. The testbench forms it with a
       second generator seeded alike and started 128·delay cycles later. On
       the undivided stream the correlation then peaks at lag = delay.
   * - 2, square
     - No draws. In window n both pairs of both ports are XI = XQ = YI = YQ
       = −128 if (n / (period/2)) mod 2 = 0, else XI = XQ = −128 and YI = YQ
       = 127. Valid is always high. The period is even and at least 2, and
       period 2 is the alternating input at the largest S2 that the front
       end can form.

With valid = 0 both ports are valid in every cycle. With valid = 1,
``cr_a_valid`` = (v[1:0] ≠ 0) and ``cr_b_valid`` = (v[3:2] ≠ 0). In mode 1
the valid of port A is that of port B, delayed.

Cases stay small enough for the whole set of runs to finish in 40 s: a case
has at most about 10,000 windows. Band 7 produces a sample only in windows
n ≡ 0 (mod 128).

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - Windows
     - Used by
   * - ``random_short``
     - 0, part valid
     - 300
     - ``regs``
   * - ``stats_min``
     - 0, full valid
     - 600
     - ``stats_min``
   * - ``stats_long``
     - 0, part valid
     - 2,600
     - ``stats_long``, ``corr_stop``
   * - ``delay37``
     - 1, delay 37, full valid
     - 700
     - ``corr_delay``, with its frames files
   * - ``delay_band``
     - 1, delay 300, part valid
     - 3,000
     - ``corr_band`` (band 1, peak at lag 75)
   * - ``square2``, ``square16``
     - 2, periods 2 and 16
     - 600, 1,200
     - ``square``
   * - ``resets``
     - 0, part valid
     - 1,500
     - ``reset_core``, ``reset_pclk``, ``reset_both``, ``reset_crossing``,
       ``corr_band``
   * - ``workload``
     - 0, full valid
     - 2,200
     - ``workload``

Expected results
----------------

Statistics frames
~~~~~~~~~~~~~~~~~

A frame is read from its slot as words 100 and 101 first, then the counts
and the 96 accumulator words, each as two 32-bit reads (low half first).
The header gives the frame number n, the first window w and the window
count L. The expected frame is computed from the events of windows w to
w+L−1: for port p and band k (0 to 7), word 48p + 6k + t holds the 64-bit
sum of E11, E22, E33, C12, C13 or C23 over the events of that port and band,
zero when the band has none, and words 96 to 99 hold the event counts. L
must be the length programmed (0 and 1 read as 2). A length written while
statistics run applies from the next frame, so the frame in progress may
carry the previous one.

The sequence is checked as well. Frame numbers rise within a core reset
period, and the first frame after a core reset is number 0. Within one enable
with one length, frame m starts L·(m−n) windows after frame n, and no frame
overlaps the previous one. The first frame of an enable starts no more than
two windows before the enable write began and no more than two after it
ended. Slots are expected to fill in turn, starting with slot 0 after a core
reset. A ``pclk`` reset keeps the turn.

Correlation
~~~~~~~~~~~

For a correlation of band k (8 for the undivided stream) and component c,
pairs are the windows that carry a band-k sample, counted from the first
pair g = 0. The first pair is the ``PEAK_WINDOW`` of the first frame. The
testbench clears PEAK_READY before the enable and polls ``INT_STATUS`` every
10 ns until it is set, against at least 114 ns between frames, then reads
the peak registers (after ``IDLE`` for a single frame). The first pair must
fall after the enable write began and no later than 4 windows plus one band
period after it ended. With P pairs a frame, frame
f covers pairs fP to fP+P−1, and

    c[L] = Σ a[g] · b[g − L],  b[g] = 0 for g < 0,

over the frame's pairs, for L = 0 to 767 in ``pvm`` and 0 to 1,023 in
``pvm_l8``. The expected peak is the largest
``|c[L]|``, the lowest lag winning a tie. A published triple (lag, magnitude,
window) must name the first window of a frame of the running correlation,
and its lag and magnitude must equal that frame's. A lag sum is read as
bits 31 to 0 and bits 39 to 32 sign-extended, and compared with c[L].

``CORR_UPDATES`` must rise by exactly the number of pairs of the completed
frames. ``EVENTS_DROPPED`` and ``CORR_DROPPED`` must be zero and
``INT_STATUS`` bits 3 and 4 clear at the end of every run, since neither can
occur with legal settings.

The expected-value code was compared once, at six lanes, with the reference
model's own statistics and correlator outputs (``--stats``, ``--corr``,
``--lags``) on the ``stats_min``, ``delay37`` and ``delay_band`` cases, and
agrees in every word. ``corr_delay`` also compares its frames with the
model's frames in every run, at both lane counts.

APB master and port monitors
----------------------------

Transfers are issued back to back where the run allows, with the setup phase
in the cycle after the previous transfer's completion. ``apb_pprot`` steps
through all eight values. A transfer that does not complete within 400
``pclk`` cycles fails the run, and so does a transfer to a ``pclk`` register
(0x000 to 0x03F) that takes a wait state, unless it began within six cycles
of a ``presetn`` release. The master returns to idle at once when
``presetn`` falls, as a reset master does.

These rules are checked on every ``pclk`` rising edge from the first reset
on:

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
   * - ``apb_prdata`` is zero except in the completing cycle of a read
     - From the third edge of a ``presetn`` period or after it
   * - A read that ends with ``apb_pslverr`` returns zero
     - At every completion
   * - ``apb_pready`` is low while ``presetn`` is low
     - From the third edge after ``presetn`` falls
   * - ``irq`` is low while ``presetn`` is low
     - From the fourth edge after ``presetn`` falls
   * - ``irq`` is low while ``INT_ENABLE`` is zero
     - From the second edge after the write or reset that cleared it. A
       write that sets bits counts from its setup phase

The allowance of a few edges is the design's two-flop reset synchronizer.

Runs
----

Every run is made on both blocks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - ``regs``
     - Reset value of every register, byte address bits ignored, with
       ``ID`` at the block's own value. Errors on unmapped addresses
       (``pclk`` and core ranges and the gaps around the memories), on
       writes to read-only registers and memories, and on writes with any
       strobe low, each followed by a check that nothing changed. Lags 768
       and 1,023 (0x3800 and 0x3FFC) end with an error in ``pvm``, where
       they are unmapped, and are read without one in ``pvm_l8``. Writes to
       them end with an error in both. Read-write fields and reserved bits.
       Two-window frames fill both slots, then frames are dropped:
       FRAME_READY and FRAME_DROPPED, ``FRAMES_CLOSED`` −
       ``FRAMES_DROPPED`` = 2, first frame after power-up equal to the
       model. Write-one-to-clear of single bits, ``irq`` against
       each ``INT_ENABLE`` setting, release of a full and of an empty slot.
       A single 8-pair frame: PEAK_READY, nothing captured before the
       ``PEAK_LAG`` read, the captured triple, 128 lag sums.
   * - ``stats_min``
     - Frames of L = 2 (written as 1). The first frame after power-up.
       Both slots are freed just before the worst windows 128 and 512, and
       the two frames kept there are read: in the first enable the frames
       end on one parity of window, and the testbench enables again until
       they end on the other, so a close falls both behind and ahead of the
       burst of sixteen events. Every release is followed by a
       ``SLOT_STATUS`` read in the next ``pclk`` cycle, which must show the
       slot free, and a freed slot takes the next frame that closes, which
       must be a new one. No event is dropped.
   * - ``stats_long``
     - Frames of L = 3, in which most bands have no event. Frames of 128
       windows, placed by measuring the enable-to-first-window offset so
       that each closes behind a worst window. A length change to 1,000
       while running: a frame begun before the write keeps 128, one begun
       after it has 1,000, and consecutive frames leave no gap. The
       1,000-window frame holds a number of band-7 events that is not a
       whole band-7 period.
   * - ``corr_delay``
     - Single frames of the undivided stream on the ``delay37`` case, one
       for each frame of the block's frames file: 256 down to 251 pairs in
       ``pvm`` and 256 down to 249 in ``pvm_l8``, of S1, S2 and S3 in
       turn. The pair counts take every residue modulo the lane count, so
       over the frames the last update, in which the peak search runs,
       meets every rotation of the history funnel. Each frame after the first
       starts with a core reset of 24 ns, and the enable is placed so that
       every frame's first pair is window 5, as in the model. Every lag sum
       must equal both the testbench's own sum and the model's, and the
       peak lag, magnitude and first window must equal the model's. The
       expected peak must be at lag 37, the case's delay.
       ``CORR_UPDATES`` must equal the pair count, with no further update.
       The run fails when the frames file is missing or its frames miss a
       residue.
   * - ``corr_band``
     - Continuous one-pair frames of band 0 (S2) for 200 windows and of the
       undivided stream (S1) for 150 windows on the ``resets`` case, one
       result every 228 and 114 ns, with the four peak registers read back
       to back in four orders and with gaps, so that frames complete inside
       read sequences. Every distinct triple is compared with its frame.
       Then, after a core reset, 32-pair frames of band 1 (S3) on the
       ``delay_band`` case, whose peak moves to lag 75 once port A carries
       data. ``CORR_UPDATES`` after each stop.
   * - ``corr_stop``
     - Lag reads while running end at once with an error. During a pending
       stop of 64-pair frames, reads of lag 513 and of the last lag (767 or
       1,023), a ``CORR_CFG`` write and ``CORR_CTRL`` writes with
       ENABLE = 1 end with an error and change nothing, and the completed
       frame is still the model's. A disable during the history clear ends
       the correlation with no frame. Then
       two-pair undivided frames are stopped 0, 6, 12 … 42 ``pclk`` cycles
       after the first peak, which places the stop in every part of both
       updates of a frame. After each stop the last peak must belong to the
       frame in progress at the write, ``CORR_UPDATES`` must count exactly
       its frames, and the lag sums (every lag once, otherwise one in each
       of the 128 accumulator words, over every lane) must equal that
       frame. A lag read made just after the stop write ends at once, with
       an error or, if the frame has already ended, the right value.
   * - ``reset_core``
     - Core resets of 24 ns (one of 1 µs) with statistics and the
       correlator running, asserted in each successive ``pclk`` cycle of a
       pending core read (a frame-buffer word or ``STATS_CTRL``), at
       varying offsets to ``clk_core``. The pending read must end before
       the reset ends, with an error or its own data. In the first
       ``pclk`` cycle after the release the statistics enable is written
       (an error is accepted while the ``pclk`` side still sees the core in
       reset, and the write is repeated). Then: both slot flags clear with
       no release, core registers and counters at reset values, the
       captured peak kept, and the first frame number 0 equal to the model
       started from zero. The last reset is followed by a 130-window frame
       that holds the second output of every band and by a single
       correlation frame.
   * - ``reset_pclk``
     - After an odd number of slot fills, frame drops and peaks, with no
       traffic, ``presetn`` for 24 ns: the first read after it, then 20
       windows without any ``INT_STATUS`` bit, slot flag or ``irq``, while
       the core registers keep their values. Both slots were full at the
       reset and neither is released after it, and no core reset follows.
       Two-window frames are then enabled. Within 12 windows slot 0 and
       then slot 1 must fill with the next two frame numbers, both frames
       must equal the model, and ``FRAMES_CLOSED`` − ``FRAMES_DROPPED``
       must rise by exactly 2, so neither frame is counted as dropped.
       ``INT_STATUS`` must show FRAME_READY, and FRAME_DROPPED only if a
       later close was dropped. After a core reset the events arrive
       again. Then three rounds with statistics and one-pair correlation
       frames running: a slot is released so that a frame move follows,
       frame-buffer words of the other slot are read back to back, and
       ``presetn`` is pulsed in the first read that is held behind the move
       (still waiting two cycles past a normal core read). The read of
       another word of that slot in the first ``pclk`` cycle after the
       reset must return that word, and the abandoned word must read
       correctly after it. With no release,
       the next two frames must then fill both slots, in either order,
       with consecutive numbers and equal to the model. Last, ``presetn``
       is pulsed at 27 points 3 ``clk_core`` cycles apart around the end
       of a move into slot 0, with slot 1 full. Slot 0 must then hold the
       moved frame, or slot 1 the next one since the turn is kept, both
       slots must fill without a release, and the counters must show the
       moved frame either kept or dropped. Each of the three outcomes
       (frame reported after the reset, counted as dropped, or cleared by
       the reset) must occur in the sweep.
   * - ``reset_both``
     - Four rounds from a state set by the testbench's own generator (any
       frame length, any correlator source, length and mode, any interrupt
       enable, a pending core read): both resets together, the core reset
       first and ``presetn`` 8 ns later, and the reverse, each 24 ns long.
       ``ID`` at the block's value in the first cycle after, every reset
       value, then the first frame and an 8-pair correlation frame equal to
       the model from zero.
   * - ``reset_crossing``
     - Core resets of 24 ns swept across a peak publish, then both slots
       held across a core reset. In the first part the correlator runs
       continuous one-pair frames of the undivided stream (S1), one peak
       every 128 ``clk_core`` cycles, with only PEAK_READY enabled, so
       ``irq`` rises when the ``pclk`` side loads a peak. Each of 44 points
       starts a new correlation, waits for a rise of ``irq`` and places the
       reset one window after it, offset by −22 ns to +6 ns in steps of
       0.65 ns. After the reset a peak shown with PEAK_READY must be the
       next frame's, equal to the testbench's own peak of that frame and
       never lag 0, magnitude 0 and window 0. Without PEAK_READY the
       previous peak must be shown unchanged. The run counts the outcomes
       (loaded before the reset, in its first four ``clk_core`` cycles or
       later, or the previous peak kept) and fails unless some peak was
       loaded four or more ``clk_core`` cycles after ``rst_core_n`` fell,
       when the core has already cleared its banks. In the second part
       two-window frames fill both slots with no release and are disabled.
       During the next core reset ``SLOT_STATUS`` is read at the fourth
       ``pclk`` edge and must be 0, and it must stay 0 after a release
       written at the sixth edge. ``FRAMES_CLOSED`` and ``FRAMES_DROPPED``
       must then read 0. Two-window frames are enabled again with no
       release. ``SLOT_STATUS`` must go from 0 to 1 and then 3, and words 0
       and 100 of each held slot, read in turn until 8 windows after both
       are full, must not change. Frames 0 and 1 must equal the model, and
       ``FRAMES_CLOSED`` − ``FRAMES_DROPPED`` must be 2 with the later
       closes dropped and FRAME_DROPPED raised.
   * - ``square``
     - ``square2`` and ``square16`` with 64-window frames: all bands
       bit-exact through the statistics, with S2 swinging between its
       largest and smallest values. Single correlation frames of 256 band-0
       pairs and 64 band-2 pairs of S2, whose sums use the top bits of the
       40-bit accumulators.
   * - ``workload``
     - Both ports valid in every cycle, statistics in 100-window frames all
       read and compared, undivided S1 correlation in continuous 16-pair
       frames whose peaks are compared as they are read, interrupts enabled
       and cleared. Over 1,200 windows the testbench reads
       ``CORR_UPDATES`` and prints ``FIGURE cycles_per_sample N``, the
       ``clk_core`` cycles per completed update rounded to an integer,
       which must not exceed 128. Both blocks print 128. No frame is
       dropped. After the stop, every lag sum of the last frame is
       compared. The run fails unless that frame starts at a pair number of
       at least the lag count, so that every lag sum holds products, which
       the shorter correlations of the other runs give only for the low
       lags. In the runs of both blocks the last frame started at pair
       1,264.

Pass criteria
-------------

A run passes when its last line is ``BENCH PASS``. Every mismatch prints a
line starting with ``ERROR`` that names the register, word, lag or frame
and the expected value, and the run then ends with ``BENCH FAIL`` (at the
tenth error, or at its end). Each run has a watchdog on simulated time, and
every wait for the design (a frame, a peak, ``IDLE``, an APB completion) has
its own limit. Monitors start after the first reset has acted, so that a
random power-up state is not judged.

Four-state check
----------------

``scripts/xcheck.sh`` (``make xcheck``) simulates one block in Icarus, in
which every flip-flop and memory word starts unknown, and fails if an output
is unknown after reset. The block is ``pvm`` unless ``DESIGN`` or
``--design`` names another. The script takes the RTL files, the include
folders and the bench defines from the block's design file, so
``tests/xcheck/pvm_xcheck_tb.sv`` is built for ``pvm_l8`` with ``PVM_L8``.
CI runs it for both blocks.

Both resets are held for 24 ns with both clocks running. From four ``pclk``
cycles after the release, ``apb_pready``, ``apb_pslverr``, ``apb_prdata``,
``irq`` and ``scan_out`` are sampled at every falling edge of either clock
and must be known. The bench reads the reset value of every register,
``ID`` included, and expects an error from 0x064, from 0x1800 and, in
``pvm``, from 0x3800, the first address past the last lag. It then runs one
statistics frame and one single correlation frame and reads the results,
which must be known, with lag reads every 97 lags up to the last lag (767
or 1,023). Icarus takes the else branch of an unknown condition, so the
check covers the outputs and register reads rather than every internal
flip-flop.

Runs of ``scripts/xcheck.sh --design pvm`` and ``--design pvm_l8`` on
commit 67090b9 in the release 2.2 build (the four-state step of ``make
signoff``), with Icarus 13.0:

.. list-table::
   :header-rows: 1

   * - Block
     - APB transfers
     - Output samples
     - Errors
     - Result
   * - ``pvm``
     - 100
     - 4,353
     - 0
     - pass
   * - ``pvm_l8``
     - 105
     - 4,611
     - 0
     - pass

Bad inputs
----------

The checks added or changed for the two blocks were seen to fail on bad
inputs, each made in a temporary copy of a file.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - A lag sum or the peak of a frame changed in ``frames.hex``
     - ``corr_delay``
     - fails
   * - ``frames.hex`` missing
     - ``corr_delay``
     - fails
   * - Funnel giving lane 0 the wrong sample when the newest sample is in
       slot 7
     - ``corr_delay`` on ``pvm_l8``
     - fails
   * - Resets of ``ready_q`` and ``error_q`` removed from
       ``pvm_regs_apb.sv`` (``--rtl-override``)
     - four-state check on each block
     - exit 1 on both, 26 errors, ``apb_pready`` and ``apb_pslverr``
       unknown from 43.561 ns

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - How it is covered
   * - R1
     - ``square``
     - Alternating full-scale and period-16 square inputs, every band
       bit-exact in the statistics
   * - R2
     - ``reset_core``
     - Mid-traffic core resets, one of 1 µs, then the first frame (the
       window-0 outputs of every band, the second outputs of every band in
       the last round) equal to the model from zero
   * - R3
     - ``reset_core``, ``reset_pclk``, ``reset_both``
     - Resets in each cycle of a pending core read, the access in the first
       cycle after, own data returned, no replayed event or interrupt after
       an odd number of each event
   * - R4
     - ``regs``, ``stats_min``, ``reset_core``
     - First frame after power-up and after every mid-frame core reset
       (gate-level runs add random and all-ones starts, see Not covered)
   * - R5
     - ``stats_min``, ``stats_long``
     - L = 2 with closes on both sides of the worst window, closes queued
       behind it, ``EVENTS_DROPPED`` = 0
   * - R6
     - ``corr_stop``
     - Stops in every part of a frame's two updates, then the lag sums of
       the completed frame and an exact update count
   * - R7
     - ``corr_band``, ``workload``
     - Peak registers read back to back while one-pair frames complete,
       every triple equal to one frame of the model
   * - R8
     - ``stats_min`` (and every run that reads frames)
     - ``SLOT_STATUS`` read in the first cycle after each release, with
       two-window frames refilling the slots, and frame numbers that only
       rise
   * - R9
     - ``corr_stop``
     - ``CORR_CFG`` and ENABLE = 1 writes while a stop is pending end with
       an error, change nothing, and the frame equals the model
   * - R16
     - ``reset_pclk``
     - ``presetn`` alone with both slots full, with no release and no core
       reset after it, then the next two frames fill both slots, equal the
       model and are not counted as dropped. The same after ``presetn`` in
       mid-traffic, and swept around the end of a move. On the RTL of
       commit c2e5470 each of these checks fails, because the slots that
       were full before the reset stay busy in the core
   * - D1
     - ``corr_delay``, ``workload``
     - Frames whose pair counts take every residue of the lane count, with
       every lag sum and the peak equal to the model's frame. Lag sums from
       lag 256 up that hold products are compared in the workload's last
       frame, all 768 or 1,024 of them
   * - D5
     - ``regs``, ``reset_both``, four-state check
     - ``ID`` reads the value of the block's lag count (*Emerita-PVM
       interface*, Register map), after power-up, with byte address bits set and in the first cycle
       after each reset
   * - D6
     - ``corr_stop``
     - Lag reads while an update runs and while a stop is pending (lag 513
       and the last lag) end at once with ``apb_pslverr`` in both blocks
   * - S1
     - ``corr_stop``
     - Lag reads while running and while a stop is pending end at once,
       within two cycles of a normal core read
   * - S2
     - ``reset_pclk``
     - ``presetn`` during a read held behind a frame move, then a read of
       another word in the first cycle after
   * - S3
     - ``corr_stop``
     - Source and enable writes rejected until ``IDLE``, then accepted
   * - S4
     - ``stats_min``, ``stats_long``
     - Closes on the worst window, frames compared word by word
   * - S5
     - ``reset_core``, ``reset_pclk``, ``reset_both``
     - Control and counter reads after each reset
   * - S6
     - ``stats_min``, ``stats_long``
     - Two- and three-window frames, in which bands 1 to 7 mostly have no
       event and must read zero

The other findings (R10 to R15, R17, R18 and D2 to D4) concern timing,
clocking, pins, power, placement and the hand-off views, and are covered by
the flow runs and checks that *Design review* names.

Run time
--------

All runs of one block together must stay under 40 s of processor time on
Verilator, because the gate-level and mutant checks repeat them. The figures
below are from the bench check of ``signoff run signoff/pvm.toml --record``
and of ``signoff/pvm_l8.toml`` in the release 2.2 build (commit 67090b9,
run record *Release 2.2 build*), with Verilator 5.046. Simulated time is
where each run ended, and processor time is Verilator's figure for the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Watchdog (µs)
     - ``pvm`` simulated (µs)
     - ``pvm`` processor (s)
     - ``pvm_l8`` simulated (µs)
     - ``pvm_l8`` processor (s)
   * - ``regs``
     - 60
     - 22
     - 0.18
     - 22
     - 0.25
   * - ``stats_min``
     - 150
     - 73
     - 0.76
     - 73
     - 0.52
   * - ``stats_long``
     - 400
     - 194
     - 1.34
     - 194
     - 1.33
   * - ``corr_delay``
     - 1,080 in ``pvm``, 1,440 in ``pvm_l8``
     - 504
     - 3.69
     - 814
     - 6.52
   * - ``corr_band``
     - 300
     - 129
     - 1.42
     - 129
     - 1.02
   * - ``corr_stop``
     - 350
     - 152
     - 1.55
     - 170
     - 1.36
   * - ``reset_core``
     - 250
     - 91
     - 0.94
     - 91
     - 0.86
   * - ``reset_pclk``
     - 300
     - 153
     - 1.78
     - 153
     - 1.12
   * - ``reset_both``
     - 200
     - 76
     - 0.83
     - 76
     - 0.50
   * - ``reset_crossing``
     - 150
     - 55
     - 0.65
     - 55
     - 0.39
   * - ``square``
     - 300
     - 150
     - 1.74
     - 150
     - 1.79
   * - ``workload``
     - 400
     - 200
     - 1.62
     - 218
     - 2.09
   * - All
     - 3,940 in ``pvm``, 4,300 in ``pvm_l8``
     - 1,799
     - 16.5
     - 2,145
     - 17.8

The runs simulate 2.02 million ``clk_core`` cycles in ``pvm`` and 2.41
million in ``pvm_l8``. Most of the difference is ``corr_delay``, which holds
one frame for each lane and reads every lag of each. ``corr_stop`` and
``workload`` also read 1,024 lags in ``pvm_l8`` where ``pvm`` reads 768. The
machine was shared with other work, so processor times vary by more than
the design explains (``corr_stop`` took longer in ``pvm`` than in
``pvm_l8``, although it simulated less).

Each watchdog is 1.8 to 2.8 times its run's simulated time. That of
``corr_delay`` is 180 µs for each lane, because the run holds one frame for
each lane. Scaled by each run's processor time per simulated microsecond
above, runs that all hang until their watchdogs would take about 36 s in
``pvm`` and 36 s in ``pvm_l8``. That figure is an estimate and was not run.

Coverage
--------

All runs of one block together must cover 90% of the RTL's lines and
branches, as ``signoff run --only coverage`` measures it. No line or branch
is excluded. CI runs the coverage check with the bench and the mutants for
both blocks. The coverage check of ``signoff run --record`` in the release
2.2 build (commit 67090b9) gave:

.. list-table::
   :header-rows: 1

   * - Block
     - Lines
     - Branches
   * - ``pvm``
     - 97.84% (908 of 928)
     - 96.70% (381 of 394)
   * - ``pvm_l8``
     - 97.84% (905 of 925)
     - 96.70% (381 of 394)

Both blocks leave the same 13 branches unreached. Among them are both
saturation arms of the band output, which no input at the ports can reach
(*Numerics*, section Band outputs).

Not covered
-----------

An interrupt event that arrives in the same ``pclk`` cycle as the write that
clears its bit is not placed deliberately. ``EVENT_DROPPED`` and
``CORR_DROPPED`` cannot be raised with legal settings, so only their
absence is checked. The scan ports are held at zero and ``scan_out`` is not
checked, because the chains exist only in the netlist.

The frames of ``corr_delay`` hold at most 256 pairs, so their lags from the
pair count up read zero. Lag sums that hold products up to lag 1,023 are
compared only in the last frame of ``workload`` in ``pvm_l8``.

The gate-level runs (three random starts and all ones, on the synthesized
and the final netlist) run only in the full sign-off of each block, not in
CI. In the release 2.3 build every one of the 12 runs passed from all four
starts on both netlists of both blocks (``pvm``'s final netlist is new in
that release; ``pvm_l8``'s equals release 2.2's).

Surviving mutants
-----------------

The mutant check of the same runs in the release 2.2 and 2.3 builds caught 27 of 30 mutants,
and 20 of 20 in control logic, in each block. The three survivors are the
same in both blocks and are those of release 1.0. None of them changes
port behaviour that a functional RTL simulation can show, so no test at the
ports can catch them. They are a listed weakness of the mutant score and
not a pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - ``pvm_regs_core``, bit 5 of ``event_due`` stuck at 0 where the
       event hold-off starts
     - Bit 5 is the correlator-drop event. It is raised only for a pair that
       arrives while an update still holds the history, and pairs arrive at
       most once a window, exactly 128 cycles apart on the undivided stream,
       when the previous update is in its last beat. The bit is therefore
       never set, and the mutant never acts.
   * - ``pvm_clock_gate``, clock inverted at the gate of the stage-7
       allpass state of stream A.S3
       (``u_bank.g_stream[2].g_stage[6].u_allpass_gate``)
     - The state word loads the same value at the falling edge in the middle
       of its write cycle instead of at the next rising edge. The word is
       read only in the slot of that stream and stage, four cycles before
       the write and once in 128 windows, so no read falls in the half
       cycle. The change is one of timing only, which static timing judges.
   * - ``pvm_corr_lane``, reset inverted in the enable of the magnitude
       register's clock gate of lane 3
       (``u_corr.g_lane[3].u_lane.u_magnitude_gate``)
     - The register then loads in every cycle outside reset instead of only
       in the last update's beats. The first level of the peak tree loads it
       only in the cycle after such a beat, when both versions hold the
       magnitude of that beat, and nothing else reads it. The register has
       no reset, so the missing load during reset changes nothing either.
       The same holds when the enable ignores the last-update flag.

A second draw (``--seed 2``) on the six-lane RTL of commit 76a8393 left the
mutants below alive, beside the variant of the magnitude gate's mutant noted
above. That draw has not been repeated on a later commit or on ``pvm_l8``.
The peak search's mutant moves a status bit by one ``clk_core`` cycle behind
a crossing, and the others change no port behaviour.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - ``pvm_corr``, start value 1 instead of 0 for the history write word
     - The history is a circular buffer of 256 words, and every address is
       taken relative to the write word, so the mutant only rotates it.
   * - ``pvm_corr``, last stage of the peak search left out of the busy term
     - ``CORR_STATUS.IDLE`` rises one ``clk_core`` cycle early, in the
       search's last beat, which uses only registered tree outputs, so the
       peak and the lag sums are unchanged. The status answer and the peak
       event both cross on two ``pclk`` flops, and a test would have to
       place the core's service of a status read in that one cycle and see
       the peak missing after it.
   * - ``pvm_sync``, first stage of one event synchronizer bit inverted
     - The receiver detects a change of level and reloads its last-seen
       value from the same synchronizer, so an inverted level gives the same
       events.
   * - ``pvm_regs_core``, quiet term left out of the request start, or the
       armed flag cleared instead of loaded in the quiet cycles
     - Both differ only for a request level that rises while the core side
       is quiet or in its first cycle after. The ``pclk`` side raises no
       request until it has seen both resets released through its
       synchronizers and waited two more ``pclk`` cycles, at least 15 ns
       after the pins, while the core's quiet window ends about five
       ``clk_core`` cycles (4.4 ns) after them. A start in a cycle where
       ``presetn`` is seen low returns to idle at once, because the request
       is not live.
   * - ``pvm_stats``, lost core reset of the open-frame flag
     - After a core reset in mid-frame the flag clears in the first cycle,
       because the enable is reset, and leaves an abort on the next frame's
       first queue entry. The abort sets the first-term flags, which the
       reset has already set, and delays that entry by a few cycles within
       the queue's margin, so the frame and the drop counters are unchanged.
