Second full pass
================

This pass took the four sign-off failures of clone-2 (setup, slew, static
IR drop and the comparison with the RTL) and the open clock-tree items, made
a fix for each, and rebuilt the block from a fresh clone (clone-3). The
fixes were judged on short runs first: synthesis alone for the RTL
comparison, the power-grid stage for the drop, and the clock-tree stage on
a placed database for the tree.

Accumulate path
---------------

Clone-2 missed setup by 8.1 ps at SS on ``u_corr.acc_wdata[73]``. Synthesis
had merged the six lanes' equal ``keep_sum`` registers into one, which fed
all 240 gating inputs ahead of the 40-bit add. Each lane now registers its
own ``keep_sum`` and ``add_product`` with a keep attribute, and synthesis
sets keep on the register cells that drive a wire declared keep, since
``opt_merge`` leaves such cells apart. The 12 registers appear in the
netlist under their RTL names (``u_corr.g_lane[0].u_lane.keep_sum`` and so
on), and the testbench passes on the new RTL (15 of 15 items).

RTL comparison
--------------

On the synthesized netlist alone (written to a database without layout),
``signoff run --only rtl`` failed as on clone-2. Variants of the synthesis
script were compared on the same RTL:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl result
   * - as on clone-2
     - fail: 2,845 of 9,674 registers differ or undecided, 2 macro inputs
   * - stock order, ``-keepdc`` and no state re-encoding
     - fail: 2,111 of 9,690, 28 macro inputs
   * - arrays mapped first, ``-keepdc``, state re-encoding kept
     - fail: 606 of 9,740, all in ``u_stats``
   * - arrays mapped first, no state re-encoding
     - pass: 9,099 of 9,783 proved, 684 on the random runs

Two causes were found. The memory passes joined the words of unpacked
arrays (``tag_stream``, ``stage_beat``, the queue entries) into wide
registers whose bits paired with no RTL register, which the command's RTL
side maps one element at a time. And the ``u_stats`` state machine was
recoded from three binary bits to five one-hot bits, which the comparison
does not follow; that alone caused every differing register in ``u_stats``
and the two macro inputs. Synthesis now maps arrays right after flattening
and runs without state re-encoding. Merged equal registers were not a
cause. With the per-lane selects added, ``--only rtl,equiv,size,crossings``
passed on the synthesized netlist: 682 of 30,206 compare points, the
partial products of the Booth multipliers, rest on 64 random runs of 20,000
cycles with no difference. Cell area rose from 11,372 to 11,402 µm².

Power grid
----------

The drop on clone-2 was 3.83% on VDD and 3.85% on VSS at the register
files. Reading the solver's currents showed the cause: over the macro row
there was no M7 strap over most macros and one M8 strap across them, so the
register files' current ran sideways along M6 and along the 0.12 µm M5
straps. An own estimate on the power-grid stage (the same solver, layer
resistances and per-instance power as sign-off's, cells where clone-2
placed them) read 3.83% and 3.86% on the unchanged grid, within 0.01 point
of sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M7 tracks taken by power
   * - clone-2
     - 3.83%
     - 3.86%
     - 6.0%
   * - M8 at 5.4 µm, M9 at 10.8 µm
     - 2.59%
     - 2.79%
     - 6.0%
   * - the same, and M7 at 5.4 µm over the macros
     - 1.05%
     - 1.01%
     - 9.0%

The last row is the new grid. M8 and M9 carry only power, so their density
costs no routing; the macro grid's M7 straps use the same cut pitches as
the core grid's. The estimate is a guide only, and the drop below is
sign-off's.

Clock tree
----------

The first run of this pass (the scout, on the commit before the clone-3
fixes) showed that leaf balancing no longer converged: three rounds
delayed 842, 835 and 656 leaves and the latest leaf rose to 470 ps. The
macro leaves set the target: a register file's two clock pins load its
buffer with 50 fF, and the macro leaves arrived at 444 ps, 80 ps after the
median register leaf (363 ps). Two changes followed, tried on the scout's
placed database with the tree estimate:

* A macro leaf more than 30 ps behind the median register leaf moves up one
  level of the tree, in up to three rounds. A BUFx24 in place of BUFx12 for
  the macro buffers was tried and dropped: it ended with a later target and
  more delayed leaves (397.1 ps, 566 and 39 leaves, against 389.3 ps, 327
  and 13 with BUFx12).
