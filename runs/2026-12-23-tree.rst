Balanced clock tree
===================

The first tree (cts-first) was measured again with the clock check
(``make clock-check``), which estimates the wires from placement as the
flow does. It gave 440 ps of insertion and 124 ps of skew at SS, the same
as the figures that ``flow/cts.tcl`` wrote in its own run. The 275 ps and
72 ps of the cts-first record came from a session that read the database
without any wire parasitics, so they were too low and are withdrawn.

The tree stage was then run again on the place-stokes database (ec57be3
RTL, earlier outline) with four changes, and measured by placement
estimate at SS over every register and macro clock pin:

- The tree builder's ``-balance_levels`` option gave the same tree to the
  picosecond as the default, so it was dropped.
- Each macro hangs on a buffer of its own placed beside its clock pin, one
  level above the nearest ungated register's leaf. Placed beside the
  register instead, the macros arrived at 393 to 472 ps against the
  registers' 317 to 406 ps; now they arrive at 354 to 396 ps.
- The gated branches with fewer levels arrived early, with 2,151 registers
  at 317 to 373 ps. An accumulator write path that such a branch captures
  missed setup by 100 ps, with 842 ps of logic between a launch at 426 ps
  and a capture at 326 ps::

      Startpoint: u_corr.g_lane[0].u_lane.keep_sum$_SDFF_PN0_
      Endpoint: u_corr.acc_wdata[115]$_DFF_P_
                      426.2  426.2   clock network delay (propagated)
                      326.2 1215.2   clock network delay (propagated)
                            -100.2   slack (VIOLATED)

  After the tree, each leaf net whose sinks arrive more than 30 ps before
  the latest leaf gets a buffer after its driver. Three rounds delayed 557,
  131 and 51 leaves.
- Timing repair after the tree moved to a session of its own. Reading the
  SDC a second time in the tree's session lost the exception on
  ``scan_en``, and repair spent 108 buffers on a ``scan_en`` path into
  ``pclk``.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - cts-first
     - Balanced tree
   * - Registers, earliest to latest
     - 316 to 394 ps
     - 374 to 406 ps
   * - Macros
     - 376 to 440 ps
     - 377 to 396 ps
   * - Skew over all sinks
     - 124 ps
     - 32 ps
   * - Insertion (latest sink)
     - 440 ps
     - 406 ps
   * - Setup WNS before repair
     - −104 ps
     - −78 ps
   * - Setup WNS after repair
     - −20 ps
     - −3.8 ps (one endpoint)

Two constraint faults showed up in the same runs and were fixed in the SDC.
The flow's constraints timed ``scan_en`` into the clock gates' test enables
at the functional period, where it missed by 104 ps, although the enable
switches only in shift; the flow now drops those setup paths and the
``shift`` mode times them. The hold exception on crossings named the
capturing registers, and flat synthesis had named ten of them after the
top-level net ``acc_rd_lag``, so those kept hold checks of up to −164 ps;
the exception now names the two clocks.

The insertion delay still misses the plan's 300 ps. The tree has ten levels
from the pin to the deepest registers (about 40 ps each with BUFx12 LVT
buffers on M5), and balancing raises the early branches to the latest one
rather than lowering it. Not run in this record: routing and extraction of
the balanced tree.
