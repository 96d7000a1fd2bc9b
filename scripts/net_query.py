#!/usr/bin/env python3
"""Nets of a gate netlist that compute a given function of some registers' outputs.

A query is written as 'SCOPE: EXPRESSION'. SCOPE is an instance path, and the names in EXPRESSION
are registers below it: a one-bit register by its name (bus_valid), a vector by its base name
(bus_addr, compared with a number) or a bit of it (bus_wdata[2]). Operators are ~ & | ^ and ==.
Example: 'u_cdc_handshake: bus_valid & bus_write & (bus_addr == 3) & bus_wdata[2]'.

Every net whose cone reaches only those registers' outputs is evaluated over all their values,
from the cells' Liberty functions, and the nets that equal the expression are returned."""

import ast
import gzip
import os
import re
import sys

import gate_netlist as gn

MAX_VARIABLES = 20
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")


class QueryError(Exception):
    pass


def default_liberty():
    groups = ["SIMPLE_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
              "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz"]
    return [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(vt=vt)) for vt in ("RVT", "LVT", "SLVT")
            for group in groups]


def read_functions(paths):
    """cell -> {output pin: Python expression over input pins}"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise QueryError(f"cannot read {path}: {error}")
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"",
                                         body, re.S):
                if "pin (" in pin_match.group(2) or "pin(" in pin_match.group(2):
                    continue
                expression = pin_match.group(3)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin_match.group(1)] = expression
    if not functions:
        raise QueryError("no cell functions in the Liberty files")
    return functions


class Vector:
    def __init__(self, bits):
        self.bits = bits  # index -> truth table

    def __eq__(self, value):
        if not isinstance(value, int):
            raise QueryError("a register vector is compared with a number alone")
        # the vector's lowest bit is its value's bit 0, as in a comparison of bus_addr[11:2] in the RTL
        low = min(self.bits)
        result = ALL
        for index, table in self.bits.items():
            result &= table if (value >> (index - low)) & 1 else ~table & ALL
        if value >> (max(self.bits) - low + 1):
            result = 0
        return result

    def __getitem__(self, index):
        if index not in self.bits:
            raise QueryError(f"no bit {index}")
        return self.bits[index]


ALL = 0


def parse_query(text, registers):
    """(variables, expression tree, names) of a query; variables are register names."""
    global ALL
    if ":" not in text:
        raise QueryError(f"query '{text}' has no 'SCOPE:'")
    scope, expression = text.split(":", 1)
    scope = scope.strip()
    tree = ast.parse(expression.strip(), mode="eval")
    # a subscripted name takes only its bits
    bits_of = {}
    for node in ast.walk(tree):
        if isinstance(node, ast.Subscript) and isinstance(node.value, ast.Name):
            index = node.slice.value if isinstance(node.slice, ast.Constant) else None
            if not isinstance(index, int):
                raise QueryError("a bit index must be a number")
            bits_of.setdefault(node.value.id, set()).add(index)
    whole = {node.id for node in ast.walk(tree) if isinstance(node, ast.Name)}
    for node in ast.walk(tree):
        if isinstance(node, ast.Subscript) and isinstance(node.value, ast.Name):
            whole.discard(node.value.id) if not any(
                isinstance(other, ast.Name) and other.id == node.value.id and other is not node.value
                for other in ast.walk(tree)) else None
    variables = []
    groups = {}
    for name in sorted(set(whole) | set(bits_of)):
        pattern = re.compile(rf"^{re.escape(scope)}\.{re.escape(name)}(\[(\d+)\])?\$")
        found = sorted((int(match.group(2)) if match.group(2) else None, register)
                       for register in registers for match in [pattern.match(register)] if match)
        if not found:
            raise QueryError(f"no register {scope}.{name}")
        if name in bits_of and name not in whole:
            found = [entry for entry in found if entry[0] in bits_of[name]]
            if len(found) != len(bits_of[name]):
                raise QueryError(f"{scope}.{name} lacks some of bits {sorted(bits_of[name])}")
        groups[name] = found
        variables += [register for _, register in found]
    if len(variables) > MAX_VARIABLES:
        raise QueryError(f"{len(variables)} register bits, more than {MAX_VARIABLES}")
    return scope, tree, groups, variables


def evaluate_query(tree, groups, tables):
    environment = {}
    for name, found in groups.items():
        if len(found) == 1 and found[0][0] is None:
            environment[name] = tables[found[0][1]]
        else:
            environment[name] = Vector({index: tables[register] for index, register in found})
    allowed = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Compare, ast.Name, ast.Load, ast.Constant,
               ast.Subscript, ast.BitAnd, ast.BitOr, ast.BitXor, ast.Invert, ast.Eq, ast.Index)
    for node in ast.walk(tree):
        if not isinstance(node, allowed):
            raise QueryError(f"unsupported item {type(node).__name__} in the query")
    value = eval(compile(tree, "query", "eval"), {"__builtins__": {}}, environment)
    if isinstance(value, Vector):
        raise QueryError("the query is a vector, not one bit")
    return value & ALL


def find(graph, functions, query, max_depth=8):
    """Nets equal to the query: list of (net, driver index, depth)."""
    global ALL
    registers = {graph.name(index).replace("\\", ""): index for index in range(len(graph.instances))
                 if gn.is_flop(graph.cell(index))}
    scope, tree, groups, variables = parse_query(query, registers)
    count = len(variables)
    size = 1 << count
    ALL = (1 << size) - 1

    # each variable's truth table over all values of the register bits
    tables = {}
    for position, register in enumerate(variables):
        block = (1 << (1 << position)) - 1
        pattern = 0
        period = 1 << (position + 1)
        for start in range(0, size, period):
            pattern |= block << (start + (1 << position))
        tables[register] = pattern
    target = evaluate_query(tree, groups, tables)

    # forward from the registers' outputs, cells whose inputs are all known
    value = {}
    depth = {}
    for register in variables:
        index = registers[register]
        for pin in graph.output_pins(index):
            net = graph.pin_net(index, pin)
            if net is None:
                continue
            value[net] = tables[register] if pin == "Q" else ~tables[register] & ALL
            depth[net] = 0
    value["#0"], value["#1"] = 0, ALL
    frontier = set(value)
    matches = []
    for level in range(1, max_depth + 1):
        candidates = set()
        for net in frontier:
            for index, _ in graph.net_loads(net):
                if index >= 0 and not gn.is_flop(graph.cell(index)) and not graph.is_macro(index):
                    candidates.add(index)
        frontier = set()
        for index in sorted(candidates):
            cell = graph.cell(index)
            if cell.startswith(("TIEHI", "TIELO")):
                continue
            inputs = {pin: graph.pin_net(index, pin) for pin in graph.input_pins(index)}
            if any(net not in value for net in inputs.values()):
                continue
            if cell not in functions:
                raise QueryError(f"no Liberty function for {cell}")
            environment = {pin: value[net] for pin, net in inputs.items()}
            for pin in graph.output_pins(index):
                net = graph.pin_net(index, pin)
                if net is None or net in value or pin not in functions[cell]:
                    continue
                value[net] = eval(functions[cell][pin], {"__builtins__": {}}, environment) & ALL
                depth[net] = level
                frontier.add(net)
                if value[net] == target:
                    matches.append((net, index, level))
    return matches


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Find the nets that compute a function of registers.")
    parser.add_argument("netlist")
    parser.add_argument("query")
    parser.add_argument("--lib", action="append")
    args = parser.parse_args()
    try:
        graph = gn.Graph(gn.read_verilog(args.netlist), gn.read_lef(gn.default_lef_files()))
        matches = find(graph, read_functions(args.lib or default_liberty()), args.query)
    except (QueryError, gn.NetlistError, SyntaxError) as error:
        print(f"net_query: cannot run: {error}")
        return 2
    for net, index, level in matches:
        print(f"{net} {graph.name(index)} {graph.cell(index)} depth {level}")
    print(f"net_query: {len(matches)} nets")
    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main())
