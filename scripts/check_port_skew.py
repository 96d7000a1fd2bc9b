#!/usr/bin/env python3
"""Clock arrival of the port registers against their clock's mean, from the arrival reports of each corner"""

import argparse
import sys


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None


def read_report(path):
    """Corner, clock means and port registers of one report, or Unreadable."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None

    corner = None
    unit = None
    means = {}
    interfaces = {}
    registers = []
    ended = False
    for number_, line in enumerate(lines, 1):
        where = f"{path}:{number_}"
        fields = line.split()
        if ended:
            raise Unreadable(f"{where}: text after 'end'")
        if fields[:1] == ["corner"] and len(fields) == 2 and corner is None:
            corner = fields[1]
        elif fields[:1] == ["unit"] and len(fields) == 2 and unit is None:
            unit = fields[1]
        elif len(fields) == 6 and fields[0] == "clock" and fields[2] == "registers" and fields[4] == "mean":
            count = int(number(fields[3], where))
            if count <= 0:
                raise Unreadable(f"{where}: clock {fields[1]} has no registers")
            means[fields[1]] = number(fields[5], where)
        elif len(fields) == 6 and fields[0] == "interface" and fields[2] == "clock" and fields[4] == "registers":
            if fields[1] in interfaces:
                raise Unreadable(f"{where}: interface {fields[1]} given twice")
            interfaces[fields[1]] = (fields[3], int(number(fields[5], where)))
        elif len(fields) == 5 and fields[0] == "register":
            interface, clock, arrival, pin = fields[1], fields[2], number(fields[3], where), fields[4]
            if interface not in interfaces or interfaces[interface][0] != clock:
                raise Unreadable(f"{where}: register of an interface or clock not declared before it")
            if clock not in means:
                raise Unreadable(f"{where}: clock {clock} has no mean arrival")
            registers.append((interface, clock, arrival, pin))
        elif fields == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{where}: cannot parse '{line}'")

    if not ended:
        raise Unreadable(f"{path}: no 'end' line, the report is cut short")
    if corner is None or unit != "ps":
        raise Unreadable(f"{path}: the corner and 'unit ps' must be given")
    if not interfaces:
        raise Unreadable(f"{path}: no interfaces")
    for interface, (clock, count) in interfaces.items():
        found = sum(1 for entry in registers if entry[0] == interface)
        if count == 0 or found != count:
            raise Unreadable(f"{path}: interface {interface} declares {count} registers and lists {found}")
    return corner, means, interfaces, registers


def main():
    parser = argparse.ArgumentParser(description="Port registers' clock arrival against the mean of their clock.")
    parser.add_argument("reports", nargs="+", help="arrival report of one corner each (port_arrival_CORNER.txt)")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance from the mean in ps")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be reported, separated by commas")
    parser.add_argument("--show", type=int, default=10, help="registers over the limit to list at each corner")
    args = parser.parse_args()
    args.corners = args.corners.split(",")

    corners = {}
    try:
        for path in args.reports:
            corner, means, interfaces, registers = read_report(path)
            if corner in corners:
                raise Unreadable(f"{path}: corner {corner} reported twice")
            corners[corner] = (means, interfaces, registers)
        missing = [corner for corner in args.corners if corner not in corners]
        if missing:
            raise Unreadable(f"no report of corner {', '.join(missing)}")
        names = {corner: sorted(entry[1]) for corner, entry in corners.items()}
        if len({tuple(value) for value in names.values()}) != 1:
            raise Unreadable(f"corners list different interfaces: {names}")
    except Unreadable as error:
        print(f"FAIL: cannot check: {error}")
        return 2

    failed = 0
    print(f"{'corner':8s} {'interface':10s} {'clock':6s} {'registers':>9s} {'mean':>8s} {'worst':>7s}  register")
    for corner in args.corners:
        means, interfaces, registers = corners[corner]
        over = []
        for interface, (clock, _) in interfaces.items():
            offsets = [(arrival - means[clock], pin) for name, _, arrival, pin in registers if name == interface]
            worst, pin = max(offsets, key=lambda entry: abs(entry[0]))
            print(f"{corner:8s} {interface:10s} {clock:6s} {len(offsets):9d} {means[clock]:8.1f} {worst:+7.1f}  {pin}")
            over += [(offset, interface, pin) for offset, pin in offsets if abs(offset) > args.limit]
        for offset, interface, pin in sorted(over, key=lambda entry: -abs(entry[0]))[:args.show]:
            print(f"  over {args.limit:g} ps at {corner}: {interface} {pin} {offset:+.1f} ps")
        failed += len(over)

    if failed:
        print(f"FAIL: {failed} port registers more than {args.limit:g} ps from their clock's mean arrival")
        return 1
    print(f"PASS: every port register within {args.limit:g} ps of its clock's mean arrival")
    return 0


if __name__ == "__main__":
    sys.exit(main())
