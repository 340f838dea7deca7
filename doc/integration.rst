Emerita-PVM integration
=======================

``pvm`` is handed to chip integration as one flat hard block in ASAP7. The
chip team places it as a macro of class BLOCK and times it with the Liberty
models of the slow and fast corners, or flat with its netlist and SPEF.
Every view is written from the final database by ``make views``. The
eight-lane block ``pvm_l8`` is handed over in the same way (last section).

Every figure of ``pvm`` below comes from the release 2.3 build (run record
*Release 2.3 build*): a fresh clone of defa594 with an empty build folder
and an empty home folder, in which ``make gds`` and ``make views`` ran at
8 threads, and ``make signoff`` then ran at eb034b4, the commit that holds
the views it wrote, writing the views again from the build's own final
database. The views that a rebuild writes are the reference for the chip,
and sign-off compares the committed copies in ``views/`` with them.
Release 2.3 trims the flavours of the block's clock tree on the routed
database of release 2.2. Its abstract differs from release 2.2's in the
stamp line only, so the outline, the pins, the straps and the obstructions
stand where they stood.

In that build ``signoff run signoff/pvm.toml --record`` ended SIGNOFF PASS
with 28 checks passed (``lock`` not applicable in a clone): the final
netlist proved equal to the synthesized netlist and to the RTL, and every
testbench run passed on it. ``signoff run signoff/pvm.toml --release`` also
ended SIGNOFF PASS, with 29 checks passed, ``rebuilt`` (6 of 6
views) and ``record`` (16 of 16) among them. All 12 of the project's own
checks in ``make signoff`` passed, the clock check among them (see Clocks
and port budgets). The last section gives ``pvm_l8``.

Hand-off files
--------------

The views are written to ``build/pvm/views/`` (``VIEWS_DIR``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pvm.lef``
     - Abstract, with the signal pins, the M9 supply pins and an
       obstruction over the outline on every layer from M1 to M9
   * - ``pvm.gds``
     - Layout, a copy of the final GDS. The SRAM and register file macros
       are empty abstracts in it, because the kit has no layout for them
   * - ``pvm.v``
     - Final netlist, without tap and filler cells and without supply ports
   * - ``pvm.spef``
     - Parasitics of the routed block, extracted with the kit's rules
   * - ``pvm_vt_leakage.txt``
     - Standard cells by Vt flavour with their Liberty leakage at TT, SS
       and FF (``scripts/vt_leakage.py``)
   * - ``pvm_ss.lib``, ``pvm_ff.lib``
     - Timing models, library ``pvm_ss`` and ``pvm_ff``, cell ``pvm``
   * - ``pvm_ss.sdc``, ``pvm_ff.sdc``
     - The block's constraints as the models were written from them, one
       file a corner
   * - ``pvm_func.sdc``, ``pvm_shift.sdc``
     - The constraints of each mode (``scan_en`` held at 0 in ``func``,
       free in ``shift``), written out flat by ``write_sdc``
   * - ``handoff/``
     - The LEF, both Liberty models, both mode SDC files and the per-Vt
       report with a header that names their generator and commit; the
       same files are committed in ``views/``. In the mode SDC files the
       derates on the macros' library cells are sorted by cell, because
       ``write_sdc`` gives them in an order that changes between sessions
   * - ``abstract.log``, ``timing_ss.log``, ``timing_ff.log``,
       ``sdc_func.log``, ``sdc_shift.log``
     - Logs of the sessions, with the worst slacks that each timing
       session reported

Each SDC is written out after the budgets have been resolved for its
corner. The port budgets refer to a register clock pin chosen at that
corner, and the two files name different pins, so each SDC must be read
with its own corner.

Outline and pins
----------------

The die is 297.00 x 74.25 µm with its origin at 0, 0. The core is
294.84 x 72.09 µm. Every signal pin is a 0.024 x 0.084 µm shape on M5 at the
die edge, centred on an M5 track. The positions are fixed by the floorplan
(``pin_plan`` in ``flow/settings.tcl``) and do not change between rebuilds.
``make check-floorplan`` fails when a pin is off its planned position. The
short edges carry no pins.

Each group below starts at its first pin and runs east, one pin every
0.432 µm (nine M5 tracks), in the order given. A bus runs in bit order with
bit 0 at the west end. The x of pin *i* of a group (counted from 0) is its
first x plus 0.432 *i* µm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Count
     - First x (µm)
     - Last x (µm)
   * - north
     - ``cr_a_valid``, ``cr_a_data[0]`` to ``cr_a_data[63]``
     - 65
     - 3.036
     - 30.684
   * - north
     - ``cr_b_valid``, ``cr_b_data[0]`` to ``cr_b_data[63]``
     - 65
     - 33.036
     - 60.684
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:13]``,
       ``apb_pwdata[0:31]``, ``apb_pstrb[0:3]``, ``apb_pprot[0:2]``,
       ``pclk``, ``presetn``, ``apb_prdata[0:31]``, ``apb_pready``,
       ``apb_pslverr``, ``irq``, ``scan_in[7]``, ``scan_out[7]``
     - 95
     - 72.012
     - 112.620
   * - south
     - ``scan_in[0:6]``, ``rst_core_n``
     - 8
     - 144.012
     - 147.036
   * - south
     - ``clk_core``
     - 1
     - 148.476
     - 148.476
   * - south
     - ``scan_en``, ``scan_out[0:6]``
     - 8
     - 149.916
     - 152.940

