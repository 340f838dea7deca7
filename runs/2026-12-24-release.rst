Release 1.0 build
=================

The build of release 1.0: commit 4f552a7, cloned fresh, with an empty build
folder (a new folder under ``/var/cache`` behind the ``build`` link), an
empty home folder, no variable from the shell but ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE``, ``TMPDIR`` and ``THREADS=8``. One script ran, in order:

1. ``make signoff``, from 10:45:11 UTC;
2. ``make views``, from 12:34:55 UTC;
3. ``signoff run signoff/pvm.toml --release --out build/signoff/release``,
   from 12:39:17 to 12:49:43 UTC.

``make scan-en-timing`` ran on the final database afterwards, at 4 threads.

Why 4f552a7
-----------

A rebuild of a53bd4c (clone-R, fresh clone, same set-up) ended its
``make signoff`` with SIGNOFF PASS and 29 checks passed, ``rebuilt`` 6 of 6
among them. Its following ``make views`` wrote ``pvm_func.sdc`` and
``pvm_shift.sdc`` again, and its ``--release`` run then failed ``rebuilt``
on both: ``write_sdc`` gives the derates on the macros' library cells in the
order of a hash table, and the second session gave another order than the
first. Four more sessions of ``views-sdc-func`` on clone-R's database all
wrote a third order, and differed from clone-R's file in nothing else. a170520 makes ``scripts/stamp_views.py`` sort each run of such lines
by cell. Derates on different cells don't override each other, so the
order carries no meaning. With that script, the three orders seen (clone-H's, clone-R's and the
third) gave the same stamped file byte for byte. 4f552a7 commits the views again, stamped
a170520, with the bodies of clone-H's views. ``signoff run --only rebuilt``
in clone-R's checkout, updated to 4f552a7, passed 6 of 6. The flow's
inputs are otherwise those of 7ecda0f (clone-H).

Results
-------

``make signoff`` (5,165 s of flow to GDS, 271 s of views, 853 s of sign-off):

* ``signoff run signoff/pvm.toml --record``: SIGNOFF PASS, 29 passed; not
  applicable: frozen, antenna, levels, faults, record. ``runs/signoff.csv``
  was written again with the same content as the committed file.
* Own checks: scan shift (8 chains, 9,649 flops), four-state check,
  floorplan and pins, Vt mix (LVT 8.42%, RVT 88.23%, SLVT 3.35% of 66,679
  cells), per-Vt leakage, both hold censuses (2,037 after repair, 2,070
  final) and the view check passed. The view check read every port path
  within 10 ps of flat timing at SS and within 6 ps at FF (55 s and 52 s),
  and the LEF check passed. The clock check failed on the plan's figures:

  ======== ====== ====== ========== ======= ===========
  clock    corner sinks  insertion  skew    min arrival
  ======== ====== ====== ========== ======= ===========
  clk_core SS     9,396  302.7 ps   50.7 ps 252.1 ps
  clk_core FF     9,396  189.3 ps   33.5 ps 155.7 ps
  pclk     SS     265    135.3 ps   13.1 ps 122.2 ps
  pclk     FF     265    84.3 ps    11.9 ps 72.4 ps
  ======== ====== ====== ========== ======= ===========

  ``make signoff`` ended ``signoff: 11 passed, 1 failed`` and exit 2.

``make views`` wrote every view again, and the stamped ones as commit
a170520.

``signoff run signoff/pvm.toml --release``: SIGNOFF PASS, 30 passed,
``rebuilt`` 6 of 6 and ``record`` 16 of 16 among them; not applicable:
frozen, antenna, levels, faults. Nothing was reported open.

Figures of sign-off: setup +4.718 ps at SS (+239.7 ps at TT, +363.3 ps at
FF), hold +9.571 ps at FF, shift setup +5.42 ns at SS, IR drop 0.90%
(``VSS``; 0.83% on ``VDD``), power 93.94 mW with 1.08 mW of leakage at TT,
57,847 synthesized cells, cell area 9,448.9 µm², 61.8% utilization, port
skew 13.2 ps at SS, coverage 97.9% of lines and 96.7% of branches, 27 of
30 mutants caught. ``make scan-en-timing``: setup +5,800.9 ps at SS, hold
+26.1 ps at FF.

