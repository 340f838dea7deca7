Emerita-PVM interface
=====================

This document gives every port and register of ``pvm`` and of its
eight-lane derivative ``pvm_l8``, and the outcome wherever two requests can
meet on one address or resource. The function behind them is in
*Emerita-PVM specification*.

Blocks
------

Both blocks have the same ports, clocks, register map and transfer rules.
They differ in the number of correlator lags (N), which sets the lag
ranges, the mapped part of the lag accumulator window and the
identification value.

.. list-table::
   :header-rows: 1

   * - Block
     - Lanes
     - Lags (N)
   * - ``pvm``
     - 6
     - 768
   * - ``pvm_l8``
     - 8
     - 1,024

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - n/a
     - Core clock, 889 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - n/a
     - Register file clock, 5 ns, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - Register file reset, active low
   * - ``cr_a_valid``, ``cr_b_valid``
     - in
     - 1
     - ``clk_core``
     - The port's two symbol pairs are valid in this cycle
   * - ``cr_a_data``, ``cr_b_data``
     - in
     - 64
     - ``clk_core``
     - Two symbol pairs. Pair j in bits 32j+31 to 32j, XI, XQ, YI, YQ from
       the low byte up, 8-bit two's complement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - Byte address, bits 1 to 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Byte strobes. A write with any strobe low ends with an error and
       changes nothing
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready`` in a read's access phase, zero
       otherwise
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer error, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt, high while any enabled ``INT_STATUS`` bit is set
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Also the clock gates' test enable. Held low in
       functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs, chains 0 to 6 on ``clk_core``, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs

APB transfers
-------------

Registers on the ``pclk`` side (0x000 to 0x03F) complete with no wait
state. A ``pclk``-side read returns the value at the start of its access
phase, and a write takes effect there. Every other address is served by the core, and ``apb_pready`` stays
low until the core answers, typically 8 ``pclk`` cycles. Only one transfer is
outstanding at a time, so two APB requests never meet. While ``presetn`` is
low ``apb_pready`` is low.

A transfer ends with ``apb_pslverr`` in these cases, and then changes
nothing:

* an address that no register or memory occupies,
* a write with any byte strobe low,
* a write to a read-only register, the frame buffer or the lag accumulators,
* a core access while the core is in reset, or one that is waiting when the
  core enters reset,
* a lag accumulator read, a ``CORR_CFG`` write, or a ``CORR_CTRL`` write with
  ENABLE = 1, while ``CORR_STATUS.IDLE`` is clear.

A read that ends with an error returns zero.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Owner
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - See fields
     - Block identification: 0x50564D01 when N is 768, otherwise 0x5056 in
       bits 31 to 16 and N in bits 15 to 0
   * - 0x004
     - ``INT_STATUS``
     - RW1C
     - pclk
     - 0
     - Bit 0 FRAME_READY, 1 PEAK_READY, 2 FRAME_DROPPED, 3 EVENT_DROPPED,
       4 CORR_DROPPED
   * - 0x008
     - ``INT_ENABLE``
     - RW
     - pclk
     - 0
     - Bits 4 to 0, one for each ``INT_STATUS`` bit
   * - 0x00C
     - ``SLOT_STATUS``
     - RO
     - pclk
     - 0
     - Bit s: frame buffer slot s holds a frame that has not been released.
       Both bits clear on a reset of either side
   * - 0x010
     - ``SLOT_RELEASE``
     - WO
     - pclk, core
     - n/a
     - Write 1 to bit s to release slot s. Reads return 0
   * - 0x014
     - ``PEAK_LAG``
     - RO
     - pclk
     - 0
     - Bits 9 to 0 lag (0 to N − 1) of the latest peak, bit 31 set once a
       peak has been published since the ``pclk`` reset. The read captures the magnitude
       and window of the same peak
   * - 0x018
     - ``PEAK_MAG_LO``
     - RO
     - pclk
     - 0
     - Bits 31 to 0 of the captured magnitude
   * - 0x01C
     - ``PEAK_MAG_HI``
     - RO
     - pclk
     - 0
     - Bits 38 to 32 of the captured magnitude in bits 6 to 0
   * - 0x020
     - ``PEAK_WINDOW``
     - RO
     - pclk
     - 0
     - Window index of the captured peak's first pair
   * - 0x040
     - ``STATS_CTRL``
     - RW
     - core
     - 0x00020000
     - Bit 0 ENABLE, bits 31 to 16 LENGTH (windows a frame, 0 and 1 taken
       as 2)
   * - 0x044
     - ``CORR_CTRL``
     - RW
     - core
     - 0
     - Bit 0 ENABLE, bit 1 SINGLE. While ``CORR_STATUS.IDLE`` is clear, a
       write changes ENABLE only, and SINGLE keeps the mode of the run.
       Both bits keep the written values when a run ends
   * - 0x048
     - ``CORR_CFG``
     - RW
     - core
     - 0x00FF0080
     - Bits 1 to 0 COMPONENT (0 S1, 1 S2, 2 S3, 3 taken as S1), bits 7 to 4
       BAND (0 to 7, 8 undivided, 9 to 15 taken as 8), bits 23 to 16 LENGTH
       (pairs a frame, minus one)
   * - 0x04C
     - ``CORR_STATUS``
     - RO
     - core
     - 0x00000001
     - Bit 0 IDLE
   * - 0x050
     - ``FRAMES_CLOSED``
     - RO
     - core
     - 0
     - Statistics frames closed, dropped ones included
   * - 0x054
     - ``FRAMES_DROPPED``
     - RO
     - core
     - 0
     - Statistics frames dropped for want of a free slot, or lost to a
       ``presetn`` pulse during their move
   * - 0x058
     - ``EVENTS_DROPPED``
     - RO
     - core
     - 0
     - Band events dropped at a full event queue
   * - 0x05C
     - ``CORR_UPDATES``
     - RO
     - core
     - 0
     - Correlator updates completed
   * - 0x060
     - ``CORR_DROPPED``
     - RO
     - core
     - 0
     - Correlator pairs dropped
   * - 0x1000 to 0x17FF
     - Frame buffer
     - RO
     - core
     - n/a
     - Word i of slot s: low half at 0x1000 + 8(128s + i), high half at
       4 more
   * - 0x2000 to 0x2000 + 8N − 1
     - Lag accumulators
     - RO
     - core
     - n/a
     - Lag L (0 to N − 1): bits 31 to 0 at 0x2000 + 8L, bits 39 to 32
       sign-extended at 4 more. In ``pvm`` the lags end at 0x37FF and
       0x3800 to 0x3FFF is unmapped. In ``pvm_l8`` the window 0x2000 to
       0x3FFF is fully mapped

