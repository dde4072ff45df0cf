#!/usr/bin/env python3
"""Compare two command traces (cycle, cmd_valid, cmd_data) line by line."""

import argparse
import lzma
import re
import sys

LINE = re.compile(r"^(\d+) ([01]) ([0-9a-f]{16})$")
END = re.compile(r"^end (\d+)$")


def read_trace(path, minimum):
    try:
        opener = lzma.open if path.endswith(".xz") else open
        with opener(path, "rt") as handle:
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


def command_cycles(samples):
    return [cycle for cycle, (valid, _) in enumerate(samples) if valid == "1"]


def first_change(reference, candidate, number, names):
    """The candidate equals the reference up to the reference's command `number` and differs in its steering."""
    cycles = command_cycles(reference)
    if number < 1 or number > len(cycles):
        sys.exit(f"TRACE FAIL: the {names[0]} trace has {len(cycles)} commands, no command {number}")
    at = cycles[number - 1]
    if len(candidate) <= at:
        sys.exit(f"TRACE FAIL: the {names[1]} trace ends in cycle {len(candidate)}, before command {number}")
    for cycle in range(at):
        if reference[cycle] != candidate[cycle]:
            expected, seen = reference[cycle], candidate[cycle]
            sys.exit(f"TRACE FAIL: cycle {cycle}, before command {number}: {names[0]} {expected[0]} {expected[1]}, "
                     f"{names[1]} {seen[0]} {seen[1]}")
    expected, seen = reference[at], candidate[at]
    if seen[0] != "1":
        sys.exit(f"TRACE FAIL: cycle {at}: no command in the {names[1]} trace where the {names[0]} trace "
                 f"has command {number}")

    # cmd_data holds steering in its low word, the input that the change clips
    if expected[1][8:] == seen[1][8:]:
        sys.exit(f"TRACE FAIL: cycle {at}: command {number} has the same steering, {names[0]} {expected[1]}, "
                 f"{names[1]} {seen[1]}")
    print(f"TRACE PASS: equal for {at} cycles, up to command {number} in cycle {at}, which differs: "
          f"{names[0]} {expected[1]}, {names[1]} {seen[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="trace of the RTL")
    parser.add_argument("candidate", help="trace of the netlist, or of the other revision's RTL")
    parser.add_argument("--min-cycles", type=int, default=100000)
    parser.add_argument("--first-change", type=int, metavar="N",
                        help="the traces must agree up to command N of the reference and differ in its steering")
    parser.add_argument("--names", default="RTL,netlist", help="names of the two traces in messages")
    args = parser.parse_args()
    names = args.names.split(",")
    if len(names) != 2:
        sys.exit(f"TRACE FAIL: --names takes two names, not {args.names!r}")

    reference, commands = read_trace(args.reference, args.min_cycles)
    candidate, _ = read_trace(args.candidate, args.min_cycles)
    if args.first_change is not None:
        first_change(reference, candidate, args.first_change, names)
        return
    if len(reference) != len(candidate):
        sys.exit(f"TRACE FAIL: {len(reference)} cycles against {len(candidate)}")
    for cycle, (expected, seen) in enumerate(zip(reference, candidate)):
        if expected != seen:
            sys.exit(f"TRACE FAIL: cycle {cycle}: {names[0]} {expected[0]} {expected[1]}, "
                     f"{names[1]} {seen[0]} {seen[1]}")
    print(f"TRACE PASS: {len(reference)} cycles, {commands} commands, equal cycle for cycle")


if __name__ == "__main__":
    main()
