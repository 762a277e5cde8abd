import argparse
import re
import sys
from pathlib import Path

# targets of the plan for each level
LEVELS = {
    "spmv_lane": {
        "layers": ("M2", "M6"),
        "supply_top": "M6",
        "chains": 2,
        "pin_sides": [
            ("cmd_in_*", "W"),
            ("prod_in_*", "W"),
            ("cmd_out_*", "E"),
            ("prod_out_*", "E"),
            ("prod_fwd_*", "E"),
            ("clk", "S"),
            ("rst_n", "S"),
            ("scan_*", "S"),
        ],
        "same_heights": ("cmd_in_", "cmd_out_"),
        "pins_below_srams": ("W", "E"),
        "sram": "fakeram_256x64",
        "sram_pins_face": "channel",
        "spares": {"inv": 38, "buf": 19, "nand2": 38, "nor2": 19, "xor2": 19, "aoi21": 19, "oai21": 19,
                   "mux2": 19, "flop": 38},
    },
    "spmv_reduce": {
        "layers": ("M2", "M6"),
        "supply_top": "M6",
        "chains": 2,
        "pin_sides": [
            ("prod_in_*", "W"),
            ("clk", "W"),
            ("m_res_*", "E"),
        ],
        "sram": "fakeregfile_128x64",
        "sram_pins_face": "W",
        "spares": {"inv": 54, "buf": 54, "nand2": 27, "nor2": 54, "xor2": 54, "aoi21": 54, "oai21": 54,
                   "mux2": 81, "flop": 54},
    },
    "spmv_top": {
        "layers": ("M2", "M7"),
        "supply_top": "M9",
        "chains": 2,
        "pin_sides": [
            ("s_val_*", "W"),
            ("s_desc_*", "W"),
            ("m_res_*", "E"),
            ("clk", "S"),
            ("rst_n", "S"),
            ("scan_*", "S"),
        ],
        "partitions": ("spmv_lane", "spmv_reduce"),
        "partition_orient": {"u_lane0": "N", "u_lane1": "N", "u_lane2": "N", "u_lane3": "N"},
        "partition_slots": {"u_lane0": (0, 1), "u_lane1": (1, 1), "u_lane2": (0, 0), "u_lane3": (1, 0),
                            "u_reduce": (2, 0)},
        "channel_max_um": 10.0,
        "spares": {kind: 26 for kind in ("inv", "buf", "nand2", "nor2", "xor2", "aoi21", "oai21", "mux2", "flop")},
    },
}

TARGET_UTILIZATION = 0.70

# a channel of rows between SRAMs that face each other holds their interface logic and hold buffers
SRAM_CHANNEL_MIN_UM = 9.0

# the placed figure may lie 2 points under the floorplan's and 6 over it, for the scan flops and the buffers of placement
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.06

# a gap between partitions up to this width counts as a channel
CHANNEL_SEARCH_UM = 30.0

# partitions of one row or column line up within this
SLOT_TOLERANCE_UM = 0.05

# spare cells by kind, and the largest distance in x plus y from a cell to the nearest spare of each kind
SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "mux2": "AO22x2_ASAP7_75t_L",
    "flop": "SDFHx2_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\d+)$")
SPARE_SPACING_UM = 25.0
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# DEF orientations applied to a direction
ORIENT_TRANSFORM = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SIDE_OF_DIRECTION = {(-1, 0): "W", (1, 0): "E", (0, -1): "S", (0, 1): "N"}


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def note(self, name, text):
        print(f"note  {name}: {text}")

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lefs(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = rects
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros, layers, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not match:
            continue
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "N",
        })

    pins = []
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "reach": max(abs(float(shape.group(2))), abs(float(shape.group(4)))) / units if shape else 0.0,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        })

    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        if not re.search(r"-\s*PLACEMENT", statement):
            continue
        hard = not re.search(r"\+\s*(SOFT|PARTIAL)", statement)
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (float(v) / units for v in rect)
            blockages.append({"rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "hard": hard})

    rows = []
    for match in re.finditer(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": float(x) / units, "y": float(y) / units,
                     "count": int(count_x) * int(count_y), "step": float(step_x) / units})

    wiring = r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)"
    signal_layers = set(re.findall(wiring, section(text, "NETS")))
    supply_layers = set(re.findall(wiring, section(text, "SPECIALNETS")))

    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "rows": rows,
            "signal_layers": signal_layers, "supply_layers": supply_layers}


