#!/usr/bin/env python3
"""Port traces of the bench runs on two RTL versions, compared cycle by cycle"""

# The comparison was seen to fail on a scratch copy of the RTL in which bre_ahb_slave drove irq
# inverted: all eight runs failed at hclk cycle 11, llr among them, whose bench run still passed.

import argparse
import os
import re
import sys

LINE_RE = re.compile(r"(clk|hclk) (\d+)((?: [a-z_]+=[0-9a-fA-FxXzZ]+)+)")
DOMAINS = ("clk", "hclk")


class TraceError(Exception):
    pass


def read_trace(path):
    """Lines of each clock domain in order, as (line number, cycle, text).

    The two domains are asynchronous, so their lines are compared apart and the order in which
    two edges of the same instant were written does not matter."""
    if not os.path.isfile(path):
        raise TraceError(f"missing trace {path}")
    domains = {domain: [] for domain in DOMAINS}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = LINE_RE.fullmatch(text)
            if not match:
                raise TraceError(f"{path}:{number}: unparsed line {text[:100]!r}")
            domain, cycle = match.group(1), int(match.group(2))
            lines = domains[domain]
            expected = lines[-1][1] + 1 if lines else 1
            if cycle != expected:
                raise TraceError(f"{path}:{number}: {domain} cycle {cycle} where {expected} was due")
            lines.append((number, cycle, text))
    if not any(domains.values()):
        raise TraceError(f"empty trace {path}")
    return domains


def fields(text):
    return dict(item.split("=", 1) for item in text.split()[2:])


def conforms(reference, new):
    """A value conforms where every digit equals the reference's, or the reference's digit is unknown.

    An unknown reference digit (x or X) stands for any value, so a register that now resets one cycle
    sooner, before the reset has reached the ports, still conforms. An unknown new digit where the
    reference was known does not."""
    if reference is None or new is None or len(reference) != len(new):
        return False
    return all(ref_digit == new_digit or ref_digit in "xX" for ref_digit, new_digit in zip(reference, new))


def compare_domain(domain, reference, new, refined):
    """First difference of one domain as its reference line number and text lines, or None.

    refined counts the lines that differ only where the reference was unknown."""
    for (ref_number, cycle, ref_text), (new_number, _, new_text) in zip(reference, new):
        if ref_text != new_text:
            ref_fields = fields(ref_text)
            new_fields = fields(new_text)
            names = sorted(set(ref_fields) | set(new_fields))
            changed = [name for name in names if not conforms(ref_fields.get(name), new_fields.get(name))]
            if not changed:
                refined[domain] += 1
                continue
            return ref_number, [f"first difference in {domain} cycle {cycle} ({', '.join(changed)})",
                                f"  reference line {ref_number}: {ref_text}",
                                f"  new line {new_number}: {new_text}"]
    if len(reference) != len(new):
        common = min(len(reference), len(new))
        after = reference[common][0] if common < len(reference) else float("inf")
        return after, [f"{domain} lines differ in number: reference {len(reference)}, new {len(new)}, "
                       f"the first {common} alike"]
    return None


def compare_run(name, reference_path, new_path):
    try:
        reference = read_trace(reference_path)
        new = read_trace(new_path)
    except (OSError, TraceError) as error:
        print(f"FAIL {name}: {error}")
        return False
    # the earlier difference first, since a later one may only follow from it
    refined = {domain: 0 for domain in DOMAINS}
    differences = [result for result in (compare_domain(domain, reference[domain], new[domain], refined)
                                         for domain in DOMAINS)
                   if result is not None]
    report = [line for _, lines in sorted(differences, key=lambda item: item[0]) for line in lines]
    if report:
        print(f"FAIL {name}: {report[0]}")
        for line in report[1:]:
            print(line)
        return False
    counts = ", ".join(f"{len(reference[domain])} {domain}" for domain in DOMAINS)
    known = ", ".join(f"{refined[domain]} {domain}" for domain in DOMAINS)
    print(f"PASS {name}: {counts} lines alike; lines known only where the reference was unknown: {known}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces RUN.trace of two folders.")
    parser.add_argument("reference", help="folder with the traces of the reference RTL")
    parser.add_argument("new", help="folder with the traces of the RTL under test")
    parser.add_argument("runs", nargs="+", help="bench runs, each traced as RUN.trace in both folders")
    args = parser.parse_args()

    failed = [run for run in args.runs if not compare_run(run, os.path.join(args.reference, f"{run}.trace"),
                                                          os.path.join(args.new, f"{run}.trace"))]
    if failed:
        print(f"FAIL: {len(failed)} of {len(args.runs)} runs differ or could not be compared: {' '.join(failed)}")
        return 1
    print(f"PASS: all {len(args.runs)} runs alike at the ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
