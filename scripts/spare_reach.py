#!/usr/bin/env python3
"""Registers' setup slack by their distance to the nearest spare module, and long nets' delay per um"""

import argparse
import json
import statistics
import sys


def read_reach(path):
    registers, nets = [], []
    with open(path) as stream:
        first = stream.readline().split()
        if first != ["unit", "ps", "um"]:
            raise ValueError(f"{path}: no 'unit ps um' header")
        for number, line in enumerate(stream, 2):
            words = line.split()
            if words[:1] == ["register"] and len(words) == 5:
                registers.append((words[1], float(words[2]), float(words[3]), float(words[4])))
            elif words[:1] == ["net"] and len(words) == 5:
                nets.append((float(words[2]), float(words[3]), words[4]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not registers or not nets:
        raise ValueError(f"{path}: no registers or no nets")
    return registers, nets


def main():
    parser = argparse.ArgumentParser(description="Setup slack of the registers far from spare modules.")
    parser.add_argument("reach", help="output of flow/spare_reach.tcl")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--steps", type=float, nargs="+", default=[0, 15, 30, 45, 60, 75])
    args = parser.parse_args()
    try:
        registers, nets = read_reach(args.reach)
        modules = json.load(open(args.plan))["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"spare_reach: cannot read: {error}")
        return 2

    distances = []
    for name, x, y, slack in registers:
        nearest = min(abs(x - module["x"]) + abs(y - module["y"]) for module in modules)
        distances.append((nearest, slack, name))
    print("| nearest module at least (um) | registers | least setup slack (ps) | its register |")
    print("|---|---|---|---|")
    for step in args.steps:
        chosen = [entry for entry in distances if entry[0] >= step]
        if not chosen:
            continue
        worst = min(chosen, key=lambda entry: entry[1])
        print(f"| {step:g} | {len(chosen)} | {worst[1]:.1f} | {worst[2]} ({worst[0]:.1f} um) |")
    print()
    print("| routed length of two-pin nets (um) | nets | delay per um, median (ps) | 90th percentile (ps) |")
    print("|---|---|---|---|")
    bins = {}
    for length, delay, _ in nets:
        bins.setdefault(int(length // 20) * 20, []).append(delay / length)
    for low in sorted(bins):
        values = sorted(bins[low])
        print(f"| {low} to {low + 20} | {len(values)} | {statistics.median(values):.3f} | "
              f"{values[int(0.9 * (len(values) - 1))]:.3f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