The carrier-recovery pins stand over the two front ends in zone 1 of the
floorplan, west of the macro row, and the APB pins under the register file
in zone 2. ``pclk`` (x = 96.204 µm) sits in the middle of the APB group and
``clk_core`` at the middle of the south edge, where the clock trunk starts.

Power
-----

The grid ends on M9, and the block's supply pins ``VDD`` and ``VSS`` are its
M9 straps, 1.6 µm wide and running north to south. M8 and M9 carry only
power. The straps of each net stand at a pitch of 10.8 µm: 27 ``VDD`` and
28 ``VSS`` straps. The chip grid must connect to every strap. The abstract
obstructs every layer from M1 to M9 between x = 1.08 µm and x = 295.92 µm
over the full height, pins included, so the chip routes nothing across the
block.

Sign-off's static analysis, with ideal supplies on every M9 strap and the
workload's power at TT (94.37 mW), read a worst drop of 0.83% (5.80 mV, at
``_102973_``) on ``VDD`` and 0.90% (6.29 mV, at
``clkbuf_leaf_37_clock_tap_registers_1_net``) on ``VSS``, against 2%.
Power and drop are estimates, because the macros' power is only what their
Liberty views and the sign-off configuration state.
``scripts/strap_current.py`` on that analysis's segment currents gives
134.82 mA into ``VDD`` and out of ``VSS``. The most loaded straps are the
``VDD`` strap at x = 187.9 µm (16.0 mA) and the ``VSS`` strap at
x = 185.9 µm (14.4 mA), while 5 ``VDD`` and 7 ``VSS`` straps carry under
0.5 mA each. The chip's bumps or straps should therefore not be placed for
an even share.

Clocks and port budgets
-----------------------

The block is timed at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 0 C)
for hold, with 5% on-chip variation. The reasons for each budget are given
in *Emerita-PVM timing constraints*.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 889 ps
     - 27 ps
     - 8 ps
   * - ``pclk``
     - 5,000 ps
     - 150 ps
     - 8 ps

The two clocks are asynchronous. Paths between them are bounded by one
``clk_core`` period and have no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time outside the block (max)
     - Min
   * - ``cr_a_*``, ``cr_b_*``
     - ``clk_core``
     - 355 ps input delay
     - 0
   * - ``apb_*`` inputs and outputs, ``irq``
     - ``pclk``
     - 2,500 ps
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``
     - ``clk_core``
     - 266.7 ps (30% of the period)
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 1,500 ps (30% of the period)
     - 0
   * - ``rst_core_n``, ``presetn``
     - none
     - 889 ps to the first synchronizer stages
     -

``presetn`` also reaches the APB outputs without a register, and that path
is bounded by 3,389 ps (the period plus the APB budget).

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. In the models the hold values of the inputs
therefore include the block's insertion delay, and the chip must clock the
registers that drive the ``cr_*`` inputs late enough to meet them.

Clock pins and the block's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the block with ``clk_core`` and ``pclk`` driven by
``BUFx8_ASAP7_75t_R``, the last buffer of the chip's clock tree, and every
other input by ``BUFx2_ASAP7_75t_R``, with 10 fF on every output. A weaker
clock driver, or a longer wire between it and the pin, slows the edge at
the pin, which the models do not carry (see below), so such a chip must
time the block flat.

