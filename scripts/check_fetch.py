#!/usr/bin/env python3
"""Operand fetch stages from the sequencer's address register through each SRAM to the lanes"""

import argparse
import re
import sys

import gate_netlist as gn

MACRO_NAMES = r"(^|[./])(u_meas_bank_?\d+|g_meas\[\d+\]|u_amat|u_chol|u_code)([./]|$)"
ADDRESS_NAMES = r"(^|[./])(fetch|amat|chol|code)_addr(?![A-Za-z0-9])"
LANE_NAMES = r"(^|[./])(g_lane|u_lane)(?![A-Za-z0-9_])"


def search(graph, start_nets, target, depth_limit, backward):
    """Fewest register stages from the start nets to a register whose name matches target.

    Combinational cells are crossed in the search direction. A flop or latch is one stage and is
    entered and left by its data pins only (D and Q or QN), so scan and clock pins are never
    followed. Macros and clock gates end a path. Returns the stages and the registers on one such
    path, from the far end back to the start, or (None, [])."""
    came_from = {}
    frontier = [(net, None) for net in start_nets if net is not None]
    visited = set()
    for depth in range(1, depth_limit + 1):
        registers = {}
        stack = frontier
        while stack:
            net, previous = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            ends = graph.net_drivers(net) if backward else graph.net_loads(net)
            for index, pin in ends:
                if index < 0:
                    continue
                cell = graph.cell(index)
                if gn.is_flop(cell) or gn.LATCH_RE.match(cell):
                    if backward or pin == "D":
                        registers.setdefault(index, previous)
                    continue
                if gn.CLOCK_GATE_RE.match(cell) or graph.is_macro(index):
                    continue
                pins = graph.input_pins(index) if backward else graph.output_pins(index)
                for other in pins:
                    stack.append((graph.pin_net(index, other), previous))
        for index, previous in registers.items():
            came_from.setdefault(index, previous)
        hits = sorted(index for index in registers if target.search(graph.name(index)))
        if hits:
            path = [hits[0]]
            while came_from.get(path[-1]) is not None:
                path.append(came_from[path[-1]])
            return depth, path
        frontier = []
        for index in registers:
            pins = ["D"] if backward else graph.output_pins(index)
            for pin in pins:
                frontier.append((graph.pin_net(index, pin), index))
        if not frontier:
            break
    return None, []


def main():
    parser = argparse.ArgumentParser(description="Register stages of the operand fetch, per SRAM.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--macros", default=MACRO_NAMES, help="regular expression of the SRAM instances")
    parser.add_argument("--count", type=int, default=15, help="number of SRAM instances it must match")
    parser.add_argument("--address", default=ADDRESS_NAMES, help="regular expression of the address registers")
    parser.add_argument("--lane", default=LANE_NAMES, help="regular expression of the lane registers")
    parser.add_argument("--address-pin", default="addr_in")
    parser.add_argument("--data-pin", default="rd_out")
    parser.add_argument("--stages", type=int, default=4, help="required stages, the macro counting as one")
    parser.add_argument("--depth", type=int, default=6, help="stages searched each way")
    args = parser.parse_args()

    try:
        macro_re = re.compile(args.macros)
        address_re = re.compile(args.address)
        lane_re = re.compile(args.lane)
    except re.error as error:
        print(f"FAIL: cannot check: bad pattern: {error}")
        return 2
    try:
        module = gn.read_verilog(args.netlist, args.top)
        graph = gn.Graph(module, gn.read_lef(args.lef or gn.default_lef_files()))
    except gn.NetlistError as error:
        print(f"FAIL: cannot check: {error}")
        return 2

    macros = [index for index, instance in enumerate(graph.instances)
              if graph.is_macro(index) and macro_re.search(instance.name)]
    if len(macros) != args.count:
        names = ", ".join(graph.name(index) for index in macros) or "none"
        print(f"FAIL: cannot check: {len(macros)} SRAM instances match, {args.count} expected ({names})")
        return 2

    rows = []
    misses = 0
    for index in sorted(macros, key=lambda item: natural_key(graph.name(item))):
        name = graph.name(index)
        pins = graph.instance_pins[index]
        address_pins = bus_pins(pins, args.address_pin)
        data_pins = bus_pins(pins, args.data_pin)
        if not address_pins or not data_pins:
            print(f"FAIL: cannot check: {name} has no connected {args.address_pin} or {args.data_pin}")
            return 2

        # every address bit that is not tied must come from an address register
        back = {pin: search(graph, [pins[pin]], address_re, args.depth, backward=True)
                for pin in address_pins if not graph.is_constant(pins[pin])}
        if not back:
            print(f"FAIL: cannot check: every {args.address_pin} bit of {name} is tied")
            return 2
        lost = [pin for pin, (depth, _) in back.items() if depth is None]
        if lost:
            rows.append((name, "-", "-", "-", f"{', '.join(lost)}: no address register within {args.depth} stages"))
            misses += 1
            continue

        # Data bits that the operand form drops reach no lane register, so only the others count.
        ahead = {pin: search(graph, [pins[pin]], lane_re, args.depth, backward=False) for pin in data_pins}
        ahead = {pin: result for pin, result in ahead.items() if result[0] is not None}
        if not ahead:
            rows.append((name, "-", "-", "-", f"no {args.data_pin} bit reaches a lane register within {args.depth} stages"))
            misses += 1
            continue

        # The address register itself is the start and is not counted. The lane register is.
        stations = sorted({depth - 1 for depth, _ in back.values()})
        after = sorted({depth for depth, _ in ahead.values()})
        total = stations[-1] + 1 + after[-1]
        slow_address = max(back, key=lambda pin: back[pin][0])
        slow_data = max(ahead, key=lambda pin: ahead[pin][0])
        path = [graph.name(item) for item in back[slow_address][1]] + ["(macro)"] + \
            [graph.name(item) for item in reversed(ahead[slow_data][1])]
        print(f"{name}: " + " -> ".join(path))

        verdict = ""
        if len(stations) > 1 or len(after) > 1:
            verdict = "MISS, bits differ"
        elif total != args.stages:
            verdict = f"MISS, {args.stages} required"
        misses += bool(verdict)
        rows.append((name, f"{span(stations)} ({len(back)} of {len(address_pins)} bits)",
                     f"{span(after)} ({len(ahead)} of {len(data_pins)} bits)", str(total), verdict))

    print()
    header = ("SRAM", "before", "after", "stages", "")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print(f"{len(rows) - misses} of {len(rows)} SRAMs have exactly {args.stages} stages from the address register "
          f"to a lane register (before: registers between the address register and {args.address_pin}; "
          f"after: registers from {args.data_pin} to the lane register included, over the bits that reach a lane; "
          f"the macro counts as one)")
    if misses:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def bus_pins(pins, base):
    pattern = re.compile(re.escape(base) + r"(\[\d+\])?")
    return sorted((pin for pin in pins if pattern.fullmatch(pin)), key=natural_key)


def span(values):
    return str(values[0]) if len(values) == 1 else f"{values[0]}-{values[-1]}"


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    sys.exit(main())
