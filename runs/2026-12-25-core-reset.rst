Core reset against the crossings
================================

Two faults appeared when ``rst_core_n`` was pulsed alone, which the
interface allows at any time for 24 ns or more. Both gave software wrong
or lost results that it could not tell from good ones, in ``pvm`` and in
``pvm_l8`` alike.

Cause
-----

The correlator's published peak (``peak_lag``, ``peak_mag``,
``peak_window``) crosses to ``pclk`` as held data, qualified by the peak
event toggle. These registers had a reset, and the clock gate
``u_publish_gate`` was enabled by the reset. When the core reset fell
between the ``pclk`` edge that took the toggle into the first synchronizer
stage and the edge that loaded the shadow, the core cleared the held data
about three ``clk_core`` cycles into the reset, while the ``pclk`` side's
quiet window began only once its own synchronizer had seen the reset. The
shadow then loaded lag 0, magnitude 0 and window 0, and INT_STATUS set
PEAK_READY. The answer registers of the request channel already had no
reset for the same reason.

The slot flags and the core's record of the two frame-buffer slots are the
one state kept on both sides. ``pvm_stats`` cleared its record on a core
reset, while ``pvm_regs_apb`` cleared the flags only on a ``pclk`` reset.
After a core reset alone both flags stayed set while the core took both
slots as free and moved the next frames into them, slot 0 first, with no
count in ``FRAMES_DROPPED``.

The other crossings were read for the same hazard and have none: the
request data and the answer data have no reset, and a toggle or level that
a reset clears changes only after the reset has passed its own domain's
two-flop synchronizer, while the other side's synchronizer takes the reset
pin directly, so the receiver's quiet window has begun when the change
arrives.

Fix
---

Commit fafa598. The three publish registers lose their reset and load only
at a search's end. The ``pclk`` side clears both slot flags while it sees
the core in reset, so both copies restart free on a reset of either side,
and the frames in the slots are discarded uncounted, as on a ``pclk``
reset. The other way out, keeping the core's record of a flagged slot
busy across the core reset, would have had the core learn the flags back
from the ``pclk`` side after every reset, through a new crossing with its
own window of races. The specification's sections Ownership, Events and
results and Resets, the interface and the integration notes state the
repaired behaviour.

Test
----

The bench run ``reset_crossing`` (``signoff run signoff/pvm.toml --only
design,bench``, and the same for ``pvm_l8``) sweeps the core reset over 44
points across a publish and holds both slots across a core reset. On the
RTL of 78c8b13, before the repair, both of its parts failed on both blocks,
and so did ``reset_core``, which had expected both flags to stay set:

::

    ERROR at 12852.300 ns in reset_crossing: a core reset 9.108 ns before the shadow load gave lag 0, magnitude 0 and window 0 as a new peak
    core reset at 44 points ...: 10 ... before it, 3 in its first four clk_core cycles, 0 after the core had cleared, 19 previous peaks kept, 12 cleared results shown as new
    ERROR at 37682.300 ns in reset_crossing: no core reset fell after a peak had left the core and before the pclk side loaded it
    ERROR at 38402.300 ns in reset_crossing: SLOT_STATUS reads 00000003 while the pclk side sees the core in reset, expected 0

On fafa598 every one of the 12 runs passed on both blocks. The sweep
counted 10 peaks loaded before the reset, 3 in its first four ``clk_core``
cycles, 12 after the core had cleared, 19 previous peaks kept and no
cleared result. The held-slot part closed 6 frames and dropped 4.

Layout
------

The repair changes the netlist, so both blocks were laid out anew from
fafa598 in fresh clones (``make gds`` and ``make views`` at 8 threads,
empty build and home folders), without an ECO.

First layout: a scan output moved a shared buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on those builds (commit 1d95f9a, which added their views)
ended SIGNOFF FAIL on both blocks, in ``equiv``, ``rtl`` and ``gatesim``.
On the final netlist of ``pvm``:

::

    fail registers: 39 of 9649 registers' next states differ from the synthesised netlist: u_corr.g_lane[0].u_lane.partial_high[10], ...
    fail final/test=corr_delay: fails from seed1, seed2, seed3, ones: ... lag 0 reads 00000000_00106b24, expected 00000000_00155124

