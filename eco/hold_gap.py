#!/usr/bin/env python3
import argparse
import os
import sys


class Fault(Exception):
    pass


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(str(error))
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("func", "shift"):
            raise Fault(f"unread line {number} of {path}: {line[:60]}")
        try:
            slacks[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            raise Fault(f"unread slack on line {number} of {path}: {line[:60]}")
    if not slacks:
        raise Fault(f"no endpoint in {path}")
    return slacks


def read_signoff_run(path):
    # each mode's table of sign-off's run at FF, hold slack rows in ns
    slacks = {}
    for mode in ("func", "shift"):
        table = f"{path}/timing/{mode}/FF/sta.tsv"
        try:
            lines = open(table).read().splitlines()
        except OSError as error:
            raise Fault(str(error))
        count = 0
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                raise Fault(f"unread line {number} of {table}: {line[:60]}")
            try:
                slack = 1000.0 * float(fields[4])
            except ValueError:
                raise Fault(f"unread slack on line {number} of {table}: {line[:60]}")
            key = (mode, fields[5])
            slacks[key] = min(slack, slacks.get(key, slack))
            count += 1
        if count == 0:
            raise Fault(f"no hold slack in {table}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco", help="the ECO's hold slack of each endpoint")
    parser.add_argument("signoff", help="the same endpoints on sign-off's parasitics, or sign-off's run folder")
    parser.add_argument("--margin", type=float, required=True, help="the ECO's hold margin in ps")
    args = parser.parse_args()

    try:
        eco = read_slacks(args.eco)
        signoff = read_signoff_run(args.signoff) if os.path.isdir(args.signoff) else read_slacks(args.signoff)
        only_eco = sorted(set(eco) - set(signoff))
        only_signoff = sorted(set(signoff) - set(eco))
        if only_eco or only_signoff:
            first = (only_eco or only_signoff)[0]
            raise Fault(f"{len(only_eco)} endpoints in the ECO's list alone and {len(only_signoff)} in "
                        f"sign-off's alone, for example {' '.join(first)}")
    except Fault as fault:
        print(f"hold_gap: FAIL, {fault}")
        return 1

    gaps = sorted(((eco[key] - signoff[key], key) for key in eco), reverse=True)
    worst, (worst_mode, worst_pin) = gaps[0]
    pin_gaps = {}
    for gap, (_, pin) in gaps:
        pin_gaps[pin] = max(gap, pin_gaps.get(pin, gap))
    print(f"{len(pin_gaps)} endpoints, ECO's worst hold {min(eco.values()):+.3f} ps, "
          f"sign-off's parasitics {min(signoff.values()):+.3f} ps")
    for bound in (0.5, 1.0, 2.0):
        print(f"  endpoints with a gap over {bound:g} ps: {sum(1 for gap in pin_gaps.values() if gap > bound)}")
    for gap, (mode, pin) in gaps[:10]:
        print(f"  {gap:+.3f} ps  {mode:<5} {pin}  ECO {eco[(mode, pin)]:+.3f}, sign-off {signoff[(mode, pin)]:+.3f}")
    line = f"worst gap {worst:+.3f} ps at {worst_pin} ({worst_mode}), margin {args.margin:g} ps"
    over = sum(1 for gap in pin_gaps.values() if gap > args.margin)
    if over:
        print(f"hold_gap: FAIL, {line}, {over} endpoints over it")
        return 1
    print(f"hold_gap: PASS, {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
