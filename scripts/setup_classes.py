#!/usr/bin/env python3
"""Setup endpoints by unit and kind of path, from flow/setup_paths.tcl's list.

Each input line: slack, start pin, end pin, launch clock, capture clock, common-path credit, "|",
then the data path's instance:cell list. Prints a table by kind (endpoints, worst slack, mean
credit, share of SLVT, LVT and RVT cells on the paths) with each kind's worst path, and a table by
unit. A line that does not parse stops the script.
"""

import argparse
import collections
import re
import sys

# kinds in the order the specification's section "Speed grade 1200 MHz" tables them; the first
# rule that matches a path names its kind
KINDS = ["crossing", "ports", "LLR stages", "SRAM output", "SRAM input", "reciprocal square root",
         "lane multiply", "lane accumulate", "triangular recurrence", "synthesis unit", "beam power",
         "correlator", "other"]


class ParseError(Exception):
    pass


def base(name):
    """A register or pin name without its bit and the synthesis suffix."""
    return re.sub(r"\$.*", "", name)


def unit(name):
    if "." not in name and "/" not in name:
        return "port"
    first = name.split(".")[0].split("/")[0]
    if first.startswith("g_lane"):
        return "lanes"
    return first


def is_port(name):
    return "/" not in name


def parse(line, number):
    if " | " not in line:
        raise ParseError(f"line {number}: no path list")
    head, cells = line.rstrip("\n").split(" | ", 1)
    fields = head.split()
    if len(fields) != 6:
        raise ParseError(f"line {number}: {len(fields)} fields before the path, not 6")
    try:
        slack = float(fields[0])
        credit = float(fields[5])
    except ValueError as error:
        raise ParseError(f"line {number}: {error}") from None
    path = []
    for item in cells.split():
        if ":" not in item:
            raise ParseError(f"line {number}: path item {item} has no cell")
        instance, cell = item.rsplit(":", 1)
        path.append((instance, cell))
    if not path:
        raise ParseError(f"line {number}: empty path")
    return {"slack": slack, "start": fields[1], "end": fields[2], "launch": fields[3],
            "capture": fields[4], "credit": credit, "path": path}


def kind(row):
    start, end = row["start"], row["end"]
    if row["launch"] != row["capture"] or "u_cdc_handshake" in start or "u_cdc_handshake" in end:
        return "crossing"
    if start.startswith("llr_") or end.startswith("llr_") or "u_llr_pipe" in start or "u_llr_pipe" in end:
        return "LLR stages"
    if is_port(start) or is_port(end):
        return "ports"
    cells = {instance: cell for instance, cell in row["path"]}
    if cells.get(start.rsplit("/", 1)[0], "").startswith("fakeram"):
        return "SRAM output"
    if cells.get(end.rsplit("/", 1)[0], "").startswith("fakeram"):
        return "SRAM input"
    if "u_rsqrt" in start or "u_rsqrt" in end:
        return "reciprocal square root"
    if "u_lane." in end:
        register = base(end).split("u_lane.", 1)[1]
        if register.startswith("product_"):
            return "lane multiply"
        if register.startswith(("acc_i", "acc_q")):
            return "lane accumulate"
        if "v_slot" in register or register.startswith("res_"):
            return "triangular recurrence"
    if unit(start) == "u_synthesis" or unit(end) == "u_synthesis":
        return "synthesis unit"
    if unit(start) == "u_power" or unit(end) == "u_power":
        return "beam power"
    if unit(start) == "u_correlator" or unit(end) == "u_correlator":
        return "correlator"
    return "other"


def flavour_counts(rows):
    counts = collections.Counter()
    for row in rows:
        for _instance, cell in row["path"]:
            for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
                if cell.endswith(suffix):
                    counts[name] += 1
                    break
            else:
                counts["other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", help="flow/setup_paths.tcl's output")
    args = parser.parse_args()
    rows = []
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip():
                rows.append(parse(line, number))
    by_kind = collections.defaultdict(list)
    for row in rows:
        by_kind[kind(row)].append(row)
    print(f"{len(rows)} endpoints in {args.paths}")
    print()
    print(f"{'kind':24} {'ends':>5} {'worst ps':>9} {'sum ps':>9} {'credit':>7} {'cells':>6} {'SLVT%':>6} {'LVT%':>5} {'RVT%':>5}")
    for name in KINDS:
        group = by_kind.get(name, [])
        if not group:
            print(f"{name:24} {0:5d}")
            continue
        flavours = flavour_counts(group)
        total = sum(flavours.values())
        worst = min(row["slack"] for row in group)
        credit = sum(row["credit"] for row in group) / len(group)
        depth = sum(len(row["path"]) for row in group) / len(group)
        print(f"{name:24} {len(group):5d} {worst:9.1f} {sum(row['slack'] for row in group):9.1f} {credit:7.1f}"
              f" {depth:6.1f} {100 * flavours['SLVT'] / total:6.1f} {100 * flavours['LVT'] / total:5.1f}"
              f" {100 * flavours['RVT'] / total:5.1f}")
    print()
    print("worst path of each kind")
    for name in KINDS:
        group = by_kind.get(name, [])
        if group:
            row = min(group, key=lambda item: item["slack"])
            print(f"  {name}: {row['slack']:.1f} ps, {row['start']} -> {row['end']},"
                  f" {len(row['path'])} cells, credit {row['credit']:.1f} ps")
    print()
    print("by unit of the endpoint")
    units = collections.Counter(unit(row["end"]) for row in rows)
    for name, count in units.most_common():
        worst = min(row["slack"] for row in rows if unit(row["end"]) == name)
        print(f"  {name:20} {count:5d} {worst:9.1f}")
    print()
    print("by register pair (first 25)")
    pairs = collections.Counter((re.sub(r"\[\d+\]", "[]", base(row["start"])),
                                 re.sub(r"\[\d+\]", "[]", base(row["end"]))) for row in rows)
    for (start, end), count in pairs.most_common(25):
        print(f"  {count:5d} {start} -> {end}")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError) as error:
        sys.exit(f"setup_classes: {error}")
