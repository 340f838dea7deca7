Emerita-PVM specification
=========================

Emerita-PVM measures the phase vibration seen on both line ports of a
coherent transceiver. It forms the Stokes components of each port's
carrier-recovered symbols, splits each component into eight octave bands,
accumulates per-band energy and cross statistics over programmable frames,
and correlates one band of port A against port B to find the lag of a
disturbance. It is one flat block, ``pvm``, in ASAP7, clocked at 1.125 GHz
(``clk_core``) with an APB4 register file on its own 200 MHz clock
(``pclk``). A second block, ``pvm_l8``, is built from the same RTL with eight
correlator lanes instead of six (see Eight-lane block).

The ports and registers are specified in the interface document
(*Emerita-PVM interface*). This document gives the function, the numerics,
the unit structure, the clocking and reset rules, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Front end
     - ``pvm_stokes`` (one per port)
     - S1, S2 and S3 of both symbol pairs, summed over a 128-cycle window
   * - Band-split bank
     - ``pvm_bank``
     - Six streams, seven half-band stages each, one shared adaptor pipeline
   * - Band statistics
     - ``pvm_stats``
     - 96 accumulators in the 128x64 SRAM, frame close, frame buffer
   * - Lag correlator
     - ``pvm_corr``, ``pvm_corr_lane`` x LANES
     - History, lanes, lag accumulators, peak search
   * - Register file
     - ``pvm_regs``
     - APB4 slave on ``pclk``, interrupt, handshakes to ``clk_core``
   * - Wrappers
     - ``pvm_sram_sp``, ``pvm_rf_1r1w``, ``pvm_clock_gate``, ``pvm_sync``,
       ``pvm_reset_sync``
     - The only modules that name kit cells or macros

The top module ``pvm`` holds the instances and the 128-cycle window counter.
LANES is 6 (see Sizing), so the correlator covers 768 lags with four lag
accumulator macros, and the block holds eight macros.

Sizing
------

The lane count is a parameter from 6 to 8, each lane adding 128 lags and
40 bits of accumulator width. It was set from the first full synthesis to
bring the cell count nearest the planned 50,000: eight lanes gave 60,557
logic cells and six gave 53,748, so LANES is 6. Since the block stays above
50,000 with LANES at its minimum, the planned size is the measured one,
and the function is kept whole. With the RTL of the closure pass, synthesis
gives 57,855 cells and placement, with scan and the repair buffers, 62,101;
the release 1.0 build (4f552a7) counts 57,847 synthesized cells in
sign-off and 66,679 standard cells in its final netlist.

Every lane count keeps the 128-cycle update. The history word holds one
sample for each lane, and the accumulator word 40 bits for each lane, so six
lanes give a six-sample history word and a 240-bit accumulator word in four
macros.

Windows
-------

All time in the core is counted in windows of 128 ``clk_core`` cycles. The
window counter starts with the core's first cycle out of reset and runs
freely. The symbol pairs registered at the third rising edge of ``clk_core``
after ``rst_core_n`` rises, and at the 127 edges after it, form window 0.
Window n holds the pairs registered at edges 128n + 3 to 128n + 130, counted
in the same way. The window index is a 32-bit count that wraps.

Every result that the block publishes carries the index of a window, so
software, the reference model and the testbench can align results to the
input stream without knowing any internal latency.

Front end
---------

Each 64-bit ``cr_*_data`` word carries two symbol pairs. Pair j occupies bits
32j+31 to 32j, holding XI, XQ, YI and YQ from the low byte up, each an 8-bit
two's complement number. With X = XI + j·XQ and Y = YI + j·YQ, each pair gives

* S1 = XI² + XQ² − YI² − YQ²
* S2 = 2 (XI·YI + XQ·YQ)
* S3 = 2 (XI·YQ − XQ·YI)

so the laser phase common to X and Y cancels. S1 lies in −32,768 to 32,768,
S2 in −65,024 to 65,536 and S3 in −65,280 to 65,280, so every term is an
18-bit two's complement number. A pair contributes only in a cycle
where its port's valid is high, and contributes zero otherwise.

Each component is summed over the 256 terms of a window (two pairs in each
of 128 cycles). The sum is a 26-bit two's complement number, since
256 · 65,536 = 2²⁴. The stream sample is bits 25 to 10 of the sum, which is
the sum divided by 1,024 and truncated toward minus infinity. The six streams
A.S1, A.S2, A.S3, B.S1, B.S2 and B.S3 each carry one 16-bit sample for every
window. Stream s of window n is written x_s[n].

The ``cr_*`` inputs are registered at the pins with no logic ahead of the
flip-flops, because the carrier recovery's outputs arrive 355 ps after the
clock edge.

Band-split bank
---------------

Structure
~~~~~~~~~

Each stream passes an octave tree of seven half-band stages. Stage 1 takes
the stream at the window rate. Stage k+1 takes the low output of stage k, so
it runs at 1/2^k of the window rate. Band k (0 to 6) is the high output of
stage k+1, and band 7 is the low output of stage 7.

Each stage is the bireciprocal third-order lattice wave digital filter of
Karlsson, Vesterbacka and Kulesza, *Pipelining of Digit-Serial Processing
Elements in Recursive Digital Filters* (section 1, Fig. 1). One branch is a
first-order allpass section, a symmetric two-port adaptor with α = 3/8 and
one delay. The other branch is a pure delay. At a stage's output rate the
allpass is

    A(z) = (3/8 + z⁻¹) / (1 + 3/8·z⁻¹)

and the stage gives low = ½[A(z²) + z⁻¹] and high = ½[A(z²) − z⁻¹] at its
input rate, decimated by two.

Adaptor port assignment
~~~~~~~~~~~~~~~~~~~~~~~

The input enters adaptor port 2 and the delay closes port 1. With state s
(the delayed port-1 output), input x, and α = 3/8:

.. list-table::
   :header-rows: 1

   * - Node
     - Value
   * - difference
     - d = x − s
   * - product
     - p = ⌊3d / 8⌋
   * - new state (port 1 output)
     - s' = x + p
   * - allpass output (port 2 output)
     - y = s + p

This assignment gives A(z) as above. The other assignment (input on port 1)
gives (−3/8 + z⁻¹) / (1 − 3/8·z⁻¹), which has no stopband.

Polyphase schedule
~~~~~~~~~~~~~~~~~~

Let u[i] be the input sequence of a stage, counted from 0 since reset. For an
odd i the stage stores u[i] as o. For an even i = 2m the stage runs the
adaptor with x = u[2m] and forms

* low[m] = ⌊(y + o) / 2⌋
* high[m] = ⌊(y − o) / 2⌋

where o holds u[2m − 1] (zero for m = 0). The state s and o are zero after
reset. Stage 1 therefore computes in every even window, and stage k+1
computes in windows n with n ≡ 0 (mod 2^(k+1)). Band k has one sample in
each window n with n ≡ 0 (mod 2^(k+1)), and band 7 one in each window with
n ≡ 0 (mod 128). Window 0 produces every band.

Word format and bounds
~~~~~~~~~~~~~~~~~~~~~~

Every word of the tree is 22-bit two's complement with 18 fraction bits
(sign, 3 integer bits, 18 fraction bits), so the range is −8 to 8 − 2⁻¹⁸. A
16-bit stream sample v enters stage 1 as v · 2³, so full scale is ±1.

The product 3d/8 is formed exactly and truncated toward minus infinity to the
word's LSB. The halving of the low and high outputs is truncated the same
way. The exact product 3d is 24 bits wide. Every other node, the sums y + o
and y − o before halving included, is held in 22 bits. The worst-case (l1) gain from the tree's input to any node is 4.08, at
the difference node of stage 7, so no node can leave the 22-bit range and
the tree never saturates. The reference model asserts the range at every
node. The derivation is in *Numerics*.

Band outputs
~~~~~~~~~~~~

A band sample is the stage output w rounded half up to 15 fraction bits and
saturated to 16 bits: b = sat₁₆(⌊(w + 4) / 8⌋), with sat₁₆ limiting to
−32,768 and 32,767.

Events
~~~~~~

A band event is the three band samples (S1, S2, S3) of one port and band at
one output time. In each window the bank first passes the undivided samples
of the window as band 8 events (port A, then port B), then delivers band 0,
band 1 and so on up to band 7, port A before port B in each band, for every
band that produces a sample in that window. Every event carries the index of
the window whose input produced it, and the bank marks the end of each
window's events. The worst window (n ≡ 0 mod 128) carries 16 band events
besides the two undivided ones.

Time sharing
~~~~~~~~~~~~

One adaptor pipeline serves all six streams in turn, one stream per cycle,
so each stream's adaptor loop, state read and write included, is exactly 6
cycles. The worst window needs seven stage operations per stream, 42 cycles
of the 128. State is kept in clock-gated flip-flops.

Band statistics
---------------

Terms
~~~~~

For each band event of port p and band k (0 to 7) with samples s1, s2 and
s3, six terms are formed: E11 = s1², E22 = s2², E33 = s3², C12 = s1·s2,
C13 = s1·s3 and C23 = s2·s3. Each is a 32-bit signed product, sign-extended
and added into a 64-bit two's complement accumulator. Accumulator word
a = 48p + 6k + t, with t = 0 to 5 in the order above, lives in the 128x64
statistics SRAM. Each term is one read and one write, 12 SRAM cycles for an
event. Band 8 events take no part in the statistics. One 16x16 multiplier
and one 64-bit adder serve all terms. An accumulator cannot overflow in any
frame allowed below.

Frames
~~~~~~

A frame is L consecutive windows, with L from ``STATS_CTRL.LENGTH``. Values
0 and 1 are taken as 2. Statistics run while ``STATS_CTRL.ENABLE`` is set.
The first frame starts with the first window whose events follow the write
that sets the enable, and frames then follow one another without gaps. L is
read at the start of each frame. Clearing the enable ends accumulation at
once and discards the open frame. A frame stays open until the bank has
delivered its last window's events, 63 ``clk_core`` cycles after the edge
that registers that window's last pair.

An event belongs to the frame that contains its window. The close of a frame
is queued behind the events of its last window, so every event of the frame
is accumulated before the close reads the SRAM, and no event of the next
frame is.

First-term flags
~~~~~~~~~~~~~~~~

Each accumulator word has a first-term flag, set by the core reset and at
every frame start. A term that finds its word's flag set writes the term
alone and clears the flag. The SRAM is therefore never cleared and its
power-up content is never read into a result. At the close, a word whose
flag is still set (no event of that port and band in the frame) is copied to
the frame buffer as zero.

Event queue
~~~~~~~~~~~

Events average two per window, but the worst window brings sixteen in about
48 cycles. They wait in a 16-entry queue in front of the SRAM. An event that
finds 16 events waiting is dropped and counted (``EVENTS_DROPPED``), and
raises ``EVENT_DROPPED``. A frame close is never dropped. With L ≥ 2 the
SRAM needs at most 120 of every 128 cycles, and no event is dropped.

Frame buffer
~~~~~~~~~~~~

Closed frames move to a 256x64 single-port frame buffer with two slots of
128 words. Slot s starts at word 128s and holds:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 95
     - Accumulator words 0 to 95 of the frame
   * - 96 + 2p + h
     - Event counts of port p, bands 4h to 4h+3, 16 bits each, band 4h in
       bits 15 to 0
   * - 100
     - Frame number in bits 31 to 0, index of the frame's first window in
       bits 63 to 32
   * - 101
     - Window count L of the frame in bits 15 to 0, zero above
   * - 102 to 127
     - Not written

The frame number counts frame closes since the core reset, dropped frames
included, starting at 0. An event count is the number of events of that port
and band accumulated in the frame. The plan's two header words cannot hold
the frame number, window count and sixteen counts at these widths, so six
are used.

