Emerita-PVM integration
=======================

``pvm`` is handed to chip integration as one flat hard block in ASAP7. The
chip team places it as a macro of class BLOCK and times it with the Liberty
models of the slow and fast corners, or flat with its netlist and SPEF.
Every view is written from the final database by ``make views``.

The figures below were measured on the views that ``make views`` wrote from
the final database of clone-Y, the run that signed the block off (record of
2026-12-23, third pass), except where a paragraph names clone-2. The views
written from a rebuilt database are the reference for the chip.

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
   * - ``abstract.log``, ``timing_ss.log``, ``timing_ff.log``
     - Logs of the three sessions, with the worst slacks that each timing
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
power. The straps of each net stand at a pitch of 10.8 µm; sign-off's
static drop analysis of clone-Y found 27 ``VDD`` and 28 ``VSS`` straps fed.
The chip grid must connect to every strap. The abstract obstructs
every layer from M1 to M9 between x = 1.08 µm and x = 295.92 µm over the
full height, pins included, so the chip routes nothing across the block.

Sign-off's static analysis of clone-Y, with ideal supplies on every M9
strap and the workload's power at TT (96.47 mW), read a worst drop of
1.05%. ``scripts/strap_current.py`` on that analysis's segment currents
gives 137.8 mA into each net. The most loaded straps stand over the
accumulator register files: 16.1 mA on the ``VDD`` strap at x = 187.9 µm
and 14.5 mA on the ``VSS`` strap at x = 185.9 µm; straps over the east end
of the correlator carry under 0.2 mA. The chip's bumps or straps should
therefore not be placed for an even share.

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

Timing views
------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with only that corner's Liberty files, the macros' typical views
and the final SPEF loaded, because with both corners in one session the fast
model would take the slow corner's clock-to-output and hide hold misses at
the top.
The constraints are ``sdc/pvm_views.sdc``, which reads the functional
constraints (``scan_en`` held at 0) without the driving cell on the inputs.
A driving cell on the clock port would be counted into every arc of the
model.

The clock tree arcs give the insertion delay from each clock pin to the
registers (rise and fall).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk_core``
     - 275.6, 308.1 ps
     - 408.1, 434.8 ps
     - 170.2, 176.1 ps
     - 243.9, 252.9 ps
   * - ``pclk``
     - 99.4, 109.3 ps
     - 117.9, 127.2 ps
     - 62.1, 64.3 ps
     - 76.3, 79.2 ps

Clock-to-output from the clock pin, the worse of rise and fall at the
smallest load of the tables (1.44 fF), over the ports of each group:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - SS
     - FF
   * - ``apb_prdata[31:0]``
     - ``pclk``
     - 323.4 to 355.6 ps
     - 172.0 to 185.0 ps
   * - ``apb_pready``
     - ``pclk``
     - 353.8 ps
     - 185.6 ps
   * - ``irq``
     - ``pclk``
     - 552.3 ps
     - 269.5 ps
   * - ``scan_out[6:0]``
     - ``clk_core``
     - 506.3 to 602.5 ps
     - 284.9 to 323.9 ps
   * - ``scan_out[7]``
     - ``pclk``
     - 368.0 ps
     - 194.2 ps

The worst FF figure of each group is 0.49 to 0.54 of the SS one, so each
model carries its own corner's delays. These outputs have slack to spare,
so leakage recovery moved their logic to RVT, and their clock-to-output
rose against clone-2 (``irq`` from 378.9 to 552.3 ps at SS). Hold at the
inputs is large because it includes the insertion delay (clone-2's models
gave, for example, 190.9 ps at SS and 135.0 ps at FF at ``cr_a_data``; the
clone-Y models were not read for it).

The sessions that wrote clone-Y's models reported a worst setup slack of
+3.4 ps at SS and a worst hold slack of +4.1 ps at FF inside the block.
On clone-2, an SS session set up the same way but with the functional
constraints, which drive every input with ``BUFx2_ASAP7_75t_R``, read
−8.1 ps where the models' session read +2.5 ps; the difference comes from
the slew of the clock edge at the ``clk_core`` pin. That comparison was not
repeated on clone-Y.

What the views leave out
------------------------

* Slew at the clock pins. The models assume an ideal edge at ``clk_core``
  and ``pclk``. Their setup and hold values are scalars and their output
  tables depend on load only, so the chip's clock and input slews do not
  change them. The clone-2 comparison above shows what a BUFx2 drive at the
  clock pin costs inside the block.
* Scan shift. ``scan_en`` is held at 0, so it has no arc, and shift timing
  at 10 ns is not in the models.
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

Checks made
-----------