Inside the block, ``clk_core`` enters a trunk of ``BUFx16f`` buffers that
runs along the long axis from the pin at x = 148.476 µm and ends in 8 taps
at equal wire length; local trees under each tap clock the registers, the
clock gates and the macros. ``pclk`` has a tree of its own. The project's
clock check (``make clock-check``) on the final database with its extracted
parasitics read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS insertion, skew
     - FF insertion, skew
   * - ``clk_core``
     - 9,396
     - 295.8 ps insertion, 32.6 ps skew
     - 193.6 ps insertion, 34.3 ps skew
   * - ``pclk``
     - 265
     - 130.0 ps insertion, 15.3 ps skew
     - 81.9 ps insertion, 13.2 ps skew

Insertion is the latest arrival at a register or macro clock pin after the
edge at the port, skew the spread of those arrivals. The specification
plans 300 ps and 40 ps for ``clk_core``, and the tree is within that plan
at both corners: the trim stage swapped the flavour of 639 tree cells on
the routed wires, nodes of late branches to SLVT and early
leaf drivers to RVT. The mean arrival at the registers that the port
budgets count from is 279.3 ps at SS and 172.8 ps at FF for ``clk_core``,
and 119.5 ps and 73.4 ps for ``pclk``. The chip's tree should therefore reach the ``clk_core`` pin
ahead of the clock pins of the chip registers that exchange data with the
block by about the mean arrival at SS, or those paths must be timed flat. Sign-off's port-skew check, which
holds every register behind a port to within 5% of the period of that
mean, passed with 14.6 ps at SS in the functional mode and 16.5 ps in the
shift mode.

Resets
------

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer in its own domain, and every other
flip-flop resets synchronously. Each reset must be held low for at least
24 ns with both clocks running (four ``pclk`` cycles and four ``clk_core``
cycles), and may be released at any time. Either reset may be applied
alone:

* ``rst_core_n`` alone clears the core and restarts its window count. The
  ``pclk`` side keeps its registers but the slot flags, which clear with
  the core's record of both slots, so the frames in the slots are
  discarded. A core request that is waiting ends with ``apb_pslverr``. The
  last published peak stays readable, and a reset that meets a publish
  never shows a cleared result as a new peak.
* ``presetn`` alone clears the interrupt status and enable, the slot flags
  and the captured peak, and ends any APB transfer; ``apb_pready`` stays
  low during it. The core keeps running, drops any event that it has not
  delivered, and holds its record of both slots free while it sees the
  ``pclk`` side in reset and for 15 ``clk_core`` cycles after, so the next
  frames land in the slots.

The ``cr_*`` inputs are ignored while the core is in reset. The
specification's section Resets gives every case; the testbench's runs
``reset_core``, ``reset_pclk``, ``reset_both`` and ``reset_crossing`` cover them, on the RTL
and on both netlists.

Vt mix and leakage
------------------

The table gives the final netlist's standard cells by Vt flavour, with
their leakage from the kit's Liberty, as the per-Vt report
(``pvm_vt_leakage.txt``) gives them. The requirements allow at most 25%
SLVT and ask for at least 35% RVT. The macros' views give no leakage by
flavour.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
     - Leakage at TT
     - At SS
     - At FF
   * - LVT
     - 5,264
     - 8.0%
     - 15.7 µW
     - 151.2 µW
     - 8.6 µW
   * - RVT
     - 59,349
     - 89.8%
     - 9.6 µW
     - 131.5 µW
     - 6.3 µW
   * - SLVT
     - 1,464
     - 2.2%
     - 35.4 µW
     - 214.6 µW
     - 22.8 µW
   * - All standard cells
     - 66,077
     - 100%
     - 60.7 µW
     - 497.3 µW
     - 37.7 µW

The leakage stage found setup at SS on the extracted wires at +6.0 ps, over
its 5 ps margin, so it gave no cell a faster flavour first (faster data
cells, or a slower buffer at a capturing clock leaf). It then moved cells
toward RVT by setup slack, and 16,956 cells end in another flavour than
after the ECO. The trim stage keeps 205 clock tree cells in SLVT, which
leak more than the LVT cells they replaced. Sign-off's power analysis of
the workload at TT gives 1.08 mW of leakage in all, macros included.

Timing views
------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with only that corner's Liberty files, the macros' typical views
and the final SPEF loaded, because with both corners in one session the fast
model would take the slow corner's clock-to-output and hide hold misses at
the top. The constraints are ``sdc/pvm_views.sdc``, which reads the
functional constraints (``scan_en`` held at 0) without the driving cell on
the inputs, since a driving cell on the clock port would be counted into
every arc of the model. A second session (``scripts/port_timing.tcl``) then
times every port arc flat, and ``scripts/timing_model.tcl`` writes those
values into the model (see Checks on the views).

