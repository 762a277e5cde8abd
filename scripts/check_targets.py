#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

from checking import CheckError, run_layout_tool


def run_script(script, environment, folder, name, timeout):
    results = folder / f"{name}.txt"
    results.unlink(missing_ok=True)
    environment = dict(environment, CHECK_RESULTS=str(results))
    run_layout_tool(script, environment, folder / f"{name}.log", timeout)
    if not results.is_file():
        raise CheckError(f"no results from {script}")
    figures = {}
    for line in results.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("clock", "strip"):
            figures[" ".join(fields[:2])] = fields[2:]
        elif fields:
            figures[fields[0]] = fields[1:]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--utilization", nargs=3, type=float, metavar=("TARGET", "BELOW", "ABOVE"),
                        help="for a partition, the target as a fraction and the band around it in points")
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--hold-max", type=float, required=True)
    parser.add_argument("--skew-max", type=float, required=True)
    parser.add_argument("--strips", nargs="+", help="at a level with partitions, the strips of its own rows")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    name = f"check-targets {args.level}"
    faults = []
    try:
        for path in (args.layout, args.spef):
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        figures = run_script("scripts/targets.tcl", {"TARGETS_LAYOUT": args.layout, "TARGETS_SPEF": args.spef,
                              "TARGETS_STRIPS": "1" if args.strips else "0"},
                             folder, "level", args.timeout)
        try:
            utilization, cell_area, tap_area, macro_area, core_area = map(float, figures["utilization"])
            slvt_share, slvt, cells = float(figures["slvt"][0]), int(figures["slvt"][1]), int(figures["slvt"][2])
            hold_share, hold_buffers, hold_area, _ = map(float, figures["hold_buffers"])
            registers, earliest, mean, latest = map(float, figures["clock registers"])
            macros, macro_earliest, macro_mean, macro_latest = map(float, figures["clock macros"])
            stopped = int(figures["clock stopped"][0])
        except (KeyError, ValueError, IndexError):
            raise CheckError(f"unparsed figures in {folder / 'level.txt'}")
        if cells == 0 or registers == 0:
            raise CheckError("no cells or no clocked registers found")

        # utilization
        line = (f"utilization {utilization:.1f}% (cells {cell_area:.1f} um2, taps {tap_area:.1f}, "
                f"macros {macro_area:.1f}, core {core_area:.1f})")
        if args.utilization:
            target, below, above = args.utilization
            low, high = 100 * target - below, 100 * target + above
            line += f", band {low:g} to {high:g}%"
            if not low <= utilization <= high:
                faults.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")
        else:
            line += ", no target at this level"
        print(f"  {line}")

        # at a level with partitions, the density of its own rows in each strip (a report, with no bar)
        strip_line = []
        if args.strips:
            for strip in args.strips:
                try:
                    density, used, rows = map(float, figures[f"strip {strip}"])
                except (KeyError, ValueError):
                    raise CheckError(f"no density of the {strip} strip in {folder / 'level.txt'}")
                label = "south margin" if strip == "south" else f"{strip} strip"
                print(f"  {label}: {density:.1f}% of its rows ({used:.1f} of {rows:.1f} um2, cells and taps)")
                strip_line.append(f"{strip} {density:.1f}%")

        # threshold voltages and hold buffers
        print(f"  SLVT {slvt_share:.1f}% of cells ({slvt} of {cells}), at most {args.slvt_max:g}%")
        if slvt_share > args.slvt_max:
            faults.append(f"SLVT {slvt_share:.1f}% of cells")
        print(f"  hold buffers {hold_share:.1f}% of standard-cell area ({hold_buffers:.0f} cells, "
              f"{hold_area:.1f} um2), under {args.hold_max:g}%")
        if hold_share >= args.hold_max:
            faults.append(f"hold buffers {hold_share:.1f}% of standard-cell area")

        # clock of the level itself
        skew = latest - earliest
        print(f"  clock at {registers:.0f} registers: insertion {earliest:.1f} to {latest:.1f} ps, "
              f"mean {mean:.1f}, skew {skew:.1f} ps, at most {args.skew_max:g}")
        if macros:
            print(f"  clock at {macros:.0f} macro pins: {macro_earliest:.1f} to {macro_latest:.1f} ps, "
                  f"mean {macro_mean:.1f}")
        if stopped:
            print(f"  {stopped} registers without a clock arrival in mode func")
        if skew > args.skew_max:
            faults.append(f"clock skew {skew:.1f} ps")

        elapsed = time.time() - start
        if faults:
            raise CheckError(f"{'; '.join(faults)} ({elapsed:.0f} s)")
        strips = f" (strips {', '.join(strip_line)})" if strip_line else ""
        print(f"{name}: PASS, utilization {utilization:.1f}%{strips}, SLVT {slvt_share:.1f}%, hold buffers "
              f"{hold_share:.1f}%, clock skew {skew:.1f} ps ({elapsed:.0f} s)")
        return 0
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
