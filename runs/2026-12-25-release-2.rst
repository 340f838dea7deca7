Release 2.0 build
=================

The build of release 2.0: commit d1e7263, cloned fresh twice, once for each
block, each with an empty build folder (a new folder under ``/var/cache``
behind the ``build`` link), an empty home folder, and no variable from the
shell but ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and
``THREADS=8``. The two clones ran side by side from 01:11 UTC, each one
script, in order:

1. ``make signoff`` (``make signoff DESIGN=pvm_l8`` in the second clone),
   which builds the block to GDS, writes its views, runs ``signoff run
   signoff/DESIGN.toml --record`` and the project's own checks;
2. ``signoff run signoff/DESIGN.toml --release``.

``pvm``'s script ended at 03:38 UTC; ``pvm_l8``'s at 04:13 UTC.

How the commit was chosen
-------------------------

The flow's inputs are those of 6bbc509. Builds of 6bbc509 in fresh clones
(clone-XP for ``pvm``, clone-XL for ``pvm_l8``, 8 threads, ``make gds`` and
``make views``) wrote the views that d1e7263 commits. In clone-XP the final
netlist and DEF of ``pvm`` equal release 1.0's byte for byte, and its six
views differ from the committed ones in the stamp line only. Clone-XL's
final database read 40.0 ps of ``clk_core`` skew at SS in the clock check,
which is the row ``clock-check-pvm_l8`` in ``signoff/pending``. A first
release commit, abb32c3, gave that row the key ``pvm_l8:clock-check``, and
CI's function step of ``pvm_l8`` stopped with SIGNOFF ERROR, since a key of
the form NAME:CHECK must name a sign-off check. Its release builds were
stopped at the clock tree stage, and d1e7263 gives the row a key of the
project's own.

Results of pvm
--------------

``make signoff`` (6,028 s of flow to GDS, 298 s of views, 1,053 s of
sign-off):

* The synthesized and final netlists and the DEF equal those of the release
  1.0 build byte for byte, and so does the final picture
  (``pvm_final.png``). The ECO stage's report equals release 1.0's, its
  route retry after a pin-access failure included, now run by the shared
  procedure.
* ``signoff run signoff/pvm.toml --record``: SIGNOFF PASS, 29 passed; not
  applicable: frozen, antenna, levels, faults, record. Of its 87 figures, 86
  equal those of the rebuild of c39db18 (clone-P, itself equal to release
  1.0); the RTL simulation's run time differs (16.3 s against 15.4 s).
* Own checks: 11 passed and the clock check failed as released (302.7 ps
  and 50.7 ps at SS), so ``make signoff`` ended ``signoff pvm: 11 passed,
  1 failed``. The view check passed at both corners.

``signoff run signoff/pvm.toml --release``: SIGNOFF PASS, 30 passed,
``rebuilt`` 6 of 6 and ``record`` among them; not applicable: frozen,
antenna, levels, faults.

Results of pvm_l8
-----------------

``make signoff DESIGN=pvm_l8`` (7,696 s of flow to GDS, of which the balance
stage took 30 minutes, 336 s of views, 1,255 s of sign-off):

* The final netlist and DEF equal those of the build of 6bbc509 in clone-XL
  byte for byte, and so does the balance stage's report, its run time
  aside. The figures below were read on the release build; where clone-XL's
  checks gave the same figure first, the documents were written from those.
* ``signoff run signoff/pvm_l8.toml --record``: SIGNOFF PASS, 29 passed; not
  applicable: frozen, antenna, levels, faults, record. Of its 87 figures,
  86 equal clone-XL's (run at 3 jobs); the RTL simulation's run time
  differs. ``runs/signoff.csv`` was written again with these figures.
* Sign-off's figures: setup +4.702 ps at SS (+250.9 ps at TT, +384.2 ps at
  FF), hold +4.858 ps at FF in both modes, shift setup +5.64 ns at SS, IR
  drop 1.41% (``VSS``; 1.24% on ``VDD``), power 105.96 mW with 1.21 mW of
  leakage at TT, 66,485 synthesized and 75,253 placed cells, cell area
  10,535.1 µm², 61.7% utilization, port skew 19.3 ps at SS, coverage 97.8%
  of lines and 96.7% of branches, 27 of 30 mutants caught (20 of 20 in
  control).
* Own checks: 11 passed and the clock check failed on the skew,
  so ``make signoff DESIGN=pvm_l8`` ended ``signoff pvm_l8: 11 passed, 1
  failed``:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     10,069 294.9 ps   40.0 ps 254.9 ps
  clk_core FF     10,069 184.1 ps   27.4 ps 156.6 ps
  pclk     SS     265    126.7 ps   8.8 ps  118.0 ps
  pclk     FF     265    78.7 ps    7.7 ps  71.1 ps
  ======== ====== ====== ========== ======= ===========

  The worst ``clk_core`` setup path at SS (+4.7 ps) launches at 292.3 ps
  (``u_corr.g_lane[5].u_lane.operand_b[13]``) and captures at 244.8 ps
  (``u_corr.g_lane[5].u_lane.partial_high[21]``). The Vt mix is LVT 9.11%,
  RVT 88.39% and SLVT 2.50% of 75,253 cells; the leakage stage moved 19,183
  cells to another flavour, and the standard cells leak 63.3 µW at TT. The
  hold census counts 2,213 hold buffers after repair and 2,245 in the final
  netlist. The scan shift flushed 8 chains and 10,320 flops. The view check
  read every port path within 6.0 ps of flat timing at SS and 2.0 ps at FF.

``signoff run signoff/pvm_l8.toml --release``: SIGNOFF PASS, 30 passed,
``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not applicable:
frozen, antenna, levels, faults.

The worst setup path at SS and hold path at FF of ``pvm_l8``, taken from
sign-off's timing reports, are ``2026-12-25-release-l8-setup-ss.txt`` and
``2026-12-25-release-l8-hold-ff.txt``. The worst hold path runs from
``scan_in[5]`` to ``peak_window[1]`` (+4.9 ps): an input whose budget refers
to the earliest register clock, as the run record of the balance stage
describes.

CI
--

``.ci/run`` from a fresh clone of d1e7263 with an empty home folder, beside
the release build, ended ``ci: 8 passed, 0 failed`` in 20.7 minutes. On
abb32c3 it had failed the function step of ``pvm_l8`` (see above).

Not run
-------

``make scan-en-timing`` was not run on either block; ``pvm``'s final
netlist equals release 1.0's, whose figures the README keeps.

