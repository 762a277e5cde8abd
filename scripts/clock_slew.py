#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


# the worst slew at a clock pin of a register or a macro, as sign-off's timing run of one
# configuration read it at one corner (rows "register" of its table, slews in ns)
def worst_clock_slew(table):
    worst = None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "register" or len(fields) < 8:
            continue
        slew = max(float(fields[6]), float(fields[7])) * 1000.0
        if worst is None or slew > worst[0]:
            worst = (slew, fields[1])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the sign-off runs")
    parser.add_argument("--configurations", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit", type=float, required=True, help="clock transition target in ps")
    arguments = parser.parse_args()

    failed = []
    print(f"{'configuration':16} {'corner':6} {'slew ps':>8} {'limit ps':>8}  pin")
    for configuration in arguments.configurations:
        for corner in arguments.corners:
            table = Path(arguments.runs) / configuration / "timing" / "func" / corner / "sta.tsv"
            if not table.is_file():
                failed.append(f"no timing table {table}")
                continue
            worst = worst_clock_slew(table)
            if worst is None:
                failed.append(f"no clock pins in {table}")
                continue
            slew, pin = worst
            print(f"{configuration:16} {corner:6} {slew:8.1f} {arguments.limit:8.1f}  {pin}")
            if slew > arguments.limit:
                failed.append(f"{configuration} {corner}: {slew:.1f} ps at {pin}")
    if failed:
        print("clock_slew: FAIL, " + "; ".join(failed))
        return 1
    print("clock_slew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
