#!/usr/bin/env python3
"""Copies the small hand-off views with a header that names their generator.

    stamp_views.py DESIGN VIEWS_DIR OUT_DIR COMMIT

Writes OUT_DIR/DESIGN.lef, DESIGN_ss.lib, DESIGN_ff.lib, DESIGN_func.sdc,
DESIGN_shift.sdc and DESIGN_vt_leakage.txt from the files that 'make views'
wrote in VIEWS_DIR. COMMIT is the last commit that changed the flow's inputs.
Fails on a missing view, an empty one, or an empty commit.

write_sdc gives the derates on library cells (the macros' typical views) in
the order of a hash table, which changes from one session to the next: two
'make views' of one database wrote them in two orders. Each run of such
lines is written sorted by cell, so that a rebuild repeats the view byte for
byte. Derates on different cells don't override each other, so the order
carries no meaning.
"""
import os
import re
import sys

# file suffix, generator, comment style
MODEL = "write_timing_model in flow/views.tcl, port arcs from scripts/port_timing.tcl by scripts/timing_model.tcl"
VIEWS = [
    (".lef", "write_abstract_lef in flow/views.tcl", "#"),
    ("_ss.lib", MODEL, "/*"),
    ("_ff.lib", MODEL, "/*"),
    ("_func.sdc", "write_sdc of sdc/pvm_func.sdc in flow/views.tcl, derates on library cells "
                  "sorted by scripts/stamp_views.py", "#"),
    ("_shift.sdc", "write_sdc of sdc/pvm_shift.sdc in flow/views.tcl, derates on library cells "
                   "sorted by scripts/stamp_views.py", "#"),
    ("_vt_leakage.txt", "scripts/vt_leakage.py on the final netlist", "#"),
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


LIB_CELL_DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells \{([^}]*)\}\]$")


def sort_lib_cell_derates(text):
    """Sorts each run of consecutive derates on library cells by cell."""
    out, run = [], []
    for line in text.splitlines(keepends=True):
        match = LIB_CELL_DERATE.match(line.rstrip("\n"))
        if match:
            run.append((match.group(1), line))
            continue
        out.extend(line for _, line in sorted(run))
        run = []
        out.append(line)
    out.extend(line for _, line in sorted(run))
    return "".join(out)


def main():
    if len(sys.argv) != 5:
        fail("usage: stamp_views.py DESIGN VIEWS_DIR OUT_DIR COMMIT")
    design, views, out, commit = sys.argv[1:]
    if not re.fullmatch(r"\w+", design):
        fail(f"not a block name: '{design}'")
    if not commit.strip():
        fail("no commit: the checkout has no history of the flow's inputs")
    os.makedirs(out, exist_ok=True)
    for suffix, generator, style in VIEWS:
        name = design + suffix
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty view {path}")
        with open(path) as source:
            text = source.read()
        if name.endswith(".sdc"):
            text = sort_lib_cell_derates(text)
        with open(os.path.join(out, name), "w") as target:
            target.write(header(name, generator, commit.strip(), style) + text)
        print(f"stamp-views: {name} from commit {commit.strip()}")


main()
