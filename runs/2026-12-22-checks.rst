Own checks, each seen failing once
==================================

The project's own checks cover what the sign-off command does not measure.
Each was run on the design and once on a deliberately bad input, in scratch
copies outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - On the design
     - Bad input
     - Result on the bad input
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - 87 passed, 0 failed on the placed database, 86 on the globally
       placed one
     - ``apb_psel`` moved onto the west short edge with ``place_pin``
     - exit 1, ``FAIL signal pins on their edge and span (1:
       {apb_psel(0.1,37.0 M4)})``
   * - ``scripts/xcheck.sh`` (``make xcheck``), four-state reset check
     - 98 APB transfers, 4,287 output samples, 0 errors
     - ``ready_q`` reset removed from a copy of ``pvm_regs_apb.sv``
     - exit 1, ``apb_pready`` unknown from 43.56 ns, 13 errors
   * - ``scripts/scan_shift.py`` (``make scan-shift``)
     - 8 chains flush: 6 of 1,262, one of 1,263 on ``clk_core``, one of
       267 on ``pclk``
     - SI nets of two neighbouring flip-flops of chain 3 swapped in a copy
       of the netlist
     - exit 1, 653 of 1,326 bits wrong, ``chain 3 shifts as 1261 flops``

Each script also exits 1 with its reason when its tool, its input database
or its time runs out. The scan shift uses cell models generated from the
ASAP7 TT Liberty with no delays, so it checks chain order and polarity, not
timing or capture. The four-state check runs in Icarus, which takes the else
branch of an unknown condition, so it covers the outputs and register reads
rather than every internal flip-flop.
