#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

INDEX = re.compile(r"\*(\d+)")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def plain(name):
    return name.replace("\\", "")


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"spef_nets: FAIL, {error}")
    if "*NAME_MAP" not in text:
        sys.exit(f"spef_nets: FAIL, no *NAME_MAP in {path}")
    head, _, body = text.partition("*D_NET")
    if not body:
        return head, {}, []
    names = {}
    for line in head[head.index("*NAME_MAP"):].splitlines():
        fields = line.split()
        if len(fields) == 2 and INDEX.fullmatch(fields[0]):
            names[int(fields[0][1:])] = fields[1]
    nets = []
    for block in ("*D_NET" + body).split("*D_NET")[1:]:
        block = "*D_NET" + block
        token = block.split(None, 2)[1]
        match = INDEX.fullmatch(token)
        name = names.get(int(match.group(1))) if match else token
        if name is None:
            sys.exit(f"spef_nets: FAIL, {path} has a net {token} that its name map lacks")
        nets.append((plain(name), block))
    return head, names, nets


def read_list(path):
    try:
        with open(path) as handle:
            return {plain(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"spef_nets: FAIL, {error}")


def pick(path, wanted):
    head, names, nets = parse(path)
    kept = [(name, block) for name, block in nets if name in wanted]
    missing = wanted - {name for name, _ in kept}
    if missing:
        sys.exit(f"spef_nets: FAIL, {len(missing)} listed nets are not in {path}, "
                 f"for example {sorted(missing)[0]}")
    return head, names, kept


def subset(args):
    wanted = read_list(args.nets)
    head, _, kept = pick(args.extraction, wanted)
    with open(args.out, "w") as out:
        out.write(head)
        out.writelines(block for _, block in kept)
    print(f"spef_nets: {len(kept)} nets of {args.extraction} in {args.out}")


def units(head, path):
    found = {}
    for line in head.splitlines():
        fields = line.split()
        if fields and fields[0] in UNITS:
            found[fields[0]] = " ".join(fields[1:]).upper()
    missing = [unit for unit in UNITS if unit not in found]
    if missing:
        sys.exit(f"spef_nets: FAIL, no {missing[0]} in {path}")
    return found


def same_units(base_head, base, extraction_head, extraction):
    base_units = units(base_head, base)
    extraction_units = units(extraction_head, extraction)
    for unit in UNITS:
        if base_units[unit] != extraction_units[unit]:
            sys.exit(f"spef_nets: FAIL, units differ, {unit} {base_units[unit]} in {base} "
                     f"and {extraction_units[unit]} in {extraction}")


def section_lines(block, section):
    lines = block.splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == section), len(lines))
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("*"):
            break
        yield number, lines[number]


def own_nodes(nets):
    owner = {}
    for name, block in nets:
        for section in ("*CONN", "*CAP", "*RES"):
            for _, line in section_lines(block, section):
                fields = line.split()
                nodes = fields[1:-1] if section == "*RES" else fields[1:2]
                for node in nodes:
                    owner.setdefault(node, name)
    return owner


def ground_couplings(block, owner, same_side):
    lines = block.splitlines()
    grounded = 0
    for number, line in list(section_lines(block, "*CAP")):
        fields = line.split()
        if len(fields) == 4 and owner.get(fields[2]) not in same_side:
            lines[number] = f"{fields[0]} {fields[1]} {fields[3]}"
            grounded += 1
    return "\n".join(lines) + "\n", grounded


