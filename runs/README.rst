Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in mode ``func``, with scan flip-flops, clock gates, 5%
OCV, uncertainty and ideal clocks, measured by ``flow/report.tcl`` after
detailed placement. Cells exclude taps. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
     - Utilization
   * - place-8lanes
     - 5c8b6ad
     - detailed placement
     - 70,402
     - −27.4
     - −3,721
     - not run
     - not routed
     - not routed
     - 9,726
     - 59.5%
   * - place-6lanes
     - c01215d
     - detailed placement
     - 61,495
     - −9.0
     - −252
     - not run
     - not routed
     - not routed
     - 8,689
     - 58.7%
   * - place-stokes
     - ec57be3
     - detailed placement
     - 61,497
     - +0.5
     - 0
     - not run
     - not routed
     - not routed
     - 8,815
     - 59.3%
   * - cts-first
     - ec57be3, on place-6lanes
     - clock tree, repair
     - 72,044
     - −21.1
     - −813
     - −3.7 ps at FF
     - not routed
     - not routed
     - 9,663
     - 63.3%

   * - tree-balanced
     - ad35486, on place-stokes
     - clock tree with leaf balancing, repair
     - 71,136
     - −4.5
     - −8.1
     - met at SS and FF (+19.7, +6.3 ps)
     - not routed
     - not routed
     - 9,850
     - 64.2%
   * - scout
     - 1659f97, on place-stokes
     - ECO, final, GDS
     - 71,595
     - −18.7
     - −35.4
     - met (flow)
     - none
     - 0
     - 9,890
     - 64.3%
   * - clone-1
     - ad35486 to 5eb9159
     - ECO, final, GDS, sign-off
     - 71,152
     - −6.5
     - −6.5
     - met (flow)
     - none
     - 0
     - 9,811
     - 63.5%
   * - clone-2
     - 26523d3 to 24e4e85
     - ECO, final, GDS, sign-off
     - 71,153
     - −8.1
     - −8.1
     - +5.0 ps at FF (sign-off)
     - none
     - 0
     - 9,812
     - 63.5%
   * - clone-3
     - c2df2f7 to 1f21bc2
     - ECO, final, GDS, sign-off
     - 72,571
     - +3.7
     - 0
     - +2.2 ps at FF (sign-off)
     - none
     - 0
     - 10,032
     - 64.5%
   * - clone-4
     - 3a3fe7d, e5fcfa8 (reverted by 8cf5582)
     - leakage, final, GDS, sign-off
     - 71,858
     - +0.7
     - 0
     - +1.5 ps (sign-off)
     - none
     - 0
     - 9,905
     - 63.9%
   * - clone-Y
     - 3bb7467 on clone-3's stages
     - leakage, final, GDS, sign-off
     - 72,571
     - +3.4
     - 0
     - +4.1 ps (sign-off)
     - none
     - 0
     - 10,032
     - 64.5%
   * - clone-A
     - 7d184ec
     - stopped in detailed routing
     - 72,798
     - −33.8 (global route)
     - −103.7
     - not reached
     - none
     - not reached
     - not reached
     - not reached
   * - clone-B
     - ce66125
     - ECO (GRT-0116)
     - 68,895
     - −18.6
     - −20.0
     - not reached
     - none
     - not reached
     - not reached
     - not reached
   * - clone-C
     - e64756c
     - ECO (DRT-1231)
     - 66,678 (global route)
     - −0.2
     - not recorded
     - not reached
     - none
     - not reached
     - not reached
     - not reached
   * - clone-D
     - 93d1538 (ECO stage of 76828d9)
     - sign-off (FAIL on setup)
     - 66,679
     - −0.9
     - −10.3
     - +9.0
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - clone-E
     - 93d1538 and a patch, from clone-D's placement
     - detailed route
     - not recorded
     - −2.4
     - −3.7
     - not reached
     - none
     - not run
     - not recorded
     - not recorded
   * - clone-G
     - 62349ec
     - sign-off (FAIL on setup)
     - 66,679
     - −1.0
     - −14.7
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - clone-H
     - 7ecda0f
     - sign-off (PASS)
     - 66,679
     - +4.7
     - 0
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - release 1.0
     - 4f552a7
     - sign-off (PASS), release run
     - 66,679
     - +4.7
     - 0
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - pvm rebuild
     - c39db18
     - sign-off (PASS)
     - 66,679
     - +4.7
     - 0
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - l8-place
     - f959821
     - detailed placement
     - 70,210
     - −0.8
     - −0.8
     - not run
     - not routed
     - not routed
     - 9,874.6
     - 58.9%
   * - l8-first-pass
     - 176c48a
     - sign-off (PASS)
     - 75,258
     - +4.7
     - 0
     - +4.5
     - none
     - clean
     - 10,541.1
     - 61.7%
   * - release-2.0 pvm
     - d1e7263
     - sign-off (PASS)
     - 66,679
     - +4.7
     - 0
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - release-2.0 pvm_l8
     - d1e7263
     - sign-off (PASS)
     - 75,253
     - +4.7
     - 0
     - +4.9
     - none
     - clean
     - 10,535.1
     - 61.7%
   * - trim-trial pvm_l8
     - 4015e78, on release-2.0 pvm_l8's balance stage
     - final (ECO, leakage and final by hand, 4 threads)
     - 75,253
     - +4.7
     - 0
     - +4.0 (trim stage)
     - none
     - not checked
     - 10,535.1
     - 61.7%
   * - release-2.1 pvm
     - afce55d
     - sign-off (PASS)
     - 66,679
     - +4.7
     - 0
     - +9.6
     - none
     - clean
     - 9,448.9
     - 61.8%
   * - release-2.1 pvm_l8
     - afce55d
     - sign-off (PASS)
     - 75,253
     - +4.7
     - 0
     - +5.4
     - none
     - clean
     - 10,535.1
     - 61.7%
   * - reset-repair pvm
     - fafa598 (views 1d95f9a)
     - sign-off (FAIL, equivalence)
     - 66,084
     - +4.7
     - 0
     - +7.6
     - none
     - clean
     - 9,451.1
     - 61.8%
   * - reset-repair pvm_l8
     - fafa598 (views 1d95f9a)
     - sign-off (FAIL, equivalence)
     - 74,461
     - +4.7
     - 0
     - +8.0
     - none
     - clean
     - 10,459.2
     - 61.4%
   * - release-2.2 pvm
     - 67090b9
     - sign-off (PASS)
     - 66,077
     - +4.8
     - 0
     - +4.4
     - none
     - clean
     - 9,450.3
     - 61.8%
   * - release-2.2 pvm_l8
     - 67090b9
     - sign-off (PASS)
     - 74,464
     - +4.7
     - 0
     - +8.1
     - none
     - clean
     - 10,459.0
     - 61.4%
   * - balance-trial pvm
     - 67090b9, on release-2.2 pvm's routed database
     - balance stage (detailed route left 1,272 violations)
     - 66,077 before the stage
     - +6.0 (balance stage)
     - 0
     - +2.3 (balance stage)
     - none
     - 1,272
     - not read
     - not read
   * - trim-trial pvm
     - defa594, on release-2.2 pvm's routed database
     - final and sign-off (PASS, 4 threads, no ``make views``)
     - 66,077
     - +4.7
     - 0
     - +5.5
     - none
     - clean
     - 9,450.3
     - 61.8%
   * - release-2.3 pvm
     - defa594 (views eb034b4)
     - sign-off (PASS)
     - 66,077
     - +4.7
     - 0
     - +5.5
     - none
     - clean
     - 9,450.3
     - 61.8%
   * - release-2.3 pvm_l8
     - defa594 (views d76c685)
     - sign-off (PASS)
     - 74,464
     - +4.7
     - 0
     - +8.1
     - none
     - clean
     - 10,459.0
     - 61.4%

