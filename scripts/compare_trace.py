#!/usr/bin/env python3
"""Compare two command traces (cycle, cmd_valid, cmd_data) line by line."""

import argparse
import re
import sys

LINE = re.compile(r"^(\d+) ([01]) ([0-9a-f]{16})$")
END = re.compile(r"^end (\d+)$")


def read_trace(path, minimum):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"TRACE FAIL: {error}")
    samples = []
    commands = 0
    for number, text in enumerate(lines[:-1], 1):
        match = LINE.match(text)
        if not match:
            sys.exit(f"TRACE FAIL: {path} line {number} cannot be read: {text!r}")
        cycle, valid, data = int(match.group(1)), match.group(2), match.group(3)
        if cycle != len(samples):
            sys.exit(f"TRACE FAIL: {path} line {number} is cycle {cycle}, expected {len(samples)}")
        samples.append((valid, data))
        commands += valid == "1"
    end = END.match(lines[-1]) if lines else None
    if not end or int(end.group(1)) != len(samples):
        sys.exit(f"TRACE FAIL: {path} is not whole (no closing line for {len(samples)} cycles)")
    if len(samples) < minimum:
        sys.exit(f"TRACE FAIL: {path} has {len(samples)} cycles, fewer than {minimum}")
    if commands == 0:
        sys.exit(f"TRACE FAIL: {path} holds no command")
    return samples, commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="trace of the RTL")
    parser.add_argument("candidate", help="trace of the netlist")
    parser.add_argument("--min-cycles", type=int, default=100000)
    args = parser.parse_args()

    reference, commands = read_trace(args.reference, args.min_cycles)
    candidate, _ = read_trace(args.candidate, args.min_cycles)
    if len(reference) != len(candidate):
        sys.exit(f"TRACE FAIL: {len(reference)} cycles against {len(candidate)}")
    for cycle, (expected, seen) in enumerate(zip(reference, candidate)):
        if expected != seen:
            sys.exit(f"TRACE FAIL: cycle {cycle}: RTL {expected[0]} {expected[1]}, netlist {seen[0]} {seen[1]}")
    print(f"TRACE PASS: {len(reference)} cycles, {commands} commands, equal cycle for cycle")


if __name__ == "__main__":
    main()
