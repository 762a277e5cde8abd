#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from checking import CheckError, simulate


def read_chains(path):
    flops = {}
    ends = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        chain = int(fields[0])
        if fields[1] == "end":
            if fields[2] != f"scan_out[{chain}]":
                raise CheckError(f"{path}:{number}: chain {chain} ends at {fields[2]}")
            ends[chain] = int(fields[3])
        elif fields[1].isdigit():
            positions = flops.setdefault(chain, [])
            if int(fields[1]) != len(positions):
                raise CheckError(f"{path}:{number}: position {fields[1]} out of order")
            positions.append(fields[2])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not flops or sorted(flops) != list(range(len(flops))) or sorted(ends) != sorted(flops):
        raise CheckError(f"{path}: chains {sorted(flops)} with ends {sorted(ends)}")
    return [(len(flops[chain]), ends[chain]) for chain in sorted(flops)]


def read_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\\?\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    listed = [name.strip() for name in header.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        raise CheckError(f"{path}: the port list of {module} and its declarations differ")
    return ports


def write_setup(folder, level, ports, chains):
    count = len(chains)
    for name in ("scan_in", "scan_out"):
        if ports.get(name, (None, 0))[1] != count:
            raise CheckError(f"{level} has {ports.get(name, (None, 0))[1]} {name} pins for {count} chains")

    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    (folder / "scan_setup_pkg.sv").write_text(
        "package scan_setup_pkg;\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n"
        "endpackage\n")

    # every other input is held at 0 and rst_n inactive, since shifting must not depend on them
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "1'b1" if name == "rst_n" else "'0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    (folder / "scan_dut.sv").write_text(
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{count - 1}:0] scan_in,\n"
        f"  output logic [{count - 1}:0] scan_out\n"
        ");\n\n"
        f"  {level} u_level (\n    " + ",\n    ".join(connections) + "\n  );\n\n"
        "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("INSTANCES", "NETLIST", "CHAINS"),
                        help="comma-separated instances of one partition, in the order of the top's chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--stepping", choices=("a", "b", "c"), default="a")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    name = f"check-scan {args.level}{'' if args.stepping == 'a' else '_' + args.stepping}"
    try:
        for path in [args.netlist, args.chains] + [path for part in args.partition for path in part[1:]]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")

        # the level's own chains first, then each partition copy's in the given order
        chains = read_chains(args.chains)
        places = [""] * len(chains)
        netlists = [args.netlist]
        for instances, netlist, record in args.partition:
            netlists.append(netlist)
            for instance in instances.split(","):
                own = read_chains(record)
                chains += own
                places += [f" ({instance} chain {chain})" for chain in range(len(own))]
        ports = read_ports(args.netlist, args.level)
        write_setup(folder, args.level, ports, chains)

        files = args.models + netlists + [folder / "scan_setup_pkg.sv", folder / "scan_dut.sv", args.testbench]
        text = simulate(files, "scan_shift_tb", folder, args.timeout)
        log = folder / "simulation.log"

        results = re.findall(r"^chain (\d+) length (\d+) inverted (\d) first_known (-?\d+) early (\d+) "
                             r"wrong (\d+) compared (\d+)$", text, re.M)
        cycles = re.search(r"^cycles (\d+)$", text, re.M)
        if len(results) != len(chains) or not cycles:
            raise CheckError(f"{len(results)} chain results for {len(chains)} chains in {log}")

        failed = []
        for chain, length, inverted, first_known, early, wrong, compared in results:
            chain = int(chain)
            ok = int(first_known) == int(length) and int(early) == 0 and int(wrong) == 0 and int(compared) > 0
            print(f"  chain {chain}{places[chain]}: {length} flops, inversion {inverted}, first bit out after "
                  f"{first_known} clocks, {wrong} of {compared} bits wrong{'' if ok else ', FAIL'}")
            if not ok:
                failed.append(chain)
        elapsed = time.time() - start
        if failed:
            raise CheckError(f"{len(failed)} of {len(chains)} chains do not shift as recorded "
                             f"(chain {', '.join(map(str, failed))}; {cycles.group(1)} cycles, {elapsed:.0f} s)")
        print(f"{name}: PASS, {len(chains)} chains of {sum(length for length, _ in chains)} flops in all "
              f"({min(length for length, _ in chains)} to {max(length for length, _ in chains)}) shifted "
              f"with the recorded length and inversion in {cycles.group(1)} cycles ({elapsed:.0f} s)")
        return 0
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
