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
The sign-off figures come from `make signoff` run in a fresh clone
(clone-3, commits c2df2f7 to 1f21bc2, record
`runs/2026-12-23-second-pass.rst`), which rebuilt the block to GDS and
ran the full `signoff run` and the own checks. `signoff run
signoff/pvm.toml --record` was run again on the same build at d3838d6,
after stale pending rows were removed, and ended SIGNOFF PASS (28 checks
passed).

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup, 5% OCV, extracted | 889 ps, WNS >= 0 | +3.7 ps at SS, +254.5 ps at TT, +322.9 ps at FF | sign-off on clone-3 | met |
| Hold, every mode and corner | no violation | +2.2 ps (FF) | sign-off on clone-3 | met |
| `pclk` and shift | 5 ns, 10 ns | met, +5.6 ns in shift at SS | sign-off on clone-3 | met |
| Slew, capacitance | Liberty and SDC limits | no violation | sign-off on clone-3 | met |
| Static IR drop | 2% per rail | 1.06% | sign-off on clone-3 | met |
| Final netlist against the RTL | proved | passed; 691 of 30,206 compare points rest on random runs, not on a proof | sign-off on clone-3 | met |
| DRC, LVS, routing, placement | clean | clean (macros as black boxes) | sign-off on clone-3 | met |
| Throughput | at most 128 cycles a sample | 128 | testbench `workload` | met |
| Power (workload, TT) | reported | 96.95 mW, 1.11 mW leakage | sign-off on clone-3 | reported |
| Cell count | about 50,000 | 58,761 synthesized, 72,571 routed | sign-off on clone-3 | above the estimate |
| Outline | 4:1 die from 54% | core 294.84 x 72.09 µm, die 297.00 x 74.25 µm, 64.5% after routing | clone-3, b6371aa | set at freeze |
| Clock tree (plan) | insertion at most 300 ps, skew at most 40 ps | 456.8 ps, 119.9 ps at SS; 260.4 ps, 65.8 ps at FF | `make clock-check` on clone-3 | open |
| Port skew | 5% of the period or 30 ps | 19.7 ps at SS | sign-off on clone-3 | met |
| SLVT share | at most 25% | 3.2% | `make vt-mix` on clone-3 | met |
| RVT share | at least 35% | 65.8% | `make vt-mix` on clone-3 | met |
| Signal layers | M2 to M7 | no net above M7 | sign-off on clone-3 | met |
| Testbench | every run passes | bench 15 of 15 items on the RTL, gatesim 22 of 22 on the netlists | sign-off on clone-3 | met |
| Coverage | 90% of lines and branches | 97.8%, 96.7% | `signoff --only coverage`, be5b237 | met |
| Mutants | 26 of 30, 14 of 20 in control | pass, survivors listed | sign-off on clone-3 | met |
| Scan | full scan, chains by domain | 8 chains, 9,645 flops flushed | `make scan-shift` on clone-3 | met |

## Status

`make signoff` in a fresh clone (clone-3, commits c2df2f7 to 1f21bc2,
record `runs/2026-12-23-second-pass.rst`) rebuilt the block to GDS, and
every check of `signoff run` passed on it: setup +3.7 ps, hold +2.2 ps,
static drop 1.06%, slew, and the comparison with the RTL. The run ended
SIGNOFF FAIL only because four rows of `signoff/pending` no longer had a
failure under them; they were removed after the run, and the command has
not been run again on the new list. The own clock tree check fails
(insertion 456.8 ps, skew 119.9 ps at SS, against 300 ps and 40 ps) and is
the one row left in `signoff/pending`. The target table below still gives
the clone-2 figures except where this paragraph updates them. The RTL
changed once after the freeze at ec57be3 (see *Specification*, section RTL
freeze). The macros have typical views only, so their paths are estimates.
Hand-off views are written by `make views` (see *Integration*).

The correlator runs with six lanes (768 lags) and eight macros, because six
lanes bring the cell count nearest the planned 50,000 (see the lane count
record in `runs/`). The filter bank is placed in zone 3 under the
accumulator macros rather than in zone 1, because the two front ends fill
zone 1 and no region holds the bank there. The design is flat, so there is
no timing across a hierarchy to check beyond the block's own.

Surviving mutants that no port can show are listed with their reasons in
*Verification*. The locked cell count of 100,000 is twice the
requirements' estimate of about 50,000, and the locked limits have no
maximum-delay bound for the crossings and no crossing entry for the resets
(the project's configuration has them).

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
