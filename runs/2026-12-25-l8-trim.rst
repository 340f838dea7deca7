Flavour trim of pvm_l8's clock tree
===================================

The release 2.0 build of ``pvm_l8`` (d1e7263) ended with the project's
clock check failing: 294.9 ps of insertion and 40.0 ps of skew at SS,
against the plan's 300 ps and 40 ps. Its balance stage had estimated
292.2 ps and 37.4 ps on placement-style wire estimates for the cells that
it added or resized, and after their detailed route the latest sink came
2.8 ps later (295.0 ps and 40.2 ps on the extracted wires).

What limited the skew
---------------------

A probe of that build's balanced database (``balance.odb`` with
``balance.spef`` read at each corner, the balance stage's own procedures)
listed the sinks at both ends of the window at SS:

- Latest: nine registers under ``clkbal_0_4115800`` at 290.1 to 295.0 ps,
  the node where the balance stage had taken out a buffer above and then
  put a buffer ahead; every other sink came at 292.8 ps or sooner.
- Earliest: the clock pin of the statistics SRAM
  ``u_stats.u_stats_sram.g_128x64.u_ram`` at 254.9 ps, alone on its leaf
  driver ``clkbal_0_21515974``; every other sink came at 257.2 ps or later.

So two leaves set the 40.2 ps, and the other 10,067 sinks spanned 35.6 ps.
The same probe swapped single tree cells to another threshold flavour and
timed the tree again: LVT to SLVT moved a leaf's sinks 3.6 to 3.9 ps
sooner (4 to 6 ps for a node higher up), and LVT to RVT moved a leaf's
sinks 8 to 9 ps later, the SRAM's 9.3 ps. Flavours share a footprint, so
the swap moves no wire.

The stage
---------

``flow/clock_trim.tcl`` runs after the balance stage, on its database
with the extracted wires, and swaps flavours in place while the skew at SS
is over 36 ps: the lowest node of a late branch that may take the faster
flavour without moving a sink before the earliest one, and early leaf
drivers whose sinks stay inside the window with the slower one. Each swap
is held to the balance stage's guards (setup 10 ps, hold 5 ps on every
path that crosses the subtree's boundary), and a swap whose sinks did not
move, or that a path under its floor blames, is given back. The balance
stage's procedures moved to ``flow/clock_procs.tcl`` so that both stages
use the same ones.

Trial
-----

On the release 2.0 build's balanced database, in a scratch build folder at
8 threads (``trim.rpt`` in ``2026-12-25-l8-trim-trial.txt``): one round,
19 swaps kept (6 leaves to SLVT, 13 leaf drivers to RVT, the SRAM's among
them), none given back or refused, 2 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Balanced database
     - After the trim
   * - ``clk_core`` insertion, skew at SS
     - 295.0 ps, 40.2 ps
     - 292.5 ps, 33.4 ps
   * - ``clk_core`` insertion, skew at FF
     - 184.2 ps, 27.6 ps
     - 183.1 ps, 25.2 ps
   * - Setup at SS
     - +3.8 ps
     - +3.8 ps
   * - Hold at SS, at FF
     - +10.3 ps, +4.0 ps
     - +10.3 ps, +4.0 ps

The ECO, leakage and final stages then ran by hand on the trimmed database
at 4 threads (not the release's 8). The ECO found nothing to repair, as in
the release build. On the final database the clock check
(``scripts/check_clocks.tcl`` with ``final.spef``) passed: ``clk_core``
292.4 ps and 33.5 ps at SS, 183.0 ps and 25.2 ps at FF, worst setup path
+4.7 ps with launch at 292.3 ps and capture at 244.8 ps. The final stage
counted 75,253 cells, as in the release 2.0 build.

A fault found on the way
------------------------

The first ECO of the trial timed ideal clocks: the stage list that tells
``load_design`` which databases hold a built tree (``flow/settings.tcl``)
did not name ``trim``, so the ECO read the trimmed database with ideal
clocks and repaired against them (worst hold 0.7 ps at FF on a macro's
address, against 4.0 ps with the tree). The ECO was stopped, the list now
names the stage, and the trial above was run again from the trimmed
database.
