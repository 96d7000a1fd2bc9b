#!/usr/bin/env python3
"""Endpoints that an eqcheck report names as different, for the ECO's patch search.

Exit 0 when the check passed, 1 when it named differences (written one a line as INSTANCE/PIN or
port:NAME), and 2 when it ended any other way or a point can't be read."""
import json
import re
import sys


def main():
    report_path, status, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equiv_differences: no report: {error}")
        return 2
    verdict = report.get("verdict")
    if status == 0 and verdict == "EQUIVALENT":
        open(out_path, "w").close()
        return 0
    differences = report.get("comparison", {}).get("differences", [])
    if status != 1 or verdict != "NOT-EQUIVALENT" or not differences:
        print(f"equiv_differences: eqcheck exit {status}, verdict {verdict}: {report.get('why', '')}")
        return 2
    points = []
    for difference in differences:
        name = difference.get("candidate") or difference.get("golden") or ""
        match = re.fullmatch(r"(.+):data", name)
        if match:
            points.append(f"{match.group(1)}/D")
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", name):
            points.append(f"port:{name}")
        else:
            print(f"equiv_differences: unread point {name!r}")
            return 2
    with open(out_path, "w") as handle:
        handle.write("\n".join(points) + "\n")
    print(f"equiv_differences: {len(points)} endpoints differ"
          f"{' (the report lists only some)' if report['comparison'].get('differences_truncated') else ''}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
