Emerita-PVM timing constraints
==============================

``pvm`` has two clocks, ``clk_core`` for every unit but the ``pclk`` half of
the register file, and ``pclk`` for that half. They are asynchronous to each
other, and every path between them is a handshake of the kind that
*Emerita-PVM specification*, section Register file and crossings, describes.
The constraints are written once for both modes and differ only in the
periods, the port budgets and the scan enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Purpose
   * - ``func``
     - ``sdc/pvm_func.sdc``
     - Functional operation, with ``scan_en`` held at 0
   * - ``shift``
     - ``sdc/pvm_shift.sdc``
     - Scan shift at 100 MHz, with ``scan_en`` free
   * - (flow)
     - ``sdc/pvm_flow.sdc``
     - The functional constraints with ``scan_en`` left free, read by every
       layout stage

Each file sets its numbers and then reads ``sdc/pvm_common.sdc``, which
holds the clocks, derates, port budgets and exceptions.

Units
-----

The SDC is in ps and fF. OpenSTA, and so OpenROAD, takes its units from
the first Liberty file that is read. The ASAP7 standard-cell libraries are
in ps and fF, and the SRAM and register file views (ns and pF) are scaled
on reading. A session that reads a macro view first works in ns and would
read every figure here a thousand times too large, so the standard-cell
libraries must come first, as they do in the flow and at sign-off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 889 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
   * - ``pclk``
     - ``pclk``
     - 5,000 ps
     - 10,000 ps
     - 150 ps
     - 8 ps

Clocks are ideal until the tree is built. After clock tree synthesis the
flow sets ``::clock_tree_built`` to 1 and reads the SDC again, which makes
both clocks propagated and refers every port delay to the register nearest
the mean clock arrival at each corner (``at_mean_arrival``). Each stage
reads the file once, in a session of its own. A second reading in the
session that built the tree lost the ``scan_en`` exception below, so timing
repair after the tree starts a new session.

On-chip variation is 5%, early and late, on the delays of cells and nets, on
clock and data paths alike. The SRAM and register file masters
(``fakeram7_128x64``, ``fakeram_256x64`` and ``fakeregfile_128x64``) have a
typical view only, so their cell delays are derated by 10% each way instead.
Paths launched by or captured at a macro remain estimates until
characterized views exist.

Ports
-----

``clk_core`` and ``pclk`` are driven by ``BUFx8_ASAP7_75t_R``, the last
buffer of the chip's clock tree. Every other input is driven by
``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. Budgets count from the mean clock arrival at the
registers. The minimum delay is 0 on every port, so each port keeps its hold
check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, func
     - Maximum delay, shift
   * - ``cr_a_valid``, ``cr_a_data``, ``cr_b_valid``, ``cr_b_data`` (in)
     - ``clk_core``
     - 355 ps
     - 3,000 ps
   * - ``scan_en``, ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out)
     - ``clk_core``
     - 266.7 ps
     - 3,000 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot`` (in)
     - ``pclk``
     - 2,500 ps
     - 3,000 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq`` (out)
     - ``pclk``
     - 2,500 ps
     - 3,000 ps
   * - ``scan_in[7]`` (in), ``scan_out[7]`` (out)
     - ``pclk``
     - 1,500 ps
     - 3,000 ps
   * - ``rst_core_n``, ``presetn`` (in)
     - none
     - asynchronous, see Resets
     - asynchronous, see Resets

The carrier recovery abuts the north edge and its outputs arrive 355 ps
after the clock. Less 27 ps of uncertainty and about 28 ps of setup, about
480 ps remain for the wire to the input flip-flops, which is why the
``cr_*`` inputs are registered at the pins with no logic ahead. The APB and
the interrupt cross the die to the management fabric and take half of the
``pclk`` period outside. The scan ports take 30% of their clock, and in
shift every port takes 30% of the 10 ns period.

``scan_en`` is budgeted against ``clk_core``, which clocks seven of the
eight chains and nearly every clock gate. In ``func`` it is held at 0. In
``shift`` it is free, since it switches between shift and capture at the
100 MHz scan clock, so its tree to the 9,645 scan-enable pins and the 165
clock-gate test enables is timed there with 30% of the period outside, and
so are both the chain input and the functional input of every scan
flip-flop. The flow leaves it free as well but removes its setup paths at
the functional period, which shift times. Against the functional period
those paths missed by 104 ps at the early clock gates after the first
trees, and repair would have spent cells on them.

Resets
------