def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def macro_pin_side(component, macro):
    width, height = macro["size"]
    edges = {"W": 0, "E": 0, "S": 0, "N": 0}
    for rects in macro["pins"].values():
        for x1, y1, x2, y2 in rects:
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            distances = {"W": cx, "E": width - cx, "S": cy, "N": height - cy}
            edges[min(distances, key=distances.get)] += 1
    local = max(edges, key=edges.get)
    normal = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}[local]
    turned = ORIENT_TRANSFORM[component["orient"]](*normal)
    return SIDE_OF_DIRECTION[turned]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def glob_match(pattern, name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def union_area(boxes):
    boxes = [b for b in boxes if area(b) > 0]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def check_utilization(report, design, macros, sites, target, setting):
    report.item("utilization/setting", abs(setting - TARGET_UTILIZATION) < 1e-6,
                f"the flow's utilization is {setting:.2f}, the plan's {TARGET_UTILIZATION:.2f}")

    rows = design["rows"]
    if not rows or any(r["site"] not in sites for r in rows):
        report.item("utilization/placed", False, "the DEF has no rows, or rows of a site that the LEF lacks")
        return
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows),
            max(r["y"] + sites[r["site"]][1] for r in rows))

    # SRAMs count as content, as in the floorplan, while partitions and channels at the top are not the level's own.
    # the figure binds in the partitions alone, since the top's strips are sized by taps and ports.
    content = 0.0
    taken = []
    unknown = set()
    partitions = target.get("partitions", ())
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            unknown.add(component["master"])
        elif component["master"] in partitions:
            taken.append(overlap(placed_box(component, macro), core))
        else:
            content += macro["size"][0] * macro["size"][1]
    taken += [overlap(b["rect"], core) for b in design["blockages"] if b["hard"]]
    if unknown:
        report.item("utilization/placed", False, f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return

    free = area(core) - union_area(taken)
    measured = content / free if free > 0 else 0.0
    low = TARGET_UTILIZATION - UTILIZATION_BELOW
    high = TARGET_UTILIZATION + UTILIZATION_ABOVE
    text = f"{100 * measured:.1f}% of {free:.0f} um2 of core"
    if partitions:
        report.note("utilization/placed", f"{text}, not bound at the top")
    else:
        report.item("utilization/placed", low <= measured <= high,
                    f"{text}, allowed {100 * low:.0f}% to {100 * high:.0f}%")


def check_pins(report, design, target):
    xl, yl, xh, yh = design["die"]
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if not p["placed"]]
    report.item("pins/placed", not unplaced,
                f"{len(unplaced)} of {len(signal_pins)} pins unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    for pattern, side in target["pin_sides"]:
        group = [p for p in signal_pins if p["placed"] and glob_match(pattern, p["name"])]
        wrong = []
        for pin in group:
            distances = {"W": pin["x"] - xl, "E": xh - pin["x"], "S": pin["y"] - yl, "N": yh - pin["y"]}
            nearest = min(distances, key=distances.get)
            if nearest != side:
                wrong.append(f"{pin['name']} ({nearest})")
        if not group:
            report.item(f"pins/{pattern}", False, "no placed pin matches")
            continue
        report.item(f"pins/{pattern}", not wrong,
                    f"{len(group) - len(wrong)} of {len(group)} on the {side} edge"
                    + (f", not {', '.join(wrong[:3])}" if wrong else ""))

    if "same_heights" in target:
        first, second = target["same_heights"]
        heights = {p["name"]: p["y"] for p in signal_pins if p["placed"]}
        pairs = [(name, first_y, heights.get(second + name[len(first):]))
                 for name, first_y in heights.items() if name.startswith(first)]
        missing = [name for name, _, other in pairs if other is None]
        off = [name for name, y, other in pairs if other is not None and abs(y - other) > 1e-3]
        report.item(f"pins/{first}*_heights", bool(pairs) and not missing and not off,
                    f"{len(pairs)} pins of {first}* against {second}*, {len(missing)} without a copy, "
                    f"{len(off)} at another height" + (f", such as {(missing + off)[0]}" if missing or off else ""))


def check_srams(report, design, macros, target):
    srams = [c for c in design["components"] if c["master"] == target["sram"]]
    if not srams:
        report.item("macros/orientation", False, f"no {target['sram']} is placed")
        return
    macro = macros.get(target["sram"])
    if macro is None or not macro["pins"]:
        report.item("macros/orientation", False, f"no LEF pins for {target['sram']}")
        return

    if target["sram_pins_face"] == "channel":
        check_sram_channels(report, srams, macro)
        return

    wanted = {c["name"]: target["sram_pins_face"] for c in srams}
    wrong = []
    for component in srams:
        side = macro_pin_side(component, macro)
        if side != wanted[component["name"]]:
            wrong.append(f"{component['name']} faces {side} ({component['orient']})")
    report.item("macros/orientation", not wrong,
                f"{len(srams) - len(wrong)} of {len(srams)} SRAMs have their pins toward the logic"
                + (f", not {'; '.join(wrong[:2])}" if wrong else ""))


def check_pins_below_srams(report, design, macros, target):
    # a west or east pin beside an SRAM is reached from the logic only over the SRAM, on M5 and M6, and such
    # pins cost the top's boundary paths 130 ps in run 018. every edge pin must stay below the SRAM row.
    name = "pins/below_sram_row"
    srams = [c for c in design["components"] if c["master"] == target["sram"]]
    macro = macros.get(target["sram"])
    if not srams or macro is None:
        report.item(name, False, f"no placed {target['sram']} with a LEF to measure the SRAM row from")
        return
    row_bottom = min(placed_box(c, macro)[1] for c in srams)

    xl, yl, xh, yh = design["die"]
    edge_pins = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or not pin["placed"]:
            continue
        distances = {"W": pin["x"] - xl, "E": xh - pin["x"], "S": pin["y"] - yl, "N": yh - pin["y"]}
        if min(distances, key=distances.get) in target["pins_below_srams"]:
            edge_pins.append(pin)
    if not edge_pins:
        report.item(name, False, "no placed pin on the west or east edge")
        return

    above = [f"{p['name']} at {p['y']:.3f} um" for p in edge_pins if p["y"] + p["reach"] > row_bottom]
    highest = max(p["y"] + p["reach"] for p in edge_pins)
    report.item(name, not above,
                f"{len(edge_pins) - len(above)} of {len(edge_pins)} west and east pins below the SRAM row at "
                f"{row_bottom:.3f} um, the highest reaching {highest:.3f} um"
                + (f", not {', '.join(above[:3])}" if above else ""))


def check_sram_channels(report, srams, macro):
    # the plan puts the SRAMs in pairs that face each other across a channel of rows, where the logic that
    # uses their pins stands: each SRAM's pins face the nearest SRAM on that side, whose pins face back,
    # and the rows between them are at least SRAM_CHANNEL_MIN_UM wide.
    boxes = {c["name"]: placed_box(c, macro) for c in srams}
    sides = {c["name"]: macro_pin_side(c, macro) for c in srams}
    opposite = {"E": "W", "W": "E", "N": "S", "S": "N"}
    wrong = []
    gaps = []
    for name, box in boxes.items():
        side = sides[name]
        across = []
        for other, other_box in boxes.items():
            if other == name:
                continue
            if side in ("E", "W"):
                if min(box[3], other_box[3]) <= max(box[1], other_box[1]):
                    continue
                gap = other_box[0] - box[2] if side == "E" else box[0] - other_box[2]
            else:
                if min(box[2], other_box[2]) <= max(box[0], other_box[0]):
                    continue
                gap = other_box[1] - box[3] if side == "N" else box[1] - other_box[3]
            if gap >= 0:
                across.append((gap, other))
        if not across:
            wrong.append(f"{name} faces {side} with no SRAM across")
            continue
        gap, other = min(across)
        if sides[other] != opposite[side]:
            wrong.append(f"{name} faces {side} toward {other}, which faces {sides[other]}")
        elif gap < SRAM_CHANNEL_MIN_UM:
            wrong.append(f"{name} faces {other} across {gap:.2f} um")
        else:
            gaps.append(gap)
    report.item("macros/orientation", not wrong,
                f"{len(srams) - len(wrong)} of {len(srams)} SRAMs have their pins toward a channel of rows and "
                f"an SRAM that faces back"
                + (f" ({min(gaps):.2f} to {max(gaps):.2f} um)" if gaps else "")
                + (f", not {'; '.join(wrong[:2])}" if wrong else ""))


def check_partitions(report, design, macros, target):
    blocks = [c for c in design["components"] if c["master"] in target["partitions"]]
    if not blocks:
        report.item("partitions/placed", False, "no partition is placed")
        return
    for name, orient in target["partition_orient"].items():
        found = [c for c in blocks if c["name"] == name]
        report.item(f"partitions/{name}", bool(found) and found[0]["orient"] == orient,
                    f"orientation {found[0]['orient'] if found else 'missing'}, the plan's {orient}")

    boxes = {}
    for component in blocks:
        macro = macros.get(component["master"])
        if macro is None:
            report.item("channels", False, f"no LEF for {component['master']}")
            return
        boxes[component["name"]] = placed_box(component, macro)
    check_slots(report, design, boxes, target["partition_slots"])

    hard = [b["rect"] for b in design["blockages"] if b["hard"]]
    channels = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[3], b[3]) > max(a[1], b[1]):
                gap = max(a[0], b[0]) - min(a[2], b[2])
                rect = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif min(a[2], b[2]) > max(a[0], b[0]):
                gap = max(a[1], b[1]) - min(a[3], b[3])
                rect = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            if 0 < gap <= CHANNEL_SEARCH_UM:
                channels.append((f"{first}/{second}", gap, rect))
            elif gap <= 0:
                report.item(f"channels/{first}/{second}", False, "the partitions overlap")

    # cells of the level itself, which must stay out of every channel
    cells = []
    for component in design["components"]:
        macro = macros.get(component["master"])
        if component["placed"] and macro is not None and component["master"] not in target["partitions"]:
            cells.append((component["name"], placed_box(component, macro)))

    report.item("channels/found", bool(channels), f"{len(channels)} channels between partitions")
    for label, gap, rect in channels:
        covered = sum(area(overlap(rect, block)) for block in hard)
        share = covered / area(rect) if area(rect) > 0 else 0.0
        inside = [name for name, box in cells if area(overlap(rect, box)) > 0]
        report.item(f"channels/{label}", gap <= target["channel_max_um"] and share >= 0.999 and not inside,
                    f"{gap:.2f} um wide (at most {target['channel_max_um']:.0f}), "
                    f"{100 * min(share, 1.0):.0f}% under a hard placement blockage, {len(inside)} cells in it"
                    + (f", such as {inside[0]}" if inside else ""))


