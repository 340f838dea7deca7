First clock tree
================

``make cts`` (``flow/cts.tcl``, 8 threads) built the ``clk_core`` and
``pclk`` trees on the place-6lanes database, with the clock wires estimated
on M5, BUFx12 buffers, and the macros' clock pins taken off the net before
the tree and joined to it afterwards, each through its own leaf buffer. The
SDC was then read again with the tree built, and setup and hold were
repaired. The figures below come from a fresh read of the saved database.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Plan
   * - ``clk_core`` insertion delay (latest sink)
     - 275 ps
     - 160 ps
     - at most 300 ps
   * - ``clk_core`` skew
     - 72 ps
     - 43 ps
     - at most 40 ps
   * - ``pclk`` insertion and skew
     - 86 and 0.4 ps
     - 50 and 0.3 ps
     -
   * - Setup WNS ``clk_core``
     - −21.1 ps
     -
     - 0
   * - Hold WNS ``clk_core``
     - +7.7 ps
     - −3.7 ps
     - 0

The skew misses because the tree builder puts the 165 clock gates on a tree
of their own and balances it against the ungated registers with only 35
delay buffers, so the gated bank branches arrive about 100 ps early. Hold
repair added 8,742 buffers, which is far more than the fresh view needs: the
report written inside the run saw 440 ps of insertion and 124 ps of skew at
SS, against 275 and 72 ps in a fresh session, and the difference is not
explained yet. ``flow/load.tcl`` also still reads the SDC without the tree
flag and with the platform's clock wire resistance in later stages.

This run decided that the tree needs the gated branches balanced before it
can meet the plan's skew, and that the in-run figures cannot be trusted
until the difference is found. Not run: global routing, extraction and the
sign-off timing.

Correction: the figures of the fresh read above were taken without any wire
parasitics. With the wires estimated from placement, as in the run itself,
the tree had 440 ps of insertion and 124 ps of skew at SS, so the in-run
report was right. See the balanced clock tree record of 2026-12-23.
