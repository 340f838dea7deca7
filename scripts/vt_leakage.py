#!/usr/bin/env python3
"""Per-Vt report of standard-cell counts and leakage for the hand-off.

Counts the cells of a netlist by threshold-voltage flavour and adds up each
cell's leakage from the kit's Liberty at the TT, SS and FF corners. A cell's
leakage is the mean over its Liberty states (the 'when' conditions) of the
sum over its supply pins, that is, every input state taken as equally
likely. Macros are counted apart, since their views give no leakage by
flavour. Fails on a missing file, a cell that no Liberty file describes, or
a netlist with no standard cell.

    vt_leakage.py NETLIST LIB_DIR
"""
import collections
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ["TT", "SS", "FF"]
MACRO_PREFIX = "fake"


def fail(reason):
    print(f"vt-leakage: FAIL {reason}")
    sys.exit(1)


def liberty_files(lib_dir, flavour, corner):
    # the files that the flow reads (flow/settings.tcl, corner_libs)
    names = [f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_211120.lib.gz" for group in ("AO", "OA", "SIMPLE")]
    names += [f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
              f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"]
    paths = [os.path.join(lib_dir, name) for name in names]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
    return paths


def read_leakage(path):
    """cell name -> leakage in W, the mean over states of the sum over supplies"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text)
    if not unit:
        fail(f"no leakage_power_unit in {path}")
    scale = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[unit.group(1)]
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        states = collections.defaultdict(float)
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
            value = re.search(r"value\s*:\s*\"?([-0-9.eE+]+)", group.group(1))
            if not value:
                fail(f"leakage_power of {name} without a value in {path}")
            when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
            states[when.group(1) if when else ""] += float(value.group(1))
        if not states:
            fail(f"{name} has no leakage_power in {path}")
        cells[name] = scale * sum(states.values()) / len(states)
    if not cells:
        fail(f"no cell in {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        fail("usage: vt_leakage.py NETLIST LIB_DIR")
    netlist, lib_dir = sys.argv[1:]
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    if not os.path.isdir(lib_dir):
        fail(f"no Liberty folder {lib_dir}")
    masters = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(1)] += 1
    counts = collections.Counter()
    leakage = collections.defaultdict(float)
    macros = collections.Counter()
    unknown = []
    tables = {}
    for master, count in sorted(masters.items()):
        if master.startswith(MACRO_PREFIX):
            macros[master] += count
            continue
        match = re.match(r".*_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            unknown.append(master)
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += count
        for corner in CORNERS:
            key = (flavour, corner)
            if key not in tables:
                tables[key] = {}
                for path in liberty_files(lib_dir, flavour, corner):
                    tables[key].update(read_leakage(path))
            if master not in tables[key]:
                fail(f"{master} is in no {flavour} {corner} Liberty file")
            leakage[key] += count * tables[key][master]
    if unknown:
        fail(f"{len(unknown)} cell types with no flavour, first {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell in {netlist}")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}" + "".join(f" {'leak ' + c + ' uW':>12}" for c in CORNERS))
    for flavour in ["LVT", "RVT", "SLVT"]:
        row = f"{flavour:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%"
        row += "".join(f" {1e6 * leakage[(flavour, c)]:12.1f}" for c in CORNERS)
        print(row)
    row = f"{'total':8} {total:7d} {100.0:6.1f}%"
    row += "".join(f" {1e6 * sum(leakage[(f, c)] for f in FLAVOURS.values()):12.1f}" for c in CORNERS)
    print(row)
    for master, count in sorted(macros.items()):
        print(f"macro    {count:7d} {master} (leakage not in this report)")
    print("vt-leakage: PASS")


if __name__ == "__main__":
    main()
