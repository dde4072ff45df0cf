#!/usr/bin/env python3
"""Hold the floorplan and placement of palila_nmpc to the physical plan."""

import argparse
import os
import re
import sys
from pathlib import Path

OUTLINE = "release"

# Plan
# Starting utilization by outline: the specification's 62 % sized the release
# outline, and the derivative's slot sets its own outline at about 66 %.
UTILIZATION_TARGET = {"release": 62.0, "compact": 66.0}
UTILIZATION_TOLERANCE = 2.0
SLOT_UM = {"compact": (2340.0, 1680.0)}
KEEP_OUT_UM = 40.0
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ORIENTATION = {
    **{f"u_hbank_{k}": "N" for k in range(4)},
    **{f"u_hbank_{k}": "FS" for k in range(4, 8)},
    "u_sbank_0": "W",
    "u_sbank_1": "W",
    "u_sbank_2": "E",
    "u_sbank_3": "E",
}
EDGE = {
    **{f"u_hbank_{k}": "north" for k in range(4)},
    **{f"u_hbank_{k}": "south" for k in range(4, 8)},
    "u_tbank_0": "north",
    "u_tbank_1": "south",
    "u_sbank_0": "west",
    "u_sbank_1": "west",
    "u_sbank_2": "east",
    "u_sbank_3": "east",
}
TRAJECTORY_ORIENTATION = {
    "flat": {"u_tbank_0": "N", "u_tbank_1": "FS"},
    "turned": {"u_tbank_0": "E", "u_tbank_1": "W"},
}
# Ports of each edge lie between these macros, by outline
TRAJECTORY_PIN_CHANNEL = {
    "flat": {"north": ("u_tbank_0", "u_hbank_2")},
    "turned": {"north": ("u_hbank_1", "u_tbank_0")},
}
# Side of the macro's outline that holds its pins, by orientation
PIN_EDGE = {"N": "bottom", "FS": "top", "S": "top", "FN": "bottom", "W": "right", "FW": "right", "E": "left", "FE": "left"}
# Every macro faces its pins to open rows at least this deep, never to a
# channel or to another macro, and its read-data capture registers stand in
# front of those pins.
FACING_DEPTH_UM = 100.0
CAPTURE_REACH_UM = 120.0
PIN_CHANNEL = {
    "north": ("u_tbank_0", "u_hbank_2"),
    "south": ("u_tbank_1", "u_hbank_6"),
    "west": ("u_sbank_1", "u_sbank_0"),
    "east": ("u_sbank_3", "u_sbank_2"),
}
CHAINS = {"clk_core": ("scan_core_in", "scan_core_out", 16), "clk_fabric": ("scan_fabric_in", "scan_fabric_out", 1)}
SIGNAL_LAYERS = ("Metal2", "Metal5")
SOUTH_PIN_LAYERS = ("Metal2", "Metal4")
TRACK_UM = 0.48
CLOCK_WINDOW_UM = 8.0
LANES = 4
SPARE_GROUPS = {
    "spare_qp": (r"u_qp\.u_stage\.", {"inv": 16, "nand2": 16, "nor2": 16, "mux2": 12, "sdfrbpq": 6}),
    "spare_flag": (r"u_port\.u_state\.sample_flags", {"inv": 6, "nand2": 6, "nor2": 6, "mux2": 4, "sdfrbpq": 2}),
}
SPARE_REACH_UM = 100.0
ECO_CELLS = 250
ECO_WINDOW_UM = 150.0