Rows from tree-balanced on use propagated clocks. The scout, clone-1 and
clone-2 timing is the flow's own after extraction in the final stage;
sign-off read −6.5 ps for clone-1, −8.1 ps for clone-2 and +3.7 ps for
clone-3. The clone-4, clone-Y, clone-D, clone-G, clone-H, release 1.0, release 2.0, release 2.1, reset-repair, release 2.2 and release 2.3 setup and hold
figures are sign-off's; clone-E's are the flow's own after detailed routing,
the trim trial's of ``pvm_l8`` the final stage's own setup and the trim
stage's hold, and the balance trial's of ``pvm`` the balance stage's own on
its extracted wires. The trim trial of ``pvm`` was signed off.
Sign-off's figures for the release 2.3 build of both blocks are in
``signoff.csv``; the others' are in their records.

Records
-------

* ``2026-12-22-lanes.rst``: lane count from the first full synthesis.
* ``2026-12-22-placement.rst``: first placements of the full design.
* ``2026-12-22-cts.rst``: first clock tree, on the place-6lanes database.
* ``2026-12-22-checks.rst``: the project's own checks, each seen failing once.
* ``2026-12-23-tree.rst``: balanced clock tree, and two constraint faults.
* ``2026-12-23-route.rst``: first routed pass, the scout and clone-1.
* ``2026-12-23-signoff.rst``: the first full sign-off runs, on clone-1 and clone-2.
* ``2026-12-23-second-pass.rst``: the fixes of clone-2's failures, and clone-3.
* ``2026-12-23-third-pass.rst``: tree variants, leakage recovery, clone-4 and clone-Y.
* ``2026-12-23-closure.rst``: fixed pins, timed scan enable, slot record fix, hold census and scan reorder, the designed clock tree, clones A to C.
* ``2026-12-24-closure.rst``: the ECO's route retry, setup after the last route, a third tree structure (two rows of taps), clones D to H; ``2026-12-24-trunk-rows.patch`` is clone-E's change to ``flow/cts.tcl``.
* ``2026-12-24-release.rst``: the release 1.0 build (*Release 1.0 build*), with its worst-path excerpts ``2026-12-24-release-setup-ss.txt`` and ``2026-12-24-release-hold-ff.txt``.
* ``2026-12-24-pvm-rebuild.rst``: ``pvm`` rebuilt from the derivative's commits, equal to release 1.0.
* ``2026-12-24-l8-first-pass.rst``: the first full pass of ``pvm_l8`` (*First full pass of pvm_l8*), with its placed worst path ``2026-12-24-l8-placed-setup-ss.txt``; ``2026-12-24-clock-balance-next.patch`` is the correction of its clock balance stage that the pass did not use.
* ``2026-12-24-l8-balance.rst``: the corrected balance stage of ``pvm_l8`` (*Balance stage of pvm_l8, corrected*), its trial on the first pass's routed database (report ``2026-12-24-l8-balance-trial.txt``) and its result in the release build.
* ``2026-12-25-release-2.rst``: the release 2.0 build of both blocks (*Release 2.0 build*), with the worst-path excerpts of ``pvm_l8``, ``2026-12-25-release-l8-setup-ss.txt`` and ``2026-12-25-release-l8-hold-ff.txt``.
* ``2026-12-25-l8-trim.rst``: the flavour trim of ``pvm_l8``'s clock tree (*Flavour trim of pvm_l8's clock tree*), what limited the skew of release 2.0, and the trial on its balanced database (report ``2026-12-25-l8-trim-trial.txt``).
* ``2026-12-25-release-2.1.rst``: the release 2.1 build of both blocks (*Release 2.1 build*), with the worst-path excerpts of ``pvm_l8``, ``2026-12-25-release-2.1-l8-setup-ss.txt`` and ``2026-12-25-release-2.1-l8-hold-ff.txt``.
* ``2026-12-25-core-reset.rst``: the core reset repair (*Core reset against the crossings*), its tests before and after, and the first layout of it, whose scan reorder broke the final netlists.
* ``2026-12-25-release-2.2.rst``: the release 2.2 build of both blocks (*Release 2.2 build*), with the worst-path excerpts ``2026-12-25-release-2.2-pvm-setup-ss.txt``, ``2026-12-25-release-2.2-pvm-hold-ff.txt``, ``2026-12-25-release-2.2-l8-setup-ss.txt`` and ``2026-12-25-release-2.2-l8-hold-ff.txt``.
* ``2026-12-26-pvm-trim.rst``: the flavour trim of ``pvm``'s clock tree (*Flavour trim of pvm's clock tree*), what set the window of release 2.2, the balance stage tried first, and the trial of defa594's flow on the release 2.2 routed database (report ``2026-12-26-pvm-trim-trial.txt``).
* ``2026-12-26-release-2.3.rst``: the release 2.3 build of both blocks (*Release 2.3 build*), with the worst-path excerpts ``2026-12-26-release-2.3-pvm-setup-ss.txt`` and ``2026-12-26-release-2.3-pvm-hold-ff.txt``.

``pvm_final.png`` and ``pvm_l8_final.png`` are the final databases of the release 2.2 build drawn by
``flow/image.tcl`` and ``flow/image.py`` as ``make image`` does, 1,600
pixels wide. The release 2.3 build drew ``pvm``'s final database byte for
byte the same, since its trim stage moves no cell, and its ``pvm_l8``
database equals release 2.2's. ``pvm_l8_placed.png`` and ``pvm_l8_first_pass.png`` are the placed and final databases of ``pvm_l8``'s first pass, drawn the same way. ``pvm_placed.png`` is the place-stokes database drawn by ``make image``
(``flow/image.tcl`` and ``flow/image.py``, 1,000 pixels wide): front end A
dark blue, front end B cyan, bank green, statistics orange, correlator red,
register file purple, macros grey, M9 straps yellow.