def check_slots(report, design, boxes, slots):
    missing = sorted(set(slots) - set(boxes))
    if missing:
        report.item("partitions/slots", False, f"{', '.join(missing)} not placed")
        return

    # the plan's columns run west to east and its rows south to north. partitions of a column share their west
    # edge and those of a row their south edge, and a partition that spans rows covers the rows to its west.
    faults = []
    columns = sorted({column for column, _ in slots.values()})
    rows = sorted({row for _, row in slots.values()})
    for index, column in enumerate(columns):
        members = [name for name, (where, _) in slots.items() if where == column]
        west = [boxes[name][0] for name in members]
        if max(west) - min(west) > SLOT_TOLERANCE_UM:
            faults.append(f"column {column} ({', '.join(members)}) does not line up")
        if index:
            before = [name for name, (where, _) in slots.items() if where == columns[index - 1]]
            if min(west) <= max(boxes[name][2] for name in before):
                faults.append(f"column {column} is not east of column {columns[index - 1]}")
    for index, row in enumerate(rows):
        members = [name for name, (_, where) in slots.items() if where == row]
        south = [boxes[name][1] for name in members]
        if max(south) - min(south) > SLOT_TOLERANCE_UM:
            faults.append(f"row {row} ({', '.join(members)}) does not line up")
        if index:
            before = [name for name, (_, where) in slots.items() if where == rows[index - 1]]
            if min(south) <= min(boxes[name][1] for name in before):
                faults.append(f"row {row} is not north of row {rows[index - 1]}")
    south = min(box[1] for box in boxes.values())
    north = max(box[3] for box in boxes.values())
    for column in columns:
        members = [name for name, (where, _) in slots.items() if where == column]
        box = boxes[members[0]]
        if len(members) == 1 and len(rows) > 1 and (box[1] > south + SLOT_TOLERANCE_UM
                                                    or box[3] < north - SLOT_TOLERANCE_UM):
            faults.append(f"{members[0]} does not span the rows")

    # the top's own logic stands in a strip west of the partitions, wider than the one east of them
    xl, _, xh, _ = design["die"]
    west_strip = min(box[0] for box in boxes.values()) - xl
    east_strip = xh - max(box[2] for box in boxes.values())
    if west_strip <= east_strip:
        faults.append(f"the west strip ({west_strip:.1f} um) is no wider than the east one ({east_strip:.1f} um)")
    report.item("partitions/slots", not faults,
                f"{len(slots)} partitions in {len(columns)} columns and {len(rows)} rows, west strip "
                f"{west_strip:.1f} um, east strip {east_strip:.1f} um"
                + (f", but {'; '.join(faults)}" if faults else ""))


