"""The top's static drop per rail from sign-off runs of its power and ir checks, one run per bump alignment."""
import argparse
import json
import re
import sys
from pathlib import Path


def drops(run):
    """Drop per rail in percent, with the place of the worst point, or a reason why there is none."""
    report = Path(run) / "report.json"
    if not report.exists():
        return None, f"no {report}"
    data = json.loads(report.read_text())
    checks = dict(data["checks"]) if isinstance(data["checks"], list) else data["checks"]
    power, ir = checks.get("power"), checks.get("ir")
    if not power or not ir:
        return None, "no power or ir check in the run"
    # a partition without a passing run of its own counts at 0 mW, and the drop reads far too low
    macro_mw = power.get("figures", {}).get("macro_power_mw", {}).get("value", 0.0)
    if any("only what Liberty" in note for note in power.get("notes", [])) or not macro_mw:
        return None, f"the partitions' power is not counted (macro power {macro_mw:.1f} mW)"
    rails = {}
    for item in ir.get("items", []):
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)", item["text"])
        if item["name"].startswith("drop/") and found:
            rails[item["name"][5:]] = (float(found.group(1)), float(found.group(2)), found.group(4), item["status"])
    if not rails:
        return None, "no drop/ item in the ir check"
    return (rails, macro_mw, ir["status"], data["verdict"]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RUN", help="a sign-off output folder, named after its alignment")
    parser.add_argument("--held", metavar="ALIGNMENT=RUN",
                        help="the whole run of the configuration, at the alignment it holds, which must read the worst drop")
    args = parser.parse_args()
    runs = [(Path(run).name, run) for run in args.runs]
    if args.held:
        held_name, _, held_run = args.held.partition("=")
        if not held_run:
            parser.error("--held takes ALIGNMENT=RUN")
        runs.insert(0, (held_name, held_run))
    failed = False
    measured = {}
    print(f"{'alignment':<12} {'rail':<5} {'drop':>8} {'limit':>7}  worst point")
    for name, run in runs:
        result, reason = drops(run)
        if not result:
            print(f"{name:<12} FAIL, {reason}")
            failed = True
            continue
        rails, macro_mw, status, verdict = result
        measured[name] = rails
        for rail, (pct, limit, where, item_status) in sorted(rails.items()):
            print(f"{name:<12} {rail:<5} {pct:>7.4f}% {limit:>6.2f}%  {where}")
        if status != "pass" or verdict not in ("PASS", "PARTIAL"):
            print(f"{name:<12} FAIL, ir {status}, verdict {verdict}")
            failed = True

    # each rail's worst alignment
    for rail in sorted({rail for rails in measured.values() for rail in rails}):
        readings = [(rails[rail][0], name) for name, rails in measured.items() if rail in rails]
        pct, name = max(readings)
        held_text = ""
        if args.held and held_name in measured and rail in measured[held_name]:
            held_text = f", {held_name} (held) {measured[held_name][rail][0]:.4f}%"
        print(f"{'worst':<12} {rail:<5} {pct:>7.4f}%  at {name}{held_text}")

    # the held alignment's rail nearest its limit must bind every rail of every other alignment. the limit
    # is the same on both rails, so that rail is the one that reads the larger drop.
    if args.held and held_name in measured:
        rail, (pct, limit, *_) = max(measured[held_name].items(), key=lambda item: item[1][0] / item[1][1])
        for name, rails in measured.items():
            for other, (other_pct, other_limit, *_) in sorted(rails.items()):
                if name != held_name and other_pct / other_limit > pct / limit:
                    print(f"{held_name:<12} FAIL, the configuration holds {held_name} ({pct:.4f}% on {rail}, "
                          f"limit {limit:g}%), but {name} reads {other_pct:.4f}% on {other} (limit {other_limit:g}%)")
                    failed = True
    print("ir alignments: FAIL" if failed else "ir alignments: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
