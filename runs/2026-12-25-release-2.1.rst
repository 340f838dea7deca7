Release 2.1 build
=================

The build of release 2.1: commit afce55d, cloned fresh twice, once for each
block, each with an empty build folder (a new folder under ``/var/cache``
behind the ``build`` link), an empty home folder, and no variable from the
shell but ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and
``THREADS=8``. The two clones ran side by side from 07:14 UTC, each one
script, in order:

1. ``make signoff`` (``make signoff DESIGN=pvm_l8`` in the second clone),
   which builds the block to GDS, writes its views, runs ``signoff run
   signoff/DESIGN.toml --record`` and the project's own checks;
2. ``signoff run signoff/DESIGN.toml --release``.

``pvm``'s script ended at 09:06 UTC; ``pvm_l8``'s at 09:40 UTC.

How the commit was chosen
-------------------------

Release 2.0 (d1e7263) left ``pvm_l8``'s clock check failing on 40.0 ps of
skew at SS. The flavour trim stage (run record *Flavour trim of pvm_l8's
clock tree*) came in with 4015e78, and 0d67f87 names the stage among those
that hold a built tree; 0d67f87 is the last commit that changed the flow's
inputs. Builds in fresh clones at 8 threads, ``make gds`` and ``make
views``, wrote the views that afce55d commits:

* clone-V3, ``pvm_l8`` at 0d67f87: the clock check passed on its final
  database (292.4 ps and 33.5 ps at SS) and so did the view check, so
  afce55d removes the row ``clock-check-pvm_l8`` from ``signoff/pending``.
* clone-P3, ``pvm`` at 4ab176a (the same flow inputs): the synthesized and
  final netlists and the DEF equal release 1.0's byte for byte, and the six
  views differ from the committed ones in the stamp line only.

Results of pvm
--------------

``make signoff`` (4,469 s of flow to GDS, 224 s of views, 835 s of
sign-off):

* The synthesized and final netlists and the DEF equal those of release 1.0
  (and so of release 2.0) byte for byte. ``pvm``'s flow runs neither the
  balance nor the trim stage.
* ``signoff run signoff/pvm.toml --record``: SIGNOFF PASS, 29 passed; not
  applicable: frozen, antenna, levels, faults, record. Of its 87 figures, 86
  equal those of the release 2.0 build; the RTL simulation's run time
  differs (11.4 s against 16.3 s).
* Own checks: 11 passed and the clock check failed as released (302.7 ps
  and 50.7 ps at SS), so ``make signoff`` ended ``signoff pvm: 11 passed,
  1 failed``.

``signoff run signoff/pvm.toml --release``: SIGNOFF PASS, 30 passed,
``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not applicable:
frozen, antenna, levels, faults.

Results of pvm_l8
-----------------

``make signoff DESIGN=pvm_l8`` (5,859 s of flow to GDS, of which the
balance stage took 22.1 minutes and the trim stage 1.5, 276 s of views,
1,098 s of sign-off):

* The final netlist and DEF equal those of clone-V3 byte for byte. The
  balance stage's report equals the release 2.0 build's, its run time
  aside, and the trim stage's report equals clone-V3's and the trial's:
  19 flavour swaps, ``clk_core`` from 295.0 ps and 40.2 ps to 292.5 ps and
  33.4 ps at SS on the extracted wires, setup and hold unchanged.
* ``signoff run signoff/pvm_l8.toml --record``: SIGNOFF PASS, 29 passed; not
  applicable: frozen, antenna, levels, faults, record. Against the release
  2.0 build, 63 of its 87 figures are equal; those that moved are the
  clock's (skew 37.8 to 33.5 ps, mean arrival at SS 275.53 to 275.62 ps,
  port skew 19.3 to 16.8 ps), hold (+4.858 to +5.407 ps at FF, +29.9 to
  +30.1 ps at SS), the power figures (105.961 to 105.952 mW), shift setup
  (by 0.01 ps) and the RTL simulation's run time.
* Sign-off's figures: setup +4.702 ps at SS (+250.9 ps at TT, +384.2 ps at
  FF), hold +5.407 ps at FF in both modes, shift setup +5.64 ns at SS, IR
  drop 1.41% (``VSS``; 1.24% on ``VDD``, both at ``clkbal_0_7015829``),
  power 105.95 mW with 1.21 mW of leakage at TT, 66,485 synthesized and
  75,253 placed cells, cell area 10,535.1 µm², 61.7% utilization, port skew
  16.8 ps at SS, coverage 97.8% of lines and 96.7% of branches, 27 of 30
  mutants caught (20 of 20 in control).
* Own checks: all 12 passed, so ``make signoff DESIGN=pvm_l8`` ended
  ``signoff pvm_l8: 12 passed, 0 failed``:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     10,069 292.4 ps   33.5 ps 258.9 ps
  clk_core FF     10,069 183.0 ps   25.2 ps 157.8 ps
  pclk     SS     265    126.7 ps   8.8 ps  118.0 ps
  pclk     FF     265    78.7 ps    7.7 ps  71.1 ps
  ======== ====== ====== ========== ======= ===========

  The worst ``clk_core`` setup path at SS (+4.7 ps) launches at 292.3 ps
  (``u_corr.g_lane[5].u_lane.operand_b[13]``) and captures at 244.8 ps
  (``u_corr.g_lane[5].u_lane.partial_high[21]``), as in release 2.0. The
  Vt mix is LVT 9.10%, RVT 88.42% and SLVT 2.49% of 75,253 cells, and the
  standard cells leak 63.3 µW at TT. The hold census counts 2,213 hold
  buffers after repair and 2,245 in the final netlist. The scan shift
  flushed 8 chains and 10,320 flops. The view check read every port path
  within 6.0 ps of flat timing at SS (the latest arrival at
  ``scan_out[0]``) and 2.0 ps at FF, and the LEF check 242 pins at their
  planned positions. After the script, ``tests/views/faults.sh`` with
  ``DESIGN=pvm_l8`` on the build's views (4 threads) ended ``faults: PASS,
  every damaged view of pvm_l8 failed its check``: 3 damaged models and 5
  damaged abstracts failed, and the undamaged abstract passed.

``signoff run signoff/pvm_l8.toml --release``: SIGNOFF PASS, 30 passed,
``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not applicable:
frozen, antenna, levels, faults.

The worst setup path at SS and hold path at FF of ``pvm_l8``, taken from
sign-off's timing reports, are ``2026-12-25-release-2.1-l8-setup-ss.txt``
and ``2026-12-25-release-2.1-l8-hold-ff.txt``. The worst hold path runs, as
in release 2.0, from ``scan_in[5]`` to ``peak_window[1]`` (+5.4 ps), an
input whose budget refers to the tree's mean arrival. The final picture
(``pvm_l8_final.png``) is byte-equal to release 2.0's, since it draws
placement by unit and the trim moves no cell.

CI
--

``.ci/run`` from a fresh clone of afce55d with an empty home folder, beside
the release build, ended ``ci: 8 passed, 0 failed`` in 17.8 minutes (09:13
to 09:31 UTC).

Not run
-------

``make scan-en-timing`` was not run on either block; ``pvm``'s final
netlist equals release 1.0's, whose figures the README keeps.