Slots are filled in turn (0, 1, 0, ...). At a close the core fills the next
slot in turn if its own record shows it free. Otherwise the frame is dropped
and counted (``FRAMES_DROPPED``), and raises ``FRAME_DROPPED``. A dropped
frame leaves the turn unchanged, so the next close tries the same slot and
frames reach the slots in order. A frame lost to a ``pclk`` reset during its
move is the exception (see Resets). The copy
reads the 96 SRAM words (96 cycles) and writes them with the six header
words into the slot, then tells the ``pclk`` side, which sets the slot's
flag in ``SLOT_STATUS`` and raises ``FRAME_READY``. The ``pclk`` side owns
the slot flags. A release write clears the flag at once and is passed to the
core, which marks the slot free when it arrives.

Lag correlator
--------------

Source and pairs
~~~~~~~~~~~~~~~~

The source is one Stokes component (S1, S2 or S3) and one band (0 to 7), or
the undivided stream (band 8), chosen alike for both ports by ``CORR_CFG``.
A pair is the source sample of port A and that of port B from the same
event window. Pairs are counted from the start of the correlation, n = 0, 1,
..., and a[n], b[n] are the pair's samples.

Correlation
~~~~~~~~~~~

For each pair the correlator forms, for every lag L from 0 to 767
(128 · LANES − 1),

    c[L] += a[n] · b[n − L]

where b[m] = 0 for m < 0 (port B samples before the correlation started).
The product is a 32-bit signed value, sign-extended to 40 bits. The first
update of a correlation frame writes the product alone. A frame is P
consecutive pairs, P from 1 to 256 (``CORR_CFG.LENGTH`` + 1), so a 40-bit
sum cannot overflow (256 · 2³⁰ = 2³⁸).

Peak
~~~~

During a frame's last update the peak search takes the magnitude ``|c[L]|`` of
every lag (39 bits) and keeps the largest, the lowest lag winning a tie. At
the end of the frame it publishes the lag, the magnitude and the window
index of the frame's first pair to the ``pclk`` side and raises
``PEAK_READY``.

Control
~~~~~~~

The correlator is idle after reset. Writing ``CORR_CTRL.ENABLE`` = 1 while
idle starts a correlation: the history is cleared in 256 cycles, and the
first pair that arrives after the clear is pair 0 of the first frame. Pairs
that arrive during the clear are ignored. In continuous mode
(``CORR_CTRL.SINGLE`` = 0) frames follow one another, each starting with
the pair after the previous frame's last, with the history kept. In
single-frame mode one frame is run.

Writing ``CORR_CTRL.ENABLE`` = 0 while a correlation runs stops it at the end
of the frame in progress, after its last update has drained, so the
accumulators then hold that whole frame. A single frame stops the same way.
``CORR_STATUS.IDLE`` is set when no correlation runs and no update is in
flight. PEAK_READY, not ``CORR_STATUS.IDLE``, shows that the last frame's
peak has reached ``PEAK_LAG``.

While the correlator is not idle, an accumulator read, a write to
``CORR_CFG`` and a write of ``CORR_CTRL`` with ENABLE = 1 end at once with
``apb_pslverr`` and change nothing. This holds while a stop is pending too,
so software polls ``CORR_STATUS.IDLE`` before it reads or reconfigures.

Updates
~~~~~~~

An update handles one pair in 128 cycles: in cycle k the six lanes serve
lags 6k to 6k+5. Updates can start every 128 cycles, which meets the
undivided stream's rate, so no source can overrun the correlator. A pair
that arrives while the previous update still holds the history is dropped
and counted (``CORR_DROPPED``) and raises ``CORR_DROPPED``. ``CORR_UPDATES``
counts completed updates.

History and lag accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port B's history is a circular buffer of 256 words in two 256x64
single-port SRAMs. Word w holds the six samples 6w to 6w+5, four in the
first macro and two in the second, whose upper half is unused. The newest
partial word stays in a staging register. An update reads words w−1 down to
w−128, one a cycle, and a funnel joins each word with the previous one into
the six samples of lags 6k to 6k+5, so lane l serves lag 6k + l in cycle
k. When the staging word is full, word w−128 is not needed, and the freed
cycle writes the staging word. The history SRAMs are therefore busy in every
cycle of an update.

Each lane multiplies 16x16 in two stages and adds the product into its
40-bit field of word k of the lag accumulators. These are four 128x64 1R1W
macros forming a 256-bit word, lane l at bits 40l+39 to 40l, bits 255 to
240 unused. Lag L is field L mod 6 of word ⌊L/6⌋. Lanes 1, 3 and 4 span two
macros.

Register file and crossings
---------------------------

Ownership
~~~~~~~~~

Every register has one owner. The ``pclk`` side owns identification,
interrupt status and enable, the slot flags and the captured peak. The core
owns the statistics and correlator controls, the correlator status and the
counters. An access to a core register, the frame buffer or the lag
accumulators is a request to ``clk_core``, with ``apb_pready`` low until the
core answers. The one state held on both sides is the record of which
frame-buffer slots are filled: the slot flags on the ``pclk`` side and the
core's own record, which decides whether a close may use a slot. Each side
clears its copy on a reset of either side (see Resets), so the two agree
after it.

Request channel
~~~~~~~~~~~~~~~

Core requests use one four-phase handshake. The ``pclk`` side holds the
address, write data and direction stable and raises a request level. The
core synchronizes the level, performs the access, holds the 64-bit read data
and an error flag stable and raises an acknowledge level. The ``pclk`` side
synchronizes the acknowledge, completes the APB transfer with the data and
error, and lowers the request. The core lowers the acknowledge when it sees
the request low. A new request starts only when the acknowledge is seen low.
The core abandons a request whose level falls before it has answered, and
raises no acknowledge for it.

