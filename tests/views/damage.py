#!/usr/bin/env python3
"""Writes a damaged copy of a hand-off view, to show that the view checks fail.

    damage.py lib IN OUT EDIT...   EDIT is drop:PIN:TYPE or shift:PIN:TYPE:TABLE:PS
    damage.py lef IN OUT EDIT...   EDIT is drop-pin:PIN, layer:PIN:LAYER,
                                   move:PIN:DX, drop-strap:NET or drop-obs:LAYER

For a Liberty model, drop removes the timing group of TYPE (setup_rising,
hold_rising, rising_edge, ...) on PIN, and shift adds PS to every value of
table TABLE (rise_constraint, cell_rise, ...) in that group. For an
abstract, the edits remove a pin, move a pin's shapes to another layer or
by DX µm along the edge, remove the first shape of a supply pin, or remove
the obstruction of one layer. Each edit must find its target, or the
script fails and writes nothing: a damage that missed would make the check
pass for the wrong reason.

The damaged copies are for the checks' own failure runs (see *Integration*,
section Checks on the views); the project's views are never edited.
"""
import re
import sys


def fail(reason):
    print(f"damage: FAIL {reason}")
    sys.exit(1)


def lib_pin_span(lines, pin):
    """Lines [start, end) of the group pin("PIN")."""
    head = f'pin("{pin}")'
    for start, line in enumerate(lines):
        if line.strip().startswith(head):
            depth = 0
            for end in range(start, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    return start, end + 1
    fail(f"no pin {pin} in the model")


def lib_timing_span(lines, pin, kind):
    start, end = lib_pin_span(lines, pin)
    i = start + 1
    while i < end:
        if lines[i].strip().startswith("timing()"):
            depth, j = 0, i
            while True:
                depth += lines[j].count("{") - lines[j].count("}")
                if depth == 0:
                    break
                j += 1
            if any(re.search(rf"timing_type : {kind} ;|timing_type : {kind};", line) for line in lines[i:j + 1]):
                return i, j + 1
            i = j + 1
        else:
            i += 1
    fail(f"no {kind} timing on pin {pin}")


def damage_lib(lines, edit):
    fields = edit.split(":")
    if fields[0] == "drop" and len(fields) == 3:
        start, end = lib_timing_span(lines, fields[1], fields[2])
        del lines[start:end]
    elif fields[0] == "shift" and len(fields) == 5:
        pin, kind, table, delta = fields[1], fields[2], fields[3], float(fields[4])
        start, end = lib_timing_span(lines, pin, kind)
        inside, changed = False, 0
        for i in range(start, end):
            if lines[i].strip().startswith(f"{table}("):
                inside = True
            elif inside and lines[i].strip().startswith("values("):
                values = re.search(r'values\("([^"]*)"\)', lines[i]).group(1)
                shifted = ",".join(f"{float(v) + delta:.5f}" for v in values.split(","))
                lines[i] = lines[i].replace(values, shifted)
                changed += 1
                inside = False
        if not changed:
            fail(f"no table {table} in the {kind} timing of pin {pin}")
    else:
        fail(f"unknown edit {edit}")


def lef_pin_span(lines, pin):
    for start, line in enumerate(lines):
        if line.split() == ["PIN", pin]:
            for end in range(start, len(lines)):
                if lines[end].split() == ["END", pin]:
                    return start, end + 1
    fail(f"no pin {pin} in the abstract")


def damage_lef(lines, edit):
    fields = edit.split(":")
    if fields[0] == "drop-pin" and len(fields) == 2:
        start, end = lef_pin_span(lines, fields[1])
        del lines[start:end]
    elif fields[0] == "layer" and len(fields) == 3:
        start, end = lef_pin_span(lines, fields[1])
        hits = [i for i in range(start, end) if lines[i].split()[:1] == ["LAYER"]]
        if not hits:
            fail(f"pin {fields[1]} has no layer")
        for i in hits:
            lines[i] = re.sub(r"LAYER \S+", f"LAYER {fields[2]}", lines[i])
    elif fields[0] == "move" and len(fields) == 3:
        start, end = lef_pin_span(lines, fields[1])
        delta, moved = float(fields[2]), 0
        for i in range(start, end):
            words = lines[i].split()
            if words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                indent = lines[i][: len(lines[i]) - len(lines[i].lstrip())]
                lines[i] = f"{indent}RECT  {x1 + delta:.3f} {y1} {x2 + delta:.3f} {y2} ;\n"
                moved += 1
        if not moved:
            fail(f"pin {fields[1]} has no shape")
    elif fields[0] == "drop-strap" and len(fields) == 2:
        start, end = lef_pin_span(lines, fields[1])
        shapes = [i for i in range(start, end) if lines[i].split()[:1] == ["RECT"]]
        if not shapes:
            fail(f"pin {fields[1]} has no shape")
        del lines[shapes[0]]
    elif fields[0] == "drop-obs" and len(fields) == 2:
        try:
            obs = next(i for i, line in enumerate(lines) if line.split() == ["OBS"])
        except StopIteration:
            fail("the abstract has no obstruction")
        for i in range(obs + 1, len(lines)):
            if lines[i].split() == ["END"]:
                break
            if lines[i].split()[:2] == ["LAYER", fields[1]]:
                j = i + 1
                while j < len(lines) and lines[j].split()[:1] == ["RECT"]:
                    j += 1
                del lines[i:j]
                return
        fail(f"no obstruction on {fields[1]}")
    else:
        fail(f"unknown edit {edit}")


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("lib", "lef"):
        fail("usage: damage.py lib|lef IN OUT EDIT...")
    kind, source, target, edits = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as f:
        lines = f.readlines()
    for edit in edits:
        (damage_lib if kind == "lib" else damage_lef)(lines, edit)
        print(f"damage: {edit}")
    with open(target, "w") as f:
        f.writelines(lines)


main()