* The balancing target is the 98th percentile of the leaves, not the
  latest leaf. With BUFx12, 841 of 852 leaves then lay between 360 and
  400 ps.

Seven register leaves stay at 418 to 447 ps. The tree builder hangs them on
one net that runs from x = 64 µm to x = 219 µm along the macro row, and
neither change reaches them.

The clock nets got a spacing rule (double spacing on M4 to M7). On the
scout's repair database, global routing needed 11 extra iterations to
clear overflow with the rule on every clock net, 10 with it on every net
that drives a buffer, and 3 without it (2 minutes 14 s at 8 threads,
1 minute 54 s and 50 s at 3 threads). That database still had the scout's
tree, whose three rounds of balancing made about 2,800 nets that drive a
buffer. On clone-3 the overflow of the first global route lay around the
filter bank (x 160 to 186 µm, y 1 to 35 µm), among the nets of its 84 gated
branches, and the repair at global route then printed no progress line in
18 minutes; stack samples showed it rerouting congested nets after each
change. The rule now stays only on the trunk of each tree above the clock
gates and on the macro leaves (336 nets on clone-3), where the wires are
long, and clone-3 was restarted from global routing with it.

Repair faults
-------------

The scout's timing repair at global route ran for more than an hour
without a progress line, where clone-2 took 16 minutes for the whole
stage, and the scout was stopped. On clone-3's repair database the worst
path (−24.1 ps after hold repair) ran through 30 rebuffer cells in a row on
a side branch of ``u_corr.g_lane[0].u_lane.magnitude[1]``, 660 ps in all.
Clone-2's repair database had no chain longer than three. The global-route
stage and the ECO now remove every chain of at least three rebuffer cells
that each feed only the next; on that database the 30 went and the worst
setup slack moved to −7.1 ps on the placement estimate. Clone-3 was
stopped twice during its global-route repair and restarted from that stage,
first with this fix (6f52ce9) and then with the narrower clock rule
(1f21bc2). Its earlier stages are those of c2df2f7, whose inputs neither
fix changes: the tree stage still puts the rule on every clock net, and the
global-route stage clears it and sets it again.

Whether the scout's stall came from the same chains is not shown.

Clone-3
-------

``make signoff`` in a fresh clone with an empty ``HOME`` rebuilt the block
(flow 4,978 s after the restart at global route) and ran ``signoff run
--record -j 8`` in 1,385 s:

::

    SIGNOFF FAIL pvm (not signed off): 24 passed; failed: rtl, ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the four failures was only ``nothing fails under the pending row
...: remove the row``: setup, slew, the static drop and the comparison with
the RTL all passed on clone-3, and their rows were removed from
``signoff/pending`` after the run. The command was not run again on the
changed pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clone-2
     - Clone-3
   * - Setup WNS, worst mode and corner
     - −8.076 ps
     - +3.7 ps
   * - Hold WNS
     - +5.0 ps
     - +2.2 ps
   * - Static IR drop, worst rail
     - 3.85%
     - 1.06%
   * - rtl
     - 2,845 registers differ or undecided
     - pass, 691 of 30,206 points on random runs
   * - Power (workload, TT)
     - 95.7 mW
     - 97.0 mW
   * - Signal wire
     - 344,716 µm
     - 346,437 µm
   * - Cell area
     - 9,812 µm²
     - 10,032 µm²

Of the own checks, scan shift, four-state, floorplan and Vt mix passed. The
clock check failed: insertion 456.8 ps at SS and 260.4 ps at FF, skew
119.9 ps at SS and 65.8 ps at FF, against 300 ps and 40 ps. Not run on
clone-3: ``make views`` and the layout picture, which is still clone-2's.

Sign-off on the new pending list
--------------------------------

``signoff run signoff/pvm.toml --record -j 8`` was run again on the clone-3
build after the clone was moved to d3838d6, whose only change to what the
command reads is the shorter ``signoff/pending``:

::

    SIGNOFF PASS pvm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equalled the first run's, so ``signoff.csv`` did not change.
The clock check's row stays in ``signoff/pending``; the command does not
judge it.