Events and results
~~~~~~~~~~~~~~~~~~

Core events (slot filled, peak ready, frame dropped, event dropped,
correlator pair dropped) cross as toggles into two-stage synchronizers on
``pclk``. The peak result crosses as held data qualified by the peak-ready
toggle, and the ``pclk`` side loads it into a shadow register on the edge.
The core's peak registers have no reset and change only when a search ends,
so the shadow loads the peak of the frame that raised the toggle even when
a core reset follows the publish.
Reading ``PEAK_LAG`` copies the whole shadow into the registers that
``PEAK_MAG_LO``, ``PEAK_MAG_HI`` and ``PEAK_WINDOW`` return, so a read
sequence never mixes two frames.

Resets
~~~~~~

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer in its own domain, and every other
flip-flop resets synchronously, because ASAP7 has no scan flip-flop with an
asynchronous reset. Every clock gate of a bank with a reset is enabled
while its domain's reset is asserted, so gated banks reset too. Each side sees the other side's reset
state through a two-flop synchronizer.

A core reset alone clears every unit, the statistics and correlator
controls, the counters, the first-term flags and the correlator, and
restarts the window count. The ``pclk`` side keeps its registers. A core
request that is waiting when the ``pclk`` side sees the core in reset, or
that is made while it does, ends with ``apb_pslverr``. The core's record of
both slots restarts free, and the ``pclk`` side clears both slot flags
while it sees the core in reset, so the frames in the slots are discarded
without being counted. This holds whatever move the reset meets. A move
that the reset cuts short sets no flag, and the flag of a move that ended
just before the reset is cleared with the other, so a partly written slot
is never flagged. Such a move may still have raised FRAME_READY, so
software takes ``SLOT_STATUS`` as the record of filled slots. A release
written while the ``pclk`` side sees the core in reset finds no flag and
has no effect. The peak registers keep the last published peak, and the
``pclk`` side keeps its shadow and captured peak, so ``PEAK_LAG`` never
shows a peak that the reset cleared.

A ``pclk`` reset alone clears the interrupt status and enable, the slot
flags and the captured and shadow peak, and ends any transfer on the APB
side. The core keeps running. It sees the ``pclk`` side in reset, abandons
any request it holds, and drops any event it has not yet delivered. Its
record of both slots restarts free, as the slot flags do, and the turn is
kept, so the next frame goes to the slot that was next before the reset.
Frames already in the slots are discarded without being counted.

The core sees the ``pclk`` side in reset from the second rising edge of
``clk_core`` after ``presetn`` falls to the second rising edge after it
rises (one edge later when ``presetn`` changes within the synchronizer's
setup window). In every cycle of that interval and in the 15 ``clk_core``
cycles after it, the core's record shows both slots free, so a close served
then moves its frame into the slot in turn and is never dropped for want of
a slot. A move whose last frame-buffer write falls in one of these cycles
writes its slot, and the turn has passed to the other slot when the move
began, but the slot stays free, its flag is not set and FRAME_READY is not
raised. The frame is counted in ``FRAMES_DROPPED`` and raises
FRAME_DROPPED, an event that is lost if it reaches the ``pclk`` side during
its reset. A move that ends later is recorded and reported as usual.
The 15 cycles outlast the time, up to two ``pclk`` cycles after
``presetn`` rises, in which the ``pclk`` side still ignores events, so every
frame that the core records sets its slot flag.

While either side is in reset, and for two cycles after, every toggle
receiver loads its last-seen value from its synchronizer instead of
detecting an edge, so no stale request is served and no event or interrupt
is replayed. No port accepts a transfer while the logic behind it is in
reset: ``apb_pready`` stays low during ``presetn``, and the ``cr_*`` inputs
are ignored while the core is in reset.

Each reset must be held low for at least 24 ns with both clocks running:
four ``pclk`` cycles (two to synchronize the reset into the other domain,
one to act on it, one of margin) and four ``clk_core`` cycles for the reset
synchronizer and the gated banks' one-cycle clear.

Clocking and scan
-----------------

``clk_core`` (889 ps) clocks every unit but the ``pclk`` side of the register
file. ``pclk`` (5 ns) is asynchronous to it. Register banks are clock gated
through ``pvm_clock_gate``, whose test enable is ``scan_en``. The macros'
clock pins are on the ``clk_core`` register tree. Scan is full, with seven
chains on ``clk_core`` and one on ``pclk`` (``scan_in[7:0]``,
``scan_out[7:0]``), and no chain ends on a synchronizer's first stage. In
the RTL the scan outputs are tied low, and the chains are stitched in the
layout flow.

The ``clk_core`` tree is built on the placed design with BUFx12 LVT
buffers, its wires estimated on M5 and routed on M4 to M7. The clock gates
are swapped to LVT before the tree, so gated and free branches scale alike
between corners.
The macros' clock pins leave the net before the tree is
built, and each then hangs on a buffer of its own beside the pin, one level
above the nearest ungated register's leaf. A register file's two clock pins
load that buffer with 50 fF, so a macro leaf that still arrives more than
30 ps after the median register leaf moves up one level, in up to three
rounds. Then every leaf net whose sinks arrive more than 30 ps before the
98th percentile of the leaves gets a buffer after its driver, in up to three
rounds, which balances the gated branches against the free ones. The
percentile, not the latest leaf, sets the target, because a few leaves on
long wires would otherwise pull every other leaf up. ``pclk``
has a tree of its own, local to the register file.

The trunk of each tree above the clock gates and the macro leaves carry the
non-default rule ``clock_spacing``, which doubles the spacing on M4 to M7
and keeps the minimum width. A double width is not available, because the
kit's width table steps from the minimum straight to five times it on M4
and M5. The branches below the clock gates and the register leaves are
short and keep the default rule, because with the rule on them the filter
bank's 84 gated branches overflowed the global routing around them.

Leakage recovery
----------------