The clock tree arcs give the insertion delay from each clock pin to the
registers (rise, fall):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk_core``
     - 245.8, 267.8 ps
     - 293.2, 314.7 ps
     - 151.4, 157.3 ps
     - 194.1, 203.9 ps
   * - ``pclk``
     - 98.6, 108.6 ps
     - 119.6, 129.2 ps
     - 62.9, 65.1 ps
     - 79.2, 82.2 ps

Clock-to-output from the clock pin at the smallest load of the tables
(1.44 fF), over the ports of each group: the later of rise and fall in the
SS model, which holds the latest path of each output, and the earlier in
the FF model, which holds the earliest:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - SS
     - FF
   * - ``apb_prdata[31:0]``
     - ``pclk``
     - 329.4 to 425.2 ps
     - 150.4 to 184.9 ps
   * - ``apb_pready``
     - ``pclk``
     - 368.3 ps
     - 164.9 ps
   * - ``apb_pslverr``
     - ``pclk``
     - 354.0 ps
     - 158.0 ps
   * - ``irq``
     - ``pclk``
     - 484.2 ps
     - 179.2 ps
   * - ``scan_out[6:0]``
     - ``clk_core``
     - 503.0 to 574.8 ps
     - 245.8 to 284.0 ps
   * - ``scan_out[7]``
     - ``pclk``
     - 370.0 ps
     - 178.2 ps

The sessions that wrote the models reported a worst setup slack of +4.7 ps
at SS and a worst hold slack of +5.5 ps at FF inside the block, under the
view constraints.

What the views leave out
------------------------

* Slew at the clock pins. The models assume an ideal edge at ``clk_core``
  and ``pclk``. Their setup and hold values are scalars and their output
  tables depend on load only, so the chip's clock and input slews do not
  change them. The chip must time the block flat with the shift or func
  constraints (``pvm_func.sdc``, ``pvm_shift.sdc``) where its clock driver
  is weaker than ``BUFx8_ASAP7_75t_R`` or far from the pin.
* Scan shift. ``scan_en`` is held at 0, so it has no arc, and shift timing
  at 10 ns, with ``scan_en`` free, is not in the models. The chip must time
  shift flat with ``pvm_shift.sdc``, the netlist and the SPEF.
* Unused inputs. ``apb_penable``, ``apb_pprot[2:0]``, ``apb_paddr[1:0]``
  and ``apb_pwdata[15:8]`` drive nothing in the final netlist and have no
  arc.
* Supplies. ``VDD`` and ``VSS`` appear in the Liberty models as inputs
  without arcs, while the netlist has no supply ports.
* Macro corners. The SRAM and register file macros have a typical view
  only, derated by 10%, so paths through them are estimates in both models.
* Wire corners. One extraction serves both models, so the wire RC does not
  change between SS and FF.
* Antenna data. The abstract carries no antenna values.
* Power and IR drop.

Rebuilding the views
--------------------

``make views`` writes every view of ``build/pvm/final.odb``, and
``make signoff`` runs it after the flow, before the sign-off command. Its
parts can be run alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``views-abstract``
     - ``pvm.lef``
   * - ``views-ss``, ``views-ff``
     - ``pvm_ss.lib`` and ``pvm_ss.sdc``, ``pvm_ff.lib`` and ``pvm_ff.sdc``,
       with the port timing that the models take (``pvm_ss_ports.txt``,
       ``pvm_ff_ports.txt``)
   * - ``views-sdc-func``, ``views-sdc-shift``
     - ``pvm_func.sdc`` and ``pvm_shift.sdc``, each mode's constraints
       written out flat by ``write_sdc`` in a session of its own
   * - ``views-files``
     - ``pvm.v``, ``pvm.spef``, ``pvm.gds``, ``pvm_vt_leakage.txt``
   * - ``views-handoff``
     - ``handoff/``: the LEF, both Liberty models, both mode SDC files and
       the per-Vt report, each with a header that names its generator and
       the last commit that changed the files the views are built from
       (``VIEW_INPUTS`` in ``flow/views.mk``)
   * - ``views-commit``
     - copies ``handoff/`` into the repository's ``views/`` folder

``BUILD_DIR`` names the database and ``VIEWS_DIR`` the output folder. The
targets do not depend on the database, so a missing one fails the target
instead of starting the flow. ``flow/views.tcl`` takes the corner from
``VIEWS_CORNER`` (``ss`` or ``ff``) and the mode from ``VIEWS_MODE``, and
writes the abstract when both are empty.

