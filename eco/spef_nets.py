#!/usr/bin/env python3
import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")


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


def merge(args):
    wanted = read_list(args.nets)
    _, names, kept = pick(args.extraction, wanted)
    base_head, base_names, base_nets = parse(args.base)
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

    with open(args.out, "w") as out:
        out.write(head)
        out.writelines(block for name, block in base_nets if name not in wanted)
        out.writelines(INDEX.sub(shift, block) for _, block in kept)
    print(f"spef_nets: {args.out} holds {len(base_nets) - len(replaced)} nets of {args.base}, "
          f"{len(replaced)} replaced and {len(new)} new from {args.extraction}")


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
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