After the ECO, on the extracted wires of the routed database, the cells of
every path under 5 ps of setup slack at SS first move one flavour faster
(RVT to LVT, LVT to SLVT), one cell at a time in rounds of up to 20, each
swap kept only where hold stays at its level (or 5 ps, if that is lower);
clock tree cells and clock gates are left out. When no such cell is left,
the clock buffer that drives the capturing register of a path under the
margin moves one flavour slower, kept only where the worst setup slack
improves and hold stays at its level. The ECO's last detailed route changes
the wires of the nets that it touched, so setup can come out below the
ECO's estimate, and only a change that moves no wire can close it there.
Then cells move toward RVT by setup slack at SS: SLVT to LVT and LVT to RVT, one step a round,
in rounds that take the cells whose worst slack is above 250, 160, 110, 80,
60, 45, 35, 25, 18 and 12 ps. Clock tree cells and clock gates keep their
flavour. After each round, the round's swaps on the worst failing paths, or
on the cells that load those paths' nets, are given back until setup is at
its level before recovery (or 5 ps, if that is lower) and hold at its level
before recovery (or 5 ps). The flavours share a footprint, so the swaps
change no wire. ``scripts/vt_leakage.py`` reports each flavour's cell count
and its leakage from the kit's Liberty at TT, SS and FF.

RTL freeze
----------

The RTL was frozen at commit ec57be3, the last commit that changed
``rtl/`` (the front end's adders split into narrower stages). From then on
an RTL change needs a reason from a report, a review or a failing test, and
the commit and the run record give it. Coverage runs in CI from the freeze.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each correlator lane registers its own ``keep_sum`` and
       ``add_product`` selects, kept apart through synthesis.
     - The full sign-off run of clone-2 missed setup by 8.1 ps at SS on the
       accumulate path, where synthesis had merged the six lanes' equal
       select registers into one that drove 240 gating inputs
       (record of 2026-12-23, sign-off).
   * - ``pvm_stats`` holds its record of both frame-buffer slots free while
       the core sees the ``pclk`` side in reset, and for 15 ``clk_core``
       cycles after (see Resets).
     - Review finding R16 (*Design review*): two frames fill both slots, and
       ``presetn`` alone is pulsed; the register file then reports both
       slots free while the core keeps them filled and drops every later
       frame. The run ``reset_pclk`` failed on the RTL before the change
       (record of 2026-12-23, closure pass).
   * - The correlator's published peak (``peak_lag``, ``peak_mag``,
       ``peak_window``) has no reset and loads only when a search ends
       (see Events and results).
     - A core reset between a publish and the ``pclk`` side's shadow load
       changed the held data, and the shadow took lag 0, magnitude 0 and
       window 0 as a new peak. The run ``reset_crossing`` failed on the RTL
       before the change (record *Core reset against the crossings*).
   * - The ``pclk`` side clears both slot flags while it sees the core in
       reset (see Resets).
     - A core reset alone left both flags set while the core's record
       restarted free, and the next frames were written into the flagged
       slots. The runs ``reset_crossing`` and ``reset_core`` failed on the
       RTL before the change (same record).

Unit interfaces
---------------

Every unit runs on ``clk_core`` with the synchronous, active-high ``reset``
from the core's reset synchronizer, except the ``pclk`` half of
``pvm_regs``. Pulses last one cycle. A request is held high until its valid
pulse, and the requester lowers it in the cycle after.

Window phase
~~~~~~~~~~~~

The top's counter ``window_phase`` (7 bits) is 0 in the cycle in which the
front end's input flip-flops hold the first pair of a window, so the first
window after reset is window 0 as defined above.

Front end to bank
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sample_valid``
     - 1
     - Pulse when a window's samples are ready, once per window
   * - ``sample_s1``, ``sample_s2``, ``sample_s3``
     - 16 each
     - The window's stream samples, held until the next pulse

Bank to statistics and correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``event_valid``
     - 1
     - An event is presented in this cycle. There is no back-pressure
   * - ``event_port``
     - 1
     - 0 port A, 1 port B
   * - ``event_band``
     - 4
     - 0 to 7 band, 8 undivided
   * - ``event_s1``, ``event_s2``, ``event_s3``
     - 16 each
     - The event's samples
   * - ``event_window``
     - 32
     - Index of the window of the events presented, held from the window's
       first event to its ``window_done``
   * - ``window_done``
     - 1
     - Pulse after the last event of a window, before the next window's
       first event, with ``event_window`` still that window's index

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``stats_enable``, ``stats_length``
     - in
     - 1, 16
     - ``STATS_CTRL`` fields, held
   * - ``fb_rd_req``, ``fb_rd_addr``
     - in
     - 1, 8
     - Frame buffer read request and word address
   * - ``fb_rd_valid``, ``fb_rd_data``
     - out
     - 1, 64
     - Read data pulse and word
   * - ``pclk_in_reset``
     - in
     - 1
     - The ``pclk`` side's reset as the core sees it, synchronized
   * - ``slot_release``
     - in
     - 2
     - Pulse per slot: the release has arrived
   * - ``slot_filled``
     - out
     - 2
     - Pulse per slot: a frame has been written into it
   * - ``frame_dropped``, ``event_dropped``
     - out
     - 1 each
     - Pulses
   * - ``frames_closed``, ``frames_dropped``, ``events_dropped``
     - out
     - 32 each
     - Counters

