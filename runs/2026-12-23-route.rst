First routed pass
=================

Two runs took the design through routing. A scout ran the new stages on
the place-stokes database (earlier outline, no port buffers) with 6 to 7
threads, to find faults in the stages ahead of the main run. The main run,
clone-1, was ``make signoff`` in a fresh clone with an empty ``HOME`` and 8
threads, started at ad35486. It took in be5b237 (port buffers) and 1659f97
(the ECO's sizing-only repair) before it reached the stages that read
them. Its flow stopped at the final stage after 105 minutes, and the
commands and own checks after it then failed as they should, each with a
missing database. After the fill fix the final stage and the GDS were
made again on its ECO database (``make gds`` with the earlier stages held),
and the sign-off command and the own checks were run on that result.

Faults found and fixed
----------------------

- The ECO's setup repair crashed on the scout's routed database::

      [WARNING RSZ-0075] makeBufferedNet failed for driver _099451_/Y
      Signal 11 received
      10# rsz::Resizer::repairSetup(...)

  Setup repair in the ECO now only resizes, swaps flavours and swaps pins,
  which closed the scout's one failing endpoint on the estimate (−10.6 to
  +0.6 ps by seven pin swaps).
- Fill stopped both runs with ``[ERROR DPL-0050] No fillers found for
  RVTN``: a gap takes the filler of its neighbours' implant, so the flow
  now offers fillers of all three flavours.
- The stage report counted 255,165 fillers as cells; fill is now counted on
  a line of its own.
- ``make check-floorplan`` depended on its database, so on ``final.odb``
  after a settings change it would have started the whole flow again. It
  now takes the database as it stands.

Figures
-------

Timing is the flow's own, at SS in ``func``, on global-route estimates or
on parasitics extracted with the kit's rules, 5% OCV and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Stage (clone-1)
     - Cells
     - Setup WNS
     - Setup TNS
     - Note
   * - Placement (ideal clocks)
     - 61,474
     - −0.5 ps
     - −0.5 ps
     - 182 input and 43 output buffers
   * - Repair after the tree
     - 71,145
     - −8.4 ps
     - −21.9 ps
     - 6,644 hold buffers; skew 36.4 ps SS, 28.7 ps FF
   * - Global route, repaired
     - 71,145
     - −25.7 ps
     - −256 ps
     - no overflow, 455,548 µm, 306 hold buffers
   * - Detailed route, extracted
     - 71,145
     - −17.0 ps
     - −55.5 ps
     - 0 DRC, 0 antenna
   * - ECO, extracted in the final stage
     - 71,152
     - −6.5 ps
     - −6.5 ps
     - 70 nets rerouted; 63.5% utilization

The ECO repaired to +0.3 ps on its own estimate, and extraction after the
reroute gave −6.5 ps (the scout: +0.6 ps estimated, −18.7 ps extracted).
The worst path in both is the accumulator write of the correlator, from the
lanes' shared ``keep_sum`` flip-flop through the 40-bit add of a lane into
``acc_wdata``. Synthesis merged the six lanes' equal ``keep_sum``
registers into one, which drives 240 gating inputs through a buffer tree,
and the add is a ripple of OA21 and OA33 stages. After routing, the leaves
spread further than their placement estimate (launch at 426 ps and capture
at 358 ps on the scout's path at SS). The ECO now repairs to a 20 ps margin
(26523d3), which is not yet measured. An RTL change that keeps one
``keep_sum`` register in each lane, or splits the add, would remove the
path; the RTL is frozen, and this record is its reason if it is made.

Not done in these runs: the ECO at the 20 ps margin, a second ECO round,
and useful skew on the accumulator leaves.
