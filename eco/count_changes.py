#!/usr/bin/env python3
import re
import sys

SKIP = re.compile(r"^(FILLER|TAPCELL)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ASAP7 = re.compile(r"^(.*)_ASAP7_75t_(\w+)$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")

# the hold cells HB1 to HB4 are buffers of one function, like BUF
HOLD_CELL = re.compile(r"^HB\d$")


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    body = text[text.index(";", start) + 1:end]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement + ";")
        name, master, rest = match.group(1), match.group(2), match.group(3)
        if SKIP.match(master):
            continue
        place = PLACE.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def split(master):
    match = ASAP7.match(master)
    if not match:
        return master, master, ""
    base, vt = match.groups()
    function = DRIVE.sub("", base)
    return HOLD_CELL.sub("BUF", function), base, vt


def main(before_path, after_path):
    before = components(before_path)
    after = components(after_path)
    changes = {kind: [] for kind in ("added", "resized", "vt_swapped", "replaced", "removed", "moved")}
    for name, (master, place) in after.items():
        if name not in before:
            changes["added"].append((name, "", master))
            continue
        old_master, old_place = before[name]
        if master != old_master:
            old_function, old_base, old_vt = split(old_master)
            function, base, vt = split(master)
            if function != old_function:
                kind = "replaced"
            elif base == old_base and vt != old_vt:
                kind = "vt_swapped"
            else:
                kind = "resized"
            changes[kind].append((name, old_master, master))
        elif place != old_place:
            changes["moved"].append((name, old_master, master))
    for name, (master, _) in before.items():
        if name not in after:
            changes["removed"].append((name, master, ""))

    instances = len(before)
    counted = sum(len(changes[kind]) for kind in ("added", "resized", "vt_swapped", "replaced"))
    print(f"{'instances':<14} {instances}")
    for kind, items in changes.items():
        print(f"{kind:<14} {len(items)}")
    print(f"{'eco_changes':<14} {counted}, {100.0 * counted / instances:.2f} % of {instances}, limit {int(0.04 * instances)}")
    print()
    for kind, items in changes.items():
        for name, old, new in sorted(items):
            print(f"{kind:<14} {name:<48} {old:<28} {new}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