Correlator
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``corr_start``
     - in
     - 1
     - Pulse: start a correlation (written only while idle)
   * - ``corr_stop``
     - in
     - 1
     - Pulse: stop at the end of the frame in progress
   * - ``corr_single``, ``corr_component``, ``corr_band``, ``corr_length``
     - in
     - 1, 2, 4, 8
     - ``CORR_CTRL.SINGLE`` and ``CORR_CFG`` fields, held, changed only
       while idle
   * - ``corr_idle``
     - out
     - 1
     - ``CORR_STATUS.IDLE``
   * - ``acc_rd_req``, ``acc_rd_lag``
     - in
     - 1, 10
     - Lag accumulator read request (made only while idle)
   * - ``acc_rd_valid``, ``acc_rd_data``
     - out
     - 1, 40
     - Read data pulse and sum
   * - ``peak_valid``
     - out
     - 1
     - Pulse when a frame's peak is published
   * - ``peak_lag``, ``peak_mag``, ``peak_window``
     - out
     - 10, 39, 32
     - The latest peak, held from its pulse until the next one
   * - ``corr_dropped``
     - out
     - 1
     - Pulse
   * - ``corr_updates``, ``corr_drops``
     - out
     - 32 each
     - Counters

Memory wrappers
~~~~~~~~~~~~~~~

``pvm_sram_sp`` (parameters WORDS 128 or 256, BITS 64) has ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``. ``rdata`` holds the word read by a
cycle with ``ce`` high and ``we`` low from the next cycle on, until the next
read. ``pvm_rf_1r1w`` has ``clk``, ``ren``, ``raddr``, ``rdata``, ``wen``,
``waddr`` and ``wdata`` on one clock, with the same read timing. A read of
the word being written in the same cycle returns the old word.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the ``clk_core`` period of 889 ps is
spent as below for a path between two scan flip-flops. The clock-to-output
and setup figures are those of the kit's SDFHx1 at SS with a moderate slew,
and the macros' typical figures carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - Item
     - Flip-flop to flip-flop (ps)
     - Macro to flip-flop (ps)
     - Flip-flop to macro (ps)
   * - Period
     - 889
     - 889
     - 889
   * - Setup uncertainty
     - 27
     - 27
     - 27
   * - Clock skew (plan figure)
     - 40
     - 40
     - 40
   * - 5% derate on the unshared clock tree (about 150 ps)
     - 8
     - 8
     - 8
   * - Clock to output (SDFHx1 80, macro 218 + 10%)
     - 80
     - 240
     - 80
   * - Setup (SDFHx1 35, macro 50 + 10%)
     - 35
     - 35
     - 55
   * - Hold buffers at the macro's input (about five)
     -
     -
     - 75
   * - Left for logic and wire, before the 5% data derate
     - 699
     - 539
     - 604
   * - Budget for logic and wire
     - 670
     - 510
     - 570

The ``cr_*`` inputs arrive 355 ps after the clock, so they are registered at
the pins with no logic ahead of the flip-flops. The APB ports have 2.5 ns of
the 5 ns ``pclk`` period outside the block. The 16x16 multipliers take two
stages and their accumulation a third. Macro paths rest on typical views
only, so their figures are estimates until characterized views exist.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the frozen design's synthesis, 7,863.3 µm² of
standard cells and 3,591.5 µm² of macros (eight macros), at 54% utilization
with a die of 4:1. A 1.08 µm margin (four rows) surrounds the core. The core
area is then 11,454.8 / 0.54 = 21,213 µm². The die height that gives this
core area at 4:1 is 74.18 µm, which rounds to 267 rows of 0.27 µm (72.09 µm
of core). The core width is four times the die height less the margins,
294.84 µm, a whole number of 0.054 µm sites, so utilization is 53.9%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (µm)
     - Height (µm)
     - Area (µm²)
   * - Core
     - 294.84
     - 72.09
     - 21,255
   * - Die
     - 297.00
     - 74.25
     - 22,052

The figures are held in the flow's settings and were fixed at RTL freeze.
Cells added by the clock tree, timing repair and scan are not part of the
derivation, so the placed utilization is higher.

Zones
~~~~~

The data enter on the north long edge at the west end, and every unit lies
east of the unit that feeds it.

.. list-table::
   :header-rows: 1

   * - Zone
     - Share of length
     - Contents
   * - 1
     - 0 to 22%
     - ``cr_*`` pins above, input flip-flops and both front ends, the bank
       south of them
   * - 2
     - 22 to 40%
     - Statistics SRAM and frame buffer on the north edge, statistics logic
       below, the register file at the south edge under the APB pins
   * - 3
     - 40% to the east edge
     - History SRAMs at the west end, the four accumulator macros east of
       them in bit order, the lanes south of their bits

Macros
~~~~~~