def pin_side(name):
    if name.startswith("pkt_") or name in ("clk_fabric", "rst_fabric_n"):
        return "north"
    if name.startswith("state_"):
        return "west"
    if name.startswith("cmd_"):
        return "east"
    if name.startswith(("bist_", "scan_")) or name in ("test_mode", "clk_core", "rst_core_n"):
        return "south"
    return None


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Cell sizes in microns, and output and input pin names."""
    sizes = {}
    outputs = {}
    inputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                inputs.setdefault(macro, set()).add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, inputs


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "directions": {}, "nets": {}, "wire_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / design["units"] for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            x, y, orient = float(place.group(1)) / design["units"], float(place.group(2)) / design["units"], place.group(3)
        else:
            x = y = orient = None
        design["components"][match.group(1)] = (match.group(2), x, y, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        design["directions"][name.group(1)] = direction.group(1) if direction else "INPUT"
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = (float(match.group(2)) / design["units"], float(match.group(3)) / design["units"]) if match else None
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        design.setdefault("pin_layers", {})[name.group(1)] = layer.group(1) if layer else None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
    return design


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def macro_names(design):
    return {name.split(".")[0]: name for name, (master, *_rest) in design["components"].items() if master == SRAM}


def check_macros(design, sizes, core, failures):
    macros = macro_names(design)
    boxes = {}
    for bank, orientation in ORIENTATION.items():
        if bank not in macros:
            failures.add(f"macro of {bank} is missing")
            continue
        name = macros[bank]
        boxes[bank] = box_of(design, sizes, name)
        if design["components"][name][3] != orientation:
            failures.add(f"{bank} is placed {design['components'][name][3]}, the plan has {orientation}")
        left, bottom, right, top = boxes[bank]
        if left < core[0] - 0.01 or bottom < core[1] - 0.01 or right > core[2] + 0.01 or top > core[3] + 0.01:
            failures.add(f"{bank} lies outside the core")
        edge = {"north": abs(top - core[3]), "south": abs(bottom - core[1]), "west": abs(left - core[0]), "east": abs(right - core[2])}
        if edge[EDGE[bank]] > 3.78:
            failures.add(f"{bank} is {edge[EDGE[bank]]:.2f} um off the {EDGE[bank]} core edge")
    extra = set(macros) - set(ORIENTATION)
    if extra:
        failures.add(f"macros outside the plan: {sorted(extra)}")
    banks = sorted(boxes)
    for index, first in enumerate(banks):
        for second in banks[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < KEEP_OUT_UM:
                failures.add(f"{first} and {second} are {distance:.1f} um apart, under {KEEP_OUT_UM} um")
    return boxes


def check_keep_out(design, sizes, boxes, failures):
    near = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        for bank, box in boxes.items():
            if gap(cell, box) < KEEP_OUT_UM - 0.01:
                near += 1
                if near <= 5:
                    failures.add(f"cell {name} lies {gap(cell, box):.1f} um from {bank}")
                break
    if near > 5:
        failures.add(f"{near} cells in all lie inside a macro keep-out")


def check_pin_facing(design, boxes, core, failures):
    """Each macro's pin edge faces open rows of the core, and its capture registers lie in front of it."""
    macros = macro_names(design)
    for bank, box in sorted(boxes.items()):
        orientation = design["components"][macros[bank]][3]
        edge = PIN_EDGE.get(orientation)
        if edge is None:
            failures.add(f"{bank} has orientation {orientation}, whose pin edge the plan does not give")
            continue
        left, bottom, right, top = box
        strip = {
            "bottom": (left, bottom - FACING_DEPTH_UM, right, bottom),
            "top": (left, top, right, top + FACING_DEPTH_UM),
            "right": (right, bottom, right + FACING_DEPTH_UM, top),
            "left": (left - FACING_DEPTH_UM, bottom, left, top),
        }[edge]
        if strip[0] < core[0] - 0.01 or strip[1] < core[1] - 0.01 or strip[2] > core[2] + 0.01 or strip[3] > core[3] + 0.01:
            failures.add(f"{bank} faces its pins ({edge} edge) to the core boundary")
        for other, other_box in boxes.items():
            if other != bank and gap(strip, other_box) < 0:
                failures.add(f"{bank} faces its pins ({edge} edge) to {other}, not to open rows")
        far = 0.0
        for name, (master, x, y, orient) in design["components"].items():
            if x is None or not name.startswith(bank + ".read_data"):
                continue
            distance = {"bottom": bottom - y, "top": y - top, "right": x - right, "left": left - x}[edge]
            far = max(far, distance)
            if distance < 0 or distance > CAPTURE_REACH_UM:
                failures.add(f"capture register {name} lies {distance:.0f} um in front of {bank}'s pin edge, outside 0 to {CAPTURE_REACH_UM:.0f} um")
                break
        design.setdefault("capture_reach", {})[bank] = far


def check_slot(design, outline, failures):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    if outline in SLOT_UM:
        slot_width, slot_height = SLOT_UM[outline]
        if width > slot_width + 1e-6 or height > slot_height + 1e-6:
            failures.add(f"die {width:.2f} x {height:.2f} um exceeds the slot of {slot_width:.0f} x {slot_height:.0f} um")
    return width, height


