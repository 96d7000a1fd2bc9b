#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF"""

import argparse
import collections
import re
import sys

import gate_netlist as gn

EXCLUDED = [
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
    ("tap", re.compile(r"^TAPCELL")),
]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT (_SL) cells among the standard cells.")
    parser.add_argument("design", help="flat gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--macros", default=r"^fake(ram|regfile)", help="regular expression of macro cell names")
    parser.add_argument("--max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            cells = [cell for _, cell in gn.read_def_components(args.design)]
        else:
            cells = [instance.cell for instance in gn.read_verilog(args.design, args.top).instances]
    except gn.NetlistError as error:
        print(f"FAIL: cannot check: {error}")
        return 2

    macro_re = re.compile(args.macros)
    flavours = collections.Counter()
    excluded = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for cell in cells:
        group = next((name for name, pattern in EXCLUDED if pattern.match(cell)), None)
        if group is None and macro_re.search(cell):
            group = "macro"
        if group:
            excluded[group][cell] += 1
            continue
        match = gn.STD_CELL_RE.search(cell)
        if match:
            flavours[match.group(1)] += 1
        else:
            unknown[cell] += 1

    if unknown:
        print("FAIL: cannot check: cells of no known kind: "
              + ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())))
        return 2
    total = sum(flavours.values())
    if total == 0:
        print("FAIL: cannot check: no standard cells")
        return 2

    print("Excluded:")
    for group in ("macro", "fill", "decap", "tap"):
        kinds = excluded.get(group, {})
        listing = ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())) or "none"
        print(f"  {group:6s} {sum(kinds.values()):7d}  {listing}")
    print("Standard cells by threshold voltage:")
    for flavour in sorted(flavours):
        print(f"  {flavour:6s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / total:5.1f}%")
    share = 100.0 * flavours["SL"] / total
    print(f"SLVT share {share:.2f}% of {total} standard cells (at most {args.max:g}%)")
    if share > args.max:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
