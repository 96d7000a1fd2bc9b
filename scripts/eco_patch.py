#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for an ECO on a routed database.

Synthesis restructures logic far from a change, so the two netlists are compared by function, not by
structure. Every leaf (a register, macro or clock-gate output, an input port) gets the same random
8,192-bit word in both netlists, keyed by its name (a quarter each with ones at a chance of 1/2, 1/8,
7/8 and 1/64), and every cell is evaluated bit-parallel from its Liberty function. Registers keep their names through synthesis and layout, so two nets with one word
compute the same function of the same registers and ports, unless they differ only on input patterns
that none of these words hits. Sign-off's
equivalence check of the patched layout against the new netlist is the proof; this script only
finds the patch.

A register input, clock-gate input, macro input or output port whose word differs between the old
and the new netlist, or that only the new one has, is a changed endpoint. Its fan-in cone is taken
from the new netlist, down to nets whose word the old netlist has at the output of a cell that the
routed database still holds under its name: those nets are used as they are. The rest of the cone is
copied as new cells and nets. The script writes the patch as Tcl lists for flow/eco.tcl, which finds
every named object in the database by query, and a summary with the estimate.
"""
import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

FUNCTION_RE = re.compile(r"^([A-Z0-9]+?)(x\d|xp\d)")


PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1
LIBERTY_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBERTY_PATTERNS = ["asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"]


def liberty_functions():
    """cell -> {output pin: function tree over input pin names}"""
    functions = {}
    files = sorted(path for pattern in LIBERTY_PATTERNS for path in glob.glob(os.path.join(LIBERTY_DIR, pattern))
                   if "FAKE" not in path)
    if not files:
        raise SystemExit(f"eco_patch: no Liberty in {LIBERTY_DIR}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    tree = parse_function(match.group(1), f"{cell}/{pin}")
                    functions.setdefault(cell, {})[pin] = (tree, compile(tree_to_python(tree), cell, "eval"))
    return functions


def parse_function(text, where):
    """Liberty function as a tree: ("pin", name), ("constant", 0 or 1), ("not", a), ("and" | "or" | "xor", [..])"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"eco_patch: unparsed Liberty function of {where}: {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def series(operator, token, inner):
        parts = [inner()]
        while peek() == token:
            take()
            parts.append(inner())
        return (operator, parts) if len(parts) > 1 else parts[0]

    def or_expression():
        return series("or", "+", and_expression)

    def and_expression():
        return series("and", "*", xor_expression)

    def xor_expression():
        return series("xor", "^", unary)

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise SystemExit(f"eco_patch: unbalanced Liberty function of {where}: {text}")
            return inner
        if token in ("0", "1"):
            return ("constant", int(token))
        return ("pin", token)

    tree = or_expression()
    if position[0] != len(tokens):
        raise SystemExit(f"eco_patch: unparsed Liberty function of {where}: {text}")
    return tree


def tree_to_python(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v['{tree[1]}']"
    if kind == "constant":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {tree_to_python(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_to_python(part) for part in tree[1]) + ")"


def random_word(key, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha512(f"{key!r}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:bits // 8], "little")


# A change that shows only when a 10-bit address matches is seen in one uniform pattern of 1,024, so
# the word is four segments in which each leaf is 1 with a chance of 1/2, 1/8, 7/8 and 1/64.
SEGMENT_BITS = PATTERN_BITS // 4
SEGMENT_ANDS = [(1, False), (3, False), (3, True), (6, False)]


def leaf_word(key):
    word = 0
    for segment, (count, inverted) in enumerate(SEGMENT_ANDS):
        part = (1 << SEGMENT_BITS) - 1
        for draw in range(count):
            part &= random_word((key, segment, draw), SEGMENT_BITS)
        if inverted:
            part ^= (1 << SEGMENT_BITS) - 1
        word |= part << (segment * SEGMENT_BITS)
    return word


def cell_function(cell):
    match = FUNCTION_RE.match(cell)
    if not match:
        raise SystemExit(f"eco_patch: cannot tell the function of cell {cell}")
    function = match.group(1)
    return "INV" if function.startswith("CKINV") else function


SYMMETRIC_RE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^(MAJ|FA|HA)$")
GROUPED_RE = re.compile(r"^(AO|AOI|OA|OAI)\d+$")


def canonical_inputs(function, inputs):
    """inputs: (pin, id) pairs; pins that the function treats alike are sorted"""
    if SYMMETRIC_RE.match(function):
        return tuple(sorted(identity for _, identity in inputs))
    if GROUPED_RE.match(function):
        groups = {}
        for pin, identity in inputs:
            groups.setdefault(pin.rstrip("0123456789"), []).append(identity)
        return tuple(sorted((tuple(sorted(values)) for values in groups.values()), key=lambda group: (len(group), group)))
    return tuple(sorted(inputs))


class Netlist:
    def __init__(self, path, lef, functions):
        self.functions = functions
        self.path = path
        self.module = gate_netlist.read_verilog(path)
        self.graph = gate_netlist.Graph(self.module, lef)
        self.signature = {}
        self.structure = {}
        self.index_of = {instance.name: index for index, instance in enumerate(self.graph.instances)}

    def kind(self, index):
        cell = self.graph.cell(index)
        if self.graph.is_macro(index):
            return "macro"
        if gate_netlist.is_flop(cell):
            return "flop"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith(("TIEHI", "TIELO")):
            return "tie"
        if gate_netlist.is_buffer(cell):
            return "buffer"
        return "logic"

    def net_signature(self, net):
        # iterative, since cones can be deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            key, pending = self.signature_key(current)
            if pending:
                stack.extend(pending)
                continue
            self.signature[current] = key
            stack.pop()
        return self.signature[net]

    def signature_key(self, net):
        """(word, []) when the inputs' words are known, else (None, nets still to do)"""
        drivers = self.graph.net_drivers(net)
        if not drivers:
            return leaf_word(("undriven", net)), []
        if len(drivers) > 1:
            raise SystemExit(f"eco_patch: {self.path}: net {net} has {len(drivers)} drivers")
        index, pin = drivers[0]
        if index == -2:
            if pin not in ("0", "1"):
                return leaf_word(("constant", pin)), []
            return (MASK if pin == "1" else 0), []
        if index == -1:
            return leaf_word(("port", pin)), []
        kind = self.kind(index)
        name = self.graph.name(index)
        if kind == "tie":
            return (MASK if self.graph.cell(index).startswith("TIEHI") else 0), []
        if kind in ("flop", "macro", "gate"):
            return leaf_word((kind, name, pin)), []
        inputs = [(input_pin, self.graph.pin_net(index, input_pin)) for input_pin in self.graph.input_pins(index)]
        pending = [input_net for _, input_net in inputs if input_net not in self.signature]
        if pending:
            return None, pending
        cell = self.graph.cell(index)
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            raise SystemExit(f"eco_patch: no Liberty function for {cell}/{pin} ({name})")
        values = {input_pin: self.signature[input_net] for input_pin, input_net in inputs}
        return eval(function[1], {"MASK": MASK}, {"v": values}), []

    def net_structure(self, net, table):
        """An id that two nets share, in either netlist, only where their cones are built alike"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structure:
                stack.pop()
                continue
            key, pending = self.structure_key(current)
            if pending:
                stack.extend(pending)
                continue
            self.structure[current] = table.setdefault(key, len(table))
            stack.pop()
        return self.structure[net]

    def structure_key(self, net):
        drivers = self.graph.net_drivers(net)
        if not drivers:
            return ("undriven", net), []
        index, pin = drivers[0]
        if index == -2:
            return ("constant", pin), []
        if index == -1:
            return ("port", pin), []
        kind = self.kind(index)
        if kind == "tie":
            return ("constant", "1" if self.graph.cell(index).startswith("TIEHI") else "0"), []
        if kind in ("flop", "macro", "gate"):
            return (kind, self.graph.name(index), pin), []
        inputs = [(input_pin, self.graph.pin_net(index, input_pin)) for input_pin in self.graph.input_pins(index)]
        pending = [input_net for _, input_net in inputs if input_net not in self.structure]
        if pending:
            return None, pending
        if kind == "buffer":
            return ("same", self.structure[inputs[0][1]]), []
        function = cell_function(self.graph.cell(index))
        identities = [(input_pin, self.structure[input_net]) for input_pin, input_net in inputs]
        return ("logic", function, pin, canonical_inputs(function, identities)), []

    def endpoints(self):
        """endpoint name -> net: register, clock-gate and macro inputs and output ports"""
        found = {}
        graph = self.graph
        for index in range(len(graph.instances)):
            kind = self.kind(index)
            if kind not in ("flop", "gate", "macro"):
                continue
            for pin in graph.input_pins(index):
                found[f"{graph.name(index)}/{pin}"] = graph.pin_net(index, pin)
        for port in self.module.ports:
            if self.module.directions[port] != "output":
                continue
            for bit in self.module.bits(port):
                found[f"port:{bit}"] = graph.port_net(bit)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--tcl", required=True, help="patch for flow/eco.tcl")
    parser.add_argument("--summary", required=True, help="estimate and lists, as JSON")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--changed", help="endpoints that the equivalence check found different, one a line; "
                             "they are taken as changed, and their cones are copied by structure alone")
    args = parser.parse_args()

    lef = gate_netlist.read_lef(gate_netlist.default_lef_files())
    functions = liberty_functions()
    old = Netlist(args.old, lef, functions)
    new = Netlist(args.new, lef, functions)
    routed = Netlist(args.routed, lef, functions)
    routed_names = {instance.name: instance.cell for instance in routed.module.instances}

    # changed endpoints: equal by structure, different by the words, or named by the equivalence check
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    table = {}
    for net in old_endpoints.values():
        old.net_structure(net, table)
    for net in new_endpoints.values():
        new.net_structure(net, table)
    forced = set()
    if args.changed:
        with open(args.changed) as handle:
            forced = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    unknown = sorted(forced - set(old_endpoints) - set(new_endpoints))
    if unknown:
        raise SystemExit(f"eco_patch: --changed names endpoints that neither netlist has: {unknown[:5]}")
    changed = []
    added = []
    decided = {"structure": 0, "words": 0, "equivalence": 0}
    for name, net in sorted(new_endpoints.items()):
        if name not in old_endpoints:
            added.append(name)
            continue
        old_net = old_endpoints[name]
        if new.structure[net] == old.structure[old_net] and name not in forced:
            decided["structure"] += 1
            continue
        if new.net_signature(net) != old.net_signature(old_net):
            decided["words"] += 1
            changed.append(name)
        elif name in forced:
            decided["equivalence"] += 1
            changed.append(name)

    # registers that only one netlist has
    def flops(netlist):
        return {netlist.graph.name(index): netlist.graph.cell(index)
                for index in range(len(netlist.graph.instances)) if netlist.kind(index) == "flop"}

    old_flops = flops(old)
    new_flops = flops(new)
    added_flops = sorted(set(new_flops) - set(old_flops))
    removed_flops = sorted(set(old_flops) - set(new_flops))

    for name in added_flops:
        if name in routed_names:
            raise SystemExit(f"eco_patch: new register {name} already names a cell of the routed database")
    for name in list(old_flops) + [old.graph.name(index) for index in range(len(old.graph.instances))
                                   if old.kind(index) in ("gate", "macro")]:
        if name not in routed_names and name not in removed_flops:
            raise SystemExit(f"eco_patch: {name} of the old netlist is not in the routed database")

    # Nets that the routed database drives: the routed netlist of the release, in which timing repair
    # has resized, split and rebuilt logic since synthesis. A net built alike in it and in the new
    # netlist (buffers passed through) is used as it is. So is one with the same word, which keeps the
    # patch small but can be wrong where the two differ only on patterns that no word hit; the
    # equivalence check then names the endpoint, and the next round copies its cone by structure alone.
    reusable = {}
    reusable_words = {}
    for index in range(len(routed.graph.instances)):
        if routed.kind(index) != "logic":
            continue
        name = routed.graph.name(index)
        for pin in routed.graph.output_pins(index):
            net = routed.graph.pin_net(index, pin)
            reusable.setdefault(routed.net_structure(net, table), (name, pin))
            reusable_words.setdefault(routed.net_signature(net), (name, pin))

    # copy the cones
    cells = []          # (name, master)
    connections = []    # (cell, pin, reference)
    copied_net = {}     # new netlist net -> reference
    counter = [0]
    reused = set()

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def resolve(net, strict):
        """reference in the database for a net of the new netlist"""
        if (net, strict) in copied_net:
            return copied_net[(net, strict)]
        drivers = new.graph.net_drivers(net)
        if not drivers:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
        index, pin = drivers[0]
        if index == -2:
            reference = ["constant", pin]
        elif index == -1:
            reference = ["port", pin]
        else:
            kind = new.kind(index)
            name = new.graph.name(index)
            signature = new.net_structure(net, table)
            if kind == "tie":
                reference = ["constant", "1" if new.graph.cell(index).startswith("TIEHI") else "0"]
            elif kind in ("flop", "macro", "gate"):
                if name not in routed_names and name not in added_flops:
                    raise SystemExit(f"eco_patch: cone leaf {name} is neither in the database nor a new register")
                reference = ["pin", name, pin]
            elif signature in reusable:
                reference = ["pin", *reusable[signature]]
                reused.add(reusable[signature])
            elif not strict and new.net_signature(net) in reusable_words:
                reference = ["pin", *reusable_words[new.net_signature(net)]]
                reused.add(reusable_words[new.net_signature(net)])
            elif kind == "buffer":
                reference = resolve(new.graph.pin_net(index, new.graph.input_pins(index)[0]), strict)
            else:
                cell = new_name("cell")
                cells.append((cell, new.graph.cell(index)))
                output = new_name("net")
                for output_pin in new.graph.output_pins(index):
                    output_net = new.graph.pin_net(index, output_pin)
                    if output_pin == pin:
                        connections.append((cell, output_pin, ["net", output]))
                    else:
                        copied_net[(output_net, strict)] = ["pin", cell, output_pin]
                reference = ["net", output]
                copied_net[(net, strict)] = reference
                for input_pin in new.graph.input_pins(index):
                    connections.append((cell, input_pin, resolve(new.graph.pin_net(index, input_pin), strict)))
                return reference
        copied_net[(net, strict)] = reference
        return reference

    endpoint_edits = []   # (instance, pin, reference) for endpoints that the database already has
    new_flop_edits = []   # (flop, master, D reference, clock source)
    for name in changed + added:
        if name.startswith("port:"):
            raise SystemExit(f"eco_patch: output port {name[5:]} changed; the ECO keeps the ports")
        instance, pin = name.rsplit("/", 1)
        index = new.index_of[instance]
        if new.kind(index) == "macro":
            raise SystemExit(f"eco_patch: macro input {name} changed; the script patches registers and gates only")
        if instance in added_flops:
            continue
        if pin in ("CLK",):
            raise SystemExit(f"eco_patch: clock of {instance} changed; the ECO keeps the clock tree")
        endpoint_edits.append((instance, pin, resolve(new_endpoints[name], name in forced)))

    for flop in added_flops:
        index = new.index_of[flop]
        data = resolve(new.graph.pin_net(index, "D"), f"{flop}/D" in forced)
        clock_net = new.graph.pin_net(index, "CLK")
        clock_drivers = new.graph.net_drivers(clock_net)
        source_index, source_pin = clock_drivers[0]
        if source_index == -1:
            clock = ["port", source_pin]
        elif new.kind(source_index) == "gate":
            clock = ["gate", new.graph.name(source_index)]
        else:
            raise SystemExit(f"eco_patch: clock of new register {flop} is neither a port nor a clock gate")
        new_flop_edits.append((flop, new_flops[flop], data, clock))

    # loads of the new registers' outputs come through the copied cones; check that each has some
    used_flops = {reference[1] for _, _, reference in connections + [(e[0], e[1], e[2]) for e in endpoint_edits]
                  if reference[0] == "pin" and reference[1] in added_flops}
    used_flops |= {edit[2][1] for edit in new_flop_edits if edit[2][0] == "pin" and edit[2][1] in added_flops}
    unused = sorted(set(added_flops) - used_flops)

    # old cones that lose their last load: cells of the old netlist whose outputs feed only the old
    # inputs of the changed endpoints, directly or through other such cells (an estimate of the sweep)
    old_loads_left = {}
    dead = set()
    frontier = []
    for name in changed:
        instance, pin = name.rsplit("/", 1)
        net = old_endpoints[name]
        frontier.append((net, (instance, pin)))
    removed_loads = {}
    for net, load in frontier:
        removed_loads.setdefault(net, set()).add(load)
    while frontier:
        net, _ = frontier.pop()
        loads = {(old.graph.name(index) if index >= 0 else "port", pin) for index, pin in old.graph.net_loads(net)}
        if not loads <= removed_loads.get(net, set()):
            continue
        for index, pin in old.graph.net_drivers(net):
            if index < 0 or old.kind(index) not in ("logic", "buffer"):
                continue
            name = old.graph.name(index)
            if name in dead or (name, pin) in reused:
                continue
            outputs = [old.graph.pin_net(index, output) for output in old.graph.output_pins(index)]
            if any(not {(old.graph.name(i) if i >= 0 else "port", p) for i, p in old.graph.net_loads(o)}
                   <= removed_loads.get(o, set()) for o in outputs if o != net):
                continue
            dead.add(name)
            for input_pin in old.graph.input_pins(index):
                input_net = old.graph.pin_net(index, input_pin)
                removed_loads.setdefault(input_net, set()).add((name, input_pin))
                frontier.append((input_net, (name, input_pin)))
    dead_in_database = sorted(name for name in dead if name in routed_names)

    # Tcl patch
    def tcl_list(items):
        return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"

    def tcl_reference(reference):
        return "{" + " ".join(reference) + "}"

    def braced(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        handle.write("set eco_cells {\n")
        for cell, master in cells:
            handle.write(f"  {{{cell} {master}}}\n")
        handle.write("}\nset eco_connections {\n")
        for cell, pin, reference in connections:
            handle.write(f"  {{{cell} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for instance, pin, reference in endpoint_edits:
            handle.write(f"  {{{braced(instance)} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\nset eco_flops {\n")
        for flop, master, data, clock in new_flop_edits:
            handle.write(f"  {{{braced(flop)} {master} {tcl_reference(data)} {tcl_reference(clock)}}}\n")
        handle.write("}\nset eco_dead_estimate {\n")
        for name in dead_in_database:
            handle.write(f"  {braced(name)}\n")
        handle.write("}\n")

    nets_new = len({reference[1] for _, _, reference in connections if reference[0] == "net"})
    existing_nets = {tuple(reference) for _, _, reference in connections if reference[0] in ("pin", "port")}
    existing_nets |= {tuple(reference) for _, _, reference in endpoint_edits if reference[0] in ("pin", "port")}
    summary = {
        "old_netlist": args.old,
        "new_netlist": args.new,
        "endpoints_changed": changed,
        "endpoints_equal_by_structure": decided["structure"],
        "endpoints_different_by_words": decided["words"],
        "endpoints_changed_by_equivalence": decided["equivalence"],
        "endpoints_added": added,
        "endpoints_missing": missing,
        "registers_added": added_flops,
        "registers_removed": removed_flops,
        "registers_unused": unused,
        "cells_copied": len(cells),
        "cells_copied_by_function": {},
        "nets_reused": len(reused),
        "nets_new": nets_new,
        "existing_nets_loaded": len(existing_nets),
        "endpoints_rewired": len(endpoint_edits),
        "cells_dead_estimate": len(dead_in_database),
    }
    for _, master in cells:
        function = cell_function(master)
        summary["cells_copied_by_function"][function] = summary["cells_copied_by_function"].get(function, 0) + 1
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    print(f"eco_patch: endpoints equal by structure {decided['structure']}, different by the words {decided['words']}, "
          f"named by the equivalence check {decided['equivalence']}")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added)} added, {len(missing)} gone; "
          f"registers +{len(added_flops)} -{len(removed_flops)}")
    print(f"eco_patch: {len(cells)} cells copied, {len(reused)} old nets reused, {nets_new} new nets, "
          f"{len(endpoint_edits)} endpoints rewired, about {len(dead_in_database)} cells left dead")
    if missing or removed_flops:
        print(f"eco_patch: endpoints of the old netlist that the new one lacks: {missing[:10]}")
    if unused:
        raise SystemExit(f"eco_patch: new registers that nothing reads: {unused}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
