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
    worst = {}
    print(f"{'alignment':<12} {'rail':<5} {'drop':>8} {'limit':>7}  worst point")
    for name, run in runs:
        result, reason = drops(run)
        if not result:
            print(f"{name:<12} FAIL, {reason}")
            failed = True
            continue
        rails, macro_mw, status, verdict = result
        worst[name] = max(pct for pct, *_ in rails.values())
        for rail, (pct, limit, where, item_status) in sorted(rails.items()):
            print(f"{name:<12} {rail:<5} {pct:>7.4f}% {limit:>6.2f}%  {where}")
        if status != "pass" or verdict not in ("PASS", "PARTIAL"):
            print(f"{name:<12} FAIL, ir {status}, verdict {verdict}")
            failed = True
    if args.held and held_name in worst:
        higher = [name for name, pct in worst.items() if pct > worst[held_name]]
        if higher:
            print(f"{held_name:<12} FAIL, the configuration holds {held_name} ({worst[held_name]:.4f}%), "
                  f"but {', '.join(higher)} read{'s' if len(higher) == 1 else ''} more")
            failed = True
    print("ir alignments: FAIL" if failed else "ir alignments: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
