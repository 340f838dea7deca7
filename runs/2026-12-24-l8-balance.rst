Balance stage of pvm_l8, corrected
==================================

The balance stage (``flow/clock_balance.tcl``) with the correction that the
first full pass kept aside, run on that pass's routed database (RTL
f959821, ``route.odb`` and ``route.spef`` of the first pass) in a scratch
build folder at 8 threads, before the release build. The script was the
working tree's copy that was later committed with the release's flow; only
the column widths of its edit table changed after the run.

What changed in the stage
-------------------------

- The smaller-leaf-driver step now swaps the leaf driver. In the first
  pass a loop variable took the driver's name, so the swap was tried on a
  register and refused.
- Every swap checks the answer of ``replace_cell``, and every new buffer the
  answer of the database. A refused edit is printed as ``refused:``,
  counted under ``edits_refused`` and left out of the other counts.
- A change above a path that ends below its floor (the guard, or the slack
  before the stage if lower) is given back, up to three times a round.
- The report lists each edit that was kept, with the earliest and latest
  sink below its node at SS before the stage and after extraction, and each
  edit given back.
- The changed-net clearing and the detailed route with its retry after a
  pin-access failure are in ``flow/routed.tcl``, used by this stage and by
  the ECO stage. One procedure (``remeasure``) times the tree after each
  round of edits.

Result
------

``balance.rpt`` of the trial (excerpt in
``2026-12-24-l8-balance-trial.txt``) and the clock check
(``scripts/check_clocks.tcl``) on the routed database before and on the
balanced database after, both with their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route)
     - After (balance)
   * - ``clk_core`` insertion, skew at SS
     - 296.3 ps, 42.4 ps
     - 292.9 ps, 38.4 ps
   * - ``clk_core`` insertion, skew at FF
     - 182.9 ps, 27.8 ps
     - 182.7 ps, 26.4 ps
   * - Worst setup path at SS
     - +5.9 ps, launch 297.2 ps, capture 265.9 ps
     - +6.4 ps, launch 311.0 ps, capture 244.6 ps
   * - Hold at SS
     - +19.7 ps
     - +20.4 ps
   * - Hold at FF
     - +6.6 ps
     - +4.0 ps

The stage kept 2 buffer removals, 3 buffers inserted, 9 cells sized up and
41 leaf drivers made smaller (BUFx12 to BUFx4), and gave back 2 upsizes. No
edit was refused. 76 nets were routed again with no retry, in 21.5 minutes.
The smaller leaf drivers moved their sinks 3 to 10 ps later, as the step
intends, but the skew at SS fell only from 38.3 ps (first pass) to 38.4 ps,
because the earliest sinks (254.5 ps) are in branches whose paths would
lose their hold guard. The clock check passes on the balanced database
(292.9 ps and 38.4 ps against 300 ps and 40 ps).

The worst setup path after the stage runs from
``u_corr.g_lane[6].u_lane.magnitude[2]`` to
``u_corr.g_tree[0].out_magnitude[3][14]``, with 66 ps of clock skew against
it and 6.4 ps of slack.

Hold at FF
----------

After the stage the worst hold path at FF runs from ``scan_in[0]`` to the
scan input of ``u_stokes_a.partial_low[0][79]`` (+3.9 ps, the flow's
constraints with ``scan_en`` free). Neither end's branch was edited. The
input delay of every ``clk_core`` input refers to the earliest register
clock at that corner, and that reference moved from
``u_corr.g_lane[1].u_lane.operand_a[0]`` (167.3 ps) to
``u_corr.acc_wdata[34]`` (159.9 ps), whose branch sped up when
``clock_gate_delay_4_1`` was sized from BUFx12 to BUFx16f. The data of every
input therefore arrives 7.4 ps sooner while its capture clock stays, and
the path fell from +11.3 ps to +3.9 ps. The give-back does not see this,
because it follows only the clock pins of a path's own registers, not the
reference of a port's budget. This is listed as a weakness of the stage.

Refused edit
------------

A session on the same routed database loaded the stage's ``refuse`` and
``swap_master`` procedures and tried the swap that the first pass made by
mistake, a register to a buffer, then a buffer to a smaller buffer::

    refused: acc_rd_data[0]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to BUFx4_ASAP7_75t_R
    register acc_rd_data[0]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L: swap to BUFx4 gives 0
    buffer place12995 BUFx12f_ASAP7_75t_SL: swap to BUFx4 gives 1, now BUFx4_ASAP7_75t_R
    refused edits: 1

In the builds of 6bbc509 and of the release
-------------------------------------------

Placement in 6bbc509 moves one port buffer (see the README), so the routed
database that the stage meets differs from the first pass's. The stage's
report of the release build (commit d1e7263, the flow of 6bbc509) equals
that of the earlier build of 6bbc509 in clone-XL line for line, the run
time aside:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Estimate
     - After
   * - ``clk_core`` insertion, skew at SS
     - 296.5 ps, 42.3 ps
     - 292.2 ps, 37.4 ps
     - 295.0 ps, 40.2 ps
   * - ``clk_core`` insertion, skew at FF
     - 184.4 ps, 28.8 ps
     - 181.9 ps, 25.3 ps
     - 177.6 ps, 25.1 ps
   * - Setup at SS
     - +4.1 ps
     - +4.1 ps
     - +3.8 ps
   * - Hold at FF
     - +6.8 ps
     - +5.2 ps
     - +5.0 ps

It kept 5 buffer removals, 3 buffers inserted, 12 upsizes and 39 smaller
leaf drivers, gave back 4 edits, had none refused, and routed 85 nets again
with one retry after a pin-access failure (``u_corr.issue_a[3]``), in
30 minutes. The latest sink came 2.8 ps later after the route than the
stage's estimate, and the earliest did not move, so the skew at SS ended
at 40.2 ps. On the final database the clock check read 294.9 ps and
40.0 ps at SS (184.1 ps and 27.4 ps at FF) and failed on the skew, by less
than the 0.05 ps that its one decimal hides. The worst setup path there
(+4.7 ps) launches at 292.3 ps and captures at 244.8 ps. Hold at FF ended
at +4.9 ps in sign-off, above the first pass's +4.5 ps.
