#!/usr/bin/env python3
import argparse
import os
import sys


def reduce_and_others(path):
    means = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "clock":
            means[fields[2]] = float(fields[5])
    if "u_reduce" not in means or len(means) < 2:
        raise ValueError(f"no means of the reduce and another level in {path}")
    return means.pop("u_reduce"), list(means.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="results_slow.txt of the passing flat run")
    parser.add_argument("--zero", help="results_slow.txt of the run with the reduce's clock wire set to 0 ps")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--over", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reduce_mean, others = reduce_and_others(args.results)
        # the delay assigned to a wire replaces its own, which the run at 0 ps gives
        wire = 0.0
        if args.zero:
            wire = reduce_mean - reduce_and_others(args.zero)[0]
    except (OSError, ValueError) as error:
        print(f"clock_offset_sdc: FAIL, {error}")
        return 1
    # the reduce becomes the latest level, just past the limit from the earliest
    later = min(others) + args.limit + args.over - reduce_mean
    if later < max(others) - reduce_mean:
        print("clock_offset_sdc: FAIL, the other levels alone lie past the limit")
        return 1
    delay = wire + later if args.zero else 0.0

    with open(args.out, "w") as out:
        out.write(f"source {os.path.abspath(args.sdc)}\n\n")
        if args.zero:
            out.write(f"# the wire into the reduce's clock pin {later:.1f} ps slower than its own {wire:.1f} ps, so that the\n")
            out.write(f"# levels' means lie {args.limit + args.over:g} ps apart at SS\n")
        else:
            out.write("# the wire into the reduce's clock pin at 0 ps, which shows its own delay\n")
        out.write("set outer [get_nets -of_objects [get_pins u_reduce/clk]]\n")
        out.write("set clock_driver [get_pins -of_objects $outer -filter \"direction == output && is_hierarchical == false\"]\n")
        out.write("set clock_loads [get_pins -of_objects [get_nets u_reduce/clk] -filter \"direction == input && is_hierarchical == false\"]\n")
        out.write(f"set_assigned_delay -net -from $clock_driver -to $clock_loads {delay:.2f}\n")
    if args.zero:
        print(f"clock_offset_sdc: the reduce {later:.1f} ps later, {args.limit + args.over:g} ps from the earliest level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