On the clone-2 database both models were read back in OpenSTA, linked under
a wrapper module and timed from the clock pins to ``apb_prdata[0]``,
``apb_pready``, ``irq``, ``scan_out[0]`` and ``scan_out[7]`` at a 10 fF
load (SS 301.9, 326.4, 403.9, 576.6 and 273.6 ps, FF 161.5, 172.8, 207.0,
319.7 and 150.7 ps). ``report_lib_cell`` on either model crashed OpenSTA
after listing the cell's pins and arcs. The abstract was read back in
OpenROAD with the technology LEF, giving one BLOCK master of
297.00 x 74.25 µm with 242 signal pins, ``VDD``, ``VSS`` and 15 obstruction
shapes. Both timing sessions found 693 drivers without parasitics and none
partly without. Listed at SS, they are 631 clock tree dummy loads, 48 unused
macro outputs and the 14 unused inputs above, none of which drives a load.

Not checked: the models against flat timing of the netlist and SPEF at a
top, the written SDC files in a flat timing run, placement and routing of
the abstract in a chip, the connection of the chip grid to the M9 straps,
and the GDS, which is copied as the flow wrote it.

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
``scripts/check_lef.tcl`` reads ``pvm.lef`` in OpenROAD with the technology
LEF and checks the pins against the netlist's ports, the signal pins on M5
at the north and south edges and at their planned positions, the ``VDD`` and
``VSS`` straps on M9, and obstructions over the core on M1 to M7. The
planned positions come from the floorplan's plan, or from a file named by
``PLANNED_PINS`` with one line of pin, edge and x for each pin.

Models from ``write_timing_model`` alone failed the check on clone-Y's
views by up to 74.9 ps at SS (setup at the APB inputs) and 120.5 ps
(earliest arrival at the APB outputs). Their setup and hold values leave out
the block's derates, and each clock-to-output table holds the latest path.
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

On the views that ``make views`` wrote from clone-Y's database in this way,
the timing check passed at both corners. ``make views`` took 492 s with
four threads, and each corner of the check about 110 s. The largest
differences per port group, model less flat, were:

.. list-table::
   :header-rows: 1

   * - Ports
     - Compared
     - SS
     - FF
   * - ``cr_a_*``, ``cr_b_*``: setup, hold slack
     - 260
     - +6.6, +3.5 ps
     - +3.5, −2.5 ps
   * - APB inputs: setup, hold slack
     - 84
     - +2.8, +2.2 ps
     - +2.3, −1.7 ps
   * - APB outputs and ``irq``: latest (SS), earliest (FF) arrival
     - 70
     - −6.5 ps
     - −1.7 ps
   * - ``scan_in[6:0]``: setup, hold slack
     - 14
     - −1.6, +3.9 ps
     - +1.9, −1.2 ps
   * - ``scan_out[6:0]``: latest (SS), earliest (FF) arrival
     - 14
     - −7.6 ps
     - −1.3 ps
   * - ``scan_in[7]``: setup, hold slack
     - 2
     - +0.5, +2.0 ps
     - +1.5, −0.9 ps
   * - ``scan_out[7]``: latest (SS), earliest (FF) arrival
     - 2
     - −5.6 ps
     - −0.9 ps
   * - ``rst_core_n``, ``presetn``: setup, hold slack at either clock
     - 4
     - −1.9, +4.1 ps
     - +1.8, −1.2 ps
   * - ``presetn`` to the APB outputs: latest (SS), earliest (FF) arrival
     - 68
     - −7.2 ps
     - −2.8 ps

The ``scan_en`` input and the 14 unused inputs have no path in either
reading. At SS the models' outputs switch 5 to 8 ps before flat timing. The
models take an ideal edge at the clock pins, and the tolerance's estimate of
what the chip's clock driver adds is of that size, but no run has confirmed
the cause. The limits of the models are these:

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

On a copy of the FF model with the setup arc of ``cr_a_data[7]`` removed,
20 ps added to the rise clock-to-output of ``scan_out[3]`` and 10 ps taken
from the rise hold of ``apb_psel``, the check reported both edges of the
setup of ``cr_a_data[7]`` as missing in the model reading, +19.5 ps at
``scan_out[3]`` and +8.8 ps at ``apb_psel``. Before the edges were compared
apart, only the missing arc was reported, because the fall edge gave the
earliest arrival and the worst hold at those ports. The SS model that ``write_timing_model`` wrote failed the same check with
830 of its 890 compared edges out of tolerance, the largest being +74.9 ps
at the setup of ``apb_paddr[4]``.

The LEF check failed on the same views, so ``make views-check`` failed as a
whole. Every one of the 242 pins is away from the floorplan's current plan,
because clone-Y's database was placed before the plan existed. Against that
abstract's own pin positions it had passed, with 242 signal pins on M5 at
the north and south edges, 27 ``VDD`` and 28 ``VSS`` straps on M9 at a
10.8 µm pitch, and M1 to M7 obstructed over the core. On copies of the
abstract that were damaged on purpose it reported a missing pin, a pin on
M4, a moved pin, a missing strap and an unobstructed M3.

Not checked: the written SDC files in a flat run, access to the abstract's
pins, which the obstruction on M5 covers, placement and routing of the
abstract in a chip, and the GDS.
