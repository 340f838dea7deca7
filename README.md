# Emerita-PVM

Emerita-PVM is the fiber phase-vibration monitor of a coherent transceiver
DSP. It forms the Stokes components of both line ports' carrier-recovered
symbols, splits each into eight octave bands with lattice wave digital
half-band filters, accumulates per-band energy and cross statistics over
programmable frames, and correlates one band of port A against port B's
history to find the lag of a disturbance. It is built as flat ASAP7 blocks
clocked at 1.125 GHz, with an APB4 register file on a 200 MHz clock. Two
blocks come from the same RTL, model, testbench and flow.

| Block | Lanes | Lags | Macros | Planned size (first synthesis) | State |
| --- | --- | --- | --- | --- | --- |
| `pvm` | 6 | 768 | 8 | 57,847 cells | release 2.3, signed off; every own check passes |
| `pvm_l8` | 8 | 1,024 | 9 | 66,485 cells | release 2.3, signed off; every own check passes |

`make` builds `pvm` by default and `pvm_l8` with `DESIGN=pvm_l8`, each in
`build/DESIGN/` with its own sign-off configuration, `signoff/DESIGN.toml`,
and hand-off views in `views/` (`pvm`) and `views/pvm_l8/`.

Release 2.3 is commit d76c685 (release note *Emerita-PVM release 2.3* in
`doc/`). It brings the `clk_core` tree of `pvm` within the plan at both
corners: from defa594 `pvm`'s flow runs the trim stage after routing, as
`pvm_l8`'s does after its balance stage. The RTL, the constraints and the
stages up to routing are those of release 2.2, and `pvm_l8`'s layout is
release 2.2's. No ECO script or patch outside the flow belongs to this
release: the trim runs in `make`. Both blocks were built side by side from
a fresh clone of defa594, each with an empty build folder and an empty
home folder at 8 threads: `make gds` and `make views`. Each clone then
moved to the commit that holds its views (eb034b4 for `pvm`, d76c685 for
`pvm_l8`; the commits since defa594 change only views and documents) and
ran `make signoff`, `signoff run signoff/DESIGN.toml --release` and `make
scan-en-timing` (run record *Release 2.3 build* in `runs/`). No database
or stage was taken from another run. Every figure in the two tables below
comes from that build; `runs/signoff.csv` holds sign-off's figures. Rows
marked "own check" come from the project's checks in the same `make
signoff`.

`runs/` keeps two patches of earlier trials, outside the build and CI:
`2026-12-24-trunk-rows.patch` (two rows of trunk taps, a tree that no
release uses) applies to `flow/cts.tcl` at 93d1538, and
`2026-12-24-clock-balance-next.patch` (the balance stage's correction,
merged since) applies to `flow/clock_balance.tcl` at 176c48a.

![pvm_l8, final layout](runs/pvm_l8_final.png)

## Targets and results of `pvm`

`make signoff` ended SIGNOFF PASS with 28 checks passed (`lock` is not
applicable in a clone outside the project's own folder; `signoff run
signoff/pvm.toml --only lock` passes in the project's checkout), and
`signoff run signoff/pvm.toml --release` SIGNOFF PASS with 29, `rebuilt` (6 of 6 views) and `record` (16 of 16) among them. All 12 of the project's own checks passed.

| Target | Specification | Measured (release 2.3 build) | Source | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup, 5% OCV, extracted | 889 ps, WNS >= 0 | +4.7 ps at SS, +258.0 ps at TT, +389.6 ps at FF | sign-off | met |
| Hold, every mode and corner | no violation | +5.5 ps (FF) | sign-off | met |
| `pclk` and shift | 5 ns, 10 ns | shift setup +5.61 ns at SS | sign-off | met |
| `scan_en` in shift | timed at 10 ns, 30% outside | setup +5,613.0 ps at SS, hold +40.5 ps at FF | own check (`make scan-en-timing`, run on the release build's final database after `make signoff`) | met |
| Slew, capacitance | Liberty and SDC limits | no violation | sign-off | met |
| Static IR drop | 2% per rail | 0.90% (`VSS`), 0.83% (`VDD`) | sign-off | met |
| Final netlist against the RTL | proved | passed; 697 of 30,218 compare points rest on 20,000 random cycles, not on a proof | sign-off | met |
| Final netlist against the synthesized netlist | proved | passed, 9,649 of 9,649 registers | sign-off | met |
| DRC, LVS, routing, placement | clean | clean (macros as black boxes) | sign-off | met |
| Throughput | at most 128 cycles a sample | 128 | testbench `workload` | met |
| Power (workload, TT) | reported | 94.37 mW, 1.08 mW leakage | sign-off | reported |
| Cell count | about 50,000 | 58,687 synthesized, 66,077 in the final netlist | sign-off, own check (`make vt-mix`) | above the estimate |
| Outline | 4:1 die, fixed at RTL freeze | core 294.84 x 72.09 µm, die 297.00 x 74.25 µm, 61.8% utilization | sign-off | met |
| Pins | planned positions | 242 signal pins at their planned positions | own check (`make check-floorplan`) | met |
| Clock tree (plan) | insertion at most 300 ps, skew at most 40 ps | 295.8 ps insertion, 32.6 ps skew at SS; 193.6 ps insertion, 34.3 ps skew at FF | own check (`make clock-check`) | met |
| Worst setup path's clocks | reported | +4.7 ps, launch 297.6 ps, capture 247.7 ps at SS | own check (`make clock-check`) | reported |
| Port skew | 5% of the period or 30 ps | 14.6 ps at SS (func) | sign-off | met |
| SLVT share | at most 25% | 2.2% | own check (`make vt-mix`) | met |
| RVT share | at least 35% | 89.8% | own check (`make vt-mix`) | met |
| Leakage recovery, per-Vt report | recovered after closure, reported by flavour | 16,956 cells moved toward RVT; standard-cell leakage 60.7 µW at TT | own check (`make vt-leakage`) | met |
| Hold buffers | (closure review) | 1,875 after repair, 1,982 in the final netlist | own check (`make hold-census`) | reported |
| Hand-off views | flat timing within 10 ps (SS) and 6 ps (FF), pins as planned | passed at both corners; 242 pins at their planned positions; 6 of 6 committed views rebuilt equal | own check (`make views-check`), sign-off `rebuilt` | met |
| Signal layers | M2 to M7 | no net above M7 | sign-off | met |
| Testbench | every run passes | bench 16 of 16 items on the RTL, gatesim 24 of 24 on the netlists | sign-off | met |
| Coverage | 90% of lines and branches | 97.8%, 96.7% | sign-off | met |
| Mutants | 85% of all, 70% in control | 27 of 30 caught, 20 of 20 in control | sign-off | met, survivors listed |
| Scan | full scan, chains by domain | 8 chains, 9,649 flops flushed | own check (`make scan-shift`) | met |

## Targets and results of `pvm_l8`

`make signoff DESIGN=pvm_l8` ended SIGNOFF PASS with 28 checks passed
(`lock` not applicable in the clone, as for `pvm`; `--only lock` passes in
the project's checkout), and `signoff run signoff/pvm_l8.toml --release`
SIGNOFF PASS with 29, `rebuilt` (6 of 6 views) and `record` (16 of 16)
among them.

| Target | Specification | Measured (release 2.3 build) | Source | State |
| --- | --- | --- | --- | --- |
| `clk_core` setup, 5% OCV, extracted | 889 ps, WNS >= 0 | +4.7 ps at SS, +256.2 ps at TT, +382.8 ps at FF | sign-off | met |
| Hold, every mode and corner | no violation | +8.1 ps (FF) | sign-off | met |
| `pclk` and shift | 5 ns, 10 ns | shift setup +5.60 ns at SS | sign-off | met |
| `scan_en` in shift | timed at 10 ns, 30% outside | setup +5,699.9 ps at SS, hold +22.3 ps at FF | own check (`make scan-en-timing DESIGN=pvm_l8`, run on the release build's final database after `make signoff`) | met |
| Slew, capacitance | Liberty and SDC limits | no violation | sign-off | met |
| Static IR drop | 2% per rail | 1.29% (`VSS`), 1.15% (`VDD`) | sign-off | met |
| Final netlist against the RTL | proved | passed; 806 of 32,384 compare points rest on 20,000 random cycles, not on a proof | sign-off | met |
| Final netlist against the synthesized netlist | proved | passed, 10,320 of 10,320 registers | sign-off | met |
| DRC, LVS, routing, placement | clean | clean (macros as black boxes) | sign-off | met |
| Throughput | at most 128 cycles a sample | 128 | testbench `workload` | met |
| Power (workload, TT) | reported | 106.45 mW, 1.21 mW leakage | sign-off | reported |
| Cell count | 8 lanes planned | 65,689 synthesized, 74,464 in the final netlist | sign-off | reported |
| Outline | 4:1 die, fixed at RTL freeze | core 309.96 x 75.87 µm, die 312.12 x 78.03 µm (24,354.7 µm²), 61.4% utilization | sign-off (locked goal `die_area_um2`) | met |
| Pins | `cr_*`, APB group and zone 1 as in `pvm`, every pin planned | 242 signal pins at their planned positions; `cr_*` pins and zone 1 at the positions of `pvm` | own check (`make check-floorplan DESIGN=pvm_l8`) | met |
| Clock tree (plan) | insertion at most 300 ps, skew at most 40 ps | 290.5 ps insertion, 31.4 ps skew at SS; 183.7 ps, 23.2 ps at FF | own check (`make clock-check`) | met |
| Worst setup path's clocks | reported (design review R18) | +4.7 ps, launch 288.5 ps, capture 245.0 ps at SS | own check (`make clock-check`) | reported |
| Port skew | 5% of the period or 30 ps | 11.4 ps at SS (func) | sign-off | met |
| SLVT share | at most 25% | 2.5% | own check (`make vt-mix`) | met |
| RVT share | at least 35% | 88.3% | own check (`make vt-mix`) | met |
| Leakage recovery, per-Vt report | reported by flavour | 19,094 cells moved toward RVT; standard-cell leakage 64.1 µW at TT | own check (`make vt-leakage`) | met |
| Hold buffers | reported | 2,209 after repair, 2,237 in the final netlist | own check (`make hold-census`) | reported |
| Hand-off views | flat timing within 10 ps (SS) and 6 ps (FF), pins as planned | every port path within 6.0 ps (SS) and 2.0 ps (FF) of flat timing; 242 pins at their planned positions; 6 of 6 committed views rebuilt equal | own check (`make views-check DESIGN=pvm_l8`), sign-off `rebuilt` | met |
| Signal layers | M2 to M7 | no net above M7 | sign-off | met |
| Testbench | every run passes | bench 16 of 16 items on the RTL, gatesim 24 of 24 on the netlists | sign-off | met |
| Coverage | 90% of lines and branches | 97.8%, 96.7% | sign-off | met |
| Mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | sign-off | met, survivors listed |
| Scan | full scan, chains by domain | 8 chains, 10,320 flops flushed | own check (`make scan-shift`) | met |

## Status of `pvm_l8`

`pvm_l8` is the requirements' eight-lane configuration: 1,024 lags, five
accumulator macros and nine macros in all, with the ports, clocks, modes,
budgets and targets of `pvm`. Its RTL froze at f959821 with the die above,
which its locked limits now hold; the one RTL change since is the core
reset repair of release 2.2, which both blocks share. Its layout is
release 2.2's: the release 2.3 build wrote its final netlist and DEF byte
for byte equal to the release 2.2 build's. In the release 2.3 build
`signoff run --record` ended SIGNOFF PASS with 28 checks and
`signoff run --release` SIGNOFF PASS with 29, and all 12 of the
project's own checks passed. Its hand-off views are in `views/pvm_l8/`, and
*Integration* gives its outline, pins, macros, identification value, power
and drop.

Its flow runs a balance stage and a trim stage after routing. The trim
stage swaps the threshold flavour of tree cells in place on the extracted
wires, so that no wire moves; in the release 2.3 build it made 30 swaps
and took `clk_core` from 40.0 ps to 31.4 ps of skew at SS, and the clock
check reads 290.5 ps and 31.4 ps at SS against 300 ps and 40 ps (the
stage's first use is in run record *Flavour trim of pvm_l8's clock tree*).

Hold at FF has 8.1 ps, against 5.5 ps in `pvm`. The static drop is 1.29%,
against 0.90% in `pvm`, within the 2% limit; the chip grid's own drop adds
to it (see *Integration*). Placement moves a synthesized buffer that is a
port's only load to its pin when it stands more than 10 µm away: the
buffer of `apb_paddr[5]` moved 67.9 µm to its pin in the release 2.3 build (without the move the view check had failed
on that input's slew). In `pvm` no such buffer is that far, and nothing
moved. The balance and trim stages guard the paths that cross a moved
subtree's boundary, not the register clock that an input's budget refers
to, so a moved branch can take hold margin from input paths that it does
not touch (a weakness listed in the run records).

## Status of `pvm`

`pvm` was laid out anew in release 2.2 for the core reset repair. Its
flow runs the trim stage after routing, and not the balance stage, whose
reroute on `pvm`'s routed database did not route clean (run record
*Flavour trim of pvm's clock tree*). The trim swaps the flavour of tree
cells in place on the routed database, and the clock check passes at both
corners (figures in the table above). Sign-off ended SIGNOFF PASS in `make
signoff` (28 checks) and with `--release` (29 checks).

Release 2.2 was commit 67090b9 (release note *Emerita-PVM release 2.2*), release 2.1 commit afce55d, release 2.0 commit d1e7263 and release 1.0 commit 4f552a7.

The RTL has changed since the freeze at ec57be3 as the specification's
section RTL freeze lists: in the closure pass the core's record of both
slots came to restart free while the `pclk` side is in reset, and for 15
cycles after, and in release 2.2 the published peak lost its reset and the
`pclk` side came to clear the slot flags while it sees the core in reset.
Every pin stands at a planned position, `scan_en` is timed in shift, the
scan chains are stitched again by clock leaf after the tree, and the clock
tree is a designed trunk whose flavours are trimmed on the routed wires.
`signoff/pending` holds no row. The macros have typical views only, so their paths are estimates. Hand-off
views are written by `make views` (see *Integration*).

The correlator of `pvm` runs with six lanes (768 lags) and eight macros,
because six lanes bring the cell count nearest the planned 50,000 (see the
lane count record in `runs/`). The eight lanes that the requirements plan
are the second block, `pvm_l8`. The filter bank is placed in zone 3 under the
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
| `rtl/` | SystemVerilog RTL, one module a file; the tops `pvm` and `pvm_l8` include the same ports and body (`pvm_ports.svh`, `pvm_body.svh`) |
| `models/` | Behavioural models of the SRAM macros, with the pins of their LEF views |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model (Python) |
| `tests/cases/` | Test cases written by `tests/cases/generate.py` from `cases.txt` |
| `tests/model/` | Tests of the reference model (pytest) |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages |
| `signoff/` | Sign-off configuration, the specification's locked limits, open items |
| `doc/` | Specification, interface, numerics, constraints, verification, design review, integration notes, release note |
| `runs/` | Table of runs and a record of each run that decided something |
| `views/` | The committed hand-off views of `pvm`, and of `pvm_l8` in `views/pvm_l8/` (LEF, SS and FF Liberty, mode SDC files, per-Vt report), written by `make views` and compared by sign-off with each rebuild |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest, and the
machine's sign-off command, `signoff`. Only `signoff` signs the design off,
and only its verdict SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests at both lane counts and checks that
the committed test cases equal what the model writes. Then, for each block
in turn (`pvm`, then `pvm_l8`), it runs `signoff run signoff/DESIGN.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check
(`make xcheck DESIGN=...`), the flow through global placement, the
floorplan and scan check on the placed design (`scripts/check_floorplan.tcl`,
which for `pvm_l8` also holds the `cr_*` pins and zone 1 to the positions of
`pvm`), and `signoff run --early` on the placed database. It ends with one
line, `ci: N passed, N failed`. From a fresh clone of the release commit
d76c685 with an empty home folder, `.ci/run` ended `ci: 8 passed, 0 failed`
in 18.5 minutes, beside the release build. Later commits changed only
documents and run records.

    make signoff
    make signoff DESIGN=pvm_l8

