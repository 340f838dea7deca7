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

LAYOUT_TABLE

## Status

STATUS_TEXT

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
lock,design,bench,mutants`, runs the flow through global placement, runs
`signoff run --early` on the placed database, and holds the placed design to
the floorplan and scan targets. Each stage of the flow keeps its database
under `build/pvm/`, and `make place` rebuilds from a clean checkout.
