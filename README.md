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
The sign-off figures come from `make signoff` run in a fresh clone of
26523d3 (clone-2, record `runs/2026-12-23-signoff.rst`), which took in two
later fixes before the steps that read them. It rebuilt the block to GDS
and ran the full `signoff run` and the own checks in 131 minutes.

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup, 5% OCV, extracted | 889 ps, WNS >= 0 | −8.1 ps at SS on one endpoint, +222.9 ps at TT, +343.5 ps at FF | sign-off on clone-2 | open |
| Hold, every mode and corner | no violation | +5.0 ps (FF) | sign-off on clone-2 | met |
| `pclk` and shift | 5 ns, 10 ns | met, +5.8 ns in shift at SS | sign-off on clone-2 | met |
| Slew, capacitance | Liberty and SDC limits | 3 pins at 331 ps against 320 ps at SS, on one flop output | sign-off on clone-2 | open |
| Static IR drop | 2% per rail | 3.83% VDD, 3.85% VSS at the accumulator macros | sign-off on clone-2 | open |
| Final netlist against the RTL | proved | 2,305 registers unpaired by name, comparison inconclusive | sign-off on clone-2 | open |
| DRC, LVS, routing, placement | clean | clean (macros as black boxes) | sign-off on clone-2 | met |
| Throughput | at most 128 cycles a sample | 128 | testbench `workload` | met |
| Power (workload, TT) | reported | 95.7 mW, 1.1 mW leakage | sign-off on clone-2 | reported |
| Cell count | about 50,000 | 58,609 synthesized, 71,153 routed | sign-off on clone-2 | above the estimate |
| Outline | 4:1 die from 54% | core 294.84 x 72.09 µm, die 297.00 x 74.25 µm, 63.5% after routing | clone-2, b6371aa | set at freeze |
| Clock tree (plan) | insertion at most 300 ps, skew at most 40 ps | 414.5 ps, 67.9 ps at SS; 244.0 ps, 49.1 ps at FF | `make clock-check` on clone-2 | open |
| Port skew | 5% of the period or 30 ps | 20.2 ps at SS | sign-off on clone-2 | met |
| SLVT share | at most 25% | 3.2% | `make vt-mix` on clone-2 | met |
| RVT share | at least 35% | 66.4% | `make vt-mix` on clone-2 | met |
| Signal layers | M2 to M7 | no net above M7 | sign-off on clone-2 | met |
| Testbench | every run passes | 11 of 11, on RTL and both netlists | sign-off on clone-2 | met |
| Coverage | 90% of lines and branches | 97.8%, 96.7% | `signoff --only coverage`, be5b237 | met |
| Mutants | 26 of 30, 14 of 20 in control | pass, survivors listed | sign-off on clone-2 | met |
| Scan | full scan, chains by domain | 8 chains, 9,650 flops flushed | `make scan-shift` on clone-2 | met |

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
scan check on the final database, the Vt mix (`make vt-mix`) and the clock
tree's insertion and skew at SS and FF (`make clock-check`). It ends with
one line, `signoff: N passed, N failed`. Each stage keeps its database
under `build/pvm/` (synthesis, floorplan, pdn, place_global, place, cts,
repair, route_global, route, eco, final), and `make image` draws the final
one.
