#!/usr/bin/env python3
"""LLR bus stage count in a flat gate-level netlist"""

import argparse
import re
import sys

import gate_netlist as gn

FLOP_INPUTS = {"D", "CLK", "SI", "SE"}


class Miss(Exception):
    pass


def trace_clock(graph, net, port, cache):
    """Inversions from the clock port to a flop's clock pin, through buffers and inverters only."""
    if net in cache:
        return cache[net]
    start = net
    inversions = 0
    for _ in range(1000):
        drivers = graph.net_drivers(net)
        if len(drivers) != 1:
            raise Miss(f"clock net has {len(drivers)} drivers")
        index, pin = drivers[0]
        if index == -1:
            if pin != port:
                raise Miss(f"clock comes from port {pin}, not {port}")
            cache[start] = inversions
            return inversions
        if index == -2:
            raise Miss("clock is tied to a constant")
        cell = graph.cell(index)
        inputs = graph.input_pins(index)
        if not (gn.is_buffer(cell) or gn.is_inverter(cell)) or len(inputs) != 1:
            raise Miss(f"clock passes {cell} {graph.name(index)}")
        if gn.is_inverter(cell):
            inversions += 1
        net = graph.pin_net(index, inputs[0])
        if net is None:
            raise Miss(f"clock input of {graph.name(index)} is open")
    raise Miss("clock path loops")


def scan_only(graph, net, scan_out, seen):
    """True when every load of a net is a scan input, a scan output or a buffer leading only to those."""
    if net in seen:
        return True
    seen.add(net)
    for index, pin in graph.net_loads(net):
        if index == -1:
            if not scan_out.match(pin):
                return False
            continue
        cell = graph.cell(index)
        if gn.is_flop(cell) and pin == "SI":
            continue
        if gn.is_buffer(cell) or gn.is_inverter(cell):
            if all(scan_only(graph, graph.pin_net(index, out), scan_out, seen) for out in graph.output_pins(index)):
                continue
        return False
    return True


def check_bit(graph, source, sink, args, clock_cache, scan_out):
    net = graph.port_net(sink)
    chain_nets = [net]
    chain_inputs = set()
    seen = set()
    flops = []
    inversions = 0

    # backward from the output pin to its source
    while True:
        drivers = graph.net_drivers(net)
        if len(drivers) != 1:
            raise Miss(f"net before {chain_description(graph, flops)} has {len(drivers)} drivers")
        index, pin = drivers[0]
        if index == -2:
            raise Miss(f"tied to constant {pin}")
        if index == -1:
            if pin != source:
                raise Miss(f"comes from port {pin}")
            break
        if index in seen:
            raise Miss("loop")
        seen.add(index)
        cell = graph.cell(index)
        name = graph.name(index)
        if gn.is_flop(cell):
            extra = set(graph.input_pins(index)) - FLOP_INPUTS
            if extra:
                raise Miss(f"flop {name} ({cell}) has inputs {', '.join(sorted(extra))}")
            if gn.is_falling_flop(cell):
                raise Miss(f"flop {name} ({cell}) takes the falling edge")
            clock = graph.pin_net(index, "CLK")
            if clock is None:
                raise Miss(f"flop {name} has no clock")
            if trace_clock(graph, clock, args.clock, clock_cache) % 2:
                raise Miss(f"flop {name} has an inverted clock")
            flops.append(index)
            if pin == "QN":
                inversions += 1
            input_pin = "D"
        elif gn.is_buffer(cell) or gn.is_inverter(cell):
            inputs = graph.input_pins(index)
            if len(inputs) != 1:
                raise Miss(f"{name} ({cell}) has {len(inputs)} inputs")
            if gn.is_inverter(cell):
                inversions += 1
            input_pin = inputs[0]
        else:
            raise Miss(f"passes {cell} {name}, which is no buffer, inverter or flop")
        net = graph.pin_net(index, input_pin)
        if net is None:
            raise Miss(f"input {input_pin} of {name} is open")
        chain_inputs.add((index, input_pin))
        chain_nets.append(net)

    if len(flops) != args.stages:
        raise Miss(f"{len(flops)} flops: {chain_description(graph, flops)}")
    if inversions % 2:
        raise Miss(f"inverted ({inversions} inversions)")

    # forward: the chain's nets feed nothing but the chain, the output pin and scan
    for net in chain_nets:
        for index, pin in graph.net_loads(net):
            if (index, pin) in chain_inputs or (index == -1 and pin == sink):
                continue
            if index == -1:
                if scan_out.match(pin):
                    continue
                raise Miss(f"also drives port {pin}")
            cell = graph.cell(index)
            if gn.is_flop(cell) and pin == "SI":
                continue
            if (gn.is_buffer(cell) or gn.is_inverter(cell)) and all(
                    scan_only(graph, graph.pin_net(index, out), scan_out, set()) for out in graph.output_pins(index)):
                continue
            raise Miss(f"also drives {graph.name(index)}.{pin} ({cell})")
    return flops


def chain_description(graph, flops):
    if not flops:
        return "no flop"
    return " <- ".join(graph.name(index) for index in flops)


def main():
    parser = argparse.ArgumentParser(description="Every LLR bit passes exactly the given number of flops.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--input", default="llr_in")
    parser.add_argument("--output", default="llr_out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-out", default="scan_out", help="prefix of the scan output ports")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()

    try:
        module = gn.read_verilog(args.netlist, args.top)
        graph = gn.Graph(module, gn.read_lef(args.lef or gn.default_lef_files()))
    except gn.NetlistError as error:
        print(f"FAIL: cannot check: {error}")
        return 2

    for port in (args.input, args.output, args.clock):
        if port not in module.directions:
            print(f"FAIL: cannot check: {module.name} has no port {port}")
            return 2
    sources = module.bits(args.input)
    sinks = module.bits(args.output)
    if sorted(bit[len(args.input):] for bit in sources) != sorted(bit[len(args.output):] for bit in sinks):
        print(f"FAIL: cannot check: {args.input} and {args.output} have different ranges")
        return 2
    width = len(sinks)

    # Scan stitching links flop QN to the next SI, so a stage may also feed a scan input.
    scan_out = re.compile(re.escape(args.scan_out) + r"(\[|$)")
    clock_cache = {}
    misses = []
    flop_count = 0
    for sink in sinks:
        source = args.input + sink[len(args.output):]
        try:
            flop_count += len(check_bit(graph, source, sink, args, clock_cache, scan_out))
        except Miss as miss:
            misses.append(f"{sink}: {miss}")

    for line in misses[:20]:
        print(f"MISS {line}")
    if len(misses) > 20:
        print(f"... and {len(misses) - 20} more")
    print(f"{module.name}: {width - len(misses)} of {width} {args.output} bits pass exactly {args.stages} flops "
          f"from their own {args.input} bit ({flop_count} flops on passing bits)")
    if misses or width == 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
