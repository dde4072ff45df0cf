#!/usr/bin/env python3
"""Cells that a layout ECO added, removed, resized or moved, from the two DEFs."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)"
    r"(?:\s+\+\s+SOURCE\s+\w+)?"
    r"(?:\s+\+\s+(?P<status>PLACED|FIXED|FIRM|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>[NSEWF]{1,2})"
    r"|\s+\+\s+(?P<unplaced>UNPLACED))?"
    r"(?:\s+\+\s+(?:WEIGHT|HALO|REGION)\s+[^+;]*)*"
    r"\s*;$")


class DefError(Exception):
    pass


def read_components(path):
    """Name -> (master, place) for every component of a DEF."""
    components = {}
    inside = False
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise DefError("%s:%d: statement not ended: %s" % (path, start, statement[:80]))
                return components
            if not text:
                continue
            if not statement:
                start = number
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match is None:
                raise DefError("%s:%d: unparsed component: %s" % (path, start, statement[:120]))
            place = None
            if match.group("status"):
                place = (int(match.group("x")), int(match.group("y")), match.group("orient"))
            components[match.group("name")] = (match.group("master"), place)
            statement = ""
    raise DefError("%s: no complete COMPONENTS section" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=int, default=250, help="most cells added, removed, resized or moved")
    parser.add_argument("--fill", default="sg13g2_fill_*,sg13g2_decap_*",
                        help="masters of fill cells, which the ECO places anew and which are not counted")
    parser.add_argument("--list", action="store_true", help="print every changed cell")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except (OSError, DefError) as error:
        print("ECO CELL COUNT FAIL: %s" % error)
        return 1

    fill = args.fill.split(",")

    def counted(entry):
        return not any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in fill)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, entry in eco.items():
        if not counted(entry):
            continue
        if name not in base:
            changes["added"].append(name)
        elif base[name][0] != entry[0]:
            changes["resized"].append(name)
        elif base[name][1] != entry[1]:
            changes["moved"].append(name)
    for name, entry in base.items():
        if counted(entry) and name not in eco:
            changes["removed"].append(name)

    if args.list:
        for kind, names in changes.items():
            for name in sorted(names):
                print("%s %s %s" % (kind, name, eco.get(name, base.get(name))[0]))
    total = sum(len(names) for names in changes.values())
    print("cells: %d in the base layout, %d in the ECO layout, fill not counted"
          % (sum(map(counted, base.values())), sum(map(counted, eco.values()))))
    print(", ".join("%d %s" % (len(names), kind) for kind, names in changes.items()))
    if total > args.limit:
        print("ECO CELL COUNT FAIL: %d cells changed, limit %d" % (total, args.limit))
        return 1
    print("ECO CELL COUNT PASS: %d cells changed, limit %d" % (total, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
