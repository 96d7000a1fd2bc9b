#!/usr/bin/env python3
"""Worst hold-skew pairs of clk and the tree's structure at each sink, from flow/clock_pairs.tcl."""

import argparse
import collections
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError as error:
        raise Unreadable(f"{where}: '{text}' is not a number") from error


def read_report(path):
    """Corner, sinks (pin -> master, early, late, chain) and hold pairs of one clock_pairs file."""
    header = {}
    sinks = {}
    pairs = []
    ended = False
    lines = path.read_text().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if not fields:
            continue
        if ended:
            raise Unreadable(f"{where}: text after 'end'")
        kind = fields[0]
        if kind in ("corner", "unit", "database", "parasitics") and len(fields) == 2:
            header[kind] = fields[1]
        elif kind == "sink" and len(fields) >= 5:
            chain = []
            for cell in fields[5:]:
                parts = cell.split(":")
                if len(parts) != 4:
                    raise Unreadable(f"{where}: chain cell '{cell}' is not name:master:early:late")
                chain.append((parts[0], parts[1], number(parts[2], where), number(parts[3], where)))
            sinks[fields[1]] = {"master": fields[2], "early": number(fields[3], where),
                                "late": number(fields[4], where), "chain": chain}
        elif kind == "pair" and len(fields) == 7:
            pairs.append({"hurt": number(fields[1], where), "slack": number(fields[2], where),
                          "launch": fields[3], "launch_early": number(fields[4], where),
                          "capture": fields[5], "capture_late": number(fields[6], where)})
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise Unreadable(f"{where}: unreadable line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: no 'end' line, so the report is cut short")
    if header.get("unit") != "ps" or "corner" not in header:
        raise Unreadable(f"{path}: no corner or a unit other than ps")
    if not sinks or not pairs:
        raise Unreadable(f"{path}: no sinks or no pairs")
    for pair in pairs:
        for side in ("launch", "capture"):
            if pair[side] not in sinks:
                raise Unreadable(f"{path}: {side} pin {pair[side]} of a pair is not a sink")
    return header["corner"], sinks, pairs


def gates_of(sink):
    return [cell for cell in sink["chain"] if cell[1].startswith("ICG")]


def kind_of(sink):
    gates = gates_of(sink)
    owner = "SRAM" if sink["master"].startswith("fakeram") else "register"
    return owner + ", " + (" + ".join(cell[1].split("_")[0] for cell in gates) if gates else "no gate")


def describe(name, sink):
    gates = gates_of(sink)
    where = (f"{gates[0][1].split('_')[0]} at depth {sink['chain'].index(gates[0]) + 1}"
             if gates else "no gate")
    return f"{name} ({len(sink['chain'])} cells, {where}{', ' + str(len(gates)) + ' gates' if len(gates) > 1 else ''})"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    text.append(rule)
    return "\n".join(text)


def report(corner, sinks, pairs, count, threshold):
    pairs = sorted(pairs, key=lambda pair: -pair["hurt"])
    lines = [f"Hold skew at the {corner} corner, capture late minus launch early, over {len(pairs)} register pairs "
             f"of the worst hold paths: worst {pairs[0]['hurt']:.1f} ps, {sum(p['hurt'] > threshold for p in pairs)} "
             f"pairs over {threshold:g} ps.", ""]

    rows = []
    for pair in pairs[:count]:
        launch = sinks[pair["launch"]]
        capture = sinks[pair["capture"]]
        common = 0
        while (common < min(len(launch["chain"]), len(capture["chain"]))
               and launch["chain"][common][0] == capture["chain"][common][0]):
            common += 1
        rows.append((f"{pair['hurt']:.1f}", describe(pair["launch"], launch), f"{pair['launch_early']:.1f}",
                     describe(pair["capture"], capture), f"{pair['capture_late']:.1f}", common))
    lines.append(table(rows, ("skew", "launch", "early", "capture", "late", "shared cells")))
    lines.append("")

    kinds = collections.Counter((kind_of(sinks[p["launch"]]), kind_of(sinks[p["capture"]]))
                                for p in pairs if p["hurt"] > threshold)
    if kinds:
        lines.append(table([(launch, capture, number_of) for (launch, capture), number_of in kinds.most_common()],
                           ("launch", "capture", f"pairs over {threshold:g} ps")))
        lines.append("")

    shapes = collections.defaultdict(list)
    for sink in sinks.values():
        if sink["master"].startswith("ICG"):
            continue
        gates = gates_of(sink)
        key = (len(sink["chain"]), ", ".join(str(sink["chain"].index(cell) + 1) for cell in gates) or "-",
               kind_of(sink))
        shapes[key].append(sink["early"])
    rows = [(depth, levels, kind, len(early), f"{min(early):.1f} to {max(early):.1f}")
            for (depth, levels, kind), early in sorted(shapes.items(), key=lambda item: -len(item[1]))]
    lines.append(table(rows, ("cells from the port", "gate depth", "sink", "sinks", "early arrival (ps)")))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="clock_pairs_CORNER.txt of flow/clock_pairs.tcl")
    parser.add_argument("--pairs", type=int, default=12, help="worst pairs listed")
    parser.add_argument("--over", type=float, default=40.0, help="skew that pairs are counted over, ps")
    parser.add_argument("--rst", type=Path, help="also write the tables here")
    args = parser.parse_args(argv)
    try:
        text = report(*read_report(args.report), args.pairs, args.over)
    except (OSError, Unreadable) as error:
        print(f"clock_pairs: {error}", file=sys.stderr)
        return 2
    print(text, end="")
    if args.rst:
        args.rst.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