def check_spares(report, design, macros, wanted):
    spares = {kind: [] for kind in SPARE_MASTERS}
    wrong = []
    cells = []
    for component in design["components"]:
        macro = macros.get(component["master"])
        if not component["placed"] or macro is None or macro["class"] != "CORE":
            continue
        width, height = macro["size"]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        match = SPARE_NAME.match(component["name"])
        if match and match.group(1) in spares:
            if component["master"] != SPARE_MASTERS[match.group(1)]:
                wrong.append(f"{component['name']} is {component['master']}")
            spares[match.group(1)].append(centre)
        elif not component["name"].startswith("spare_") and not PHYSICAL_CELL.match(component["master"]):
            cells.append(centre)
    if not cells:
        report.item("spares/cells", False, "no placed standard cell to measure from")
        return
    report.item("spares/masters", not wrong, f"{sum(len(v) for v in spares.values())} spare cells"
                + (f", but {len(wrong)} of another master, such as {wrong[0]}" if wrong else ", each of its kind's master"))

    # the cells' distinct places, each tried against the spares of a kind sorted by x
    places = sorted(set((round(x, 2), round(y, 2)) for x, y in cells))
    for kind, least in wanted.items():
        found = spares[kind]
        report.item(f"spares/{kind}/count", len(found) >= least,
                    f"{len(found)} of {SPARE_MASTERS[kind]}, at least {least}")
        if not found:
            report.item(f"spares/{kind}/distance", False, "no spare of this kind to measure to")
            continue
        farthest, where = 0.0, None
        for x, y in places:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in found)
            if nearest > farthest:
                farthest, where = nearest, (x, y)
        report.item(f"spares/{kind}/distance", farthest <= SPARE_SPACING_UM,
                    f"every cell within {farthest:.1f} um of one, at most {SPARE_SPACING_UM:.0f} um, "
                    f"the farthest at ({where[0]:.1f}, {where[1]:.1f})")