def check_utilization(design, sizes, core, failures):
    area = 0.0
    for master, *_rest in design["components"].values():
        if master not in sizes:
            failures.add(f"no LEF size for {master}")
            return None
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = UTILIZATION_TARGET[OUTLINE]
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.add(f"utilization at the floorplan is {utilization:.1f} %, the plan has {target} +- {UTILIZATION_TOLERANCE} %")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - 1.4) > 0.05:
        failures.add(f"core aspect ratio is {aspect:.2f}, the plan has 1.4")
    return utilization


def check_pins(design, boxes, failures):
    left, bottom, right, top = design["die"]
    for name, place in sorted(design["pins"].items()):
        side = pin_side(name)
        if side is None:
            failures.add(f"port {name} has no side in the plan")
            continue
        if place is None:
            failures.add(f"port {name} is not placed")
            continue
        x, y = place
        found = min((abs(y - top), "north"), (abs(y - bottom), "south"), (abs(x - left), "west"), (abs(x - right), "east"))[1]
        if found != side:
            failures.add(f"port {name} is on the {found} edge, the plan has {side}")
            continue
        low_bank, high_bank = PIN_CHANNEL[side]
        if low_bank in boxes and high_bank in boxes:
            position = x if side in ("north", "south") else y
            low = boxes[low_bank][2] if side in ("north", "south") else boxes[low_bank][3]
            high = boxes[high_bank][0] if side in ("north", "south") else boxes[high_bank][1]
            if not low <= position <= high:
                failures.add(f"port {name} lies outside the channel between {low_bank} and {high_bank}")


def check_south_pins(design, boxes, failures):
    """South pins on Metal2 and Metal4, on the track grid and two tracks apart on each layer."""
    south = [(place[0], name, design["pin_layers"].get(name)) for name, place in design["pins"].items()
             if place is not None and pin_side(name) == "south"]
    south.sort()
    by_layer = {}
    for x, name, layer in south:
        if layer not in SOUTH_PIN_LAYERS:
            failures.add(f"south port {name} is on {layer}, the plan has {' or '.join(SOUTH_PIN_LAYERS)}")
        if abs(x / TRACK_UM - round(x / TRACK_UM)) > 1e-3:
            failures.add(f"south port {name} at {x:.3f} um is off the {TRACK_UM} um track grid")
        by_layer.setdefault(layer, []).append((x, name))
    for layer, places in by_layer.items():
        for (first, first_name), (second, second_name) in zip(places, places[1:]):
            if second - first < 2 * TRACK_UM - 1e-3:
                failures.add(f"south ports {first_name} and {second_name} on {layer} are {second - first:.2f} um apart, under two tracks")
    low_bank, high_bank = PIN_CHANNEL["south"]
    if low_bank in boxes and high_bank in boxes:
        centre = (boxes[low_bank][2] + boxes[high_bank][0]) / 2.0
        for name in ("clk_core", "rst_core_n"):
            place = design["pins"].get(name)
            if place is not None and abs(place[0] - centre) > CLOCK_WINDOW_UM / 2.0 + TRACK_UM:
                failures.add(f"{name} lies {place[0] - centre:+.1f} um from the middle of the south channel, outside the {CLOCK_WINDOW_UM} um window")
    return {layer: len(places) for layer, places in by_layer.items()}


