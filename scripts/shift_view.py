#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# a shift view needs these checks and arcs to clk at every bit of each scan port
REQUIRED = {"scan_en": ("setup_rising", "hold_rising"),
            "scan_in": ("setup_rising", "hold_rising"),
            "scan_out": ("rising_edge",)}


def block(text, start):
    """The text from start up to the brace that closes the first one after it."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f"unclosed group at offset {start}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\bpin\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        body = block(text, match.start())
        arcs = []
        for timing in re.finditer(r"\btiming\(\s*\)\s*\{", body):
            group = block(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            tables = {}
            for table in re.finditer(r"(\w+)\(\s*\w*\s*\)\s*\{\s*values\((.*?)\)\s*;", group, re.S):
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table.group(2))]
                tables[table.group(1)] = rows
            # the view writer puts early delays in the groups with an sdf_cond
            kind = kind.group(1) if kind else "combinational"
            if "sdf_cond" in group:
                kind += " early"
            arcs.append((related.group(1).strip() if related else "", kind, tables))
        pins[match.group(1)] = arcs
    return pins


def problems(pins):
    found = []
    for stem, kinds in REQUIRED.items():
        names = [name for name in pins if name == stem or re.fullmatch(rf"{stem}\[\d+\]", name)]
        if not names:
            found.append(f"{stem}: no such pin")
        for name in names:
            have = {kind for related, kind, _ in pins[name] if related == "clk"}
            found += [f"{name}: no {kind} to clk" for kind in kinds if kind not in have]
    return found


def show(pins, names):
    for name in names:
        if name not in pins:
            print(f"  {name}: no such pin")
            continue
        for related, kind, tables in pins[name]:
            values = []
            for table, rows in tables.items():
                if table.endswith("transition"):
                    continue
                values.append(f"{table} {rows[0][0]:.1f} to {rows[-1][-1]:.1f}")
            print(f"  {name:12} {kind:19} from {related:8} " + ", ".join(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    # each table of a pin shown at its smallest and at its largest slew and load
    parser.add_argument("--show", nargs="+", default=[], metavar="PIN")
    args = parser.parse_args()
    failed = False
    for path in args.views:
        try:
            pins = read(path)
        except (OSError, ValueError) as error:
            print(f"shift_view {path}: FAIL, {error}")
            failed = True
            continue
        if args.show:
            print(f"{path}")
            show(pins, args.show)
        found = problems(pins)
        if found:
            print(f"shift_view {path}: FAIL, {len(found)} missing: " + "; ".join(found[:6]))
            failed = True
        else:
            print(f"shift_view {path}: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
