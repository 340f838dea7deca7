#!/usr/bin/env python3
import argparse
import io
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pvm_model


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: expected name mode seed windows delay period valid")
            name = fields[0]
            mode, seed, windows, delay, period, valid = (int(field, 0) for field in fields[1:])
            cases.append((name, [mode, seed, windows, delay, period, valid]))
    return cases


def case_files(words):
    stimulus = pvm_model.Stimulus.from_words(words)
    events = pvm_model.band_events(pvm_model.stream_samples(stimulus))
    stim = "".join("%08x\n" % (word & pvm_model.MASK32) for word in words)
    buffer = io.StringIO()
    pvm_model.write_events(events, buffer)
    return {"stim.hex": stim, "events.hex": buffer.getvalue()}, events


# Single correlator frames of the undivided stream from a fixed first window,
# one for each residue of the pair count modulo the lane count, as the model
# works them out at each block's lag count.
BLOCKS = {"pvm": 6, "pvm_l8": 8}
FRAME_CASE = "delay37"
FRAME_START = 5
FRAME_END = "f" * 16


def frame_file(events, lanes):
    lags = pvm_model.lag_count(lanes)
    lines = ["// written by tests/cases/generate.py from model/pvm_model.py\n"]
    for index in range(lanes):
        pairs_count = pvm_model.MAX_PAIRS - index
        component = index % 3
        pairs = pvm_model.correlation_pairs(events, FRAME_START, pvm_model.UNDIVIDED, component)
        peaks, sums = pvm_model.correlate(pairs, pairs_count, lanes, frames=1)
        peak = peaks[0]
        lines.append("// frame %d: %d pairs of S%d from window %d, %d lags\n"
                     % (index, pairs_count, component + 1, peak.window, lags))
        lines.append("%08x%04x%02x%02x\n" % (peak.window, pairs_count, pvm_model.UNDIVIDED, component))
        lines.append("%016x\n" % peak.lag)
        lines.append("%016x\n" % peak.magnitude)
        lines.extend("%010x\n" % (value & ((1 << pvm_model.LAG_BITS) - 1)) for value in sums)
    lines.append(FRAME_END + "\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write stim.hex and events.hex of every test case, and the model's "
                                                 "correlator frames at each block's lane count.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--table", default=os.path.join(HERE, "cases.txt"))
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with the model instead of writing them")
    arguments = parser.parse_args()

    cases = read_cases(arguments.table)
    known = {name for name, _ in cases}
    unknown = set(arguments.names) - known
    if unknown:
        raise SystemExit("unknown case: " + " ".join(sorted(unknown)))

    stale = []
    for name, words in cases:
        if arguments.names and name not in arguments.names:
            continue
        files, events = case_files(words)
        if name == FRAME_CASE:
            for block, lanes in BLOCKS.items():
                files[os.path.join(block, "frames.hex")] = frame_file(events, lanes)
        directory = os.path.join(HERE, name)
        for filename, text in files.items():
            path = os.path.join(directory, filename)
            if arguments.check:
                try:
                    with open(path) as handle:
                        current = handle.read()
                except FileNotFoundError:
                    current = None
                if current != text:
                    stale.append(path)
            else:
                os.makedirs(os.path.dirname(path), exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        print("%-14s %6d windows %7d events" % (name, words[2], len(events)))

    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