def check_lane_columns(design, boxes, failures):
    """Each lane's registers lie, by their median, in the column between its two Hessian banks."""
    for lane in range(LANES):
        xs = sorted(x for name, (master, x, y, orient) in design["components"].items()
                    if name.startswith(f"u_lane_{lane}.") and x is not None)
        north, south = f"u_hbank_{lane}", f"u_hbank_{lane + LANES}"
        if not xs or north not in boxes or south not in boxes:
            failures.add(f"lane {lane} or its banks are missing")
            continue
        median = xs[len(xs) // 2]
        left = min(boxes[north][0], boxes[south][0]) - KEEP_OUT_UM
        right = max(boxes[north][2], boxes[south][2]) + KEEP_OUT_UM
        if not left <= median <= right:
            failures.add(f"lane {lane} has its median at x {median:.0f} um, outside its column {left:.0f} to {right:.0f} um")


def check_spares(design, sizes, outputs, inputs, core, failures):
    """Spare cells by prefix: their count and kinds, place, tied inputs, open gate outputs, and room for the ECO."""
    net_of = {}
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            pins_of.setdefault(inst, []).append(pin)
    tie_nets = {net for net, connections in design["nets"].items()
                if any(inst != "PIN" and design["components"].get(inst, ("",))[0].startswith("sg13g2_tie") for inst, pin in connections)}
    found = 0
    for prefix, (target, mix) in SPARE_GROUPS.items():
        pattern = re.compile(target)
        targets = [(x, y) for name, (master, x, y, orient) in design["components"].items() if pattern.match(name) and x is not None]
        if not targets:
            failures.add(f"no cells match {target} for the {prefix} spares")
            continue
        centre = (sum(x for x, y in targets) / len(targets), sum(y for x, y in targets) / len(targets))
        spares = {name: entry for name, entry in design["components"].items() if re.match(rf"{prefix}_(inv|nand2|nor2|mux2|sdfrbpq)_\d+$", name)}
        for kind, count in mix.items():
            have = sum(1 for name in spares if name.startswith(f"{prefix}_{kind}_"))
            if have != count:
                failures.add(f"{prefix}: {have} {kind} spares, the plan has {count}")
        clock_nets = {net_of.get((name, "CLK")) for name in design["components"] if pattern.match(name)}
        for name, (master, x, y, orient) in spares.items():
            found += 1
            if x is None or abs(x - centre[0]) + abs(y - centre[1]) > SPARE_REACH_UM:
                failures.add(f"spare {name} lies more than {SPARE_REACH_UM} um from the centre of {target}")
            pins = pins_of.get(name, [])
            if master.startswith("sg13g2_sdf"):
                if net_of.get((name, "CLK")) not in clock_nets:
                    failures.add(f"spare flop {name} is not on a clock leaf of {target}")
                for pin in ("D", "RESET_B"):
                    if net_of.get((name, pin)) not in tie_nets:
                        failures.add(f"spare flop {name} has {pin} not tied")
                continue
            for pin in pins:
                if pin in outputs.get(master, ()) and len(design["nets"][net_of[(name, pin)]]) > 1:
                    failures.add(f"spare {name} drives {net_of[(name, pin)]}")
            for pin in sorted(inputs.get(master, ())):
                if net_of.get((name, pin)) not in tie_nets:
                    failures.add(f"spare {name} has input {pin} not tied")

        # Free room for the ECO in a window about the target
        half = ECO_WINDOW_UM / 2.0
        window = (max(centre[0] - half, core[0]), max(centre[1] - half, core[1]), min(centre[0] + half, core[2]), min(centre[1] + half, core[3]))
        used = 0.0
        for name, (master, x, y, orient) in design["components"].items():
            if x is None or master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = sizes[master]
            overlap_x = min(x + width, window[2]) - max(x, window[0])
            overlap_y = min(y + height, window[3]) - max(y, window[1])
            if overlap_x > 0 and overlap_y > 0:
                used += overlap_x * overlap_y
        free = (window[2] - window[0]) * (window[3] - window[1]) - used
        mean = sum(sizes[f"sg13g2_{kind}_1"][0] * sizes[f"sg13g2_{kind}_1"][1] * count for kind, count in mix.items()) / sum(mix.values())
        label = target.replace("\\", "")
        print(f"{prefix}: {len(spares)} spares, {free:.0f} um2 free within {ECO_WINDOW_UM:.0f} um about {label} ({ECO_CELLS} cells need {ECO_CELLS * mean:.0f})")
        if free < ECO_CELLS * mean:
            failures.add(f"{prefix}: {free:.0f} um2 free about {label}, under the {ECO_CELLS * mean:.0f} um2 of {ECO_CELLS} cells")
    return found


GRID_KINDS = ("inv_1", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "xor2_1", "mux2_1", "buf_4", "dlygate4sd3_1",
              "antennanp", "clock_gate", "flop")
GRID_CLUSTERS_MIN = 100
GRID_PITCH_UM = 150.0
GRID_REACH_UM = 40.0
BOUND_SPARE_UM = 60.0
GROUP_REACH_UM = 150.0


def check_spare_grid(design, outputs, inputs, core, failures):
    """Die-wide clusters and the revision-B group: kinds, places, ties, open outputs and clocks."""
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    components = design["components"]
    tie_nets = {net for net, connections in design["nets"].items()
                if any(inst != "PIN" and components.get(inst, ("",))[0].startswith("sg13g2_tie") for inst, pin in connections)}
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in outputs.get(components.get(inst, ("",))[0], ()):
                driver_of[net] = inst

    def source(net):
        # through the buffers that placement puts on ports
        for _ in range(20):
            inst = driver_of.get(net)
            if inst is None or not components[inst][0].startswith("sg13g2_buf"):
                return net
            net = net_of.get((inst, "A"))
        return net

    scan_enable = net_of.get(("PIN", "scan_en"))
    core_clock = net_of.get(("PIN", "clk_core"))

    def gate_ok(name, master):
        for pin in sorted(inputs.get(master, ())):
            if net_of.get((name, pin)) not in tie_nets:
                failures.add(f"spare {name} has input {pin} not tied")
        for pin in outputs.get(master, ()):
            net = net_of.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                failures.add(f"spare {name} drives {net}")

    def flop_ok(name, clock_net):
        for pin in ("D", "RESET_B"):
            if net_of.get((name, pin)) not in tie_nets:
                failures.add(f"spare flop {name} has {pin} not tied")
        if source(net_of.get((name, "SCE"))) != scan_enable:
            failures.add(f"spare flop {name} is not on scan_en")
        if net_of.get((name, "CLK")) != clock_net:
            failures.add(f"spare flop {name} is clocked from {net_of.get((name, 'CLK'))}")

    # Die-wide clusters
    clusters = {}
    for name, entry in components.items():
        match = re.match(r"(spare_grid_\d+_\d+)_(.+)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (name, entry)
    if len(clusters) < GRID_CLUSTERS_MIN:
        failures.add(f"{len(clusters)} die-wide spare clusters, the plan has at least {GRID_CLUSTERS_MIN}")
    cells = 0
    for cluster, members in clusters.items():
        if sorted(members) != sorted(GRID_KINDS):
            failures.add(f"{cluster} holds {sorted(members)}, the plan has {sorted(GRID_KINDS)}")
            continue
        # Each member stays near its grid point, so that a full set of spare
        # functions lies within a grid pitch and this reach of any point of the core.
        column, row = (int(number) for number in cluster.split("_")[2:4])
        point = (core[0] + (column + 0.5) * GRID_PITCH_UM, core[1] + (row + 0.5) * GRID_PITCH_UM)
        for name, entry in members.values():
            if entry[1] is None or abs(entry[1] - point[0]) + abs(entry[2] - point[1]) > GRID_REACH_UM:
                failures.add(f"{name} lies more than {GRID_REACH_UM:.0f} um from its grid point")
        for kind, (name, (master, x, y, orient)) in members.items():
            cells += 1
            if kind == "clock_gate":
                # The enable is the flop's own output, so the flop stops in functional mode
                flop_output = net_of.get((members["flop"][0], "Q")) if "flop" in members else None
                if source(net_of.get((name, "CLK"))) != core_clock or source(net_of.get((name, "SCE"))) != scan_enable \
                        or flop_output is None or net_of.get((name, "GATE")) != flop_output:
                    failures.add(f"spare clock gate {name} is not on clk_core, scan_en and its own flop's output")
            elif kind == "flop":
                flop_ok(name, net_of.get((members["clock_gate"][0], "GCLK")))
            else:
                gate_ok(name, master)

    # Revision-B group over the steering bound registers
    bound = {}
    for net, connections in design["nets"].items():
        match = re.match(r"u_port\.u_regs\.step_cfg\\?\[(\d+)\\?\]$", net)
        if match and int(match.group(1)) < 64:
            for inst, pin in connections:
                if pin == "Q" and inst in components:
                    bound[int(match.group(1))] = components[inst]
    if len(bound) != 64:
        failures.add(f"{len(bound)} steering bound registers found, not 64")
        return cells
    centre = (sum(entry[1] for entry in bound.values()) / 64, sum(entry[2] for entry in bound.values()) / 64)
    # The cone's registers run on the QP unit's gated clock in the patched RTL
    stage_clocks = {net_of.get((name, "GCLK")) for name in components
                    if name.startswith("u_qp.u_gate_unit.") and components[name][0].startswith("sg13g2_slgcp")}
    group = {name: entry for name, entry in components.items() if name.startswith("spare_b_")}
    flops = 0
    beside = 0
    for name, (master, x, y, orient) in group.items():
        cells += 1
        match = re.match(r"spare_b_bound_(\d+)_", name)
        if match:
            beside += 1
            register = bound.get(int(match.group(1)))
            if register is None or abs(x - register[1]) + abs(y - register[2]) > BOUND_SPARE_UM:
                failures.add(f"spare {name} lies more than {BOUND_SPARE_UM:.0f} um from its bound register")
        elif abs(x - centre[0]) + abs(y - centre[1]) > GROUP_REACH_UM:
            failures.add(f"spare {name} lies more than {GROUP_REACH_UM:.0f} um from the bound registers' centre")
        if master.startswith("sg13g2_sdf"):
            flops += 1
            flop_ok(name, net_of.get((name, "CLK")) if net_of.get((name, "CLK")) in stage_clocks else None)
        else:
            gate_ok(name, master)
    if beside != 3 * 64 or flops != 36:
        failures.add(f"revision-B group: {beside} gates beside the bound registers and {flops} flops, the plan has 192 and 36")
    print(f"spare grid: {len(clusters)} clusters, revision-B group of {len(group)} about "
          f"({centre[0]:.0f}, {centre[1]:.0f}) um with {flops} flops")
    return cells


def check_chains(design, outputs, failures):
    pins_on_net = {}
    net_of = {}
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            master = "PIN" if inst == "PIN" else design["components"].get(inst, ("?",))[0]
            if inst == "PIN" and design["directions"].get(pin) == "INPUT":
                driver[net] = ("PIN", pin)
            elif inst != "PIN" and pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
        pins_on_net[net] = connections

    scan_flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("sg13g2_sdf")}
    plain_flops = [name for name, (master, *_rest) in design["components"].items() if re.match(r"sg13g2_df|sg13g2_dl[^y]", master)]
    if plain_flops:
        failures.add(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")

    domain_of_net = {}

    def domain(net):
        trail = []
        while net not in domain_of_net:
            trail.append(net)
            source = driver.get(net)
            if source is None or len(trail) > 40:
                result = None
                break
            inst, pin = source
            if inst == "PIN":
                result = pin
                break
            master = design["components"][inst][0]
            next_pin = "CLK" if (inst, "CLK") in net_of and master.startswith("sg13g2_slgcp") else "A"
            net = net_of.get((inst, next_pin))
            if net is None:
                result = None
                break
        else:
            result = domain_of_net[net]
        for visited in trail:
            domain_of_net[visited] = result
        return result

    def next_sync_stage(flop):
        if "sync_stage" not in flop:
            return None
        for inst, pin in pins_on_net.get(net_of.get((flop, "Q")), ()):
            if pin == "D" and "sync_stage" in inst and inst in scan_flops:
                return inst
        return None

    def reached(net):
        """Scan inputs and output ports that a net reaches through buffers, inverters and delay cells."""
        found = set()
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen or len(seen) > 4096:
                continue
            seen.add(current)
            for inst, pin in pins_on_net.get(current, ()):
                if inst == "PIN" or pin == "SCD":
                    found.add((inst, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", design["components"][inst][0]):
                    master = design["components"][inst][0]
                    for output in outputs.get(master, ()):
                        todo.append(net_of.get((inst, output)))
        return found

    on_chain = set()
    for clock, (in_port, out_port, count) in CHAINS.items():
        names = [in_port] if count == 1 else [f"{in_port}[{index}]" for index in range(count)]
        for index, name in enumerate(names):
            out_name = out_port if count == 1 else f"{out_port}[{index}]"
            net = net_of.get(("PIN", name))
            if net is None:
                failures.add(f"chain {name} does not start at its port")
                continue
            flops = []
            ended = False
            while True:
                loads = reached(net)
                flop_loads = [inst for inst, pin in loads if pin == "SCD"]
                if ("PIN", out_name) in loads:
                    ended = True
                    break
                if len(flop_loads) != 1:
                    failures.add(f"chain {name} breaks after {len(flops)} flops, at {flops[-1] if flops else name}")
                    break
                flop = flop_loads[0]
                if flop in on_chain or len(flops) > len(scan_flops):
                    failures.add(f"chain {name} loops or meets another chain at {flop}")
                    break
                flops.append(flop)
                on_chain.add(flop)
                net = net_of.get((flop, "Q"))
            if not flops:
                failures.add(f"chain {name} holds no flop")
                continue
            if not ended:
                failures.add(f"chain {name} does not end at {out_name}")
            domains = {domain(net_of.get((flop, "CLK"))) for flop in flops}
            if domains != {clock}:
                failures.add(f"chain {name} crosses clocks {sorted(str(item) for item in domains)}")
            for position, flop in enumerate(flops):
                following = next_sync_stage(flop)
                if following is not None and (position + 1 == len(flops) or flops[position + 1] != following):
                    failures.add(f"chain {name} leaves synchronizer stage {flop} before its next stage")
    missing = scan_flops - on_chain
    if missing:
        failures.add(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return len(on_chain)


def check_layers(settings, design, failures):
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[1]:
        failures.add(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, the plan has Metal2 to Metal5")
    high = {layer for layer in design["wire_layers"] if layer.startswith("TopMetal")}
    if high:
        failures.add(f"signal wires on {sorted(high)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", action="append",
                        help="flow settings, later files taking precedence (default: flow/config.mk and the release outline)")
    parser.add_argument("--spares", choices=("release", "grid"),
                        help="spare provision of the layout (default: SPARE_PROVISION of the settings)")
    parser.add_argument("--lef", action="append", help="LEF files of the cells and macros (default: the kit's cells and the SRAM)")
    arguments = parser.parse_args()

    lefs = arguments.lef or [
        os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"),
    ]
    failures = Failures()
    settings = {}
    for path in arguments.settings or ["flow/config.mk", "flow/outline_release.mk"]:
        settings.update(read_settings(path))
    global OUTLINE
    OUTLINE = "compact" if settings.get("TRAJECTORY_BANKS") == "turned" else "release"
    if settings.get("TRAJECTORY_BANKS") not in TRAJECTORY_ORIENTATION:
        failures.add(f"TRAJECTORY_BANKS is {settings.get('TRAJECTORY_BANKS')}, not one of {sorted(TRAJECTORY_ORIENTATION)}")
    else:
        ORIENTATION.update(TRAJECTORY_ORIENTATION[settings["TRAJECTORY_BANKS"]])
        PIN_CHANNEL.update(TRAJECTORY_PIN_CHANNEL[settings["TRAJECTORY_BANKS"]])
    sizes, outputs, inputs = read_lef(lefs)
    core_values = [float(value) for value in settings["CORE_AREA"].split()]
    core = tuple(core_values)

    floorplan = read_def(arguments.floorplan)
    die = check_slot(floorplan, OUTLINE, failures)
    utilization = check_utilization(floorplan, sizes, core, failures)
    boxes = check_macros(floorplan, sizes, core, failures)

    placed = read_def(arguments.placed)
    placed_boxes = check_macros(placed, sizes, core, Failures())
    check_keep_out(placed, sizes, placed_boxes, failures)
    check_pin_facing(placed, placed_boxes, core, failures)
    check_pins(placed, placed_boxes, failures)
    layers = check_south_pins(placed, placed_boxes, failures)
    check_lane_columns(placed, placed_boxes, failures)
    provision = arguments.spares or settings.get("SPARE_PROVISION", "release")
    if provision == "grid":
        spares = check_spare_grid(placed, outputs, inputs, core, failures)
    else:
        spares = check_spares(placed, sizes, outputs, inputs, core, failures)
    stitched = check_chains(placed, outputs, failures)
    check_layers(settings, placed, failures)

    print(f"outline {OUTLINE}: die {die[0]:.2f} x {die[1]:.2f} um")
    if utilization is not None:
        print(f"utilization at the floorplan {utilization:.1f} %")
    reach = placed.get("capture_reach", {})
    if reach:
        print(f"capture registers in front of their macro's pins: at most {max(reach.values()):.0f} um")
    print(f"macros {len(boxes)}, ports {len(placed['pins'])}, flops on chains {stitched}, spare cells {spares}")
    print("south ports by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items(), key=str)))
    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check:", "failed" if failures.items else "passed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
