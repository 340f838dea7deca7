Release 2.2 build
=================

The build of release 2.2: commit 67090b9, cloned fresh twice, once for
each block, each with an empty build folder (a new folder under
``/var/cache`` behind the ``build`` link) and an empty home folder, with
``THREADS=8`` given to each make command and the session's own environment
otherwise (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` among
it; no ``DESIGN`` or ``THREADS``). The two clones ran side by side from 23:34
UTC, each one script, in order:

1. ``make gds`` and ``make views`` (``DESIGN=pvm_l8`` in the second clone);
2. ``make signoff``, which finds the GDS up to date, writes the block's
   views again, runs ``signoff run signoff/DESIGN.toml --record`` and the
   project's own checks;
3. ``signoff run signoff/DESIGN.toml --release``;
4. ``make scan-en-timing``.

How the commit was chosen
-------------------------

The core reset repair (fafa598) changes the netlist of both blocks, so both
were laid out anew. The first layout failed sign-off's equivalence on both
blocks, and 2a9dd39 repairs the scan reorder that caused it (run record
*Core reset against the crossings*). 2a9dd39 is the last commit that
changed the flow's inputs. Clones of the fafa598 builds, moved to 2a9dd39
and rebuilt from the clock tree stage on at 8 threads, wrote the views that
2f0ac74 (``pvm``) and 67090b9 (``pvm_l8``) commit; 67090b9 also carries the
figures of ``pvm``'s clock-check row in ``signoff/pending``. Those clones
were lost with their machine before ``pvm_l8``'s sign-off had ended, so the
release build starts again from a fresh clone of 67090b9.

Results of pvm
--------------

``make gds`` took 3,991 s and ``make views`` 276 s; in ``make signoff``
the views took 336 s and ``signoff run --record`` 1,174 s.

* The six views written by ``make views`` equal the committed ones in
  ``views/`` byte for byte, and the 14 figures of ``pvm`` that
  ``signoff run --record`` wrote to ``runs/signoff.csv`` equal those of the
  rebuilt clone, so the fresh build repeats the rebuild of 2a9dd39. One
  figure that the file does not hold differs: sign-off's comparison with
  the RTL left 697 of 30,218 compare points to random cycles here (in all
  three sign-off runs of this build), against 165 read from the rebuilt
  clone's run, whose report was lost with that clone.
* ``signoff run signoff/pvm.toml --record``: SIGNOFF PASS, 28 passed; not
  applicable: lock (no lock folder beside a clone under ``/var/cache``),
  frozen, antenna, levels, faults, record.
* Sign-off's figures: setup +4.772 ps at SS (+257.1 ps at TT, +387.8 ps at
  FF), hold +4.434 ps at FF in both modes (+30.8 ps at SS), shift setup
  +5.61 ns at SS, IR drop 0.92% (``VSS``, 6.46 mV; 0.84% on ``VDD``), power
  94.56 mW with 1.07 mW of leakage at TT, 58,687 synthesized and 66,077
  placed cells, cell area 9,450.3 µm², 61.8% utilization, port skew
  27.1 ps at SS in the functional mode (34.0 ps in shift, against 500 ps),
  coverage 97.8% of lines and 96.7% of branches, 27 of 30 mutants caught
  (20 of 20 in control), final netlist equal to the synthesized netlist on
  9,649 of 9,649 registers, and to the RTL with 697 of 30,218 compare
  points on random cycles.
* Own checks: 11 passed and the clock check failed, so ``make signoff``
  ended ``signoff pvm: 11 passed, 1 failed``:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     9,396  310.6 ps   55.7 ps 255.0 ps
  clk_core FF     9,396  198.5 ps   42.6 ps 155.9 ps
  pclk     SS     265    130.0 ps   15.3 ps 114.7 ps
  pclk     FF     265    81.9 ps    13.2 ps 68.7 ps
  ======== ====== ====== ========== ======= ===========

  The worst ``clk_core`` setup path at SS (+4.8 ps) launches at 303.6 ps
  (``u_corr.g_lane[1].u_lane.operand_a[9]``) and captures at 242.7 ps
  (``u_corr.g_lane[1].u_lane.partial_middle[20]``). The Vt mix is LVT
  8.90%, RVT 89.19% and SLVT 1.92% of 66,077 cells, and the standard cells
  leak 50.8 µW at TT. The hold census counts 1,875 hold buffers after
  repair and 1,982 in the final netlist. The scan shift flushed 8 chains
  and 9,649 flops. The view check read every port path within 10 ps of
  flat timing at SS and 6 ps at FF (78 s and 72 s at 8 threads), and the
  LEF check 242 pins at their planned positions.

``signoff run signoff/pvm.toml --release`` (1,066 s): SIGNOFF PASS, 29
passed, ``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not
applicable: lock, frozen, antenna, levels, faults.

``make scan-en-timing`` on the final database: setup +5,617.1 ps at SS
(to ``u_regs.u_apb.captured_window[2]``) and hold +42.7 ps at FF (to
``u_stats.step[6]``), at the ``SE`` pins, with ``scan_en`` timed at
10 ns and 30% of the period outside.

Results of pvm_l8
-----------------

``make gds DESIGN=pvm_l8`` took 6,571 s, of which the balance stage took
28.5 minutes and the trim stage 2.6, and ``make views`` 382 s; in ``make
signoff`` the views took 328 s and ``signoff run --record`` 1,145 s.

* The six views written by ``make views`` equal the committed ones in
  ``views/pvm_l8/`` byte for byte. The balance stage ended at 40.0 ps of
  ``clk_core`` skew at SS on its estimated wires, and the trim stage kept
  30 flavour swaps and took it to 31.4 ps on the extracted wires.
* ``signoff run signoff/pvm_l8.toml --record``: SIGNOFF PASS, 28 passed;
  not applicable: lock, frozen, antenna, levels, faults, record.
* Sign-off's figures: setup +4.730 ps at SS (+256.2 ps at TT, +382.8 ps at
  FF), hold +8.065 ps at FF in both modes (+30.8 ps at SS), shift setup
  +5.60 ns at SS, IR drop 1.29% (``VSS``, 9.00 mV at
  ``clkbal_0_14015820``; 1.15% on ``VDD``, at ``clock_macro_3``), power
  106.45 mW with 1.21 mW of leakage at TT, 65,689 synthesized and 74,464
  placed cells, cell area 10,459.0 µm², 61.4% utilization, port skew
  11.4 ps at SS in the functional mode (19.6 ps in shift), coverage 97.8%
  of lines and 96.7% of branches, 27 of 30 mutants caught (20 of 20 in
  control), final netlist equal to the synthesized netlist on 10,320 of
  10,320 registers, and to the RTL with 806 of 32,384 compare points on
  random cycles.
* Own checks: all 12 passed, so ``make signoff DESIGN=pvm_l8`` ended
  ``signoff pvm_l8: 12 passed, 0 failed``:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     10,069 290.5 ps   31.4 ps 259.1 ps
  clk_core FF     10,069 183.7 ps   23.2 ps 160.5 ps
  pclk     SS     265    126.4 ps   6.2 ps  120.2 ps
  pclk     FF     265    78.4 ps    6.6 ps  71.8 ps
  ======== ====== ====== ========== ======= ===========

  The worst ``clk_core`` setup path at SS (+4.7 ps) launches at 288.5 ps
  (``u_corr.g_lane[0].u_lane.operand_a[5]``) and captures at 245.0 ps
  (``u_corr.g_lane[0].u_lane.partial_high[21]``). The Vt mix is LVT
  9.26%, RVT 88.28% and SLVT 2.46% of 74,464 cells; the leakage stage
  swapped 19,094 cells, and the standard cells leak 64.1 µW at TT. The
  hold census counts 2,209 hold buffers after repair and 2,237 in the final
  netlist. The scan shift flushed 8 chains and 10,320 flops. The view
  check read every port path within 6.0 ps of flat timing at SS (the
  latest arrival at ``scan_out[1]``) and 2.0 ps at FF (80 s and 84 s at 8
  threads), and the LEF check 242 pins at their planned positions.

``signoff run signoff/pvm_l8.toml --release`` (1,211 s): SIGNOFF PASS,
29 passed, ``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not
applicable: lock, frozen, antenna, levels, faults.

``make scan-en-timing DESIGN=pvm_l8`` on the final database: setup
+5,699.9 ps at SS (to ``u_stokes_a.group_low[1][16]``) and hold +22.3 ps
at FF (to ``u_corr.issue_shift[0]``), at the ``SE`` pins.

After the scripts, ``tests/views/faults.sh`` on each build's views (4
threads) ended ``faults: PASS, every damaged view of pvm failed its
check`` and the same for ``pvm_l8``: the three damaged models and five
damaged abstracts failed their checks in each block (the models as
``write_timing_model`` wrote them with 802 and 835 of 890 edges out of
tolerance in ``pvm``, 793 and 826 in ``pvm_l8``), and the undamaged
abstracts passed.

Worst paths and pictures
------------------------

The worst setup path at SS and hold path at FF of each block, taken from
sign-off's timing reports of ``signoff run --record``, are
``2026-12-25-release-2.2-pvm-setup-ss.txt``,
``2026-12-25-release-2.2-pvm-hold-ff.txt``,
``2026-12-25-release-2.2-l8-setup-ss.txt`` and
``2026-12-25-release-2.2-l8-hold-ff.txt``. ``pvm_final.png`` and
``pvm_l8_final.png`` are the final databases of this build drawn by ``make
image``.

After the documents landed
--------------------------

Both clones were moved to 643fcac, which changes only documents and run
records, and ``signoff run signoff/DESIGN.toml --release`` ran again on
their builds: SIGNOFF PASS for ``pvm`` (29 passed, 1,075 s) and for
``pvm_l8`` (29 passed, 1,180 s), ``rebuilt`` 6 of 6 and ``record`` 16 of 16
in each.

CI
--

``.ci/run`` from a fresh clone of 67090b9 with an empty home folder,
beside the release build, ended ``ci: 8 passed, 0 failed`` in 18.7 minutes
(01:42 to 02:01 UTC).
