#!/usr/bin/env python3
import argparse
import re
import sys


def input_pins(path):
    text = open(path).read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text) or not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise ValueError("units other than fF and ps")
    pins = []
    starts = [match for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        # the pin's own attributes stand ahead of its first timing group
        head = re.split(r"\btiming\s*\(", body, maxsplit=1)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        if not direction or direction.group(1) != "input":
            continue
        if re.search(r"\bclock\s*:\s*true", head):
            continue
        capacitances = [float(value) for value in re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)", head)]
        for low, high in re.findall(r"capacitance_range\s*\(\s*([\d.eE+-]+)\s*,\s*([\d.eE+-]+)\s*\)", head):
            capacitances.append(float(high))
        transition = re.search(r"max_transition\s*:\s*([\d.eE+-]+)", head)
        if not capacitances:
            raise ValueError(f"pin {match.group(1)} has no capacitance")
        pins.append((match.group(1), max(capacitances), float(transition.group(1)) if transition else None))
    if not pins:
        raise ValueError("no input pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--capacitance-max", type=float, required=True, help="fF")
    parser.add_argument("--transition-min", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    faults = []
    for path in arguments.views:
        try:
            pins = input_pins(path)
        except (OSError, ValueError) as error:
            faults.append(f"{path}: cannot read ({error})")
            continue
        heaviest = max(pins, key=lambda pin: pin[1])
        limited = [pin for pin in pins if pin[2] is not None]
        tightest = min(limited, key=lambda pin: pin[2]) if limited else None
        print(f"{path}: {len(pins)} inputs, largest load {heaviest[1]:.2f} fF ({heaviest[0]})"
              + (f", least transition limit {tightest[2]:.1f} ps ({tightest[0]})" if tightest else ""))
        for name, capacitance, transition in pins:
            if capacitance > arguments.capacitance_max:
                faults.append(f"{path}: {name} presents {capacitance:.2f} fF, over {arguments.capacitance_max:g} fF")
            if transition is None:
                faults.append(f"{path}: {name} has no max_transition")
            elif transition < arguments.transition_min:
                faults.append(f"{path}: {name} allows {transition:.1f} ps, under {arguments.transition_min:g} ps")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check_port_loads: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"check_port_loads: PASS, every input at most {arguments.capacitance_max:g} fF and "
          f"at least {arguments.transition_min:g} ps")


main()