def merge(args):
    wanted = read_list(args.nets)
    extraction_head, names, kept = pick(args.extraction, wanted)
    base_head, base_names, base_nets = parse(args.base)
    same_units(base_head, args.base, extraction_head, args.extraction)
    replaced = {name for name, _ in base_nets} & wanted
    new = wanted - replaced

    # the extraction's indices go above the base's, with its own names
    offset = max(base_names, default=0)
    used = sorted({int(number) for _, block in kept for number in INDEX.findall(block)})
    extra = "".join(f"*{offset + number} {names[number]}\n" for number in used)
    ports = base_head.find("*PORTS")
    if ports < 0:
        head = base_head.rstrip("\n") + "\n" + extra + "\n"
    else:
        head = base_head[:ports].rstrip("\n") + "\n" + extra + "\n" + base_head[ports:]
    shift = lambda match: f"*{offset + int(match.group(1))}"

    # a coupling between a kept net and a net taken from the extraction names a node that the other
    # side's file numbers differently or no longer has. it goes to ground on its own node, which is
    # how the timers here read any coupling, so each net keeps its own total and no line names a
    # node that the merged file lacks.
    _, _, extraction_nets = parse(args.extraction)
    base_owner = own_nodes(base_nets)
    extraction_owner = own_nodes(extraction_nets)
    kept_names = {name for name, _ in base_nets if name not in wanted}
    base_blocks = []
    grounded = 0
    for name, block in base_nets:
        if name in wanted:
            continue
        block, count = ground_couplings(block, base_owner, kept_names)
        base_blocks.append(block)
        grounded += count
    new_blocks = []
    for name, block in kept:
        block, count = ground_couplings(block, extraction_owner, wanted)
        new_blocks.append(INDEX.sub(shift, block))
        grounded += count

    with open(args.out, "w") as out:
        out.write(head)
        out.writelines(base_blocks)
        out.writelines(new_blocks)
    print(f"spef_nets: {args.out} holds {len(base_nets) - len(replaced)} nets of {args.base}, "
          f"{len(replaced)} replaced and {len(new)} new from {args.extraction}, "
          f"{grounded} couplings across the two grounded")


def routed_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spef_nets: FAIL, {error}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not design or start < 0 or end < 0:
        sys.exit(f"spef_nets: FAIL, no DESIGN or NETS section in {path}")
    routed = set()
    for statement in text[text.index(";", start) + 1:end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name and re.search(r"\+\s+ROUTED", statement):
            routed.add(plain(name.group(1)))
    return design.group(1), routed


def signed_off_def(report, layout):
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"spef_nets: FAIL, no inputs in {report}: {error}")
    tail = "/".join(Path(layout).parts[-2:])
    listed = [name for name in inputs if name == layout or name.endswith("/" + tail) or name == tail]
    if len(listed) != 1:
        sys.exit(f"spef_nets: FAIL, {report} lists {len(listed)} inputs like {tail}")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if inputs[listed[0]] != digest:
        sys.exit(f"spef_nets: FAIL, {layout} is not the layout that {report} signed off")


def layout(args):
    signed_off_def(args.report, args.layout)
    design, routed = routed_nets(args.layout)
    for path in args.spefs:
        head, _, nets = parse(path)
        named = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not named or named.group(1) != design:
            sys.exit(f"spef_nets: FAIL, {path} is not of {design}")
        names = {name for name, _ in nets}
        extra = sorted(names - routed)
        missing = sorted(routed - names)
        if extra or missing:
            first = (extra or missing)[0]
            sys.exit(f"spef_nets: FAIL, {path} is not of {args.layout}, with {len(extra)} nets that the layout "
                     f"does not route and without {len(missing)} that it routes, for example {first}")
    print(f"spef_nets: {len(args.spefs)} files hold the {len(routed)} routed nets of {args.layout}, "
          f"which {args.report} signed off")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("subset", help="the extraction with the listed nets alone")
    command.add_argument("extraction")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=subset)
    command = commands.add_parser("merge", help="the base with the listed nets taken from the extraction")
    command.add_argument("base")
    command.add_argument("extraction")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=merge)
    command = commands.add_parser("layout", help="the files are the parasitics of the signed-off layout")
    command.add_argument("layout")
    command.add_argument("spefs", nargs="+")
    command.add_argument("--report", required=True, help="sign-off's report of the run that extracted them")
    command.set_defaults(run=layout)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
