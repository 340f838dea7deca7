Release 2.3 build
=================

The build of release 2.3: commit defa594, cloned fresh twice, once for
each block, each with an empty build folder (a new folder under
``/var/cache`` behind the ``build`` link) and an empty home folder, with
``THREADS=8`` given to each make command and the session's own environment
otherwise (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` among
it; no ``DESIGN`` or ``THREADS``). The two clones ran side by side from
05:58 UTC, in order:

1. ``make gds`` and ``make views`` (``DESIGN=pvm_l8`` in the second clone)
   at defa594, the last commit that changes the flow's inputs;
2. the views that step 1 wrote were committed, ``pvm``'s in eb034b4 and
   ``pvm_l8``'s in d76c685 (which also empties ``signoff/pending``), and
   each clone was checked out at the commit that holds its views; neither
   commit changes a file that the flow reads, so the databases stand;
3. ``make signoff``, which finds the GDS up to date, writes the block's
   views again, runs ``signoff run signoff/DESIGN.toml --record`` and the
   project's own checks;
4. ``signoff run signoff/DESIGN.toml --release``;
5. ``make scan-en-timing``.

Before step 2, ``make signoff`` at defa594 would have compared the
release 2.2 views with the new ones, which ``rebuilt`` fails for every
view whose stamp names another commit.

Results of pvm
--------------

``make gds`` took 5,037 s, of which the trim stage took 4.1 minutes, and
``make views`` 350 s; in ``make signoff`` the views took 324 s and
``signoff run --record`` 1,078 s.

* Every stage up to routing wrote what the release 2.2 build wrote: the
  synthesized netlist and ``route.odb`` are byte for byte equal to that
  build's, and so are the reports of each stage. The trim, ECO and leakage
  reports and the final netlist and DEF equal those of the trial in run
  record *Flavour trim of pvm's clock tree*.
* The LEF abstract written by ``make views`` differs from release 2.2's in
  the stamp line only; eb034b4 commits all six views.
* ``signoff run signoff/pvm.toml --record`` at eb034b4: SIGNOFF PASS, 28
  passed; not applicable: lock (no lock folder beside a clone under
  ``/var/cache``), frozen, antenna, levels, faults, record.
* Sign-off's figures: setup +4.721 ps at SS (+258.0 ps at TT, +389.6 ps at
  FF), hold +5.519 ps at FF in both modes (+22.7 ps at SS), shift setup
  +5.61 ns at SS, IR drop 0.90% (``VSS``, 6.29 mV; 0.83% on ``VDD``),
  power 94.37 mW with 1.08 mW of leakage at TT, 58,687 synthesized and
  66,077 placed cells, cell area 9,450.3 µm², 61.8% utilization, port skew
  14.6 ps at SS in the functional mode (16.5 ps in shift), coverage 97.8%
  of lines and 96.7% of branches, 27 of 30 mutants caught (20 of 20 in
  control), final netlist equal to the synthesized netlist on 9,649 of
  9,649 registers, and to the RTL with 697 of 30,218 compare points on
  random cycles.
* Own checks: all 12 passed, so ``make signoff`` ended ``signoff pvm: 12
  passed, 0 failed``:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     9,396  295.8 ps   32.6 ps 263.2 ps
  clk_core FF     9,396  193.6 ps   34.3 ps 159.3 ps
  pclk     SS     265    130.0 ps   15.3 ps 114.7 ps
  pclk     FF     265    81.9 ps    13.2 ps 68.7 ps
  ======== ====== ====== ========== ======= ===========

  The worst ``clk_core`` setup path at SS (+4.7 ps) launches at 297.6 ps
  (``acc_rd_lag[5]``) and captures at 247.7 ps
  (``u_corr.read_lane[1]``). The Vt mix is LVT 7.97%, RVT 89.82% and SLVT
  2.22% of 66,077 cells; the leakage stage swapped 16,956 cells, and the
  standard cells leak 60.7 µW at TT. The hold census counts 1,875 hold
  buffers after repair and 1,982 in the final netlist, as in release 2.2,
  since the ECO repaired nothing. The scan shift flushed 8 chains and
  9,649 flops. The view check read every port path within 10 ps of flat
  timing at SS and 6 ps at FF (65 s and 68 s at 8 threads), with the same
  largest difference in each port group as release 2.2, and the LEF check
  242 pins at their planned positions.

``signoff run signoff/pvm.toml --release`` at eb034b4 (941 s): SIGNOFF
PASS, 29 passed, ``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not
applicable: lock, frozen, antenna, levels, faults.

``make scan-en-timing`` on the final database: setup +5,613.0 ps at SS
(to ``u_regs.u_apb.captured_window[2]``) and hold +40.5 ps at FF (to
``u_stats.step[6]``), at the ``SE`` pins.

Then ``tests/views/faults.sh`` on the views (4 threads) ended ``faults:
PASS, every damaged view of pvm failed its check``: the three damaged
models and five damaged abstracts failed their checks (the models as
``write_timing_model`` wrote them with 802 and 835 of 890 edges out of
tolerance), and the undamaged abstract passed. The clone then moved to
d76c685, which adds ``pvm_l8``'s views and empties ``signoff/pending``,
and ``signoff run signoff/pvm.toml --release`` ran again (1,062 s):
SIGNOFF PASS, 29 passed, ``rebuilt`` 6 of 6 and ``record`` 16 of 16 among
them.

Results of pvm_l8
-----------------

``make gds DESIGN=pvm_l8`` took 7,285 s, of which the balance stage took
28.8 minutes and the trim stage 1.4, and ``make views`` 310 s; in ``make
signoff`` the views took 296 s and ``signoff run --record`` 1,202 s.

* The final netlist and DEF are byte for byte equal to the release 2.2
  build's, and the reports of the balance, ECO and leakage stages equal
  that build's line for line (run times aside). The trim stage's report
  holds one more line, its insertion target (296 ps), which the tree never
  passed: 30 swaps, 40.0 ps to 31.4 ps of skew at SS, as in release 2.2.
* The six views written by ``make views`` differ from release 2.2's in the
  stamp line only; d76c685 commits them.
* ``signoff run signoff/pvm_l8.toml --record`` at d76c685: SIGNOFF PASS,
  28 passed; not applicable: lock, frozen, antenna, levels, faults,
  record. Every figure in its report equals the release 2.2 build's but
  the RTL simulation time (19.8 s against 17.8 s): setup +4.730 ps at SS,
  hold +8.065 ps at FF, IR drop 1.29%, 106.45 mW, 65,689 synthesized and
  74,464 placed cells, 806 of 32,384 RTL compare points on random cycles.
* Own checks: all 12 passed, so ``make signoff DESIGN=pvm_l8`` ended
  ``signoff pvm_l8: 12 passed, 0 failed``. The clock check read what it
  read in release 2.2 (``clk_core`` 290.5 ps and 31.4 ps at SS, 183.7 ps
  and 23.2 ps at FF; worst setup path +4.7 ps, launch 288.5 ps, capture
  245.0 ps), and so did the hold census (2,209 and 2,237) and the view
  check's largest differences (70 s at each corner, at 8 threads).

``signoff run signoff/pvm_l8.toml --release`` at d76c685 (1,143 s):
SIGNOFF PASS, 29 passed, ``rebuilt`` 6 of 6 and ``record`` 16 of 16 among
them; not applicable: lock, frozen, antenna, levels, faults.

``make scan-en-timing DESIGN=pvm_l8`` on the final database: setup
+5,699.9 ps at SS (to ``u_stokes_a.group_low[1][16]``) and hold +22.3 ps
at FF (to ``u_corr.issue_shift[0]``), as in release 2.2.

Then ``DESIGN=pvm_l8 tests/views/faults.sh`` on the views (4 threads)
ended ``faults: PASS, every damaged view of pvm_l8 failed its check``, the
models as ``write_timing_model`` wrote them with 793 and 826 compared edges
out of tolerance, as in release 2.2.

After the documents landed
--------------------------

Both clones were moved to 3d058a4, which changes only documents and run
records, and ``signoff run signoff/DESIGN.toml --release`` ran again on
their builds: SIGNOFF PASS for ``pvm`` (29 passed, 1,041 s) and for
``pvm_l8`` (29 passed, 1,130 s), ``rebuilt`` 6 of 6 and ``record`` 16 of 16
in each.

CI
--

``.ci/run`` from a fresh clone of d76c685 with an empty home folder,
beside the release build, ended ``ci: 8 passed, 0 failed`` in 18.5 minutes
(08:38 to 08:57 UTC).

Worst paths and pictures
------------------------

The worst setup path at SS and hold path at FF of ``pvm``, taken from
sign-off's timing reports of ``signoff run --record``, are
``2026-12-26-release-2.3-pvm-setup-ss.txt`` and
``2026-12-26-release-2.3-pvm-hold-ff.txt``; those of ``pvm_l8`` are the
release 2.2 build's (``2026-12-25-release-2.2-l8-setup-ss.txt`` and
``2026-12-25-release-2.2-l8-hold-ff.txt``), whose timing reports this
build repeated. ``make image`` drew the final database of
``pvm`` byte for byte as the release 2.2 build's ``pvm_final.png``, since
the trim moves no cell, so neither picture in ``runs/`` changed.
