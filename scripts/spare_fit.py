#!/usr/bin/env python3
"""Check that a cone netlist fits the free spare cells of a layout, by function and drive."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.MULTILINE)
COMPONENT = re.compile(r"^\s*- (spare_\S+) (sg13g2_\w+) ")
MASTER = re.compile(r"^(sg13g2_\w+?)_(\d+)$")
# Registers, clock gates, delay cells and diodes are placed by the layout script itself
NOT_GATES = re.compile(r"sdfrbp|dfrbp|slgcp|dlygate|antenna")


def split(master):
    match = MASTER.match(master)
    if not match:
        sys.exit(f"SPARE FIT FAIL: cannot read the drive of {master}")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", help="synthesized cone netlist")
    parser.add_argument("--def", dest="layout", required=True, help="base layout DEF with the spares")
    parser.add_argument("--masters", action="store_true",
                        help="print the spare gate masters of the layout and stop")
    args = parser.parse_args()

    supply = Counter()
    try:
        with open(args.layout) as handle:
            for line in handle:
                match = COMPONENT.match(line)
                if match and not NOT_GATES.search(match.group(2)):
                    supply[match.group(2)] += 1
    except OSError as error:
        sys.exit(f"SPARE FIT FAIL: {error}")
    if not supply:
        sys.exit(f"SPARE FIT FAIL: no spare gates in {args.layout}")
    if args.masters:
        print(" ".join(sorted(supply)))
        return

    if not args.cone:
        sys.exit("SPARE FIT FAIL: no cone netlist given")
    try:
        with open(args.cone) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"SPARE FIT FAIL: {error}")
    demand = Counter(master for master in CELL.findall(text) if not NOT_GATES.search(master))
    if not demand:
        sys.exit(f"SPARE FIT FAIL: no gates in {args.cone}")

    # A cell may take a spare of its own drive or a larger one, so each drive and
    # every drive above it must hold at least what the cone asks of them
    by_function = defaultdict(lambda: (Counter(), Counter()))
    for master, count in demand.items():
        function, drive = split(master)
        by_function[function][0][drive] += count
    for master, count in supply.items():
        function, drive = split(master)
        by_function[function][1][drive] += count
    short = []
    for function, (wanted, held) in sorted(by_function.items()):
        drives = sorted(set(wanted) | set(held))
        for drive in drives:
            asked = sum(count for level, count in wanted.items() if level >= drive)
            free = sum(count for level, count in held.items() if level >= drive)
            if asked > free:
                short.append(function)
                print(f"short: {function} from drive {drive}, {asked} asked, {free} spares")
                break
    if short:
        print("exclude: " + " ".join(f"{function}_{drive}" for function in short
                                     for drive in sorted(by_function[function][1])))
        sys.exit(1)
    print(f"SPARE FIT PASS: {sum(demand.values())} gates of {len(demand)} kinds")


if __name__ == "__main__":
    main()