rebuilds one block from a clean checkout to GDS (about two hours on 8
threads), writes the block's hand-off views (`make views`), runs `signoff run signoff/DESIGN.toml --record` in every mode at
every corner, and then the project's own checks: the scan shift through
every chain (`make scan-shift`), the four-state check, the floorplan, pin
and scan check on the final database, the Vt mix (`make vt-mix`), the
per-Vt cell count and leakage (`make vt-leakage`), the clock tree's
insertion and skew at SS and FF with the clock arrivals of the worst setup
path (`make clock-check`), the hold buffers by kind after repair and on the
final database (`make hold-census`), and the views against flat timing and
the pin plan (`make views-check`). It ends with one line,
`signoff DESIGN: N passed, N failed`. Each stage keeps its database under
`build/DESIGN/` (synthesis, floorplan, pdn, place_global, place, cts,
repair, route_global, route, trim, eco, leakage, final), and `make image`
draws the final one. The trim stage swaps the threshold flavour of clock
tree cells in place on the extracted wires of the routed database, while
the skew at SS is over 36 ps or the insertion over 296 ps. `pvm_l8` has
one more stage between route and trim: balance, which balances the clock
leaves again on the routed wires. The
leakage stage first swaps the paths under its setup margin to faster
flavours in place, then moves cells toward RVT by setup slack on the routed
database (see *Specification*, section Leakage recovery). `make
scan-en-timing` reports the worst `scan_en` paths in shift on the final
database.

    tests/views/faults.sh build/pvm/views build/views-faults
    DESIGN=pvm_l8 tests/views/faults.sh build/pvm_l8/views build/views-faults-l8

runs the view check and the LEF check on damaged copies of the views that
`make views` wrote (a removed arc, shifted arcs, the models without their
flat port values, a missing, moved or misplaced pin, a missing strap, an
open layer), and passes only when each of them fails (see *Integration*,
section Checks on the views).