Bits outside the listed fields read as zero and ignore writes. Counters
are 32 bits and wrap. A ``STATS_CTRL`` or ``CORR_CTRL`` write
completes when the core has taken the value. Reads of the core registers
return the value at the time the core serves the request.

Interrupts
----------

An ``INT_STATUS`` bit is set by its event and cleared by writing 1 to it.
When an event arrives in the same cycle as a write that clears its bit, the
bit stays set. ``irq`` is high while (``INT_STATUS`` AND ``INT_ENABLE``) is
not zero. FRAME_READY is set when a slot flag is set. PEAK_READY is set when
a peak is published.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB read of the frame buffer during a frame move
     - The move has priority. The read waits until the move has written its
       last word (at most 110 ``clk_core`` cycles) and then returns the
       word. A word of the slot being filled, whose flag is clear, has no
       defined value
   * - Lag accumulator read during an update, or while a stop is pending
     - Ends at once with ``apb_pslverr``. The update is not disturbed
   * - Slot release against a frame fill
     - The flag clears when the write ends. The core marks the slot free
       when the release arrives, at most 8 ``clk_core`` cycles after the
       write ends. A close in between that finds the slot busy drops its
       frame and counts it
   * - Release of a slot whose flag is clear
     - No effect, no error
   * - Release at the edge that sets the slot's flag
     - No effect. The flag stays set and the core keeps the slot
   * - ``presetn`` pulse against a frame move
     - A move that ends while the core sees the ``pclk`` side in reset, or
       in the 15 ``clk_core`` cycles after, sets no slot flag and is counted
       in ``FRAMES_DROPPED``. The slots are free for the next frames
   * - ``rst_core_n`` pulse against a frame move
     - The move sets no flag if the reset cuts it short, and its flag is
       cleared with the other if it ended before. FRAME_READY may already
       be set for it. Both slots are free for the next frames, and the
       discarded frames are not counted
   * - ``rst_core_n`` pulse against a peak publish
     - ``PEAK_LAG`` and the captured values show either the published peak
       or the previous one, never a cleared result
   * - Control write during a handshake
     - Cannot occur: the APB transfer of the write is the handshake, and a
       second transfer starts only after it ends
   * - Statistics SRAM between band events and the close
     - The close is queued behind the events of the frame's last window,
       and the SRAM serves the queue in order, so they never meet
   * - Frame event and ``INT_STATUS`` clear in the same ``pclk`` cycle
     - The bit stays set
   * - Peak published while software reads the peak registers
     - The values already captured by the ``PEAK_LAG`` read are kept. The
       new peak is captured by the next ``PEAK_LAG`` read
   * - ``CORR_CTRL`` ENABLE = 0 during the history clear
     - The correlation stops when the clear ends, without a frame
