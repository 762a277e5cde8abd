#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

from checking import CheckError, run_layout_tool

# slacks beyond this mean that the timer found no path
NO_PATH = 1e20


def run_mode(mode, sdc, folder, timeout):
    if not Path(sdc).is_file():
        raise CheckError(f"missing input {sdc}")
    reports = folder / mode
    reports.mkdir(parents=True, exist_ok=True)
    for old in reports.glob("*.txt"):
        old.unlink()
    results = reports / "results.txt"
    environment = {"FLAT_CORNERS": "slow fast", "FLAT_SDC": sdc, "FLAT_REPORTS": str(reports),
                   "CHECK_RESULTS": str(results)}
    run_layout_tool("scripts/flat_timing.tcl", environment, reports / "timing.log", timeout)
    if not results.is_file():
        raise CheckError(f"no results in mode {mode}")
    return results.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--parasitics", required=True, help="how the parasitics were made, for the verdict")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    folder = Path(args.out)
    name = "check-flat-timing"
    try:
        for path in args.inputs:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")

        faults = []
        print(f"  {'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}  worst path across a boundary")
        for mode, sdc in args.mode:
            lines = run_mode(mode, sdc, folder, args.timeout)
            slacks = [line.split() for line in lines if line.startswith("slack ")]
            crossings = [line.split() for line in lines if line.startswith("crossing ")]
            unannotated = [line.split() for line in lines if line.startswith("unannotated ")]
            if len(slacks) != 3 or not crossings or len(unannotated) != 1:
                raise CheckError(f"incomplete results in mode {mode}")
            if unannotated[0][1] != "0":
                faults.append(f"{mode}: {unannotated[0][1]} drivers without parasitics "
                              f"({' '.join(unannotated[0][2:5])})")

            for _, corner, check, wns, tns in slacks:
                paths = [fields for fields in crossings if fields[1:3] == [corner, check] and fields[4] != "none"]
                worst = min(paths, key=lambda fields: float(fields[4]), default=None)
                across = f"{float(worst[4]):.1f} ps, {worst[5]} to {worst[6]}" if worst else "none"
                if float(wns) >= NO_PATH:
                    faults.append(f"{mode} {corner} {check}: no path")
                    wns = "none"
                elif float(wns) < 0:
                    faults.append(f"{mode} {corner} {check}: WNS {wns} ps")
                print(f"  {mode:6} {corner:6} {check:6} {wns:>9} {tns:>11}  {across}")

        elapsed = time.time() - start
        if faults:
            raise CheckError(f"{'; '.join(faults)} ({args.parasitics} parasitics, {elapsed:.0f} s)")
        print(f"{name}: PASS, no negative slack in {len(args.mode)} modes, setup at slow and hold at slow and "
              f"fast, across the top and its partitions ({args.parasitics} parasitics, {elapsed:.0f} s)")
        return 0
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
