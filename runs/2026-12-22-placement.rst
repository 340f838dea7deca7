First placements of the full design
===================================

Both runs take the whole design from RTL through synthesis, floorplan,
power grid, global placement with scan flip-flops and chain stitching, and
detailed placement with timing repair (``make place``, 8 threads). Timing is
read at the slow corner with the ``func`` constraints and ideal clocks.

Eight lanes
-----------

The first placement with eight correlator lanes and nine macros reached
−27.4 ps of worst setup slack and −3,721 ps of total negative slack on
70,402 cells, with 9,493 repair buffers. It showed that the flow closes the
period to within about 3% before the clock tree, and that the design was
well above the planned 50,000 cells. The lane count was then set to six (see
the lane count record).

Six lanes
---------

With six lanes and eight macros the same flow placed 61,495 cells at 58.7%
utilization, and left the paths below.

::

    wns_clk_core           -9.0 ps
    wns_clk_core_to_pclk   37.9 ps
    wns_pclk               1376.2 ps
    tns max -251.9
    cells_SLVT             1901 (3.1%)

The worst path is the front end's per-cycle Stokes sum
(``u_stokes_b.pair_s1`` to ``u_stokes_b.cycle_s1[17]``), which synthesis
mapped to a ripple chain of 11 majority gates. Repair did not restructure
it, so the sum is the first candidate for a carry-lookahead adder or one
more register stage in the RTL. 33 paths miss, all in the front end's adder
trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight lanes
     - Six lanes
   * - Cells (taps aside)
     - 70,402
     - 61,495
   * - Flip-flops
     - 9,769
     - 9,102
   * - Macros
     - 9
     - 8
   * - WNS (ps)
     - −27.4
     - −9.0
   * - TNS (ps)
     - −3,721
     - −252
   * - SLVT share
     - 4.0%
     - 3.1%

Not run: the clock tree, hold at the fast corner, routing and the sign-off
timing with extracted parasitics. The placement of the eight-lane run came
from an earlier revision of the flow scripts than the six-lane run.

Front-end adders split
----------------------

The two worst paths of the six-lane run were adds that synthesis mapped to
ripple chains. The front end now sums the high and low nibble partials
separately, with one two-operand add per stage, and the window sum in three
segments whose carries follow one cycle later. The samples leave the front
end two cycles later, and the window sums and their alignment are
unchanged. All eleven testbench runs pass. The change adds 548 flip-flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six lanes
     - Adders split
   * - Cells (taps aside)
     - 61,495
     - 61,497
   * - Flip-flops
     - 9,102
     - 9,650
   * - WNS (ps)
     - −9.0
     - +0.5
   * - TNS (ps)
     - −252
     - 0
   * - SLVT share
     - 3.1%
     - 1.1%

After repair the worst endpoints are the correlator lanes' partial products
(``u_corr.g_lane[*].u_lane.partial_high``), with 0.5 ps of slack, so they
are the next paths to watch once the tree and wires are in.
