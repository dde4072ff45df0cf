#!/usr/bin/env python3
"""Sum sign-off's per-instance power by unit and cell kind, with flops split by
their clock root (behind a clock gate or on the ungated tree). An aid to
analysis, not a check."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}

# Inserted cells are told apart by the names that the layout steps give them
INSERTED = [
    ("clock tree buffer", re.compile(r"^clkbuf_|^clkload|^cts_")),
    ("hold buffer", re.compile(r"^hold\d")),
    ("repair buffer", re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length|input|output)\d")),
    ("spare cell", re.compile(r"^spare_")),
    ("spare tie", re.compile(r"^tie_spare_")),
]


def cell_kind(name, master):
    for kind, pattern in INSERTED:
        if pattern.search(name):
            return kind
    if master.startswith("RM_"):
        return "SRAM macro"
    if "slgcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_(s?dfr|dfr|sdf)", master):
        return "flop"
    if "dlygate" in master:
        return "delay cell"
    if re.match(r"sg13g2_(tie|fill|decap|antenna)", master) or "tap" in master.lower():
        return "tie, tap and antenna"
    return "other logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    unit = parts[0]
    if unit == "u_port" and len(parts) > 2:
        unit = ".".join(parts[:2])
    return re.sub(r"u_(lane|hbank|sbank|tbank)_\d+", r"u_\1_*", unit)


def read_def(path):
    """Masters of the components and, for each net, its driver and loads."""
    masters = {}
    drivers = {}
    clock_nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else None
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1].replace("\\", "")] = fields[2]
            else:
                head = text.split("+", 1)[0]
                fields = head.split()
                if len(fields) < 2 or fields[0] != "-":
                    continue
                net = fields[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst = inst.replace("\\", "")
                    if inst == "PIN":
                        drivers.setdefault(net, ("PIN", pin))
                    elif pin in OUTPUT_PINS:
                        drivers[net] = (inst, pin)
                    elif pin == "CLK":
                        clock_nets[inst] = net
                    elif pin == "A":
                        clock_nets.setdefault(("A", inst), net)
    return masters, drivers, clock_nets


def clock_root(inst, masters, drivers, clock_nets):
    net = clock_nets.get(inst)
    for _ in range(60):
        if net is None or net not in drivers:
            return "unknown"
        source, pin = drivers[net]
        if source == "PIN":
            return "ungated"
        master = masters.get(source, "")
        if "slgcp" in master:
            return "gated"
        if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
            net = clock_nets.get(("A", source))
            continue
        return "logic"
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="the DEF that sign-off read")
    parser.add_argument("--units", action="store_true", help="also list power by unit and kind")
    args = parser.parse_args()

    masters, drivers, clock_nets = read_def(args.def_file)
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            power = float(row["total_w"]) * 1e3
            internal = float(row["internal_w"]) * 1e3
            kind = cell_kind(name, master)
            if kind == "flop":
                kind = f"flop, {clock_root(name, masters, drivers, clock_nets)}"
                if kind == "flop, ungated":
                    group = re.sub(r"\[\d+\]", "", name).split("$")[0]
                    groups[group][0] += 1
                    groups[group][1] += power
            kinds[kind][0] += 1
            kinds[kind][1] += power
            kinds[kind][2] += internal
            units[(unit_of(name), kind)][0] += 1
            units[(unit_of(name), kind)][1] += power
            total += power
    if not kinds or total <= 0:
        sys.exit("power breakdown: no instance read")

    print(f"{'kind':28} {'cells':>8} {'mW':>8} {'internal mW':>12}")
    for kind, (count, power, internal) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:28} {count:8d} {power:8.2f} {internal:12.2f}")
    print(f"{'total':28} {sum(k[0] for k in kinds.values()):8d} {total:8.2f}")
    print()
    print("ungated flop groups of 8 or more")
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if count >= 8:
            print(f"  {group:56} {count:5d} {power:7.3f} mW")
    if args.units:
        print()
        for (unit, kind), (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
            if power >= 0.05:
                print(f"  {unit:24} {kind:24} {count:7d} {power:7.2f} mW")


if __name__ == "__main__":
    main()
