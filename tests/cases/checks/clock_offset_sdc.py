#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="results_slow.txt of a passing flat run")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--over", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    means = {}
    for line in open(args.results):
        fields = line.split()
        if fields and fields[0] == "clock":
            means[fields[2]] = float(fields[5])
    if "u_reduce" not in means or len(means) < 2:
        print(f"clock_offset_sdc: FAIL, no means of the reduce and another level in {args.results}")
        return 1
    others = [mean for level, mean in means.items() if level != "u_reduce"]
    # the reduce becomes the latest level, just past the limit from the earliest
    delay = min(others) + args.limit + args.over - means["u_reduce"]
    if delay < max(others) - means["u_reduce"]:
        print("clock_offset_sdc: FAIL, the other levels alone lie past the limit")
        return 1

    with open(args.out, "w") as out:
        out.write(f"source {os.path.abspath(args.sdc)}\n\n")
        out.write(f"# the reduce's clock {delay:.1f} ps later on the wire into it, so that the levels' means lie\n")
        out.write(f"# {args.limit + args.over:g} ps apart at SS\n")
        out.write("set clock_net [get_nets -of_objects [get_pins u_reduce/clk]]\n")
        out.write("set clock_driver [get_pins -of_objects $clock_net -leaf -filter \"direction == output\"]\n")
        out.write("set clock_loads [get_pins -of_objects $clock_net -leaf -filter \"direction == input\"]\n")
        out.write(f"set_annotated_delay -net -from $clock_driver -to $clock_loads {delay:.1f}\n")
    print(f"clock_offset_sdc: the reduce {delay:.1f} ps later, {args.limit + args.over:g} ps from the earliest level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
