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
    return {"stim.hex": stim, "events.hex": buffer.getvalue()}, len(events)


def main():
    parser = argparse.ArgumentParser(description="Write stim.hex and events.hex of every test case.")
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
        files, count = case_files(words)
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
                os.makedirs(directory, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        print("%-14s %6d windows %7d events" % (name, words[2], count))

    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