The macros stand in one row flush with the north core edge. All their pins
are on the west edge on M4, so each pin edge faces a 10 µm channel, and
neighbours are mirrored (MY) so that two pin edges share one channel where
the order allows. Each macro has a 1 µm halo.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - West edge (µm from the core's west edge)
   * - Statistics SRAM
     - ``fakeram7_128x64``
     - MY
     - 64.86
   * - Frame buffer
     - ``fakeram_256x64``
     - R0
     - 91.58
   * - History 0
     - ``fakeram_256x64``
     - MY
     - 117.94
   * - History 1
     - ``fakeram_256x64``
     - R0
     - 144.66
   * - Accumulator 0 to 3
     - ``fakeregfile_128x64``
     - MY, R0, MY, R0
     - 162.38, 180.74, 190.10, 208.46

Pins
~~~~

The ``cr_*`` pins sit on the north edge over zone 1 (1% to 21% of the
length). The APB pins, ``irq``, ``pclk`` and ``presetn`` sit on the south
edge under zone 2 (23% to 39%), and ``clk_core``, ``rst_core_n`` and the
scan ports on the south edge from 42% to 60%. The short edges carry no pins.
Pins are on M5, the vertical layer, since only the north and south edges carry pins.

Power grid
~~~~~~~~~~

M1 rails, doubled on M2, carry the rows. M5 and M6 straps at a 5.4 µm pitch,
M7 straps at 21.6 µm, M8 straps at 5.4 µm and M9 straps at 10.8 µm form the
mesh, and the block's supply pins are the M9 straps. Over the macros, M5
straps at a 2.7 µm pitch reach the macros' M4 supply bars, and M7 straps at
a 5.4 µm pitch take the macros' current up to M8. With M7 only at 21.6 µm,
the register files' current ran sideways along M6 and the static drop was
3.8%. M8 and M9 carry only power, and signals route on M2 to M7. The vias between M6 and M9 use spread cut
pitches, because the default via arrays break the kit's via spacing rules.

Eight-lane block ``pvm_l8``
---------------------------

``pvm_l8`` is the block with its correlator at the planned size, eight lanes
and 1,024 lags, built from the RTL, reference model and testbench of
``pvm``. Its top
module fixes LANES at 8 and includes the ports and the body that ``pvm``
includes (``rtl/pvm_ports.svh`` and ``rtl/pvm_body.svh``), so every instance
and register has the same name in both blocks and one set of constraints
finds its objects in either. ``pvm`` is the same body with the parameter
LANES at its default of 6.

The ports, clocks, modes, timing budget and targets are those of ``pvm``.
The front end, the bank, the statistics, the register file, the crossings
and the resets are unchanged, and so are the correlator's source selection,
frame length, control, drop rule and the update period of 128 cycles for
each pair. The block holds nine macros: the statistics SRAM, the frame
buffer, two history SRAMs and five lag accumulator macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``pvm``
     - ``pvm_l8``
   * - Lanes
     - 6
     - 8
   * - Lags
     - 0 to 767
     - 0 to 1,023
   * - History word
     - 6 samples, 1,536 in the buffer
     - 8 samples, 2,048 in the buffer
   * - Lag accumulator macros
     - 4 (240 of 256 bits used)
     - 5 (320 of 320 bits used)
   * - Lanes that span two macros
     - 1, 3, 4
     - 1, 3, 4, 6
   * - Macros in the block
     - 8
     - 9

Correlation
~~~~~~~~~~~

For each pair the correlator forms c[L] += a[n] · b[n − L] for every lag L
from 0 to 1,023, with b[m] = 0 for m < 0, as in ``pvm``. The product, the
40-bit sum, the first update of a frame and the frame of 1 to 256 pairs are
unchanged, so no sum can overflow. An update still takes 128 cycles, and in
cycle k the eight lanes serve lags 8k to 8k+7.

History and funnel
~~~~~~~~~~~~~~~~~~

Port B's history is the circular buffer of 256 words in the two 256x64
SRAMs. Word w holds samples 8w to 8w+7, slots 0 to 3 in history 0 and slots
4 to 7 in history 1, so both macros are full and the buffer holds 2,048
samples. The newest partial word stays in an eight-slot staging register.
The clear at the start of a correlation zeroes the 256 words and the staging
register.

Let b[n] be the newest sample, in slot s = n mod 8 of word w = ⌊n/8⌋. An
update reads words w−1 down to w−128, one a cycle. In cycle k the funnel
joins word w−k (the staging word for k = 0) with word w−k−1, the word read
in that cycle. Lane l takes slot s − l of word w−k when l ≤ s, and slot
8 + s − l of word w−k−1 otherwise. Either way the sample is b[n − 8k − l], so
lane l serves lag 8k + l. The rotation follows the slot of the newest
sample, so it changes from one update to the next.

For example, at n = 9 the staging word 1 holds b[8] and b[9] in slots 0 and
1. In cycle 0, lane 0 takes b[9] (lag 0), lane 1 takes b[8] (lag 1), and
lanes 2 to 7 take slots 7 down to 2 of word 0, which are b[7] down to b[2]
(lags 2 to 7).

When s = 7 the staging word is full and no lag needs word w−128, so the
last cycle of the update writes the staging word to word w instead of
reading. The history SRAMs are therefore busy in every cycle of an update.

Lag accumulators
~~~~~~~~~~~~~~~~

The five 128x64 1R1W macros form a 320-bit word, and every bit is used. Lane
l holds bits 40l+39 to 40l, accumulator macro m (``u_corr.g_acc[m].u_rf``)
holds bits 64m+63 to 64m, and lag L is field L mod 8 of word ⌊L/8⌋. Lanes
0 to 5 sit as in ``pvm``, where bits 63 to 48 of macro 3 are unused.

.. list-table::
   :header-rows: 1

   * - Lane
     - Word bits
     - Macro
     - Macro bits
     - Second macro
     - Its bits
   * - 0
     - 39 to 0
     - 0
     - 39 to 0
     -
     -
   * - 1
     - 79 to 40
     - 0
     - 63 to 40
     - 1
     - 15 to 0
   * - 2
     - 119 to 80
     - 1
     - 55 to 16
     -
     -
   * - 3
     - 159 to 120
     - 1
     - 63 to 56
     - 2
     - 31 to 0
   * - 4
     - 199 to 160
     - 2
     - 63 to 32
     - 3
     - 7 to 0
   * - 5
     - 239 to 200
     - 3
     - 47 to 8
     -
     -
   * - 6
     - 279 to 240
     - 3
     - 63 to 48
     - 4
     - 23 to 0
   * - 7
     - 319 to 280
     - 4
     - 63 to 24
     -
     -

Lanes 1, 3, 4 and 6 span two macros. All five macros share one read
address and one write address, so a lane that spans two macros reads and
writes both parts of its sum in the same cycle. An accumulator read
over APB takes lag L from field L mod 8 of word ⌊L/8⌋, with the latency of
``pvm``.

Peak search
~~~~~~~~~~~

During a frame's last update the peak search takes the 39-bit magnitude
``|c[L]|`` of all 1,024 lags. In each cycle a comparison tree over the eight
lanes keeps the lower lane on a tie, and the running maximum over the 128
cycles is replaced only by a strictly larger magnitude, so the lowest lag
wins a tie. The published lag is 8k plus the winning lane, 0 to 1,023,
which fills the 10-bit lag field. The tree has three levels at both lane
counts, so the peak is published the same number of cycles after the last
update as in ``pvm``.

Identification
~~~~~~~~~~~~~~

``ID`` tells the blocks apart by their lag count, and keeps the value of
the six-lane block, so that software written for it still matches (see
*Emerita-PVM interface*, Register map). The register file takes the value,
and the end of the lag accumulator window, from its LAGS parameter
(128 · LANES).

Size
~~~~

The first synthesis of ``pvm_l8`` (commit f959821) gives 66,485 standard
cells, 8,811.6 µm² of cell area and 3,872.4 µm² of macros. That count is the
block's planned size, 8,638 cells (15%) above ``pvm``'s 57,847 at the same
commit, whose netlist is the released one unchanged. Nothing was added or
removed to reach a size.

Outline
~~~~~~~

The outline follows the rule of ``pvm``: 54% starting utilization with a
die of 4:1 and a 1.08 µm margin around the core. The core area is
12,684.0 / 0.54 = 23,489 µm². The die height that gives this area at 4:1 is
77.99 µm, which rounds to 281 rows (75.87 µm of core). The core width is
four times the die height less the margins, 309.96 µm, a whole number of
sites, so utilization is 53.9%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (µm)
     - Height (µm)
     - Area (µm²)
   * - Core
     - 309.96
     - 75.87
     - 23,517
   * - Die
     - 312.12
     - 78.03
     - 24,355

Floorplan
~~~~~~~~~

The carrier-recovery block abuts the north edge of either block, so zone 1
and the ``cr_*`` pins keep the positions of ``pvm`` measured from the west
edge: zone 1 ends 64.86 µm from the core's west edge, and every ``cr_*`` pin
stands at the same x as in ``pvm``. Zone 2 holds the same units as in
``pvm`` (statistics SRAM, frame buffer, statistics logic and register file)
and keeps its length of 53.07 µm. Zone 3 starts 117.94 µm from the core's
west edge and takes the rest of the core, 192.02 µm against 176.90 µm in
``pvm``, for the correlator's two more lanes and fifth macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - West edge (µm from the core's west edge)
   * - Statistics SRAM
     - ``fakeram7_128x64``
     - MY
     - 64.86
   * - Frame buffer
     - ``fakeram_256x64``
     - R0
     - 91.58
   * - History 0
     - ``fakeram_256x64``
     - MY
     - 117.94
   * - History 1
     - ``fakeram_256x64``
     - R0
     - 144.66
   * - Accumulator 0 to 4
     - ``fakeregfile_128x64``
     - MY, R0, MY, R0, R0
     - 162.38, 180.74, 190.10, 208.46, 226.82

