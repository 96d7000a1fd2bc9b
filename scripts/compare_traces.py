#!/usr/bin/env python3
"""Port traces of the bench runs on two RTL versions, compared cycle by cycle

Where a change is meant to show at some register addresses, --explain names them: a difference in
the hclk outputs during the data phase of a transfer to such an address is counted under its reason
and the comparison goes on. Every other difference fails, and so does an explanation never used.

An explanation without a read mask also lets such a transfer take a different number of cycles (an
address that was unmapped and is now mapped answers through the register crossing instead of with
ERROR at once). Every later event of that run then moves in time, and the bench draws its later random
stimulus in another order, so the run is compared only up to that transfer, in both clock domains,
and the output says so; the bench's own checks judge the rest."""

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


class Explanation:
    """A register address whose transfers may differ, in the read data bits of a mask or in any output"""

    def __init__(self, text):
        match = re.fullmatch(r"(0x[0-9a-fA-F]+)(?::(0x[0-9a-fA-F]+))?=(.+)", text)
        if not match:
            raise argparse.ArgumentTypeError(f"--explain wants ADDRESS[:READ_MASK]=REASON, not {text!r}")
        self.address = int(match.group(1), 16)
        self.mask = int(match.group(2), 16) if match.group(2) else None
        self.reason = match.group(3)
        self.used = 0
        self.timing = 0

    def covers(self, address, changed, ref_fields, new_fields):
        if address != self.address:
            return False
        if self.mask is None:
            return all(name in ("hrdata", "hresp", "hreadyout") for name in changed)
        if changed != ["hrdata"]:
            return False
        try:
            difference = int(ref_fields["hrdata"], 16) ^ int(new_fields["hrdata"], 16)
        except ValueError:
            return False
        return difference & ~self.mask == 0


def data_phase_addresses(lines):
    """For each hclk line, the address of the transfer in its data phase (or None between transfers),
    the addresses of the last transfer and of the last read that ended, one of whose data hrdata still
    holds, and whether the transfer in its data phase is a write.

    A transfer's address phase is a cycle with hsel, htrans[1] and hready high, and its data phase
    runs from the next cycle until hreadyout is high, ERROR's second cycle included."""
    addresses = []
    pending = None
    current = None
    current_write = False
    held = ()
    last_read = None
    for _, _, text in lines:
        values = fields(text)
        if "haddr" not in values:
            return None
        addresses.append((current, held, current_write))
        try:
            ready = values["hreadyout"] == "1"
            starts = values["hsel"] == "1" and int(values["htrans"], 16) & 2 and values["hready"] == "1"
            address = int(values["haddr"], 16)
            write = values.get("hwrite") == "1"
        except ValueError:
            starts = False
            ready = True
        if ready and current is not None:
            # an ERROR leaves hrdata as it was
            if values.get("hresp") != "1":
                if not current_write:
                    last_read = current
                held = tuple(dict.fromkeys(item for item in (current, last_read) if item is not None))
            current = None
        if starts:
            pending = (address & ~3, write)
        if current is None and pending is not None:
            (current, current_write), pending = pending, None
    return addresses


def compare_domain(domain, reference, new, refined, explanations=()):
    """First unexplained difference of one domain as its reference line number and text lines, or None.

    refined counts the lines that differ only where the reference was unknown."""
    addresses = data_phase_addresses(reference) if domain == "hclk" and explanations else None
    for line_index, ((ref_number, cycle, ref_text), (new_number, _, new_text)) in enumerate(zip(reference, new)):
        if ref_text != new_text:
            ref_fields = fields(ref_text)
            new_fields = fields(new_text)
            names = sorted(set(ref_fields) | set(new_fields))
            changed = [name for name in names if not conforms(ref_fields.get(name), new_fields.get(name))]
            if not changed:
                refined[domain] += 1
                continue
            address = None
            if addresses:
                current, held, current_write = addresses[line_index]
                # read data that a wait state, an ERROR, an idle bus or a write still shows may belong to
                # the last transfer or the last read; a write through the crossing also returns its own
                # register's data
                waiting = ref_fields.get("hreadyout") == "0" and new_fields.get("hreadyout") == "0"
                error = ref_fields.get("hresp") == "1" and new_fields.get("hresp") == "1"
                candidates = [current]
                if changed == ["hrdata"] and (waiting or error or current is None):
                    candidates = list(held)
                elif changed == ["hrdata"] and current_write:
                    candidates = [current, *held]
                candidates = [item for item in candidates if item is not None]
                address = candidates[0] if candidates else None
            else:
                candidates = []
            covering = [item for item in explanations for candidate in candidates
                        if item.covers(candidate, changed, ref_fields, new_fields)]
            if covering:
                covering[0].used += 1
                continue
            where = f", transfer to 0x{address:03x}" if address is not None else ""
            return ref_number, [f"first difference in {domain} cycle {cycle} ({', '.join(changed)}{where})",
                                f"  reference line {ref_number}: {ref_text}",
                                f"  new line {new_number}: {new_text}"]
    if len(reference) != len(new):
        common = min(len(reference), len(new))
        after = reference[common][0] if common < len(reference) else float("inf")
        return after, [f"{domain} lines differ in number: reference {len(reference)}, new {len(new)}, "
                       f"the first {common} alike"]
    return None


