#!/usr/bin/env python3
"""Longest unbuffered routed span of every LLR bit against the bus plan's limit"""

import argparse
import math
import re
import sys

HOPS = ["in-s1", "s1-s2", "s2-s3", "s3-out"]
HOP_TITLES = {
    "in-s1": "llr_in pins to stage 1",
    "s1-s2": "stage 1 to stage 2",
    "s2-s3": "stage 2 to stage 3",
    "s3-out": "stage 3 to llr_out pins",
}
BIT_LINE = re.compile(r"bit (\d+) longest (\S+) hop (\S+) net (\S+) nets (\d+) hops((?: \S+=\S+)+)")
HEADER = re.compile(r"llr span: database (\S+), method (.+), lengths in um")


class Unreadable(Exception):
    pass


def length(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value) or value < 0:
        raise Unreadable(f"{where}: length {text} is not a finite length")
    return value


def read_spans(path, width):
    """Method and one record a bit, or Unreadable."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    if not lines:
        raise Unreadable(f"{path}: empty")

    header = HEADER.fullmatch(lines[0])
    if not header:
        raise Unreadable(f"{path}:1: no 'llr span' header")
    method = header.group(2)

    bits = {}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if ended:
            raise Unreadable(f"{where}: text after 'end'")
        if line == "end":
            ended = True
            continue
        match = BIT_LINE.fullmatch(line)
        if not match:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        bit = int(match.group(1))
        if bit in bits:
            raise Unreadable(f"{where}: bit {bit} listed twice")

        spans = {}
        for item in match.group(6).split():
            name, value = item.split("=", 1)
            if name in spans:
                raise Unreadable(f"{where}: hop {name} listed twice")
            spans[name] = length(value, where)
        if list(spans) != HOPS:
            raise Unreadable(f"{where}: bit {bit} has hops {' '.join(spans)}, not {' '.join(HOPS)}")

        longest = length(match.group(2), where)
        hop = match.group(3)
        if hop not in spans or abs(spans[hop] - longest) > 0.0015 or abs(max(spans.values()) - longest) > 0.0015:
            raise Unreadable(f"{where}: longest {longest} on {hop} does not match the hops")
        bits[bit] = {"longest": longest, "hop": hop, "net": match.group(4), "nets": int(match.group(5)),
                     "spans": spans}

    if not ended:
        raise Unreadable(f"{path}: no 'end' line")
    missing = sorted(set(range(width)) - set(bits))
    extra = sorted(set(bits) - set(range(width)))
    if missing:
        raise Unreadable(f"{path}: {len(missing)} bits missing, such as {missing[:5]}")
    if extra:
        raise Unreadable(f"{path}: bits outside 0..{width - 1}, such as {extra[:5]}")
    return method, bits


def write_rst(path, bits, limit, method):
    rows = []
    for hop in HOPS:
        bit = max(bits, key=lambda index: bits[index]["spans"][hop])
        over = sum(1 for record in bits.values() if record["spans"][hop] > limit)
        rows.append([HOP_TITLES[hop], f"{bits[bit]['spans'][hop]:.1f}", str(bit), str(over)])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [["hop", "longest span (um)", "on bit", f"bits over {limit:g} um"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += ["", f"Each span is measured in the final routed database as the {method}."]
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Every unbuffered span of the LLR bus is within the limit.")
    parser.add_argument("spans", help="report of the layout session (llr_span.txt)")
    parser.add_argument("--max-span-um", type=float, default=90.0)
    parser.add_argument("--bits", type=int, default=264)
    parser.add_argument("--rst", help="write a table of the longest span of each hop to this file")
    args = parser.parse_args()

    try:
        method, bits = read_spans(args.spans, args.bits)
    except Unreadable as error:
        print(f"llr span: FAIL (cannot check: {error})")
        return 2

    worst = sorted(bits, key=lambda index: -bits[index]["longest"])
    print(f"longest spans in um, limit {args.max_span_um:g}, method {method}")
    for bit in worst[:10]:
        record = bits[bit]
        print(f"  {record['longest']:9.3f}  bit {bit:3d}  {record['hop']:6s}  {record['net']}")
    for hop in HOPS:
        over = sum(1 for record in bits.values() if record["spans"][hop] > args.max_span_um)
        longest = max(record["spans"][hop] for record in bits.values())
        print(f"  hop {hop:6s}  longest {longest:8.3f}  bits over the limit {over}")

    if args.rst:
        write_rst(args.rst, bits, args.max_span_um, method)

    top = worst[0]
    over = [bit for bit in bits if bits[bit]["longest"] > args.max_span_um]
    if over:
        print(f"llr span: FAIL ({len(over)} of {len(bits)} bits over {args.max_span_um:g} um, "
              f"longest {bits[top]['longest']:.3f} um on bit {top})")
        return 1
    print(f"llr span: pass (longest {bits[top]['longest']:.3f} um on bit {top})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
