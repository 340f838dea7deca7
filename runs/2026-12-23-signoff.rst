First full sign-off run
=======================

``signoff run signoff/pvm.toml --record -j 6`` ran on the final database,
GDS and netlists of clone-1 (see the routed pass record), in every mode at
every corner: ``func`` at SS, TT and FF and ``shift`` at SS and FF. It
took 25 minutes. The project's own checks then ran on the same database.
The figures went to ``runs/signoff.csv``, and each failing item stands in
``signoff/pending``.

::

    SIGNOFF FAIL pvm (not signed off): 24 passed; failed: rtl, ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - fail
     - setup −6.455 ps at SS in ``func`` on one endpoint; TT +224.6 ps,
       FF +344.8 ps; hold +4.7 ps at FF, +18.3 ps at SS; shift +5.8 ns
   * - electrical
     - fail
     - slew 329 ps on 3 pins against 320 ps at SS (both modes);
       capacitance and port buffers pass
   * - ir
     - fail
     - 3.83% on VDD and 3.85% on VSS against 2%, at accumulator macro 1
   * - rtl
     - fail
     - 2,845 of 9,674 registers differ or are undecided, 2,305 of them
       unmatched by name; 2 macro inputs differ
   * - clocks
     - pass
     - port skew 20.2 ps at SS (at most 44.5 ps), clock-pin slew 53.5 ps at
       TT (at most 60)
   * - power
     - pass
     - 95.7 mW at TT on the workload run, of which 65.5 mW macros, 7.8 mW
       clock and 1.1 mW leakage
   * - placement, routing
     - pass
     - 71,152 cells, 63.5% utilization, 344,767 µm of signal wire, 0 router
       violations, no net above M7
   * - drc, lvs
     - pass
     - no violation outside the 18 rules that stock blocks break too (22,942
       markers there); the macros are black boxes, and the kit has no LVS
       deck, so LVS traced metal to the cells' pins
   * - design, bench, coverage, mutants, gatesim, equiv, structure,
       crossings, grid, macros, corners, parasitics, sdc, constrained,
       exceptions, size, goals, lock
     - pass
     - coverage 97.8% of lines and 96.7% of branches (coverage run on
       be5b237); throughput 128 cycles a sample

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``make scan-shift``
     - pass
     - 8 chains, 9,650 flip-flops flushed
   * - ``make xcheck``
     - pass
     - no control output unknown after reset
   * - ``make vt-mix``
     - pass
     - SLVT 3.1%, RVT 66.5%, LVT 30.5% of 71,152 cells
   * - ``make check-floorplan``
     - fail, then pass
     - the check counted fill and read 97.0% utilization; without fill
       63.5%, 87 of 87 items (run again on the same database after the fix)
   * - ``make clock-check``
     - fail
     - insertion 414.9 ps at SS and 244.2 ps at FF against 300 ps; skew
       68.3 ps at SS and 49.3 ps at FF against 40 ps

Diagnosis
---------

The setup miss is the accumulator write path of the routed pass record.
The slew misses are three nets that routing made slower than their
estimate; the ECO now runs ``repair_design`` on the extracted parasitics.

The drop peaks at the four accumulator register files (4 mW each by the
specification's figure), which stand side by side under M7, M8 and M9
straps at a 21.6 µm pitch, with M5 straps at 2.7 µm reaching their M4
bars. The grid over the macro row needs denser upper straps. That changes
the power grid stage, so it waits for the next full run.

The rtl check pairs the final netlist's registers with the RTL's by name.
Flat synthesis names many registers after the highest net that they drive
(``bank_samples``, ``acc_rd_lag``, ``peak_lag``), so 2,305 are unpaired and
their state is left free, which makes the comparison of the rest
inconclusive. Whether any of the 540 differing registers is a real
difference is not yet shown. The gate-level runs of the bench pass on both
netlists, and the final netlist is proved equal to the synthesized one.

Two runs of ``signoff run --only rtl`` on a scratch configuration narrowed
this down. On the synthesized netlist alone (written to a database without
layout) the check failed with the same figures, 2,845 registers and the same
two macro inputs, so the cause lies in synthesis or in the comparison, not
in layout. Synthesis with ``-nofsm`` (no state re-encoding) gave 2,282
registers and 28 macro inputs, with a different set unpaired (130 RTL
registers, among them ``u_corr.stage_beat``), so re-encoding is not the
whole cause. The differing registers include many behind clock gates
(``peak_lag``, ``best_lag``, the band counters); that is a lead, not a
finding. The configuration and its databases were scratch files and are
not kept.

The clock tree met the plan's skew on placement estimates (36.4 ps at SS)
and widened to 68.3 ps after routing. Balancing on extracted leaf delays
after routing, or before routing with a larger margin, is not yet tried.

Clone-2
-------

``make signoff`` then ran from a fresh clone of 26523d3 with an empty
``HOME`` and 8 threads, and took in 66a3107 (slew repair in the ECO) and
24e4e85 (the floorplan check without fill) before the steps that read them.
Its flow passed from synthesis to GDS in 106 minutes, the whole target took
131 minutes, and it ended ``signoff: 5 passed, 2 failed``. Up to detailed
routing it repeated clone-1 exactly (the same router violation counts in
every iteration). This is the run that ``runs/signoff.csv`` and
``signoff/pending`` now hold.

::

    SIGNOFF FAIL pvm (not signed off): 24 passed; failed: rtl, ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Clone-1
     - Clone-2
   * - Setup WNS at SS, ``func``
     - −6.455 ps
     - −8.076 ps
   * - Setup WNS at TT, FF
     - +224.6, +344.8 ps
     - +222.9, +343.5 ps
   * - Hold WNS (FF)
     - +4.7 ps
     - +5.0 ps
   * - Slew misses at SS
     - 3 pins, 329 ps
     - 3 pins, 331 ps
   * - IR drop, VDD and VSS
     - 3.83%, 3.85%
     - 3.83%, 3.85%
   * - Cells, utilization
     - 71,152, 63.5%
     - 71,153, 63.5%
   * - Power at TT, leakage
     - 95.7 mW, 1.10 mW
     - 95.7 mW, 1.10 mW
   * - Clock check at SS (insertion, skew)
     - 414.9, 68.3 ps
     - 414.5, 67.9 ps
   * - Vt mix (SLVT, RVT)
     - 3.1%, 66.5%
     - 3.2%, 66.4%

The ECO at the 20 ps margin resized 106 cells and swapped 27 pins, and
reached +7.2 ps on its estimate, but extraction after rerouting 307 nets gave
−8.1 ps on the same accumulator endpoint: sizing alone cannot move that
path. Its ``repair_design`` repaired one net, and the three slew misses
that sign-off reports all lie on the output of the x1 scan flop
``u_corr.acc_wdata[110]`` (two logic inputs and a hold buffer), which
repair_design does not resize. The IR and rtl results are unchanged.

Not run: an ECO step that upsizes flops at slew misses, denser upper
straps over the macro row, and the RTL change on the accumulator path.

CI
--

``.ci/run`` in a fresh clone of bc584ba with an empty ``HOME`` ended
``ci: 5 passed, 0 failed`` in 10.5 minutes, with the coverage check now in
its function step (144 s for that step).