Against clone-H
---------------

Of the 87 figures in sign-off's ``report.json``, 86 equal clone-H's; the
one that differs is the RTL simulation's run time (9.8 s against 9.6 s).
The figures that the project's documents take from the run's logs and
views (clock check, Vt mix and leakage, hold census, scan shift,
``scan_en`` timing, view check differences, Liberty clock-tree and
clock-to-output figures, strap currents) equal clone-H's, but for the view
check's run time. The final picture, drawn by ``flow/image.tcl`` and
``flow/image.py`` from the final database at 1,600 pixels, equals
``pvm_final.png`` byte for byte, and the worst setup (SS) and hold (FF)
paths equal clone-H's excerpts; they are committed as
``2026-12-24-release-setup-ss.txt`` and ``2026-12-24-release-hold-ff.txt``.

After the documents were committed (35772f2)
--------------------------------------------

In the release checkout, updated to 35772f2, whose flow inputs are those
of a170520:

* ``signoff run signoff/pvm.toml --only rebuilt,record`` stopped ``record``
  with an error, since ``rebuilt`` alone gives no figure.
* With ``--only design,bench,size,slack,power,exceptions,constrained,goals,record``,
  ``record`` passed 11 of 11. ``goals`` failed, on ``die_area_um2``, which
  none of those checks measures.
* With ``--only design,bench,size,placement,routing,slack,power,exceptions,constrained,record``,
  every check passed, ``record`` 15 of 15, SIGNOFF PARTIAL. The full
  ``--release`` run above had passed ``record`` 16 of 16.

``.ci/run`` from a fresh clone of 35772f2 with an empty home folder ended
``ci: 5 passed, 0 failed``, exit 0.

View checks on damaged views
----------------------------

``tests/views/faults.sh`` (new, with ``tests/views/damage.py``) ran on the
release build's views at 4 threads, with the scripts as committed together
with this section:

.. list-table::
   :header-rows: 1

   * - Damage
     - Check's result
   * - FF model: setup arc of ``cr_a_data[7]`` removed, rise clock-to-output
       of ``scan_out[3]`` +20 ps, rise hold of ``apb_psel`` −10 ps
     - FAIL, 4 port paths: both edges of the setup of ``cr_a_data[7]``
       missing, +18.2 ps at ``scan_out[3]``, +8.5 ps at ``apb_psel``
   * - SS model as ``write_timing_model`` wrote it
     - FAIL, 813 of 890 edges, the largest +71.2 ps (setup of
       ``apb_paddr[3]``)
   * - FF model as ``write_timing_model`` wrote it
     - FAIL, 828 of 890 edges, the largest +68.6 ps (earliest arrival at
       ``irq``)
   * - abstract undamaged
     - PASS
   * - abstract without ``apb_psel``
     - FAIL, 2 checks (ports, planned positions)
   * - ``cr_a_data[3]`` on M4
     - FAIL, 1 check
   * - ``irq`` moved east by 0.432 µm
     - FAIL, 1 check (at 112.188, planned 111.756)
   * - east-most ``VDD`` strap removed
     - FAIL, 1 check (last strap at 274.28, one more fits at 285.08)
   * - no obstruction on M3
     - FAIL, 1 check

With ``scripts/check_lef.tcl`` of 4f552a7 (a worktree of that commit with
the two test scripts copied in), ``faults.sh`` failed: the abstract without
its east-most ``VDD`` strap passed the LEF check, which held only the pitch
between straps. The check now holds each net's first strap to the grid's
offset and its last to the core's east edge. On hand-made copies it failed
on the west-most ``VDD`` strap removed (first strap at 15.08, the grid's at
2.28 or 4.28) and on a ``VSS`` strap removed at 142.68 (a step of 21.6),
and passed the undamaged abstract.