The last accumulator macro has no partner, so it faces the back of the one
before it across a pin channel. The APB group stays under zone 2 at the
positions of ``pvm``. ``clk_core`` stands under the middle of the die
(156.06 µm from the west edge), where the clock trunk's root is, with
``rst_core_n`` and ``scan_in[6:0]`` west of it and ``scan_en`` and
``scan_out[6:0]`` east of it, at the spacing of ``pvm``. The power grid is
that of ``pvm`` over the longer outline. The floorplan check
(``make check-floorplan DESIGN=pvm_l8``) holds every pin to its computed
position and the ``cr_*`` pins and zone 1 to those of ``pvm``.

The history word and port A's sample reach the eight lanes through the
correlator's relay and operand registers, the same number of stages to
every lane.

RTL freeze of ``pvm_l8``
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of ``pvm_l8`` was frozen at commit f959821, the commit that made
LANES a parameter and added the top ``pvm_l8`` and its identification
value. The one change since is the core reset repair of fafa598, which both
blocks share (see RTL freeze). The first full pass of
``pvm_l8`` was built from that RTL without a change, so its die is fixed:
312.12 µm wide and 78.03 µm high, 24,354.7 µm² (core 309.96 x 75.87 µm,
23,516.7 µm²). From the freeze an RTL change of either block needs a reason
from a report, a review or a failing test, and ``pvm`` is then built and
signed off again from the same commit.

Clock tree of ``pvm_l8``
~~~~~~~~~~~~~~~~~~~~~~~~

The tree has the trunk of ``pvm``. After detailed routing the stage
``balance`` (``flow/clock_balance.tcl``) measures every sink of
``clk_core`` on the extracted wires at SS. It first speeds up the latest
branches, by taking out a single-load delay buffer fed by another buffer or
by one size up of a buffer or clock gate, and then delays the early leaves,
by a buffer ahead of the highest node that fits the window. Each move is
first checked against the setup and hold of the paths that cross its
subtree's boundary. The changed nets are routed again. ``pvm`` does not
run this stage.

Where a leaf's paths have no room for a whole buffer, its driver is made
smaller instead (BUFx12 to BUFx4). A smaller driver whose sinks did not come
later, and any change above a path that ends below its floor after the
round (the guard, or the slack before the stage if that is lower), is given
back. Every swap and every new buffer is checked against the answer of the
library or the database. An edit that is refused is reported as refused and
is not counted. The report ``balance.rpt`` lists each edit that was kept,
with the earliest and latest sink below it at SS before and after the
stage.

The balance stage judges its edits on estimated wires for the cells that it
adds or resizes, and their detailed route moves some sinks by a few ps. The
stage ``trim`` (``flow/clock_trim.tcl``) follows it on the extracted wires;
in ``pvm`` it follows detailed routing directly. It changes only the
threshold flavour of tree cells, in place, so no wire changes and the
timing that it judges is the routed one. While the skew at SS is over 36 ps
or the latest sink later than 296 ps, 4 ps inside the plan for each, the
lowest node of a branch with sinks past the window takes the faster flavour
(LVT to SLVT) and an early leaf driver the slower one (LVT to RVT), each
under the balance stage's guards and give-back rules. Its report
``trim.rpt`` lists each swap with the earliest and latest sink below it
before and after. The leakage stage leaves tree cells at their flavour.

The give-back follows the clock pins of a path's registers only. An input's
budget refers to the earliest register clock at its corner, so a branch that
is sped up can bring every input's data sooner and take hold margin from
input paths that the stage did not touch.
