#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ASAP7 = re.compile(r"^(.*)_ASAP7_75t_(\w+)$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")

# the hold cells HB1 to HB4 are buffers of one function, like BUF
HOLD_CELL = re.compile(r"^HB\d$")

# cells named so by the hold repair, as the flow's own reports count them
HOLD_BUFFER = re.compile(r"^hold\d+$")

# flip-flops, lockup latches and clock gates keep their places
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

KINDS = ("added", "resized", "vt_swapped", "replaced", "removed", "moved")


class Fault(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"missing input {path}")
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": 0.0}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def read_components(path):
    if not Path(path).is_file():
        raise Fault(f"missing input {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Fault(f"no UNITS in {path}")
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise Fault(f"no COMPONENTS section in {path}")
    body = text[text.index(";", start) + 1:end]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Fault(f"unread component in {path}: {statement[:60]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        cells[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    return cells, int(units.group(1))


def port_buffers(path, masters):
    cells = read_components(path)[0]
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Fault(f"no NETS section in {path}")
    buffers = set()
    for statement in text[text.index(";", start) + 1:end].split(";"):
        connections, _, options = statement.partition("+")
        if re.search(r"\bUSE\s+(CLOCK|POWER|GROUND)\b", options):
            continue
        pins = CONNECTION.findall(connections)
        if not any(name == "PIN" for name, _ in pins):
            continue
        for name, _ in pins:
            name = name.replace("\\", "")
            if name in cells and kind_of(cells[name][0], masters) == "cell" and split(cells[name][0])[0] == "BUF":
                buffers.add(name)
    return buffers


def port_buffer_faults(buffers, before, after):
    changed = sorted(f"{name} {before[name][0]} to {after[name][0]}" for name in buffers
                     if name in after and after[name][0] != before[name][0])
    if changed:
        return changed, [f"{len(changed)} port buffers changed master, first {changed[0]}"]
    return changed, []
def spare_pins(path):
    text = open(path).read()
    start = text.find("\nNETS")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Fault(f"no NETS section in {path}")
    pins = {}
    for statement in text[text.index(";", start) + 1:end].split(";"):
        head = statement.split("+")[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst.startswith("spare_"):
                pins[(inst.replace("\\", ""), pin)] = name.group(1).replace("\\", "")
    return pins


def spare_faults(start, eco, before, after):
    # spare cells are left to a later metal change: the ECO keeps each one's master, place and nets
    spares = {name: cell for name, cell in before.items() if name.startswith("spare_")}
    if not spares:
        return 0, []
    faults = []
    for name, (master, place) in sorted(spares.items()):
        if name not in after:
            faults.append(f"{name} removed")
        elif after[name][0] != master:
            faults.append(f"{name} changed from {master} to {after[name][0]}")
        elif after[name][1] != place:
            faults.append(f"{name} moved")
    # a hold buffer in a chain puts a spare flop's scan input on the buffer's net, which leaves the
    # flop unused and in its chain, so the scan input alone may change
    old, new = spare_pins(start), spare_pins(eco)
    for key in sorted(set(old) | set(new)):
        if key[1] == "SI" and REGISTER.match(spares.get(key[0], ("",))[0]):
            continue
        if key[0] in spares and old.get(key) != new.get(key):
            faults.append(f"{key[0]}/{key[1]} on {new.get(key) or 'no net'}, was {old.get(key) or 'no net'}")
    return len(spares), faults


def split(master):
    match = ASAP7.match(master)
    if not match:
        return master, master, ""
    base, vt = match.groups()
    function = DRIVE.sub("", base)
    return HOLD_CELL.sub("BUF", function), base, vt


def kind_of(master, masters):
    if master not in masters:
        raise Fault(f"no LEF for {master}")
    lef_class = masters[master]["class"] or "CORE"
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
        return "physical"
    return "cell"


def figures(cells, masters):
    count = 0
    area = 0.0
    slvt = 0
    hold_buffers = 0
    hold_area = 0.0
    for name, (master, _) in cells.items():
        if kind_of(master, masters) != "cell":
            continue
        count += 1
        area += masters[master]["area"]
        if split(master)[2] == "SL":
            slvt += 1
        if HOLD_BUFFER.match(name):
            hold_buffers += 1
            hold_area += masters[master]["area"]
    return count, area, slvt, hold_buffers, hold_area


def where(place, dbu):
    if place is None:
        return "unplaced"
    x, y, orient = place
    return f"({int(x) / dbu:.3f}, {int(y) / dbu:.3f}) {orient}"


def distance(before, after):
    return abs(int(after[0]) - int(before[0])) + abs(int(after[1]) - int(before[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--changes-max", type=float, required=True, help="percent of instances")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--hold-max", type=float, required=True, help="percent of standard-cell area")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        before, dbu = read_components(args.start)
        after, _ = read_components(args.eco)

        # taps and fill are not instances of the design
        before = {name: cell for name, cell in before.items() if kind_of(cell[0], masters) != "physical"}
        after = {name: cell for name, cell in after.items() if kind_of(cell[0], masters) != "physical"}

        changes = {kind: [] for kind in KINDS}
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
        if instances == 0:
            raise Fault(f"no instances in {args.start}")
        changed = sum(len(changes[kind]) for kind in ("added", "resized", "vt_swapped", "replaced"))
        share = 100.0 * changed / instances

        frozen_moved = []
        for name, (master, place) in before.items():
            if kind_of(master, masters) != "macro" and not REGISTER.match(master):
                continue
            if name not in after:
                frozen_moved.append(f"{name} removed")
            elif after[name][1] != place:
                frozen_moved.append(f"{name} ({master}) moved from {where(place, dbu)} to {where(after[name][1], dbu)}")
        frozen = sum(1 for master, _ in before.values()
                     if kind_of(master, masters) == "macro" or REGISTER.match(master))

        buffers = port_buffers(args.start, masters)
        changed_buffers, buffer_faults = port_buffer_faults(buffers, before, after)
        spares, spares_changed = spare_faults(args.start, args.eco, before, after)
        cells, area, slvt, hold_buffers, hold_area = figures(after, masters)
        if cells == 0 or area == 0:
            raise Fault(f"no standard cells in {args.eco}")
        slvt_share = 100.0 * slvt / cells
        hold_share = 100.0 * hold_area / area
        largest_move = max((distance(before[name][1], after[name][1]) for name, _, _ in changes["moved"]
                            if before[name][1] and after[name][1]), default=0) / dbu
    except Fault as fault:
        print(f"count_changes: FAIL, {fault}")
        return 1

    print(f"{'instances':<14} {instances}")
    for kind in KINDS:
        print(f"{kind:<14} {len(changes[kind])}")
    print()

    # against the limits of the stepping
    faults = []
    line = f"{changed} added, resized or swapped, {share:.2f}% of {instances} instances, at most {args.changes_max:g}%"
    print(f"  {line}")
    if share > args.changes_max:
        faults.append(line)
    for kind in ("replaced", "removed"):
        if changes[kind]:
            faults.append(f"{len(changes[kind])} cells {kind}, which the ECO may not do")
    print(f"  {len(changes['moved'])} other cells moved, at most {largest_move:.3f} um")
    print(f"  {frozen} flops, latches, clock gates and macros, {len(frozen_moved)} of them moved or removed")
    if frozen_moved:
        faults.append(f"{len(frozen_moved)} frozen instances moved or removed, first {frozen_moved[0]}")
    print(f"  {len(buffers)} port buffers, {len(changed_buffers)} of them with another master")
    faults.extend(buffer_faults)
    print(f"  {spares} spare cells, {len(spares_changed)} of them used, moved or removed")
    if spares == 0:
        faults.append("no spare cells in the frozen layout")
    if spares_changed:
        faults.append(f"{len(spares_changed)} spare cell changes, first {spares_changed[0]}")
    line = f"SLVT {slvt_share:.2f}% of {cells} cells ({slvt}), at most {args.slvt_max:g}%"
    print(f"  {line}")
    if slvt_share > args.slvt_max:
        faults.append(line)
    line = (f"hold buffers {hold_share:.2f}% of {area:.1f} um2 of standard cells "
            f"({hold_buffers} cells, {hold_area:.1f} um2), under {args.hold_max:g}%")
    print(f"  {line}")
    if hold_share >= args.hold_max:
        faults.append(line)
    if faults:
        print(f"count_changes: FAIL, {'; '.join(faults)}")
    else:
        print(f"count_changes: PASS, {changed} changes ({share:.2f}%), SLVT {slvt_share:.2f}%, "
              f"hold buffers {hold_share:.2f}%")
    print()

    for name in changed_buffers:
        print(f"{'port buffer':<14} {name}")
    for name in frozen_moved:
        print(f"{'frozen':<14} {name}")
    for kind in KINDS:
        for name, old, new in sorted(changes[kind]):
            print(f"{kind:<14} {name:<48} {old:<28} {new}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
