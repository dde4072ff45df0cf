#!/usr/bin/env python3
"""Longest routed wires from the memory capture registers and the hub's column registers to each lane."""

import argparse
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 4
HESSIAN_BANKS = 8


def read_lef(paths):
    """Cell sizes in um and output pin names."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def wire_segments(body, units):
    """Routed segments of a net in um, from its ROUTED and NEW statements."""
    segments = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        statement = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        previous = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            x, y = match.groups()
            if previous is None:
                point = (float(x) / units, float(y) / units)
            else:
                point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
            segments.append((previous or point, point))
            previous = point
    return segments


def routed_distance(segments, start, end):
    """Length along the routed wires between the wire points nearest two places."""
    points = {point for segment in segments for point in segment}
    if not points:
        return None
    graph = defaultdict(list)
    for first, second in segments:
        inner = sorted((point for point in points
                        if min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
                        and min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
                        and (first[0] == second[0] == point[0] or first[1] == second[1] == point[1])),
                       key=lambda point: abs(point[0] - first[0]) + abs(point[1] - first[1]))
        for near, far in zip(inner, inner[1:]):
            length = abs(near[0] - far[0]) + abs(near[1] - far[1])
            graph[near].append((far, length))
            graph[far].append((near, length))

    def nearest(place):
        return min(points, key=lambda point: abs(point[0] - place[0]) + abs(point[1] - place[1]))

    source, target = nearest(start), nearest(end)
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        length, point = heapq.heappop(queue)
        if point == target:
            return length
        if length > distance.get(point, float("inf")):
            continue
        for following, step in graph[point]:
            if length + step < distance.get(following, float("inf")):
                distance[following] = length + step
                heapq.heappush(queue, (length + step, following))
    return None


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    centres = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not match or not place:
            continue
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        width, height = sizes.get(match.group(2), (0.0, 0.0))
        centres[name] = (float(place.group(1)) / units + width / 2.0, float(place.group(2)) / units + height / 2.0)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[match.group(1)] = (pins, body)
    return units, masters, centres, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    units, masters, centres, nets = read_def(arguments.def_path, sizes)

    # Driven net of every cell output
    driven = defaultdict(list)
    for name, (pins, body) in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(masters.get(inst), ()):
                driven[inst].append(name)

    def is_register(inst):
        master = masters.get(inst, "")
        return master.startswith(("sg13g2_sdf", "sg13g2_df")) or master.startswith("RM_")

    segments = {}

    def hop(net, driver, load):
        if net not in segments:
            segments[net] = wire_segments(nets[net][1], units)
        distance = routed_distance(segments[net], centres[driver], centres[load])
        return 0.0 if distance is None else distance

    # Longest routed way from a cell output to a register that the target names,
    # through the logic between them; the length counts only the wire from each
    # driver to the load on the way.
    memo = {}

    def longest(net, driver, target):
        key = (net, target.pattern)
        if key in memo:
            return memo[key]
        memo[key] = None
        best = None
        for inst, pin in nets[net][0]:
            if inst == "PIN" or inst == driver or pin in outputs.get(masters.get(inst), ()):
                continue
            if is_register(inst):
                if target.match(inst):
                    length = hop(net, driver, inst)
                    if best is None or length > best[0]:
                        best = (length, [net], inst)
                continue
            for following in driven.get(inst, ()):
                tail = longest(following, inst, target)
                if tail is None:
                    continue
                length = hop(net, driver, inst) + tail[0]
                if best is None or length > best[0]:
                    best = (length, [net] + tail[1], tail[2])
        memo[key] = best
        return best

    def worst_from(source_pattern, target_pattern):
        source = re.compile(source_pattern)
        target = re.compile(target_pattern)
        worst = None
        for inst in masters:
            if not source.match(inst) or not is_register(inst):
                continue
            for net in driven.get(inst, ()):
                found = longest(net, inst, target)
                if found is not None and (worst is None or found[0] > worst[0]):
                    worst = (found[0], inst, found[2], found[1])
        return worst

    rows = []
    missing = []
    for bank in range(HESSIAN_BANKS):
        lane = bank % LANES
        found = worst_from(rf"u_hbank_{bank}\.read_data\[", rf"u_lane_{lane}\.u2_bank_word\[")
        label = f"u_hbank_{bank} to u_lane_{lane}"
        if found is None:
            missing.append(label)
        else:
            rows.append((label, *found))
    for lane in range(LANES):
        found = worst_from(rf"u_hub\.g_column\[{lane}\]\.", rf"u_lane_{lane}\.")
        label = f"u_hub column {lane} to u_lane_{lane}"
        if found is None:
            missing.append(label)
        else:
            rows.append((label, *found))

    lines = [f"{'path':32s} {'routed um':>10s} {'nets':>5s}  from -> to"]
    for label, length, start, end, path in rows:
        lines.append(f"{label:32s} {length:10.1f} {len(path):5d}  {start} -> {end}")
    for label in missing:
        lines.append(f"{label:32s} {'none':>10s}")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(report)
    print(report, end="")
    return 1 if missing or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
