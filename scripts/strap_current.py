#!/usr/bin/env python3
"""Current into each M9 supply strap, from the sign-off static IR solver's segment currents."""
import argparse
import csv
import sys


def strap_currents(path, gap):
    vias = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if {row["Node0 Layer"], row["Node1 Layer"]} != {"M8", "M9"}:
                continue
            side = "Node1" if row["Node1 Layer"] == "M9" else "Node0"
            vias.append((float(row[f"{side} X location"]), float(row["Current"])))
    # vias closer than the gap belong to one strap
    straps = []
    for x, current in sorted(vias):
        if straps and x - straps[-1][2] <= gap:
            straps[-1][1] += current
            straps[-1][2] = x
        else:
            straps.append([x, current, x])
    return [(first, current) for first, current, _ in straps]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="NET.current.csv of the ir check")
    parser.add_argument("--gap", type=float, default=2.0, help="largest x step between vias of one strap, um")
    args = parser.parse_args()
    for path in args.csv:
        straps = strap_currents(path, args.gap)
        if not straps:
            sys.exit(f"{path}: no M8 to M9 via currents")
        total = sum(current for _, current in straps)
        print(f"{path}: {len(straps)} straps, {1e3 * total:.2f} mA in all")
        print("  first via x (um)   current (mA)")
        for x, current in straps:
            print(f"  {x:16.2f}   {1e3 * current:12.3f}")


if __name__ == "__main__":
    main()
