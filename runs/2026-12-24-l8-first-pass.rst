First full pass of pvm_l8
=========================

The first build of ``pvm_l8`` from synthesis to GDS, with the RTL of commit
f959821 and the flow of commit 176c48a, in the working build folder at 8
threads, then ``make signoff DESIGN=pvm_l8`` (``scripts/signoff.sh``):
sign-off in every mode at every corner and the project's own checks. The
balance stage was run by hand from a clean worktree of 176c48a (the same
script, since the checkout's copy was being edited), and the rest of the
flow and the checks by ``make signoff`` with that database kept
(``make -o build/pvm_l8/balance.odb``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow's own)
     - Hold at FF
     - Notes
   * - place
     - −0.8 ps
     - not timed
     - ideal clocks; worst path in lane 4's partial products
   * - repair
     - −1.9 ps
     - repaired
     - 2,213 hold buffers
   * - route
     - +5.9 ps
     - +3.9 ps
     - 0 DRC, 0 antenna; ``clk_core`` 296.3 ps and 42.4 ps at SS
   * - balance
     - +6.4 ps
     - +4.0 ps
     - ``clk_core`` 292.8 ps and 38.3 ps at SS; 2 buffers removed, 4
       added, 9 cells sized up, 31 nets routed again, 19.9 minutes
   * - eco
     - +6.4 ps
     - +3.8 ps
     - nothing to repair, so nothing changed
   * - leakage
     - +4.7 ps
     - +5.4 ps
     - 19,243 cells moved toward RVT: LVT 9.1%, RVT 88.5%, SLVT 2.5%

Sign-off
--------

``signoff run signoff/pvm_l8.toml --record`` ended::

    SIGNOFF PASS pvm_l8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_sample=128 synth_cells=66485 die_area_um2=24355 core_area_um2=23517
    cell_area_um2=10541 wire_length_um=3.7527e+05 power_mw=106.16 period_ns=0.889
    setup_slack_ns=0.004706 hold_slack_ns=0.004505 timed_endpoints=53603 ...

Setup is +4.7 ps at SS (+254.8 ps at TT, +384.8 ps at FF) and hold +4.5 ps
at FF in both modes. Shift setup is +5.68 ns at SS. The static drop is
1.41% (9.8 mV), against 0.90% in ``pvm``, from the same grid over a longer
outline with one more register file. Power on the workload is 106.16 mW at
TT, 1.21 mW of it leakage. Sign-off reads a clock skew of 38.2 ps and a
port skew of 20.6 ps. Coverage is 97.8% of lines and 96.7% of branches,
and mutants 27 of 30 and 20 of 20 in control, with the three survivors of
``pvm``. ``rebuilt`` is not applicable, since ``pvm_l8`` has no committed
views yet.

The project's checks ended ``signoff pvm_l8: 10 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 chains, 10,320 flops flushed
   * - four-state check
     - passed on the RTL of ``pvm_l8``
   * - floorplan, pins and scan
     - passed on the final database, ``cr_*`` pins and zone 1 at the
       positions of ``pvm``
   * - Vt mix
     - LVT 9.1%, RVT 88.5%, SLVT 2.5% of 75,258 cells
   * - per-Vt leakage
     - 63.0 µW of standard cells at TT (538.3 µW at SS)
   * - clock check
     - ``clk_core`` 292.6 ps and 38.2 ps at SS, 182.5 ps and 27.2 ps at
       FF; passed against 300 ps and 40 ps
   * - hold census
     - 2,213 hold buffers after repair, 2,246 in the final netlist

The clock check gives the worst setup path at SS (+4.7 ps) its clock
arrivals: launch at 299.3 ps
(``u_stokes_a.g_pair[1].g_product[1].nibble_high[2]``) and capture at
259.2 ps (``u_stokes_a.partial_high[1][81]``). The skew against the path is
40 ps, within the tree's spread, and the path meets timing.

Failed attempts
---------------

Two runs of the balance stage stopped after their detailed route, each
with a database that ``make`` then deleted. The first read the extracted
parasitics once for each corner after extraction and stopped there with a
Tcl error (``wrong # args``). The second ran a copy of the script that was
being edited while it was read, and stopped on a command that the copy did
not define. Committed 176c48a reads the parasitics once, as the other
stages do, and the third run used a clean worktree of it.

Weakness
--------

The stage's smaller-leaf-driver step replaces nothing in 176c48a: a loop
variable takes the driver's name, so the swap is tried on a register and
fails without an error. The report counts two such leaves. The stage reached
38.3 ps of skew with the other steps alone. A correction, with a give-back
of any change above a path that falls below its floor, took the released
``pvm`` database from 303.0 ps and 50.9 ps to 293.7 ps and 35.9 ps at SS in
a trial on a copy (FF hold 7.7 ps to 4.3 ps). It is kept as
``2026-12-24-clock-balance-next.patch`` and is not part of this pass.

The stage repeats the ECO's detailed route with its retry after DRT-1231
(``flow/eco.tcl``) instead of sharing one procedure with it, and two of its
loops measure the tree the same way (``duplicates --change`` lists both).
``flow/eco.tcl`` was left as released, so that ``pvm``'s flow stayed
unchanged.

Not run: hand-off views of ``pvm_l8`` (``make views`` writes those of
``pvm`` only).

CI (``.ci/run`` from a fresh clone of 37e3f57, empty home folder) ended
``ci: 8 passed, 0 failed`` in 16.5 minutes, with the function runs, the
four-state check and the flow to global placement with the floorplan check
and ``signoff run --early`` for each block. Later commits changed only
documents and run records.