``pvm_l8`` failed the same way on 7 registers of ``u_bank.product`` and in
10 of its 12 gate-level runs. The synthesized netlists passed every run.
Sign-off's equivalence check alone (``--only equiv``, with ``[files]
odb`` pointed at a stage's database) proved the placed database of both
blocks equal to the synthesized netlist and failed on the clock tree
stage's, with the same registers on every later database that it was run
on (``pvm``: route, eco, leakage; ``pvm_l8``: repair, route_global, route,
balance, eco, leakage).

The clock tree stage stitches the scan chains again by clock leaf
(``flow/scan_reorder.tcl``). It found each chain's scan output by following
buffers from the last flop, and moved the first buffer on that path to the
new last flop. In ``pvm`` that path was ``rebuffer12756``, placed by setup
repair, which drove both the way to ``scan_out[6]`` and loads of
``u_corr.g_lane[0].u_lane.operand_a[9]``, so those loads took another
flop's value. The builds of release 2.1 had no such shared buffer on a
chain's tail. Commit 2a9dd39 moves the input of the furthest buffer that
serves the scan output alone. Both blocks were rebuilt from the clock tree
stage on, in the same clones, from their own synthesized, floorplan and
placed databases, whose flow inputs 2a9dd39 does not change. The same
check proved both clock tree databases and both final databases of the
rebuild equal to the synthesized netlists.

Rebuild against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clones of the rebuild were lost with their machine before
``pvm_l8``'s sign-off had ended. The release build (run record *Release
2.2 build*) made both blocks again from a fresh clone of 67090b9, which
holds the flow of 2a9dd39; it wrote every committed view of both blocks
byte for byte again, and ``pvm``'s sign-off figures equal the rebuild's.
The ``pvm_l8`` column gives the release build's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pvm`` release 2.1
     - ``pvm`` release 2.2
     - ``pvm_l8`` release 2.1
     - ``pvm_l8`` release 2.2
   * - Synthesized cells (sign-off)
     - 57,847
     - 58,687
     - 66,485
     - 65,689
   * - Final cells
     - 66,679
     - 66,077
     - 75,253
     - 74,464
   * - Setup at SS (sign-off)
     - +4.7 ps
     - +4.8 ps
     - +4.7 ps
     - +4.7 ps
   * - Hold at FF (sign-off)
     - +9.6 ps
     - +4.4 ps
     - +5.4 ps
     - +8.1 ps
   * - ``clk_core`` at SS (clock check)
     - 302.7 / 50.7 ps
     - 310.6 / 55.7 ps
     - 292.4 / 33.5 ps
     - 290.5 / 31.4 ps

In the first layout ``pvm_l8``'s balance stage ended at 35.1 ps of skew at
SS, so the trim stage made no swap. In the rebuild the balance stage ended
at 40.0 ps, and the trim stage took it to 31.4 ps. ``pvm``'s ECO stage
stopped once on DRT-1231 in the first layout (a pin without access point
on an untouched net) and passed on the stage's retry. The LEF abstracts
equal release 2.1's but for their stamp line.

Open
----

``pvm``'s clock tree misses the plan by more than before (310.6 ps and
55.7 ps at SS, and now 42.6 ps of skew at FF as well), and its row in
``signoff/pending`` carries these figures. The balance and trim stages
that brought ``pvm_l8`` within the plan were not applied to ``pvm``, since
this change asked for no other work.

The held-slot part of ``reset_crossing`` failed on the old RTL only at the
``SLOT_STATUS`` read during the reset: the release written then cleared
the old flags at once, so the check that a flagged slot is never written
was not seen to fail there. The sweep places each reset from the ``irq``
rise of the previous peak, which lands on a ``pclk`` edge, so whether a
reset meets the crossing depends on the phase of ``pclk``; the run fails
when none does. The testbench's ``corr_single_result`` still waits for
``CORR_STATUS.IDLE`` before it reads the peak, where the specification
now names PEAK_READY as the sign that the last peak has arrived; it has
not failed.
