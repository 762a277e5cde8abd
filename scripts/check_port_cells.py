#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_port_cells: FAIL, {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = float(units.group(1))

    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"no PINS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, x, y = match.groups()
            pins[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cells", required=True, help="instance and port on each line, from the placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="um from the pin to the cell's centre")
    parser.add_argument("--report", type=int, default=5)
    arguments = parser.parse_args()

    try:
        listed = [line.replace("\\", "").split() for line in open(arguments.cells) if line.strip()]
    except OSError as error:
        fail(f"missing input {arguments.cells} ({error.strerror})")
    if not listed or any(len(words) != 3 for words in listed):
        fail(f"{arguments.cells} is empty or has a line without an instance, a port and a kind")
    sizes = read_sizes(arguments.lef)
    cells, pins = read_def(arguments.layout)

    distances = []
    for instance, port, kind in listed:
        if instance not in cells:
            fail(f"port cell {instance} of {port} is not placed in {arguments.layout}")
        if port not in pins:
            fail(f"port {port} has no placed pin in {arguments.layout}")
        master, x, y = cells[instance]
        if master not in sizes:
            fail(f"no size for {master} in the LEF files")
        width, height = sizes[master]
        pin_x, pin_y = pins[port]
        distance = abs(x + width / 2 - pin_x) + abs(y + height / 2 - pin_y)
        distances.append((distance, instance, port, kind))

    distances.sort(reverse=True)
    over = [entry for entry in distances if entry[0] > arguments.limit]
    print(f"port cells of {arguments.layout}: {len(distances)}, farthest from its pin:")
    for distance, instance, port, kind in distances[:arguments.report]:
        print(f"  {distance:6.2f} um  {kind:8}  {instance} ({port})")
    buffers = [entry for entry in distances if entry[3] == "buffer"]
    if buffers:
        print(f"  farthest port buffer {buffers[0][0]:.2f} um ({buffers[0][1]})")
    if over:
        fail(f"{len(over)} port cells more than {arguments.limit:g} um from their pins")
    print(f"check_port_cells: PASS, farthest {distances[0][0]:.2f} um, limit {arguments.limit:g} um")


main()
