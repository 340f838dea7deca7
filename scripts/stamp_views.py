#!/usr/bin/env python3
"""Copies the small hand-off views with a header that names their generator.

    stamp_views.py VIEWS_DIR OUT_DIR COMMIT

Writes OUT_DIR/pvm.lef, pvm_ss.lib, pvm_ff.lib, pvm_func.sdc, pvm_shift.sdc
and pvm_vt_leakage.txt from the files that 'make views' wrote in VIEWS_DIR.
COMMIT is the last commit that changed the flow's inputs. Fails on a missing
view, an empty one, or an empty commit.
"""
import os
import sys

# file, generator, comment style
VIEWS = [
    ("pvm.lef", "write_abstract_lef in flow/views.tcl", "#"),
    ("pvm_ss.lib", "write_timing_model in flow/views.tcl, port arcs from scripts/port_timing.tcl "
                   "by scripts/timing_model.tcl", "/*"),
    ("pvm_ff.lib", "write_timing_model in flow/views.tcl, port arcs from scripts/port_timing.tcl "
                   "by scripts/timing_model.tcl", "/*"),
    ("pvm_func.sdc", "write_sdc of sdc/pvm_func.sdc in flow/views.tcl", "#"),
    ("pvm_shift.sdc", "write_sdc of sdc/pvm_shift.sdc in flow/views.tcl", "#"),
    ("pvm_vt_leakage.txt", "scripts/vt_leakage.py on the final netlist", "#"),
]


def fail(reason):
    print(f"stamp-views: FAIL {reason}")
    sys.exit(1)


def header(name, generator, commit, style):
    lines = [
        f"Emerita-PVM hand-off view {name}, generated: do not edit.",
        f"Written by {generator},",
        f"from the final database of a build of commit {commit} (the last commit",
        "that changed the flow's inputs); 'make signoff' and 'make views' write it",
        "again and sign-off compares this copy with the one just built.",
    ]
    if style == "/*":
        return "/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n"
    return "".join(f"# {line}\n" for line in lines)


def main():
    if len(sys.argv) != 4:
        fail("usage: stamp_views.py VIEWS_DIR OUT_DIR COMMIT")
    views, out, commit = sys.argv[1:]
    if not commit.strip():
        fail("no commit: the checkout has no history of the flow's inputs")
    os.makedirs(out, exist_ok=True)
    for name, generator, style in VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty view {path}")
        with open(path) as source:
            text = source.read()
        with open(os.path.join(out, name), "w") as target:
            target.write(header(name, generator, commit.strip(), style) + text)
        print(f"stamp-views: {name} from commit {commit.strip()}")


main()
