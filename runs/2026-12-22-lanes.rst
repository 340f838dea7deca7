Lane count from the first full synthesis
========================================

The correlator's lane count is a parameter from 6 to 8, and the plan sets it
after the first synthesis so that the placed cell count lies nearest the
planned 50,000. Both counts below come from the project's synthesis script
(``flow/synth.tcl``) on one snapshot of the RTL, which differed only in the
correlator's LANES parameter.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lags
     - Accumulator macros
     - Cells
     - Buffers and ties
     - Logic cells
     - Flip-flops
     - Clock gates
   * - 8
     - 1,024
     - 5
     - 65,318
     - 4,761
     - 60,557
     - 9,769
     - 171
   * - 6
     - 768
     - 4
     - 57,896
     - 4,148
     - 53,748
     - 9,102
     - 165

Six lanes bring the count 3,700 cells above 50,000, against 10,600 for
eight, so LANES is 6. The design then holds eight macros, not nine, and the
correlator covers 768 lags. Placement adds repair buffers and taps on top of
these counts, so the placed count is higher still, and the block stays above
the planned size at either lane count. Nothing was added or removed to move
the count.

The reference model, the testbench (lag count and the end of the accumulator
window) and the register file's accumulator decode follow the parameter. All
eleven testbench runs pass at six lanes.
