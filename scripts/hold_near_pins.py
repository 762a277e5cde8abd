#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import ORIENT_TRANSFORM, placed_box, read_def, read_lefs

HOLD_CELL = re.compile(r"hold\d+")


def transformed(rect, component, macro):
    # a rectangle of the macro's own frame in the level's frame, with the placed box's lower left corner
    # as the origin whatever the orientation
    turn = ORIENT_TRANSFORM[component["orient"]]
    width, height = macro["size"]
    frame = [turn(x, y) for x, y in ((0, 0), (width, height))]
    corners = [turn(x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    shift_x = component["x"] - min(x for x, _ in frame)
    shift_y = component["y"] - min(y for _, y in frame)
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def distance(point, rect):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="master of the level's SRAMs")
    parser.add_argument("--distance", type=float, required=True, help="um from a cell's centre to a pin")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    missing = [path for path in [arguments.def_file] + arguments.lef if not Path(path).is_file()]
    if missing:
        print(f"hold near pins {arguments.name}: FAIL, missing input {missing[0]}")
        return 1
    macros, _, _ = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)

    # signal pins of every SRAM, and the level's input pins
    sram = macros.get(arguments.sram)
    srams = [c for c in design["components"] if c["master"] == arguments.sram and c["placed"]]
    if sram is None or not sram["pins"] or not srams:
        print(f"hold near pins {arguments.name}: FAIL, no placed {arguments.sram} with LEF pins")
        return 1
    sram_pins = [transformed(rect, component, sram)
                 for component in srams for rects in sram["pins"].values() for rect in rects]
    inputs = [(p["x"], p["y"], p["x"], p["y"]) for p in design["pins"]
              if p["placed"] and p["direction"] == "INPUT" and p["use"] == "SIGNAL"]
    if not inputs:
        print(f"hold near pins {arguments.name}: FAIL, no placed input pin")
        return 1

    # hold cells by the pins within reach of their centres
    counts = {"sram": 0, "input": 0, "both": 0, "neither": 0}
    total = 0
    for component in design["components"]:
        if not HOLD_CELL.fullmatch(component["name"]) or not component["placed"]:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            print(f"hold near pins {arguments.name}: FAIL, no LEF for {component['master']}")
            return 1
        box = placed_box(component, macro)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        near_sram = any(distance(centre, rect) <= arguments.distance for rect in sram_pins)
        near_input = any(distance(centre, rect) <= arguments.distance for rect in inputs)
        total += 1
        if near_sram and near_input:
            counts["both"] += 1
        elif near_sram:
            counts["sram"] += 1
        elif near_input:
            counts["input"] += 1
        else:
            counts["neither"] += 1
    if not total:
        print(f"hold near pins {arguments.name}: FAIL, no hold cell (hold<N>) in {arguments.def_file}")
        return 1

    print(f"hold cells of {arguments.name} within {arguments.distance:g} um of a pin ({arguments.def_file})")
    rows = [("SRAM only", counts["sram"]), ("input only", counts["input"]), ("both", counts["both"]),
            ("neither", counts["neither"]), ("all", total)]
    for label, count in rows:
        print(f"  {label:10} {count:6} {100.0 * count / total:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