The small views are committed in ``views/``. Sign-off compares each of them
with the copy that the build has just written (``[[rebuilt]]`` in
``signoff/pvm.toml``), so a committed view that no longer matches the flow
fails sign-off. The GDS, the netlist and the SPEF are not committed; they
are outputs of ``make views``.

Checks on the views
-------------------

``make views-check`` reads the views in ``VIEWS_DIR`` back and compares
them with the block. ``scripts/check_views.tcl`` runs one OpenSTA session
for each corner, with only that corner's Liberty files and the macros'
typical views loaded. It times the netlist flat with its SPEF, then links
``scripts/pvm_wrapper.v`` with the model as the cell of ``u_pvm``, and reads
the same constraints for both (``sdc/pvm_wrapper.sdc``, then
``sdc/pvm_wrapper_resets.sdc``). These have the block's clocks, uncertainty,
derates, drivers and 10 fF loads. The budgets count from the mean clock
arrival at the registers of the flat reading, given as a number from the
clock edge at the port in both readings, because the model has no register
to refer to. The model's own delays are not derated again. Each reset is
given a delay at the mean arrival of each clock, since a model cannot carry
the block's bound without a clock, and the resets are timed last, so that
the path from ``presetn`` to the APB outputs does not hide their
clock-to-output. The flat reading links the netlist as its top. Read under a
wrapper with ``read_spef -path``, OpenSTA left 228 port nets partly
annotated.

For every port and each edge at that port, the check compares the worst
setup and hold slack at each clock at both corners. It compares the latest
arrival at each output at SS and the earliest at FF. The SS model serves
setup at the top and the FF model hold, and a Liberty arc has one delay
table for each edge, so each model holds only the path that its use needs. A
model cannot carry both, because OpenSTA used only the first of two
clock-to-output arcs between the same pins in a test with a small library.
The check fails when the model and flat timing differ by more than 10 ps at
SS or 6 ps at FF, when either reading lacks a path that the other has, when
a port group has no path, or when a file is missing or reading it prints an
unknown line. The tolerance covers what a model written with an ideal edge
at every pin cannot see. Behind a pin, the kit's buffers slow by about 0.3
ps for each ps of input slew, and the check fails if the slew at an input
pin exceeds the 35 ps (SS) or 20 ps (FF) that the tolerance assumes.
``scan_en`` is left out of that bound, since it is held at 0 and has no arc
in either reading; with it, the check failed on an earlier build's views
from the ``BUFx2`` drive into the enable tree (run record *Closure pass,
second part*).
``scripts/check_lef.tcl`` reads ``pvm.lef`` in OpenROAD with the technology
LEF and checks the pins against the netlist's ports, the signal pins on M5
at the north and south edges and at their planned positions, the ``VDD`` and
``VSS`` straps on M9, and obstructions over the core on M1 to M7. The
planned positions come from the floorplan's plan, or from a file named by
``PLANNED_PINS`` with one line of pin, edge and x for each pin.

The models as ``write_timing_model`` wrote them failed the check on the
release build's views (``tests/views/faults.sh``, below). At SS, 802 of
the 890 compared edges were out of tolerance, the largest by +57.2 ps at
the setup of ``apb_paddr[3]``. At FF, 835 were, the largest by +58.7 ps at
the earliest arrival at ``irq``. Their setup and hold values leave out the
block's derates, and each clock-to-output table holds the latest path.
``views-ss`` and ``views-ff`` therefore keep the written model
(``pvm_ss_written.lib``, ``pvm_ff_written.lib``) only for its pins,
capacitances, arcs and clock tree arcs. A second OpenROAD session,
``scripts/port_timing.tcl``, times the final database and SPEF under the
view constraints with an ideal edge at every pin and no port delay, load,
uncertainty or delay bound. It writes the setup and hold of each input for
each clock and data edge, and the latest (SS) or earliest (FF) arrival and
slew at each output for every load of the tables, to ``pvm_ss_ports.txt``
or ``pvm_ff_ports.txt``. ``scripts/timing_model.tcl`` writes those values
into the model, whose comment names the database and SPEF. It fails when an
arc has no value, a value has no arc, or a line of either file is not
understood, and it did so on a table with one setup value removed, on a
table with a value replaced by text, and on the FF table given with the SS
model. ``scripts/port_timing.tcl`` failed on an unknown corner and on a
missing written model.

On the views that ``make views`` wrote from the release build's final
database, the timing check passed at both corners, in 65 s at SS and 68 s
at FF with 8 threads. The largest differences per port group, model less
flat, were:

.. list-table::
   :header-rows: 1

   * - Ports
     - Compared
     - SS
     - FF
   * - ``cr_a`` setup slack at ``clk_core``
     - 130
     - +1.4 ps (``cr_a_data[31]``)
     - +0.8 ps (``cr_a_data[31]``)
   * - ``cr_a`` hold slack at ``clk_core``
     - 130
     - +2.4 ps (``cr_a_data[10]``)
     - +0.4 ps (``cr_a_data[10]``)
   * - ``cr_b`` setup slack at ``clk_core``
     - 130
     - +1.9 ps (``cr_b_data[28]``)
     - +0.9 ps (``cr_b_data[28]``)
   * - ``cr_b`` hold slack at ``clk_core``
     - 130
     - +2.5 ps (``cr_b_data[63]``)
     - +0.4 ps (``cr_b_data[63]``)
   * - ``apb_inputs`` setup slack at ``pclk``
     - 84
     - +0.6 ps (``apb_paddr[8]``)
     - +1.6 ps (``apb_pwdata[23]``)
   * - ``apb_inputs`` hold slack at ``pclk``
     - 84
     - +2.3 ps (``apb_pwrite``)
     - −1.0 ps (``apb_pwdata[23]``)
   * - ``apb_outputs`` latest (SS) and earliest (FF) arrival at ``pclk``
     - 70
     - −5.5 ps (``apb_prdata[22]``)
     - −0.8 ps (``apb_prdata[22]``)
   * - ``scan_clk_core`` setup slack at ``clk_core``
     - 14
     - +1.1 ps (``scan_in[3]``)
     - +0.6 ps (``scan_in[3]``)
   * - ``scan_clk_core`` hold slack at ``clk_core``
     - 14
     - +2.4 ps (``scan_in[5]``)
     - +0.5 ps (``scan_in[0]``)
   * - ``scan_clk_core`` latest (SS) and earliest (FF) arrival at ``clk_core``
     - 14
     - −6.1 ps (``scan_out[2]``)
     - −2.1 ps (``scan_out[1]``)
   * - ``scan_pclk`` setup slack at ``pclk``
     - 2
     - +0.4 ps (``scan_in[7]``)
     - +1.6 ps (``scan_in[7]``)
   * - ``scan_pclk`` hold slack at ``pclk``
     - 2
     - +1.9 ps (``scan_in[7]``)
     - −1.0 ps (``scan_in[7]``)
   * - ``scan_pclk`` latest (SS) and earliest (FF) arrival at ``pclk``
     - 2
     - −5.3 ps (``scan_out[7]``)
     - −0.7 ps (``scan_out[7]``)
   * - ``resets`` setup slack at ``clk_core``
     - 4
     - −0.3 ps (``presetn``)
     - +0.4 ps (``presetn``)
   * - ``resets`` setup slack at ``pclk``
     - 4
     - −0.4 ps (``presetn``)
     - +1.5 ps (``presetn``)
   * - ``resets`` hold slack at ``clk_core``
     - 4
     - +2.5 ps (``rst_core_n``)
     - +0.5 ps (``presetn``)
   * - ``resets`` hold slack at ``pclk``
     - 4
     - +2.0 ps (``rst_core_n``)
     - −0.9 ps (``presetn``)
   * - ``resets`` latest (SS) and earliest (FF) arrival at ``pclk`` to the outputs
     - 68
     - −5.1 ps (``apb_prdata[22]``)
     - −1.9 ps (``apb_prdata[22]``)

The ``scan_en`` input and the 14 unused inputs have no path in either
reading. The largest input-pin slew was 26.3 ps (``pclk``) at SS and
11.3 ps (``pclk``) at FF. The limits of the models are these:

* Hold at SS and setup at FF against the outputs. Each model holds one path
  for each output edge, so those analyses must use the other corner's model
  or flat timing.
* Clock-pin slew. The models' values are scalars taken with an ideal edge,
  so the clock tree inside the block is timed as if the chip's clock had
  none. The check ran with ``BUFx8_ASAP7_75t_R`` at the clock pins. A
  weaker driver or a longer wire at ``clk_core`` or ``pclk`` must be timed
  flat.
* Clock tree arcs. These are kept from ``write_timing_model`` and carry no
  derate.
* Scan shift. The models are written with ``scan_en`` held at 0, so shift
  at 10 ns and the ``scan_en`` tree are not in them. The chip must time
  shift flat with the shift constraints.
* Macros. The SRAM and register file macros have a typical view only,
  derated by 10%, in the models and in the flat reading alike, so paths
  through them are estimates at both corners.