``rst_core_n`` and ``presetn`` are asynchronous at the pins. Each reaches
only the first stage of two two-flop synchronizers, its own domain's reset
synchronizer and the ``pvm_sync`` that shows its state to the other domain.
The wire from the pin to those first stages is bounded by one ``clk_core``
period and has no port budget.

``presetn`` also forces ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
idle through a gate, without a register, so these three paths get the APB
output budget on top of the same bound (3,389 ps in func, 13,000 ps in
shift, of which the output budget takes 2,500 and 3,000 ps).

Crossings
---------

Every path between the clocks ends either at the first stage of a
``pvm_sync`` or at a register that takes data which its sender holds stable
until a synchronized level or toggle selects it. Every path between the
clocks is bounded by one clk_core period with set_max_delay
-ignore_clock_latency, and hold is removed between the two clocks in both
directions (see Exceptions).

The bound keeps held data ahead of its qualifier. Held data is launched no
later than its level or toggle. The receiver samples that signal in a first
stage, passes it through a second, and captures the data at the next edge,
at least two receiving periods after the first stage could have sampled it.
With every crossing path under one ``clk_core`` period, the data settles at
least one period before it is captured. At a synchronizer input the bound
also leaves most of a receiving period for the first stage to resolve.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
   * - ``u_regs.u_apb.request``
     - ``u_regs.u_core.u_request_sync``
     - level
   * - ``u_regs.u_apb.release_toggle``
     - ``u_regs.u_core.u_release_sync``
     - toggles
   * - ``u_regs.u_apb.request_address``, ``request_wdata``, ``request_write``
     - ``u_regs.u_core.command_address``, ``command_wdata``, ``command_write``
     - held data, taken on the synchronized request
   * - ``u_regs.u_core.acknowledge``
     - ``u_regs.u_apb.u_acknowledge_sync``
     - level
   * - ``u_regs.u_core.event_toggle``
     - ``u_regs.u_apb.u_event_sync``
     - toggles
   * - ``u_regs.u_core.answer_data``, ``answer_error``
     - ``u_regs.u_apb.rdata_q``, ``error_q``
     - held data, taken on the synchronized acknowledge
   * - ``u_corr.peak_lag``, ``peak_mag``, ``peak_window``
     - ``u_regs.u_apb.shadow_lag``, ``shadow_mag``, ``shadow_window``
     - held data, taken on the synchronized peak toggle
   * - ``rst_core_n``
     - ``u_core_reset``, ``u_regs.u_apb.u_core_reset_sync``
     - reset
   * - ``presetn``
     - ``u_pclk_reset``, ``u_regs.u_core.u_pclk_reset_sync``
     - reset

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - Functional operation keeps the chains and the clock gates' test
       enables off
   * - ``set_false_path -setup`` from ``scan_en``
     - flow only
     - The enable switches only between shift and capture, and the shift
       mode times these paths at the scan clock
   * - ``set_max_delay`` of one ``clk_core`` period from ``rst_core_n`` and
       ``presetn``
     - both
     - Asynchronous inputs into two-flop synchronizers, bounded instead of
       timed
   * - ``set_max_delay`` of one ``clk_core`` period plus the output budget
       from ``presetn`` to the APB outputs
     - both
     - The reset forces the outputs idle without a register
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period,
       ``clk_core`` to ``pclk`` and ``pclk`` to ``clk_core``
     - both
     - Every crossing is a synchronized level or toggle or held data, see
       Crossings
   * - ``set_false_path -hold`` from ``clk_core`` to ``pclk`` and from
       ``pclk`` to ``clk_core``
     - both
     - A synchronizer's first stage samples a foreign signal at any time,
       and held data stays stable from before its qualifier changes until
       the other side has taken it, so a crossing has no hold requirement

The hold exception names the clocks rather than the registers, because flat
synthesis names some of the crossing registers after the top-level nets that
they drive (``acc_rd_lag`` for the core's copy of the request address). An
earlier form that named the registers missed those ten and left hold
misses of up to 164 ps on crossing paths for repair.

Flow and sign-off
-----------------

The flow reads ``sdc/pvm_flow.sdc``. OpenSTA passes no clock edge through
an ICG cell whose enable or test enable is held at 1, so a shift mode that
held ``scan_en`` at 1 would leave every gated register untimed in OpenROAD.
With ``scan_en`` free, the flow repairs hold on the shift paths too. Sign-off times both modes, the
functional one at the SS, TT and FF corners and shift at SS and FF.

The design is flat, one block with no hardened partition, so there is no
timing across a hierarchy to check apart from the block's own.
