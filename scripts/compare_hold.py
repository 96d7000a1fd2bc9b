#!/usr/bin/env python3
"""Hold slack of an estimate against extracted parasitics, endpoint by endpoint"""

import argparse
import math
import re
import sys

CLASSES = [
    ("scan_in", "scan SI pins"),
    ("sram_input", "SRAM input pins"),
    ("output_port", "output ports"),
    ("data", "other D pins"),
]
HEADER = re.compile(r"hold_slack corner (\S+) database (\S+) parasitics \{(.*)\} bound (\S+) unit ps")


class Unreadable(Exception):
    pass


def read_list(path):
    """Header fields and {endpoint: (slack, class)} of one hold slack list, or Unreadable."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None

    header = None
    endpoints = {}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if ended:
            raise Unreadable(f"{where}: text after 'end'")
        if number == 1:
            match = HEADER.fullmatch(line)
            if not match:
                raise Unreadable(f"{where}: no hold_slack header: {line!r}")
            corner, database, parasitics, bound = match.groups()
            try:
                header = {"corner": corner, "database": database, "parasitics": parasitics, "bound": float(bound)}
            except ValueError:
                raise Unreadable(f"{where}: bound '{bound}' is no number") from None
        elif len(fields) == 4 and fields[0] == "endpoint":
            name, slack, kind = fields[1], fields[2], fields[3]
            try:
                slack = float(slack)
            except ValueError:
                raise Unreadable(f"{where}: slack '{slack}' is no number") from None
            if not math.isfinite(slack):
                raise Unreadable(f"{where}: slack '{fields[2]}' is not finite")
            if kind not in dict(CLASSES):
                raise Unreadable(f"{where}: unknown endpoint class '{kind}'")
            if name in endpoints:
                raise Unreadable(f"{where}: endpoint {name} listed twice")
            endpoints[name] = (slack, kind)
        elif fields == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{where}: unparsed line: {line!r}")
    if header is None:
        raise Unreadable(f"{path}: empty file")
    if not ended:
        raise Unreadable(f"{path}: no 'end' line, so the list may be cut short")
    return header, endpoints


def percentile(ordered, share):
    """Nearest-rank percentile of a sorted list."""
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="hold slack list from the flow's parasitics estimate")
    parser.add_argument("signoff", help="hold slack list from extracted parasitics")
    parser.add_argument("--below", type=float, default=40.0,
                        help="compare endpoints whose extracted slack is below this, in ps (default 40)")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed per class (default 10)")
    args = parser.parse_args(argv)

    try:
        estimate_header, estimate = read_list(args.estimate)
        signoff_header, signoff = read_list(args.signoff)
    except Unreadable as error:
        print(f"compare_hold: {error}", file=sys.stderr)
        return 1
    if estimate_header["corner"] != signoff_header["corner"]:
        print(f"compare_hold: corners differ, {estimate_header['corner']} and {signoff_header['corner']}",
              file=sys.stderr)
        return 1
    # An extracted list cut off below the comparison bound would drop endpoints silently.
    if signoff_header["bound"] < args.below:
        print(f"compare_hold: {args.signoff} lists slacks below {signoff_header['bound']} ps only, "
              f"less than --below {args.below}", file=sys.stderr)
        return 1

    common = sorted(set(estimate) & set(signoff))
    if not common:
        print("compare_hold: the two lists have no endpoint in common", file=sys.stderr)
        return 1
    changed = [name for name in common if estimate[name][1] != signoff[name][1]]
    if changed:
        print(f"compare_hold: {len(changed)} endpoints change class, such as {changed[0]}", file=sys.stderr)
        return 1

    chosen = [name for name, (slack, _) in signoff.items() if slack < args.below]
    unlisted = [name for name in chosen if name not in estimate]
    matched = [name for name in chosen if name in estimate]

    print(f"corner {signoff_header['corner']}, slack in ps, difference = estimate - extracted")
    print(f"estimate:  {estimate_header['database']} with {estimate_header['parasitics']}")
    print(f"extracted: {signoff_header['database']} with {signoff_header['parasitics']}")
    print(f"endpoints with extracted slack below {args.below:g}: {len(chosen)}, matched {len(matched)}, "
          f"not in the estimate's list {len(unlisted)} (there at or above {estimate_header['bound']:g} or absent)")
    print()
    print(f"{'class':<16} {'count':>6} {'mean':>7} {'p50':>7} {'p90':>7} {'p99':>7} {'max':>7} {'unlisted':>8}")
    groups = [("all", "all endpoints")] + CLASSES
    for kind, title in groups:
        names = [name for name in matched if kind == "all" or signoff[name][1] == kind]
        missing = sum(1 for name in unlisted if kind == "all" or signoff[name][1] == kind)
        if not names:
            print(f"{title:<16} {0:>6} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {missing:>8}")
            continue
        ordered = sorted(estimate[name][0] - signoff[name][0] for name in names)
        print(f"{title:<16} {len(ordered):>6} {sum(ordered) / len(ordered):>7.2f} "
              + " ".join(f"{percentile(ordered, share):>7.2f}" for share in (50, 90, 99, 100))
              + f" {missing:>8}")

    for kind, title in CLASSES:
        names = [name for name in matched if signoff[name][1] == kind]
        names.sort(key=lambda name: estimate[name][0] - signoff[name][0], reverse=True)
        print()
        print(f"{title}: worst {min(args.worst, len(names))} of {len(names)}")
        print(f"{'estimate':>9} {'extracted':>9} {'difference':>10}  endpoint")
        for name in names[:args.worst]:
            print(f"{estimate[name][0]:>9.2f} {signoff[name][0]:>9.2f} {estimate[name][0] - signoff[name][0]:>10.2f}  {name}")
    if unlisted:
        print()
        print(f"not in the estimate's list: {len(unlisted)}, such as")
        for name in sorted(unlisted, key=lambda name: signoff[name][0])[:args.worst]:
            print(f"{'-':>9} {signoff[name][0]:>9.2f} {'-':>10}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
