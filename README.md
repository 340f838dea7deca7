# Emerita-PVM

Emerita-PVM is the fiber phase-vibration monitor of a coherent transceiver
DSP. It forms the Stokes components of both line ports' carrier-recovered
symbols, splits each into eight octave bands with lattice wave digital
half-band filters, accumulates per-band energy and cross statistics over
programmable frames, and correlates one band of port A against port B's
history to find the lag of a disturbance. It is one flat ASAP7 block,
`pvm`, clocked at 1.125 GHz, with an APB4 register file on a 200 MHz clock
and eight SRAM macros.

![placed layout](runs/pvm_placed.png)

## Targets and results

Figures name the run in `runs/README.rst` and the commit that made them.
Timing before the clock tree uses ideal clocks.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS with 5% OCV | 889 ps, WNS >= 0 | WNS +0.5 ps after placement, −21.1 ps after the first tree | place-stokes, cts-first, ec57be3 | met before the tree, open after |
| `clk_core` hold at FF | no violation | −3.7 ps after the first tree | cts-first, ec57be3 | open |
| `pclk` setup at SS | 5 ns | WNS +1,480 ps after placement | place-stokes, ec57be3 | met before the tree |
| Throughput | at most 128 cycles a sample | `FIGURE cycles_per_sample 128` | testbench `workload`, 70f14cc | met |
| Cell count | about 50,000 placed | 61,497 placed, 72,044 after the first tree | place-stokes, cts-first, ec57be3 | above the estimate |
| Outline | 4:1 from 54% | core 293.76 x 71.82 µm, die 295.92 x 73.98 µm | place-6lanes, c01215d | set, not yet frozen |
| Clock tree | insertion at most 300 ps, skew at most 40 ps (plan) | 275 ps, 72 ps at SS | cts-first, ec57be3 | skew open |
| SLVT share | at most 25% | 1.1% after placement | place-stokes, ec57be3 | final mix not yet measured |
| RVT share | at least 35% | 66.4% after placement | place-stokes, ec57be3 | final mix not yet measured |
| Signal layers | M2 to M7 | set in the flow | | not routed |
| Static IR drop | 2% per rail | not run | | open |
| Testbench | every run passes | 11 of 11 | `signoff --only design,bench`, 70f14cc | met |
| Coverage | 90% of lines and branches | passes the bar | `signoff --only coverage`, 70f14cc | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (seed 1), survivors listed | `signoff --only mutants`, 70f14cc | met |
| Scan | full scan, chains by domain | 8 chains (7 on `clk_core`, 1 on `pclk`) flush | `make scan-shift` on place-6lanes | met after placement |

## Status

The design is not signed off. The RTL, the testbench, the constraints for
both modes and the flow through detailed placement are in place, and the
placed design meets setup at the slow corner with ideal clocks. A first
clock tree (`make cts`) misses the plan's skew and leaves small setup and
hold misses. Routing, GDS, the hand-off views and the full sign-off run have
not been done yet, so no figure above rests on extracted parasitics, and the
macros have typical views only, so their paths are estimates.

The correlator runs with six lanes (768 lags) and eight macros, because six
lanes bring the cell count nearest the planned 50,000 (see the lane count
record in `runs/`). The filter bank is placed in zone 3 under the
accumulator macros rather than in zone 1, because the two front ends fill
zone 1 and no region holds the bank there.

Surviving mutants that no port can show are listed with their reasons in
*Verification*. The locked cell count of 100,000 is twice the
requirements' estimate of about 50,000.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module a file, top `pvm` |
| `models/` | Behavioural models of the SRAM macros, with the pins of their LEF views |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model (Python) |
| `tests/cases/` | Test cases written by `tests/cases/generate.py` from `cases.txt` |
| `tests/model/` | Tests of the reference model (pytest) |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, placement and scan scripts |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `doc/` | Specification, interface, numerics, constraints, verification, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest, and the
machine's sign-off command, `signoff`. Only `signoff` signs the design off,
and only its verdict SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, checks that the committed test cases
equal what the model writes, runs `signoff run signoff/pvm.toml --only
lock,design,bench,mutants`, runs the four-state reset check (`make xcheck`),
runs the flow through global placement, holds the placed design to the
floorplan and scan targets (`scripts/check_floorplan.tcl`) and runs
`signoff run --early` on the placed database. It ends with one line,
`ci: N passed, N failed`. Each stage of the flow keeps its database
under `build/pvm/`, and `make place` rebuilds from a clean checkout.
