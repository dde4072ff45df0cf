#!/usr/bin/env python3
"""XOR of every layer below Metal1 between two GDS files of palila_nmpc."""

import argparse
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_CELL = "palila_nmpc"
LOCATIONS_SHOWN = 5

# Compared layers
# Every datatype of these GDS layer numbers is compared, pins and fill
# included. The markers are compared too, because the kit's front-end rules and
# LVS read them and they belong to cells that a metal-only change keeps.
FRONT_END = {
    31: "NWell",
    46: "PWell",
    32: "nBuLay",
    1: "Activ",
    44: "ThickGateOx",
    5: "GatPoly",
    128: "PolyRes",
    28: "SalBlock",
    14: "pSD",
    7: "nSD",
    6: "Cont",
    3: "BiWind",
    13: "BasPoly",
    33: "EmWind",
    156: "EmWiHV",
    55: "EmPoly",
    40: "Substrate",
    16: "DigiBnd",
    60: "DigiSub",
    24: "RES",
    25: "SRAM",
    26: "TRANS",
    99: "Recog",
    189: "prBoundary",
}

# Metal stack and text
BACK_END = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
    36: "MIM",
    129: "Vmim",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
    9: "Passiv",
    63: "TEXT",
}


class CheckError(Exception):
    pass


def default_layer_properties():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_kit_names(path):
    """(layer, datatype) -> 'Name.purpose' from the kit's layer properties."""
    if not os.path.isfile(path):
        raise CheckError("layer properties of the kit not found: %s" % path)
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name.split(" ")[0]
    return names


def check_tables(kit_names):
    """Each table entry must carry the kit's name for its layer number."""
    families = {}
    for (layer, _), name in kit_names.items():
        families.setdefault(layer, set()).add(name.split(".")[0])
    for table in (FRONT_END, BACK_END):
        for layer, name in table.items():
            if name not in families.get(layer, ()):
                raise CheckError("layer %d is %s in this script but %s in the kit"
                                 % (layer, name, "/".join(sorted(families.get(layer, ["nothing"])))))


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError("GDS not found: %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if not layout.has_cell(TOP_CELL):
        raise CheckError("%s has no cell %s (top cells: %s)"
                         % (path, TOP_CELL, ", ".join(cell.name for cell in layout.top_cells())))
    return layout


def used_layers(layout):
    """(layer, datatype) -> layer index, for layers with shapes under the top cell."""
    top = layout.cell(TOP_CELL)
    used = {}
    for index in layout.layer_indexes():
        if not layout.begin_shapes(top, index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def layer_name(key, kit_names):
    family = FRONT_END.get(key[0]) or BACK_END.get(key[0]) or "unknown"
    return "%s %d/%d" % (kit_names.get(key, family), key[0], key[1])


def region(layout, used, key, store):
    if key not in used:
        return db.Region()
    return db.Region(layout.begin_shapes(layout.cell(TOP_CELL), used[key]), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", default=default_layer_properties())
    args = parser.parse_args()
    start = time.time()

    # Inputs
    try:
        kit_names = read_kit_names(args.layer_properties)
        check_tables(kit_names)
        layout_a = read_layout(args.gds_a)
        layout_b = read_layout(args.gds_b)
    except CheckError as error:
        print("error: %s" % error)
        print("BASE LAYERS FAIL")
        return 2
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print("error: database units differ (%g um against %g um)" % (layout_a.dbu, layout_b.dbu))
        print("BASE LAYERS FAIL")
        return 2
    print("read both files in %.1f s" % (time.time() - start))

    # Layer classes
    used_a = used_layers(layout_a)
    used_b = used_layers(layout_b)
    failures = []
    compared = []
    for key in sorted(set(used_a) | set(used_b)):
        if key[0] in FRONT_END:
            compared.append(key)
        elif key[0] not in BACK_END:
            failures.append("%s is neither a front-end nor a metal layer of the kit"
                            % layer_name(key, kit_names))
    for key in compared:
        if key not in used_b:
            failures.append("%s is only in %s" % (layer_name(key, kit_names), args.gds_a))
        elif key not in used_a:
            failures.append("%s is only in %s" % (layer_name(key, kit_names), args.gds_b))
    for message in failures:
        print("FAIL %s" % message)

    # Hierarchical XOR
    # Deep mode keeps the cell hierarchy, so cells that match in both files are
    # settled once rather than at every placement, and the die fits in 2 GB.
    # The difference is flattened and merged before counting, because deep
    # results come in pieces cut at cell boundaries.
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing_layers = 0
    for key in compared:
        layer_start = time.time()
        difference = region(layout_a, used_a, key, store) ^ region(layout_b, used_b, key, store)
        difference.flatten()
        difference.merge()
        count = difference.count()
        dbu = layout_a.dbu
        print("%-26s %8d differing polygons %12.3f um2 %7.1f s"
              % (layer_name(key, kit_names), count, difference.area() * dbu * dbu, time.time() - layer_start),
              flush=True)
        if count == 0:
            continue
        differing_layers += 1
        for number, polygon in enumerate(difference.each()):
            if number == LOCATIONS_SHOWN:
                break
            box = polygon.bbox()
            print("    at (%.3f, %.3f) um, %.3f x %.3f um"
                  % (box.center().x * dbu, box.center().y * dbu, box.width() * dbu, box.height() * dbu))
        extent = difference.bbox()
        print("    all within (%.3f, %.3f) to (%.3f, %.3f) um"
              % (extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu))

    # Verdict
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print("%d layers compared, %d differ, %.1f s, %.0f MB peak"
          % (len(compared), differing_layers, time.time() - start, memory))
    if failures or differing_layers:
        print("BASE LAYERS FAIL")
        return 1
    if not compared:
        print("no front-end layer found in either file")
        print("BASE LAYERS FAIL")
        return 1
    print("BASE LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
