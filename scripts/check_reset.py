#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from checking import CheckError, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="what is simulated, for the verdict")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--no-assertions", action="store_true")
    args = parser.parse_args()

    start = time.time()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    name = f"check-reset spmv_top ({args.design})"
    try:
        text = simulate(args.files, "reset_tb", folder, args.timeout, not args.no_assertions)
        results = re.findall(r"^output (\S+) known_from (-?\d+) unknown (\d+)$", text, re.M)
        edges = re.search(r"^edges (\d+) checked_from (\d+)$", text, re.M)
        if not results or not edges:
            raise CheckError(f"no results in {folder / 'simulation.log'}")
        checked_from = int(edges.group(2))

        unknown = [(output, int(known_from), int(count)) for output, known_from, count in results if int(count)]
        for output, known_from, count in unknown:
            print(f"  {output}: unknown at {count} of the edges {checked_from} to {edges.group(1)}")
        latest = max(int(known_from) for _, known_from, _ in results)
        elapsed = time.time() - start
        if unknown:
            raise CheckError(f"{len(unknown)} of {len(results)} control outputs unknown after reset "
                             f"({elapsed:.0f} s)")
        print(f"{name}: PASS, {len(results)} control outputs known at edges {checked_from} to {edges.group(1)} "
              f"after the release of rst_n, all of them from edge {latest} ({elapsed:.0f} s)")
        return 0
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