On a copy of the release build's FF model with the setup arc of
``cr_a_data[7]`` removed, 20 ps added to the rise clock-to-output of
``scan_out[3]`` and 10 ps taken from the rise hold of ``apb_psel``, the
check reported both edges of the setup of ``cr_a_data[7]`` as missing in
the model reading, +18.2 ps at ``scan_out[3]`` and +9.2 ps at ``apb_psel``.
In an earlier version of the check, which did not compare the edges apart,
only the missing arc was reported, because the fall edge gave the earliest
arrival and the worst hold at those ports.

The LEF check on the release build's abstract passed: 242 signal pins on M5
at the north and south edges, each at its planned position, 27 ``VDD`` and
28 ``VSS`` straps on M9 at a 10.8 µm pitch, and M1 to M7 obstructed over
the core. On copies of that abstract damaged on purpose it reported a
missing pin (``apb_psel``), a pin on M4 (``cr_a_data[3]``), a pin moved by
one pin step (``irq``, 0.432 µm), the east-most ``VDD`` strap missing, and
M3 unobstructed. The check as the release 1.0 build ran it held only the
pitch between straps, so a strap missing at either end passed it; it now also
holds each net's outer straps to the grid's offset and to the core's east
edge, and it passes the release build's abstract.

``tests/views/faults.sh VIEWS_DIR OUT_DIR`` writes each of these damaged
views with ``tests/views/damage.py``, runs the check on it, and passes only
when every damaged view fails and the undamaged abstract passes. On the
release build's views it passed, at 4 threads. On the release 1.0 build's
views with the LEF check of release 1.0 (commit 4f552a7), it failed on the
missing end strap.

Checks not made, each with its reason:

* The written SDC files in a flat timing run of their own: sign-off and
  the view check time the block with the project's SDC files, of which
  ``pvm_func.sdc`` and ``pvm_shift.sdc`` are ``write_sdc`` copies.
* Access to the abstract's pins, placement and routing of the abstract in a
  chip, and the connection of the chip grid to the M9 straps: there is no
  chip in this project.
* The GDS beyond sign-off's checks: ``pvm.gds`` is a copy of the GDS that
  sign-off's DRC and LVS checks read. The macros are empty abstracts in it,
  because the kit has no layout for them.
* Hold at SS and setup at FF against the outputs, and the macros' corners:
  the models cannot carry them (see above).

Eight-lane block pvm_l8
-----------------------

``pvm_l8`` is handed over in the same form as ``pvm``, with every file named
after its own cell: ``pvm_l8.lef``, ``pvm_l8_ss.lib`` and ``pvm_l8_ff.lib``
(libraries ``pvm_l8_ss`` and ``pvm_l8_ff``), ``pvm_l8_func.sdc``,
``pvm_l8_shift.sdc``, ``pvm_l8_vt_leakage.txt``, and ``pvm_l8.v``,
``pvm_l8.spef`` and ``pvm_l8.gds`` in ``build/pvm_l8/views/``. The small
views are committed in ``views/pvm_l8/`` and listed under ``[[rebuilt]]`` in
``signoff/pvm_l8.toml``. ``make views DESIGN=pvm_l8`` and ``make views-check
DESIGN=pvm_l8`` write and check them as described above for ``pvm``. The
check's wrapper is ``scripts/pvm_wrapper.v`` with the cell ``pvm_l8`` in
place of ``pvm``. Ports, clocks, modes, budgets, resets and the limits of
the models are those of ``pvm``.