def check_layers(report, design, layers, target, setting):
    low, high = target["layers"]
    report.item("layers/setting", setting == (low, high),
                f"the flow routes {setting[0]} to {setting[1]}, the plan {low} to {high}")
    if low not in layers or high not in layers:
        report.item("layers/design", False, f"{low} or {high} is no routing layer of the LEF")
        return
    allowed = set(layers[layers.index(low):layers.index(high) + 1])
    pin_layers = {layer for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    outside = sorted(pin_layers - allowed)
    report.item("layers/pins", not outside, f"signal pins on {', '.join(sorted(pin_layers)) or 'no layer'}"
                + (f", outside {low} to {high}" if outside else ""))
    for kind, top in (("signal", high), ("supply", target["supply_top"])):
        wires = design[f"{kind}_layers"] & set(layers)
        above = sorted(layer for layer in wires if layers.index(layer) > layers.index(top))
        report.item(f"layers/{kind}_wires", not above,
                    f"{kind} wires on {', '.join(sorted(wires)) or 'no layer yet'}" + (f", above {top}" if above else ""))


def check_chains(report, path, expected):
    if not path.exists():
        report.item("scan/chains", False, f"{path} is missing")
        return
    chains = {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
    report.item("scan/chains", len(chains) == expected, f"{len(chains)} chains in {path}, the plan {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    report = Report()
    target = LEVELS[args.level]
    missing = [path for path in [args.def_file] + args.lef if not Path(path).is_file()]
    if missing:
        report.item("inputs", False, f"{missing[0]} is missing")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    macros, layers, sites = read_lefs(args.lef)
    design = read_def(args.def_file)

    check_utilization(report, design, macros, sites, target, args.utilization)
    check_pins(report, design, target)
    if "sram" in target:
        check_srams(report, design, macros, target)
    if "pins_below_srams" in target:
        check_pins_below_srams(report, design, macros, target)
    if "partitions" in target:
        check_partitions(report, design, macros, target)
    check_spares(report, design, macros, target["spares"])
    check_layers(report, design, layers, target, (args.min_layer, args.max_layer))
    check_chains(report, Path(args.chains), target["chains"])

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