def retimed_transfer(reference, new, explanations):
    """The first hclk line (line number, cycle, address) in the data phase of a transfer to an address
    that an explanation without a read mask names, where the two traces' data phases differ in length;
    or None."""
    if not any(item.mask is None for item in explanations):
        return None
    ref_addresses = data_phase_addresses(reference)
    new_addresses = data_phase_addresses(new)
    if not ref_addresses or not new_addresses:
        return None
    free = {item.address for item in explanations if item.mask is None}
    for index, ((number, cycle, ref_text), (_, _, new_text)) in enumerate(zip(reference, new)):
        if ref_text == new_text:
            continue
        current = ref_addresses[index][0]
        if current in free and fields(ref_text).get("hreadyout") != fields(new_text).get("hreadyout"):
            return number, cycle, current
    return None


def compare_run(name, reference_path, new_path, explanations=()):
    try:
        reference = read_trace(reference_path)
        new = read_trace(new_path)
    except (OSError, TraceError) as error:
        print(f"FAIL {name}: {error}")
        return False
    # the earlier difference first, since a later one may only follow from it
    refined = {domain: 0 for domain in DOMAINS}
    differences = [result for result in (compare_domain(domain, reference[domain], new[domain], refined,
                                                        explanations)
                                         for domain in DOMAINS)
                   if result is not None]
    differences.sort(key=lambda item: item[0])
    retimed = retimed_transfer(reference["hclk"], new["hclk"], explanations)
    hclk_first = next((number for number, lines in differences if lines[0].startswith("first difference in hclk")),
                      None)
    if retimed and differences and differences[0][0] == hclk_first == retimed[0]:
        # the earliest difference is a transfer that may take another number of cycles: the two runs
        # are alike up to it, and every later event of the run moves in time
        number, cycle, address = retimed
        for item in explanations:
            if item.address == address and item.mask is None:
                item.timing += 1
        counts = ", ".join(f"{sum(1 for line in reference[domain] if line[0] < number)} {domain}"
                           for domain in DOMAINS)
        print(f"PASS {name} up to hclk cycle {cycle} of {len(reference['hclk'])}: {counts} lines alike; there a "
              f"transfer to 0x{address:03x} takes another number of cycles, and the rest of the run is not compared")
        return "partial"
    report = [line for _, lines in differences for line in lines]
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
    parser.add_argument("--explain", action="append", type=Explanation, default=[],
                        help="ADDRESS[:READ_MASK]=REASON: transfers to ADDRESS may differ (in the read data bits "
                             "of READ_MASK only, where given)")
    args = parser.parse_args()

    failed = []
    partial = []
    for run in args.runs:
        used_before = [item.used for item in args.explain]
        timing_before = [item.timing for item in args.explain]
        result = compare_run(run, os.path.join(args.reference, f"{run}.trace"), os.path.join(args.new, f"{run}.trace"),
                             args.explain)
        if not result:
            failed.append(run)
        elif result == "partial":
            partial.append(run)
        for item, before in zip(args.explain, used_before):
            if item.used > before:
                print(f"  {run}: {item.used - before} hclk lines differ at 0x{item.address:03x}: {item.reason}")
        for item, before in zip(args.explain, timing_before):
            if item.timing > before:
                print(f"  {run}: the comparison ends at a transfer to 0x{item.address:03x}: {item.reason}")
    for item in args.explain:
        if not item.used and not item.timing:
            print(f"FAIL: no difference at 0x{item.address:03x}, which --explain names ({item.reason})")
            failed.append(f"explain-0x{item.address:03x}")
    if failed:
        print(f"FAIL: {len(failed)} of {len(args.runs)} runs differ or could not be compared: {' '.join(failed)}")
        return 1
    if partial:
        print(f"PASS: all {len(args.runs)} runs alike at the ports, {' '.join(partial)} only up to a transfer "
              f"that takes another number of cycles")
    else:
        print(f"PASS: all {len(args.runs)} runs alike at the ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
