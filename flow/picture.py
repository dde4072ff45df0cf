# Picture of the placed or routed block from its DEF, units in colour and the grid drawn thin
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units and their colours, first match wins
UNITS = [
    ("spare cells", r"spare_", 0x000000),
    ("lane 0", r"u_lane_0\.|u_hub\.g_column\[0\]", 0x1f4e9c),
    ("lane 1", r"u_lane_1\.|u_hub\.g_column\[1\]", 0x3d7fd9),
    ("lane 2", r"u_lane_2\.|u_hub\.g_column\[2\]", 0x1b8f8a),
    ("lane 3", r"u_lane_3\.|u_hub\.g_column\[3\]", 0x49c1b8),
    ("hub", r"u_hub\.", 0xd62728),
    ("model evaluator", r"u_model\.", 0xff9f1c),
    ("condensing", r"u_condense\.", 0x9467bd),
    ("QP", r"u_qp\.", 0x2ca02c),
    ("port unit", r"u_port\.|u_bist\.|u_core_reset\.|u_fabric_reset\.", 0xbcbd22),
    ("sequencer", r"u_main\.", 0xe377c2),
    ("memory wrappers", r"u_[hst]bank_\d+\.", 0x8c564b),
]
MACRO_COLOUR = 0x555555
OTHER_COLOUR = 0xd9d9d9
GRID_COLOUR = 0xc8c8c8


def read_lef(paths):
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


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match and place:
            name = match.group(1).replace("\\", "")
            cells[name] = (match.group(2), float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = entry.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if pins:
            nets.append(pins)
    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"(Metal5|TopMetal1) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", section.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((layer, float(width) / units, float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units))
    return die, cells, nets, straps


def unit_owners(cells, nets, outputs):
    """Unit of every cell: by name, or else the one unit that all its loads belong to."""
    patterns = [(index, re.compile(pattern)) for index, (_label, pattern, _colour) in enumerate(UNITS)]
    named = {}
    for name in cells:
        for index, pattern in patterns:
            if pattern.match(name):
                named[name] = index
                break
    loads = defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in outputs.get(cells.get(inst, ("",))[0], ())]
        for driver in drivers:
            loads[driver].extend(inst for inst, pin in pins if inst not in drivers)

    owner = dict(named)
    mixed = -1
    sys.setrecursionlimit(200000)

    def find(name, trail):
        if name in owner:
            return owner[name]
        if name in trail or name not in cells or re.match(r"sg13g2_(sdf|df|dl[^y]|slgcp)|RM_", cells[name][0]):
            return mixed
        trail.add(name)
        found = None
        for load in loads.get(name, ()):
            unit = mixed if load == "PIN" else find(load, trail)
            if unit == mixed or (found is not None and unit != found):
                found = mixed
                break
            found = unit
        owner[name] = mixed if found is None else found
        return owner[name]

    for name in cells:
        find(name, set())
    return owner


def read_congestion(path):
    """Gcell edges of the router's congestion report, as (usage over capacity, box)."""
    edges = []
    ratio = None
    for line in Path(path).read_text().splitlines():
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            ratio = usage / capacity if capacity else 9.0
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match and ratio is not None:
            edges.append((ratio, tuple(float(value) for value in match.groups())))
            ratio = None
    return edges


# Congestion shades, by usage over capacity
CONGESTION = [(1.5, 0xff0000), (1.2, 0xff8000), (1.0, 0xffd000)]


def main():
    source = os.environ["PICTURE_DEF"]
    png = os.environ["PICTURE_PNG"]
    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]

    sizes, outputs = read_lef(lefs)
    die, cells, nets, straps = read_def(source)
    owner = unit_owners(cells, nets, outputs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("palila_nmpc")
    colours = {index: colour for index, (_label, _pattern, colour) in enumerate(UNITS)}
    colours.update({"macro": MACRO_COLOUR, "other": OTHER_COLOUR, "grid": GRID_COLOUR, "die": 0x000000})
    layers = {key: layout.layer(number, 0) for number, key in enumerate(["die", "other", *range(len(UNITS)), "macro", "grid"], start=1)}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("RM_"):
            key = "macro"
        else:
            key = owner.get(name, -1)
            key = "other" if key == -1 else key
        top.shapes(layers[key]).insert(db.DBox(x, y, x + cell_width, y + cell_height))
    for layer, strap_width, x1, y1, x2, y2 in straps:
        half = min(strap_width, 2.0) / 2.0
        top.shapes(layers["grid"]).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    # Router congestion over the cells, worst shade on top
    congestion = os.environ.get("PICTURE_CONGESTION")
    if congestion:
        shade_layers = {}
        for number, (_floor, colour) in enumerate(CONGESTION):
            key = f"congestion_{number}"
            shade_layers[number] = layout.layer(100 + number, 0)
            layers[key] = shade_layers[number]
            colours[key] = colour
        for ratio, box in read_congestion(congestion):
            for number, (floor, _colour) in enumerate(CONGESTION):
                if ratio >= floor:
                    top.shapes(shade_layers[number]).insert(db.DBox(*box))
                    break

    path = png + ".gds"
    layout.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for key, index in layers.items():
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(10, 10))
    height = int(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
    view.save_image(png, width, height)
    os.remove(path)
    for index, (label, _pattern, colour) in enumerate(UNITS):
        count = sum(1 for value in owner.values() if value == index)
        print(f"{label:16s} #{colour:06x} {count:7d} cells")


if __name__ == "__main__":
    main()
