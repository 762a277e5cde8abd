"""Write the [power] table of signoff/spmv_top.toml: the supply bumps over the top's M9 mesh.

Each rail's bumps stand on every fourth M9 strap of that rail (43.2 um apart in x, the first VDD bump on the
strap at 7.28 um and the first VSS bump on the strap at 25.68 um), in rows 51 um apart in y, centred on the
die's height. A bump is a pad of about 16 um, so its current enters at five points 4 um apart along the strap
under it. The straps come from flow/grid_top.tcl (1.6 um wide, 10.8 um pitch per rail).

python3 scripts/bump_pattern.py --die WIDTH HEIGHT prints the table; its output replaces the one in the file.
With --check CONFIG --def DEF it reads the die from the routed DEF and fails unless CONFIG holds the table that
this script writes for that die, so that the bumps follow the outline.
"""
import argparse
import re
import sys
from pathlib import Path

STRAP_PITCH_X = 43.2
FIRST_STRAP = {"VDD": 7.28, "VSS": 25.68}
ROW_PITCH_Y = 51.0
POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
# a bump's points stay this far inside the die's edge
EDGE_UM = 8.0


def table(width, height):
    rows = int((height - 2 * EDGE_UM - 2 * max(POINTS)) // ROW_PITCH_Y) + 1
    first_row = round(2 * (height - (rows - 1) * ROW_PITCH_Y) / 2) / 2
    if rows < 1 or first_row + (rows - 1) * ROW_PITCH_Y + max(POINTS) > height - 1.0:
        raise SystemExit("bump_pattern: no row of bumps fits the die's height")
    lines = [f"# written by scripts/bump_pattern.py --die {width:g} {height:g}: the supply bumps of each rail stand on",
             f"# every fourth M9 strap of that rail, {STRAP_PITCH_X:g} um apart in x, in {rows} rows {ROW_PITCH_Y:g} um "
             f"apart in y centred on the die.",
             "# each bump is a pad of about 16 um, so its current enters at five points 4 um apart along the strap under it.",
             "[power]"]
    for rail, start in FIRST_STRAP.items():
        columns = []
        x = start
        while x + 0.8 <= width - EDGE_UM / 4:
            columns.append(x)
            x = round(x + STRAP_PITCH_X, 3)
        if not columns:
            raise SystemExit(f"bump_pattern: no {rail} strap fits the die's width")
        lines.append(f"sources.{rail} = [")
        for column in columns:
            for row in range(rows):
                centre = first_row + row * ROW_PITCH_Y
                points = ", ".join(f'["M9", {column:g}, {centre + d:g}]' for d in POINTS)
                lines.append(f"  {points},")
        lines.append("]")
    return lines


def die_of(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"bump_pattern: FAIL, no UNITS or DIEAREA line in {path}")
    scale = int(units.group(1))
    x1, y1, x2, y2 = (int(v) for v in die.groups())
    return (x2 - x1) / scale, (y2 - y1) / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--check", metavar="CONFIG", help="a sign-off configuration whose [power] table to check")
    parser.add_argument("--def", dest="def_file", metavar="DEF", help="the routed DEF whose die the bumps must follow")
    args = parser.parse_args()
    if args.check:
        if not args.def_file:
            parser.error("--check needs --def")
        width, height = die_of(args.def_file)
        wanted = table(width, height)
        config = Path(args.check).read_text().splitlines()
        starts = [i for i, line in enumerate(config) if line.startswith("# written by scripts/bump_pattern.py")]
        if len(starts) != 1:
            print(f"bump_pattern: FAIL, {args.check} has {len(starts)} tables written by this script, not 1")
            sys.exit(1)
        found = config[starts[0]:starts[0] + len(wanted)]
        if found != wanted:
            first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            print(f"bump_pattern: FAIL, the [power] table of {args.check} is not the one for the die of "
                  f"{args.def_file} ({width:g} x {height:g} um): line {starts[0] + first + 1} differs")
            sys.exit(1)
        rails = sum(1 for line in wanted if line.startswith("sources."))
        points = sum(line.count('["M9"') for line in wanted)
        print(f"bump_pattern: PASS, {args.check} has the bumps of a {width:g} x {height:g} um die "
              f"({points} source points on {rails} rails)")
        return
    if not args.die:
        parser.error("give --die, or --check with --def")
    print("\n".join(table(*args.die)))


if __name__ == "__main__":
    main()
