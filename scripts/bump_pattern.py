"""The [power] table of the top's sign-off configurations: supply bumps on the M9 mesh of the engine.

The accelerator places its 32 engines under one bump grid, so an engine can see that grid shifted by any
amount against its own die. The table is written for one alignment, a shift of the grid in x and y from the
engine's own (VDD bumps in the column at x = 7.28 um, VSS bumps at x = 25.68 um, rows centred on the die's
height). A pad that the shift moves across the die's edge is cut there, and a pad that it brings in
from outside counts for the part inside. The current of a pad enters every M9 strap of its rail that runs
under it, at points 4 um apart along the strap, and a point off the strap's length is dropped.
"""
import argparse
import math
import re
import sys
from pathlib import Path

# bump grid of the chip
BUMP_PITCH_X = 43.2
BUMP_PITCH_Y = 51.0
FIRST_BUMP = {"VDD": 7.28, "VSS": 25.68}
PAD_UM = 16.0
POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)

# the rows of the engine's own alignment keep 8 um between a pad's outer point and the die's edge
EDGE_UM = 8.0

HEADER = "# written by scripts/bump_pattern.py"


def own_first_row(height):
    """Centre of the lowest row of the engine's own alignment."""
    rows = int((height - 2 * EDGE_UM - 2 * max(POINTS)) // BUMP_PITCH_Y) + 1
    first_row = round(2 * (height - (rows - 1) * BUMP_PITCH_Y) / 2) / 2
    if rows < 1 or first_row + (rows - 1) * BUMP_PITCH_Y + max(POINTS) > height - 1.0:
        raise SystemExit("bump_pattern: no row of bumps fits the die's height")
    return first_row


def grid_positions(first, pitch, size):
    """Centres of an endless row of pads with one at `first`, where the pad reaches into 0..size."""
    half = PAD_UM / 2
    low = math.ceil((-half - first) / pitch - 1e-9)
    high = math.floor((size + half - first) / pitch + 1e-9)
    centres = [round(first + k * pitch, 3) for k in range(low, high + 1)]
    return [c for c in centres if c - half < size and c + half > 0]


def table(die, shift_x=0.0, shift_y=0.0):
    width, height, straps = die
    first_row = own_first_row(height)
    rows = grid_positions(round(first_row + shift_y, 3), BUMP_PITCH_Y, height)
    lines = [f"{HEADER} --shift {shift_x:g} {shift_y:g} for the {width:g} x {height:g} um die: the chip's bump grid,",
             f"# {BUMP_PITCH_X:g} um a rail in x and {BUMP_PITCH_Y:g} um in y, stands {shift_x:g} um east and {shift_y:g} um "
             f"north of the engine's own. {PAD_UM:g} um pads are",
             "# cut at the die's edge, and each pad's current enters the M9 straps of its rail under it, at points 4 um apart.",
             "[power]"]
    half = PAD_UM / 2
    for rail, first in FIRST_BUMP.items():
        columns = grid_positions(round(first + shift_x, 3), BUMP_PITCH_X, width)
        entries = []
        for column in columns:
            under = [strap for strap in straps[rail] if strap[0] + strap[1] / 2 > column - half
                     and strap[0] - strap[1] / 2 < column + half]
            for x, _, bottom, top in under:
                for row in rows:
                    kept = [round(row + d, 3) for d in POINTS]
                    kept = [y for y in kept if bottom <= y <= top]
                    if kept:
                        entries.append(", ".join(f'["M9", {x:g}, {y:g}]' for y in kept))
        if not entries:
            raise SystemExit(f"bump_pattern: no {rail} bump reaches a {rail} strap of the die")
        lines.append(f"sources.{rail} = [")
        lines.extend(f"  {entry}," for entry in entries)
        lines.append("]")
    return lines


def die_of(path):
    """Width and height of the routed die, and its vertical M9 straps of each rail (x, width, bottom, top)."""
    if not Path(path).is_file():
        raise SystemExit(f"bump_pattern: FAIL, missing {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        raise SystemExit(f"bump_pattern: FAIL, no UNITS, DIEAREA or SPECIALNETS in {path}")
    scale = int(units.group(1))
    x1, y1, x2, y2 = (int(v) for v in die.groups())
    straps = {rail: [] for rail in FIRST_BUMP}
    net = None
    for line in special.group(1).splitlines():
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        shape = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if shape and net in straps:
            width, x, y, x_end, y_end = shape.groups()
            if x_end in ("*", x):
                ends = sorted((int(y), int(y_end)))
                straps[net].append(((int(x) - x1) / scale, int(width) / scale,
                                    (ends[0] - y1) / scale, (ends[1] - y1) / scale))
    for rail, found in straps.items():
        if not found:
            raise SystemExit(f"bump_pattern: FAIL, no vertical M9 strap of {rail} in {path}")
        found.sort()
    return (x2 - x1) / scale, (y2 - y1) / scale, straps


def written_table(path):
    """The first line of the table in a configuration, and the shift that its comment states."""
    config = Path(path).read_text().splitlines()
    starts = [i for i, line in enumerate(config) if line.startswith(HEADER)]
    if len(starts) != 1:
        print(f"bump_pattern: FAIL, {path} has {len(starts)} tables written by this script, not 1")
        sys.exit(1)
    stated = re.search(r"--shift (-?[\d.]+) (-?[\d.]+) ", config[starts[0]])
    if not stated:
        print(f"bump_pattern: FAIL, the table of {path} states no alignment (--shift)")
        sys.exit(1)
    return config, starts[0], float(stated.group(1)), float(stated.group(2))


def check(config_path, def_path):
    die = die_of(def_path)
    width, height = die[:2]
    config, start, shift_x, shift_y = written_table(config_path)
    wanted = table(die, shift_x, shift_y)
    found = config[start:start + len(wanted)]
    if found != wanted:
        first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
        print(f"bump_pattern: FAIL, the [power] table of {config_path} is not the one for the die of "
              f"{def_path} ({width:g} x {height:g} um) at the shift it states ({shift_x:g}, {shift_y:g} um): "
              f"line {start + first + 1} differs")
        sys.exit(1)
    points = {rail: sum(line.count('["M9"') for line in block)
              for rail, block in split_rails(wanted).items()}
    print(f"bump_pattern: PASS, {config_path} has the bumps of a {width:g} x {height:g} um die shifted by "
          f"{shift_x:g} um in x and {shift_y:g} um in y (" + ", ".join(f"{n} points on {r}" for r, n in points.items()) + ")")


def split_rails(lines):
    rails = {}
    current = None
    for line in lines:
        if line.startswith("sources."):
            current = line.split(".")[1].split()[0]
            rails[current] = []
        elif line == "]":
            current = None
        elif current:
            rails[current].append(line)
    return rails


def rewrite(config_path, def_path, shift_x, shift_y):
    """The configuration with its table replaced by the one for the routed die at the given shift."""
    config, start, _, _ = written_table(config_path)
    end = next((i for i in range(start, len(config)) if config[i].startswith("sources.")), None)
    for rail in FIRST_BUMP:
        end = next((i for i in range(end, len(config)) if config[i] == "]"), None) if end is not None else None
        end = end + 1 if end is not None else None
    if end is None:
        raise SystemExit(f"bump_pattern: FAIL, the table of {config_path} does not end as this script writes it")
    return config[:start] + table(die_of(def_path), shift_x, shift_y) + config[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shift", nargs=2, type=float, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="shift of the bump grid from the engine's own alignment, in um")
    parser.add_argument("--check", metavar="CONFIG",
                        help="fail unless CONFIG holds the table for the die of --def at the shift it states")
    parser.add_argument("--config", metavar="CONFIG",
                        help="print CONFIG with its table replaced by the one for the die of --def at --shift")
    parser.add_argument("--def", dest="def_file", metavar="DEF", required=True,
                        help="the routed DEF whose die and M9 straps the bumps follow; alone, print the table")
    args = parser.parse_args()
    if args.check:
        check(args.check, args.def_file)
    elif args.config:
        print("\n".join(rewrite(args.config, args.def_file, *args.shift)))
    else:
        print("\n".join(table(die_of(args.def_file), *args.shift)))


if __name__ == "__main__":
    main()
