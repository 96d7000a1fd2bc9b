#!/usr/bin/env python3
"""Clock pin power that each clock gate saves at the workload, from its measured duty and the netlist"""

import argparse
import re
import sys

import gate_netlist as gn

# release 1.0's sign-off power at the workload (TT, 0.7 V, 25 C)
REGISTER_UW = 1.25
GATED_REGISTER_UW = 0.002
MACRO_CLOCK_MW = 2.859

DUTY_RE = re.compile(r"GATE (\S+) (\d+) (\d+)")
GATE_CELL_SUFFIX = ".u_icg"
# the wrapper picks its cell's drive in a generate block of its own (g_x1, g_x4)
GATE_CELL_RE = re.compile(r"(?:\.g_x\d+)?\.u_icg$")


class EstimateError(Exception):
    pass


def read_duty(path, scope):
    """Open and total cycles by gate path below the design's top."""
    prefix = scope + "."
    duty = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = DUTY_RE.fullmatch(line.strip())
        if not match:
            raise EstimateError(f"{path}:{number}: unparsed line {line[:100]!r}")
        name, open_cycles, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        if not name.startswith(prefix):
            raise EstimateError(f"{path}:{number}: {name} is not below {scope}")
        if cycles == 0 or open_cycles > cycles:
            raise EstimateError(f"{path}:{number}: {open_cycles} open cycles of {cycles}")
        name = name[len(prefix):]
        if name in duty:
            raise EstimateError(f"{path}:{number}: second line for {name}")
        duty[name] = (open_cycles, cycles)
    if not duty:
        raise EstimateError(f"{path}: no gate")
    return duty


def gate_loads(graph, index):
    """Registers, macros and further gates clocked by one gate's GCLK, through buffers."""
    registers = 0
    macros = 0
    gates = []
    pending = [graph.pin_net(index, "GCLK")]
    if pending[0] is None:
        raise EstimateError(f"{graph.name(index)} has no GCLK net")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in graph.net_loads(net):
            if load < 0:
                raise EstimateError(f"the GCLK of {graph.name(index)} reaches the port {pin}")
            cell = graph.cell(load)
            if gn.is_flop(cell) and pin == "CLK":
                registers += 1
            elif graph.is_macro(load) and pin == "clk":
                macros += 1
            elif gn.CLOCK_GATE_RE.match(cell) and pin == "CLK":
                gates.append(graph.name(load))
            elif gn.is_buffer(cell):
                pending += [graph.pin_net(load, out) for out in graph.output_pins(load)]
            else:
                raise EstimateError(f"the GCLK of {graph.name(index)} reaches {graph.name(load)} ({cell}) "
                                    f"at {pin}, which the estimate does not count")
    return registers, macros, gates


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Estimate the power that each clock gate saves at the workload.")
    parser.add_argument("duty", help="GATE lines of the workload run (gate path, open cycles, cycles)")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--scope", default="dupion_bre_tb.dut", help="the design's instance in the duty lines")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--register-uw", type=float, default=REGISTER_UW, help="ungated register, uW")
    parser.add_argument("--gated-register-uw", type=float, default=GATED_REGISTER_UW,
                        help="register behind a closed gate, uW")
    parser.add_argument("--macro-clock-mw", type=float, default=MACRO_CLOCK_MW,
                        help="one SRAM clock pin at full duty, mW")
    args = parser.parse_args()

    try:
        duty = read_duty(args.duty, args.scope)
        module = gn.read_verilog(args.netlist, args.top)
        graph = gn.Graph(module, gn.read_lef(args.lef or gn.default_lef_files()))
    except (EstimateError, gn.NetlistError) as error:
        print(f"FAIL: cannot estimate: {error}")
        return 2

    gates = {}
    try:
        for index, instance in enumerate(graph.instances):
            if not gn.CLOCK_GATE_RE.match(instance.cell):
                continue
            name = instance.name
            name = GATE_CELL_RE.sub("", name)
            gates[name] = gate_loads(graph, index)
    except EstimateError as error:
        print(f"FAIL: cannot estimate: {error}")
        return 2
    if not gates:
        print(f"FAIL: cannot estimate: no clock gate in {args.netlist}")
        return 2

    # every gate of the netlist needs its duty, and every duty line its gate
    unmeasured = sorted(set(gates) - set(duty), key=natural_key)
    unknown = sorted(set(duty) - set(gates), key=natural_key)
    for name in unmeasured:
        print(f"no duty line for the gate {name}{GATE_CELL_SUFFIX} of the netlist")
    for name in unknown:
        print(f"no gate {name}{GATE_CELL_SUFFIX} in the netlist for the duty line of {name}")
    if unmeasured or unknown:
        print("FAIL")
        return 1

    # A register behind a gate costs its full clock pin power in an open cycle and the idle
    # figure in a closed one; an SRAM clock pin costs nothing in a closed cycle.
    rows = []
    total_registers = total_macros = 0
    total_saved = 0.0
    register_saved_uw = args.register_uw - args.gated_register_uw
    for name in sorted(gates, key=natural_key):
        registers, macros, inner = gates[name]
        open_cycles, cycles = duty[name]
        share = open_cycles / cycles
        saved = (1.0 - share) * (registers * register_saved_uw + macros * args.macro_clock_mw * 1000.0)
        note = f"feeds {len(inner)} gate{'s' if len(inner) != 1 else ''}" if inner else ""
        rows.append((name, str(registers), str(macros), f"{100.0 * share:.2f}%", f"{saved:.1f}", note))
        total_registers += registers
        total_macros += macros
        total_saved += saved
    rows.append((f"total, {len(gates)} gates", str(total_registers), str(total_macros), "", f"{total_saved:.1f}", ""))

    header = ("gate", "registers", "macros", "duty", "saved uW", "")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for position, row in enumerate([header] + rows):
        if position == len(rows):
            print("  ".join("-" * width for width in widths[:5]))
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:5], widths[1:5])]
        print("  ".join(cells + [row[5]]).rstrip())
    print()
    print(f"saved at the workload: {total_saved / 1000.0:.3f} mW of clock pin power against the same registers "
          f"and SRAMs ungated")
    print(f"figures: an ungated register {args.register_uw:g} uW, a register behind a closed gate "
          f"{args.gated_register_uw:g} uW, an SRAM clock pin {args.macro_clock_mw:g} mW at full duty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