Every figure in this section comes from the release 2.3 build of
``pvm_l8`` (run record *Release 2.3 build*), made beside that of ``pvm``
in a fresh clone of defa594 in the same way, with ``make signoff`` at
d76c685, the commit that holds its views. Its final netlist and DEF equal
release 2.2's byte for byte, and its views differ from release 2.2's in
the stamp line only. ``signoff run signoff/pvm_l8.toml --record`` ended
SIGNOFF PASS with 28 checks passed (``lock`` not applicable in a clone),
and ``--release`` SIGNOFF PASS with 29, ``rebuilt`` (6 of 6 views)
and ``record`` (16 of 16) among them. All 12 of the project's own checks
in ``make signoff DESIGN=pvm_l8`` passed.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 312.12 x 78.03 µm with its origin at 0, 0, and the core
309.96 x 75.87 µm. The pins have the form, layer and pitch of ``pvm``. The
carrier-recovery and APB groups keep the x positions of ``pvm``, so that one
abutting carrier-recovery block serves both blocks; the ``cr_*`` pins stand
on the north edge at y = 78.03 µm instead of 74.25 µm. The clock pin and the
first pin of each scan group around it follow the middle of the die,
7.584 µm east of their place in ``pvm``, and the other pins of those groups
7.536 µm. Every planned x of the two scan groups falls half-way between two
M5 tracks, and only the first pin of each group was rounded to the east
track, so it stands 0.384 µm from the second.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - First x (µm)
     - Last x (µm)
     - Against ``pvm``
   * - north
     - ``cr_a_valid``, ``cr_a_data[0]`` to ``cr_a_data[63]``
     - 3.036
     - 30.684
     - same x
   * - north
     - ``cr_b_valid``, ``cr_b_data[0]`` to ``cr_b_data[63]``
     - 33.036
     - 60.684
     - same x
   * - south
     - the APB group with ``pclk``, ``presetn``, ``irq``, ``scan_in[7]`` and
       ``scan_out[7]``, in the order of ``pvm``
     - 72.012
     - 112.620
     - same
   * - south
     - ``scan_in[0:6]``, ``rst_core_n``
     - 151.596
     - 154.572
     - moved 7.584 µm east (first pin) and 7.536 µm (the others)
   * - south
     - ``clk_core``
     - 156.060
     - 156.060
     - moved 7.584 µm east
   * - south
     - ``scan_en``, ``scan_out[0:6]``
     - 157.500
     - 160.476
     - moved 7.584 µm east (first pin) and 7.536 µm (the others)

Macros and identification
~~~~~~~~~~~~~~~~~~~~~~~~~

The nine macros stand in one row along the north edge: the statistics SRAM
(``fakeram7_128x64``), the frame buffer and the two history macros
(``fakeram_256x64``), and five accumulator register files
(``fakeregfile_128x64``), at the positions given in the specification's
section on the floorplan of ``pvm_l8``. The ``ID`` register gives the lag
count, so that software can tell the blocks apart (*Emerita-PVM
interface*, Register map).

Power
~~~~~

The grid is that of ``pvm`` over the longer outline: 29 ``VDD`` and 29
``VSS`` straps on M9, 1.6 µm wide at a pitch of 10.8 µm, which are the
block's supply pins. The abstract obstructs M1 to M9 over the core.

Sign-off's static analysis, with ideal supplies on every M9 strap and the
workload's power at TT (106.45 mW), read a worst drop of 1.15% (8.06 mV, at
``clock_macro_3``) on ``VDD`` and 1.29% (9.00 mV, at ``clkbal_0_14015820``)
on ``VSS``, both near the north edge, against 2%.
``scripts/strap_current.py`` on that analysis's segment currents gives
152.07 mA into ``VDD`` and out of ``VSS``. The most loaded straps are the
``VDD`` strap at x = 187.9 µm (16.0 mA) and the ``VSS`` strap at
x = 185.9 µm (14.4 mA), while 6 ``VDD`` and 7 ``VSS`` straps carry under
0.5 mA each, so the chip's bumps or straps should not be placed for an even
share.

The chip grid's own drop adds to the block's. With the requirements' 2% on
each rail, the chip's grid and bumps may lose at most 0.71% (5.0 mV at
0.7 V) on the way to the M9 straps of ``pvm_l8`` and 1.10% (7.7 mV) on the
way to those of ``pvm``.

Clocks and views
~~~~~~~~~~~~~~~~

The clock check on the final database read ``clk_core`` at 290.5 ps of
insertion and 31.4 ps of skew at SS (183.7 ps and 23.2 ps at FF), and
``pclk`` at 126.4 ps and 6.2 ps (78.4 ps and 6.6 ps), inside the plan's
300 ps and 40 ps.
The clock pin stands under the trunk's root in the middle of the south
edge, at x = 156.060 µm. The budgets count from the mean clock arrival at
the registers, as in ``pvm``, so the chip's tree should reach ``clk_core``
about 278.7 ps (SS) ahead of the registers that exchange data with
the block.

The view check (``make views-check DESIGN=pvm_l8``) on the release build's
views passed at both corners: every port path of the models lay within
6.0 ps of flat timing at SS (the largest difference at the latest arrival
at ``scan_out[1]``) and within 2.0 ps at FF, against 10 ps and 6 ps, and
the largest input-pin slew was 30.7 ps at SS and 13.9 ps at FF (both at
``pclk``). The LEF check passed with 242 signal pins at their planned
positions and 29 ``VDD`` and 29 ``VSS`` straps. ``tests/views/faults.sh``
with ``DESIGN=pvm_l8`` passed on the release build's views: each damaged
model and abstract failed its check, and the undamaged abstract passed.
