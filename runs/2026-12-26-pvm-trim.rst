Flavour trim of pvm's clock tree
================================

The release 2.2 build of ``pvm`` (67090b9) ended with the project's clock
check failing at both corners: ``clk_core`` 310.6 ps of insertion and
55.7 ps of skew at SS, and 198.5 ps and 42.6 ps at FF, against the plan's
300 ps and 40 ps. Release 2.1's database had read 302.7 ps and 50.7 ps at
SS, and 189.3 ps and 33.5 ps at FF. ``pvm``'s flow then ran neither the
balance stage nor the trim stage that ``pvm_l8`` runs after routing. Every
run below started from that build's routed database (``route.odb`` and
``route.spef``, copied from the build folder), in scratch build folders,
before the release build.

What set the window
-------------------

A probe of the routed database (``route.spef`` read at each corner, the
procedures of ``flow/clock_procs.tcl``) timed every sink at SS and listed
the leaf drivers with a sink outside 260 to 300 ps:

- 1,099 of the 9,396 sinks arrived at 295 ps or later. The 53 leaves with
  a sink after 300 ps all clock the filter bank (``u_bank``), and 46 of
  them are driven by a ``clkbal_*`` buffer, the delay that the tree stage
  puts on a leaf that placement's wire estimate shows early. On the routed
  wires those leaves came out late instead, up to 310.8 ps.
- 446 sinks arrived before 260 ps, on 43 leaves of the register taps and
  clock gates outside the bank, from 255.0 ps.

Sinks in between were spread over the whole window (histogram in 5 ps
bins from 255 ps: 446, 903, 1,788, 1,262, 2,262, 913, 407, 316, 588, 316,
171, 24). Setup at SS was +6.0 ps, hold +24.9 ps at SS and +1.6 ps at FF
(the flow's view before the ECO, which repairs hold).

The balance stage, tried first
------------------------------

``flow/clock_balance.tcl`` as ``pvm_l8`` runs it, at 8 threads, 45.7
minutes. It took 30 buffers out of late branches (10 a round, since a
round edits one branch under each top-level clock driver), sized up 23
cells, put 15 buffers ahead of early nodes and made 281 leaf drivers
smaller, and gave back 33 edits. Its estimate was 303.3 ps and 45.3 ps at
SS. It then routed 489 nets again, with one retry after a pin-access
failure (DRT-1231), and the detailed route ended with 1,272 violations
after 64 iterations: 647 shorts, 364 end-of-line keep-outs, 159 metal
spacings, 52 cut spacings, 48 end-of-line and 2 corner spacings, from M2
to M6 (the first shorts in its report are between clock leaf nets and
their neighbours). The stage saved the database all the same. On the
extracted wires the tree read 308.6 ps and 51.8 ps at SS. The stage was
not used for ``pvm``: its edits sent 489 nets back to the router, against
85 in ``pvm_l8``'s release 2.0 build, the router did not clear them, and
the estimate missed the routed result by 5 ps. (The message of defa594
calls the 1,272 shorts; 647 of them are.)

The trim stage on the routed database
-------------------------------------

``flow/clock_trim.tcl`` swaps only the threshold flavour of tree cells, so
no wire moves and it times the routed wires (run record *Flavour trim of
pvm_l8's clock tree*). Run as it stood, on the routed database of ``pvm``
at 4 threads, it stopped after three rounds at its skew target: 611 swaps,
299.3 ps and 36.0 ps at SS, 195.6 ps and 36.2 ps at FF, setup +6.0 ps,
hold +22.7 ps at SS and +5.6 ps at FF. The same run allowed twelve rounds
ended the same way, since the stage stops at the skew target. The latest
sink then stood 0.7 ps inside the plan.

The stage was changed (defa594):

- It reads the stage named by ``trim_from`` in the flow settings:
  ``route`` for ``pvm``, ``balance`` for ``pvm_l8``.
- It stops only when the insertion at SS is also inside a target, 296 ps
  (4 ps inside the plan's 300 ps, as the skew target of 36 ps is inside
  40 ps), and a leaf with a sink past that target counts as late.
- Every block's ECO starts from the trimmed database.

``pvm_l8``'s insertion stays under 296 ps through its trim, so its stage
is unchanged in effect: run on the release 2.2 build's balanced database
of ``pvm_l8``, the changed stage wrote ``trim.odb`` byte for byte equal to
that build's, and the same report with one more line (the insertion
target).

Trial of the committed flow
---------------------------

From the release 2.2 build's routed database of ``pvm``, ``make final
DESIGN=pvm THREADS=8`` with the flow of defa594 (trim, ECO, leakage,
final), in 13 minutes:

- Trim (``trim.rpt``, excerpt in ``2026-12-26-pvm-trim-trial.txt``): six rounds, 639 swaps kept (434 leaf drivers LVT
  to RVT, 197 buffers LVT to SLVT, 8 clock gates LVT to SLVT), none given
  back or refused, 3.8 minutes.
- ECO: setup +6.0 ps at SS and hold +3.2 ps before it, so it repaired
  nothing.
- Leakage: no cell sped up; cells moved toward RVT by setup slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database
     - After the trim
     - Final database (clock check)
   * - ``clk_core`` insertion, skew at SS
     - 310.8 ps, 55.7 ps
     - 295.9 ps, 32.6 ps
     - 295.8 ps, 32.6 ps
   * - ``clk_core`` insertion, skew at FF
     - 198.6 ps, 42.6 ps
     - 193.7 ps, 34.3 ps
     - 193.6 ps, 34.3 ps
   * - Earliest sink at SS
     - 255.0 ps
     - 263.3 ps
     - 263.2 ps
   * - Setup at SS
     - +6.0 ps
     - +6.0 ps
     - +4.7 ps, launch 297.6 ps, capture 247.7 ps
   * - Hold at SS, at FF (flow)
     - +24.9 ps, +1.6 ps
     - +20.4 ps, +5.5 ps
     -

``make clock-check`` passed on the final database, and ``make vt-mix``
read 7.97% LVT, 89.82% RVT and 2.22% SLVT of 66,077 cells, the count of
the release 2.2 build.

``make gds`` and then ``signoff run signoff/pvm.toml -j 4`` (without
``--record``) on that final database ended SIGNOFF PASS with 30 checks
passed. Its ``rebuilt`` item compared the committed views with the release
2.2 build's, which the scratch folder still held, since ``make views`` was
not run there, so it says nothing of this database. Sign-off read setup
+4.7 ps at SS (+258.0 ps at TT, +389.6 ps at FF), hold +5.5 ps at FF
(release 2.2: +4.4 ps), shift setup +5.61 ns at SS, port skew 20.8 ps
(27.1 ps), static drop 0.90% and 94.37 mW with 1.08 mW of leakage for the
workload at TT.
