#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

from checking import CheckError, run_layout_tool

# slacks beyond this mean that the timer found no path
NO_PATH = 1e20

# each corner is timed in a session of its own, so that a pin's clock arrival is that corner's
CORNERS = ("slow", "fast")
CHECKS = (("fast", "hold"), ("slow", "hold"), ("slow", "setup"))


def run_mode(mode, sdc, folder, paths, timeout):
    if not Path(sdc).is_file():
        raise CheckError(f"missing input {sdc}")
    reports = folder / mode
    reports.mkdir(parents=True, exist_ok=True)
    for old in reports.glob("*.txt"):
        old.unlink()
    lines = []
    for corner in CORNERS:
        results = reports / f"results_{corner}.txt"
        environment = {"FLAT_CORNERS": corner, "FLAT_SDC": sdc, "FLAT_REPORTS": str(reports),
                       "FLAT_BOUNDARY_PATHS": str(paths), "CHECK_RESULTS": str(results)}
        run_layout_tool("scripts/flat_timing.tcl", environment, reports / f"timing_{corner}.log", timeout)
        if not results.is_file():
            raise CheckError(f"no results in mode {mode} at {corner}")
        lines += [line.split() for line in results.read_text().splitlines()]
    return lines


def offset_text(value):
    return "-" if value is None else f"{value:+.1f}"


