"""Write the [power] table of signoff/spmv_top.toml: the supply bumps over the top's M9 mesh.

Each rail's bumps stand on every fourth M9 strap of that rail (43.2 um apart in x, the first VDD bump on the
strap at 7.28 um and the first VSS bump on the strap at 25.68 um), in rows 51 um apart in y, centred on the
die's height. A bump is a pad of about 16 um, so its current enters at five points 4 um apart along the strap
under it. The straps come from flow/grid_top.tcl (1.6 um wide, 10.8 um pitch per rail).

python3 scripts/bump_pattern.py --die WIDTH HEIGHT prints the table; its output replaces the one in the file.
"""
import argparse

STRAP_PITCH_X = 43.2
FIRST_STRAP = {"VDD": 7.28, "VSS": 25.68}
ROW_PITCH_Y = 51.0
POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
# a bump's points stay this far inside the die's edge
EDGE_UM = 8.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    args = parser.parse_args()
    width, height = args.die
    rows = int((height - 2 * EDGE_UM - 2 * max(POINTS)) // ROW_PITCH_Y) + 1
    first_row = round(2 * (height - (rows - 1) * ROW_PITCH_Y) / 2) / 2
    if rows < 1 or first_row + (rows - 1) * ROW_PITCH_Y + max(POINTS) > height - 1.0:
        raise SystemExit("bump_pattern: no row of bumps fits the die's height")
    print(f"# written by scripts/bump_pattern.py --die {width:g} {height:g}: the supply bumps of each rail stand on")
    print(f"# every fourth M9 strap of that rail, {STRAP_PITCH_X:g} um apart in x, in {rows} rows {ROW_PITCH_Y:g} um "
          f"apart in y centred on the die.")
    print("# each bump is a pad of about 16 um, so its current enters at five points 4 um apart along the strap under it.")
    print("[power]")
    for rail, start in FIRST_STRAP.items():
        columns = []
        x = start
        while x + 0.8 <= width - EDGE_UM / 4:
            columns.append(x)
            x = round(x + STRAP_PITCH_X, 3)
        if not columns:
            raise SystemExit(f"bump_pattern: no {rail} strap fits the die's width")
        print(f"sources.{rail} = [")
        for column in columns:
            for row in range(rows):
                centre = first_row + row * ROW_PITCH_Y
                points = ", ".join(f'["M9", {column:g}, {centre + d:g}]' for d in POINTS)
                print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
