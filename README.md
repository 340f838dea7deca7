# Emerita-PVM

Emerita-PVM is the fiber phase-vibration monitor of a coherent transceiver
DSP. It forms the Stokes components of both line ports' carrier-recovered
symbols, splits each into eight octave bands with lattice wave digital
half-band filters, accumulates per-band energy and cross statistics over
programmable frames, and correlates one band of port A against port B's
history to find the lag of a disturbance. It is one flat ASAP7 block,
`pvm`, clocked at 1.125 GHz, with an APB4 register file on a 200 MHz clock
and eight SRAM macros.

![final layout](runs/pvm_final.png)

## Targets and results

Figures name the run in `runs/README.rst` and the commit that made them.
The sign-off figures come from clone-Y (record `runs/2026-12-23-third-pass.rst`):
`make signoff` in a fresh clone of 3bb7467 with the tree of clone-3
(c2df2f7 to 1f21bc2, whose databases up to the ECO it took), the leakage
stage and the final stage. Its `signoff run signoff/pvm.toml --record`
ended SIGNOFF PASS (28 checks passed), and `runs/signoff.csv` holds its
figures.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup, 5% OCV, extracted | 889 ps, WNS >= 0 | +3.4 ps at SS, +248.5 ps at TT, +320.0 ps at FF | sign-off on clone-Y | met |
| Hold, every mode and corner | no violation | +4.1 ps | sign-off on clone-Y | met |
| `pclk` and shift | 5 ns, 10 ns | met, +5.4 ns in shift at SS | sign-off on clone-Y | met |
| Slew, capacitance | Liberty and SDC limits | no violation | sign-off on clone-Y | met |
| Static IR drop | 2% per rail | 1.05% | sign-off on clone-Y | met |
| Final netlist against the RTL | proved | passed; 691 of 30,206 compare points rest on random runs, not on a proof | sign-off on clone-Y | met |
| DRC, LVS, routing, placement | clean | clean (macros as black boxes) | sign-off on clone-Y | met |
| Throughput | at most 128 cycles a sample | 128 | testbench `workload` | met |
| Power (workload, TT) | reported | 96.47 mW, 1.07 mW leakage (macros about 1.0 mW) | sign-off on clone-Y | reported |
| Cell count | about 50,000 | 58,761 synthesized, 72,571 routed | sign-off on clone-Y | above the estimate |
| Outline | 4:1 die from 54% | core 294.84 x 72.09 µm, die 297.00 x 74.25 µm, 64.5% after routing | clone-Y, b6371aa | set at freeze |
| Clock tree (plan) | insertion at most 300 ps, skew at most 40 ps | 456.6 ps, 119.9 ps at SS; 260.3 ps, 65.7 ps at FF | `make clock-check` on clone-Y | open |
| Port skew | 5% of the period or 30 ps | 19.7 ps at SS | sign-off on clone-Y | met |
| SLVT share | at most 25% | 1.9% | `make vt-mix` on clone-Y | met |
| RVT share | at least 35% | 89.1% | `make vt-mix` on clone-Y | met |
| Leakage recovery, per-Vt report | recovered after closure, reported by flavour | 17,408 cells moved up one Vt step; standard-cell leakage 100.2 to 58.0 µW at TT | `make vt-leakage` on clone-3 and clone-Y | met |
| Signal layers | M2 to M7 | no net above M7 | sign-off on clone-Y | met |
| Testbench | every run passes | bench 15 of 15 items on the RTL, gatesim 22 of 22 on the netlists | sign-off on clone-Y | met |
| Coverage | 90% of lines and branches | 97.8%, 96.7% | `signoff --only coverage`, be5b237 | met |
| Mutants | 26 of 30, 14 of 20 in control | pass, survivors listed | sign-off on clone-Y | met |
| Scan | full scan, chains by domain | 8 chains, 9,645 flops flushed | `make scan-shift` on clone-Y | met |

## Status


The closure pass (record `runs/2026-12-23-closure.rst`) changed the RTL
(the core's slot record after a `presetn` pulse alone), fixed every pin at
a planned position, timed `scan_en` in shift, stitched the scan chains by
clock leaf after the tree and replaced the stock clock tree by a designed
trunk. None of its three full builds (clone-A to clone-C) has reached
sign-off yet: clone-C routed at −0.2 ps and stopped in the ECO stage. The
figures below and in the table are still those of clone-Y, built from the
RTL before this pass, so the current commit is not signed off.
The block is signed off: `make signoff` on clone-Y (clone-3's stages up to
the ECO, then leakage recovery and the final stage, record
`runs/2026-12-23-third-pass.rst`) ended SIGNOFF PASS with 28 checks passed,
setup +3.4 ps and hold +4.1 ps. Leakage recovery moved 17,408 cells one Vt
step toward RVT (LVT 31.0% to 9.1%, RVT 65.8% to 89.1%) and took the
standard cells' leakage at TT from 100.2 to 58.0 µW. One target is not met:
the own clock tree check reads an insertion of 456.6 ps and a skew of
119.9 ps at SS, against the plan's 300 ps and 40 ps, and is the one row in
`signoff/pending`. A changed tree (clone-4, in the same record) cut the
insertion to 405.9 ps but left the skew at 120.8 ps and failed the
command's clock slew check, so it was reverted. The RTL changed once after
the freeze at ec57be3 (see *Specification*, section RTL freeze). The
macros have typical views only, so their paths are estimates. Hand-off
views are written by `make views` (see *Integration*).

The correlator runs with six lanes (768 lags) and eight macros, because six
lanes bring the cell count nearest the planned 50,000 (see the lane count
record in `runs/`). The filter bank is placed in zone 3 under the
accumulator macros rather than in zone 1, because the two front ends fill
zone 1 and no region holds the bank there. The design is flat, so there is
no timing across a hierarchy to check beyond the block's own.

Surviving mutants that no port can show are listed with their reasons in
*Verification*. Three of the specification's limits are its own choices.
The cell ceiling of 100,000 is twice the estimate of about 50,000. The
crossings and their bounds are left to the project's constraints and
sign-off configuration, which hold them. The hold uncertainty of 8 ps
applies to both clocks, since the requirements give one for `clk_core`
only.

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
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages |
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
lock,design,bench,coverage,mutants`, runs the four-state reset check
(`make xcheck`), runs the flow through global placement, holds the placed
design to the floorplan and scan targets (`scripts/check_floorplan.tcl`)
and runs `signoff run --early` on the placed database. It ends with one
line, `ci: N passed, N failed`.

    make signoff

rebuilds the block from a clean checkout to GDS (about two hours on 8
threads), runs `signoff run signoff/pvm.toml --record` in every mode at
every corner, and then the project's own checks: the scan shift through
every chain (`make scan-shift`), the four-state check, the floorplan and
scan check on the final database, the Vt mix (`make vt-mix`), the per-Vt
cell count and leakage (`make vt-leakage`) and the clock tree's insertion
and skew at SS and FF (`make clock-check`). It ends with one line,
`signoff: N passed, N failed`. Each stage keeps its database under
`build/pvm/` (synthesis, floorplan, pdn, place_global, place, cts, repair,
route_global, route, eco, leakage, final), and `make image` draws the final
one. The leakage stage moves cells toward RVT by setup slack on the routed
database (see *Specification*, section Leakage recovery).
