#!/usr/bin/env python3
"""Worst path of a sign-off timing report, in a few lines for a run record"""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def paths(text):
    """Each path of the report as (startpoint, endpoint, slack, data stages)."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        data = block.split("data arrival time")[0]
        stages = []
        launched = False
        for line in data.splitlines():
            match = STAGE.match(line)
            if not match:
                continue
            pin = match.group(5)
            if pin.startswith(start.group(1)):
                launched = True
            if launched:
                stages.append((float(match.group(2)), pin, match.group(6)))
        found.append((start.group(1), end.group(1), float(slack.group(1)), stages))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off timing folder")
    parser.add_argument("--stages", type=int, default=4, help="largest stage delays to list")
    args = parser.parse_args()
    try:
        with open(args.report, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"path excerpt: {args.report}: {error.strerror}")
    found = paths(text)
    if not found:
        sys.exit(f"path excerpt: {args.report}: no path with a slack")
    start, end, slack, stages = min(found, key=lambda path: path[2])
    print(f"{start} -> {end}: slack {slack * 1000:+.1f} ps, {len(stages)} stages")
    for delay, pin, cell in sorted(stages, reverse=True)[:args.stages]:
        print(f"    {delay * 1000:6.1f} ps  {pin} ({cell})")


if __name__ == "__main__":
    main()