def write_boundary(path, mode, sdc, parasitics, means, stopped, spread_max, boundary, count):
    levels = sorted(means["slow"], key=lambda level: (level != "top", level))
    out = [f"Paths through a partition pin in mode {mode}, flat, with {sdc} and {parasitics} parasitics.",
           "",
           "Mean clock arrival at the registers of each level (halfway between early and late), and its offset",
           f"from the mean of the top's own registers, in ps ({stopped} registers behind a clock gate held off",
           "by the constraints have no arrival):",
           "",
           f"  {'level':10} {'registers':>9} {'slow':>8} {'offset':>8} {'fast':>8} {'offset':>8}"]
    for level in levels:
        count_slow, mean_slow = means["slow"][level]
        mean_fast = means["fast"].get(level, (0, None))[1]
        offset_slow = mean_slow - means["slow"]["top"][1]
        offset_fast = None if mean_fast is None else mean_fast - means["fast"]["top"][1]
        fast_text = "-" if mean_fast is None else f"{mean_fast:.1f}"
        out.append(f"  {level:10} {count_slow:>9} {mean_slow:>8.1f} {offset_text(offset_slow):>8} "
                   f"{fast_text:>8} {offset_text(offset_fast):>8}")
    for corner in CORNERS:
        values = [mean for _, mean in means[corner].values()]
        out.append(f"  {corner}: the levels' means lie {max(values) - min(values):.1f} ps apart "
                   f"(at most {spread_max:g})")
    out += ["",
            "Each path gives the clock arrival at its launch and capture registers on the path itself and their",
            "skew, and the offset between the means of the two levels, both capture less launch. The column",
            f"'at {spread_max:g}' estimates the slack if those means stood {spread_max:g} ps apart in the direction that hurts",
            "the check (hold: capture later, setup: launch later), as the slack less the missing part of that",
            "offset. Ports have no register, and a path that leaves and enters one level has no offset.", ""]
    for corner, check in CHECKS:
        paths = boundary.get((corner, check), [])
        out.append(f"{corner} {check}, worst {len(paths)} of the paths through a partition pin (asked {count}):")
        out.append(f"  {'slack':>7} {'at ' + format(spread_max, 'g'):>7} {'offset':>7} {'launch':>18} "
                   f"{'capture':>18} {'skew':>7}  startpoint -> endpoint")
        for slack, launch_level, launch, capture_level, capture, start, end in paths:
            offset = None
            skew = None
            projected = "-"
            if "port" not in (launch_level, capture_level):
                skew = float(capture) - float(launch)
                if launch_level != capture_level:
                    offset = means[corner][capture_level][1] - means[corner][launch_level][1]
                    missing = spread_max - (offset if check == "hold" else -offset)
                    projected = f"{slack - max(missing, 0.0):.1f}"
            out.append(f"  {slack:>7.1f} {projected:>7} {offset_text(offset):>7} "
                       f"{launch_level + ' ' + launch:>18} {capture_level + ' ' + capture:>18} "
                       f"{offset_text(skew):>7}  {start} -> {end}")
        out.append("")
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--parasitics", required=True, help="how the parasitics were made, for the verdict")
    parser.add_argument("--boundary-paths", type=int, default=20)
    parser.add_argument("--offset-max", type=float, required=True, help="between the levels' mean arrivals")
    parser.add_argument("--stepping", choices=("a", "b", "c"), default="a")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    folder = Path(args.out)
    name = f"check-flat-timing{'' if args.stepping == 'a' else ' ' + args.stepping + ' stepping'}"
    try:
        for path in args.inputs:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")

        faults = []
        spreads = {}
        print(f"  {'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}  worst path across a boundary")
        for mode, sdc in args.mode:
            lines = run_mode(mode, sdc, folder, args.boundary_paths, args.timeout)
            slacks = [fields for fields in lines if fields[0] == "slack"]
            crossings = [fields for fields in lines if fields[0] == "crossing"]
            unannotated = [fields for fields in lines if fields[0] == "unannotated"]
            clocks = [fields for fields in lines if fields[0] == "clock"]
            boundary = {}
            for fields in lines:
                if fields[0] == "boundary":
                    boundary.setdefault((fields[1], fields[2]), []).append(
                        (float(fields[3]), *fields[4:10]))
            means = {corner: {fields[2]: (int(fields[3]), float(fields[5])) for fields in clocks
                              if fields[1] == corner} for corner in CORNERS}
            if (len(slacks) != 3 or not crossings or len(unannotated) != len(CORNERS)
                    or not any(fields[0] == "stopped" for fields in lines)
                    or any("top" not in means[corner] or len(means[corner]) < 2 for corner in CORNERS)
                    or any(key not in boundary for key in CHECKS)):
                raise CheckError(f"incomplete results in mode {mode}")
            for fields in unannotated:
                if fields[1] != "0":
                    faults.append(f"{mode}: {fields[1]} drivers without parasitics ({' '.join(fields[2:5])})")

            for _, corner, check, wns, tns in slacks:
                paths = boundary[(corner, check)]
                worst = paths[0]
                across = f"{worst[0]:.1f} ps, {worst[5]} to {worst[6]}"
                if float(wns) >= NO_PATH:
                    faults.append(f"{mode} {corner} {check}: no path")
                    wns = "none"
                elif float(wns) < 0:
                    faults.append(f"{mode} {corner} {check}: WNS {wns} ps")
                print(f"  {mode:6} {corner:6} {check:6} {wns:>9} {tns:>11}  {across}")

            for corner in CORNERS:
                top = means[corner]["top"][1]
                offsets = ", ".join(f"{level} {mean - top:+.1f}" for level, (_, mean) in sorted(means[corner].items())
                                    if level != "top")
                values = [mean for _, mean in means[corner].values()]
                spread = max(values) - min(values)
                spreads[(mode, corner)] = spread
                print(f"  {mode:6} {corner:6} mean clock arrival of the top's registers {top:.1f} ps, "
                      f"of the partition copies' {offsets}; the levels' means {spread:.1f} ps apart")
                if spread > args.offset_max:
                    faults.append(f"{mode} {corner}: the levels' mean clock arrivals {spread:.1f} ps apart, "
                                  f"over {args.offset_max:g}")
            report = folder / f"boundary_{mode}.txt"
            stopped = max(int(fields[1]) for fields in lines if fields[0] == "stopped")
            write_boundary(report, mode, sdc, args.parasitics, means, stopped, args.offset_max, boundary,
                           args.boundary_paths)
            print(f"  {mode:6} boundary paths in {report}")

        elapsed = time.time() - start
        if faults:
            raise CheckError(f"{'; '.join(faults)} ({args.parasitics} parasitics, {elapsed:.0f} s)")
        slow, fast = (max(spread for (_, each), spread in spreads.items() if each == corner) for corner in CORNERS)
        print(f"{name}: PASS, no negative slack in {len(args.mode)} modes, setup at slow and hold at slow and "
              f"fast, across the top and its partitions, and the levels' mean clock arrivals {slow:.1f} ps apart "
              f"at slow and {fast:.1f} ps at fast, at most {args.offset_max:g} ({args.parasitics} parasitics, "
              f"{elapsed:.0f} s)")
        return 0
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
