#!/usr/bin/env python3
"""Spare modules of a layout against their plan and the insertion record

With --eco-map and --eco-nets, the layout is that of a metal-only change: the spares that the fit's
map names must sit on the layout nets of their patch nets, the change's new nets must carry exactly
the pins of the map, and every other spare must be tied and open as the insertion left it.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

FIT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_fit.py")

# OpenDB names of the orientations, as the record may give them, and their DEF names
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTS = set(ORIENTS.values())
TURNED = {"W", "E", "FE", "FW"}
TIE_MASTERS = ("TIELO", "TIEHI")
SHOWN = 5

NAME = r"(?:\\.|[^\s()\\;])+"
COMPONENT_RE = re.compile(rf"\s*-\s+({NAME})\s+(\S+)(.*)", re.S)
PLACEMENT_RE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_RE = re.compile(rf"\s*-\s+({NAME})((?:\s*\(\s*{NAME}\s+{NAME}(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(\+.*)?", re.S)
CONNECTION_RE = re.compile(rf"\(\s*({NAME})\s+({NAME})")
PIN_RE = re.compile(rf"\s*-\s+({NAME})\s+\+\s+NET\s+({NAME})(.*)", re.S)


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_file(path, what):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}") from None


# plan

def read_plan(path):
    try:
        plan = json.loads(read_file(path, "plan"))
    except json.JSONDecodeError as error:
        raise Unreadable(f"plan {path}: {error}") from None
    try:
        cells = [(str(master), int(count)) for master, count in plan["cells"]]
        modules = [{"name": str(entry["name"]), "unit": str(entry["unit"]), "x": float(entry["x"]),
                    "y": float(entry["y"]), "clock": str(entry["clock"])} for entry in plan["modules"]]
        keep_out = [{"name": str(entry["name"]), "box": [float(value) for value in entry["box"]]}
                    for entry in plan["keep_out"]]
        tidy = {"cells": cells, "tie": str(plan["tie"]), "ties": int(plan["ties"]),
                "distance_bound_um": float(plan["distance_bound_um"]),
                "module_reach_um": float(plan["module_reach_um"]), "keep_out": keep_out, "modules": modules}
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"plan {path}: missing or malformed entry ({error!r})") from None
    if not cells or not modules:
        raise Unreadable(f"plan {path}: no cells or no modules")
    if any(count < 1 for _, count in cells) or tidy["ties"] < 1:
        raise Unreadable(f"plan {path}: a cell count or the tie count is below 1")
    if not tidy["tie"].startswith(TIE_MASTERS):
        raise Unreadable(f"plan {path}: tie master {tidy['tie']} is neither TIELO nor TIEHI")
    if any(len(entry["box"]) != 4 for entry in keep_out):
        raise Unreadable(f"plan {path}: a keep-out box without four numbers")
    names = [module["name"] for module in modules]
    if len(set(names)) != len(names):
        raise Unreadable(f"plan {path}: a module name is given twice")
    return tidy


def expected_cells(plan, module):
    """Names and masters of one module's cells in plan order, then its ties."""
    cells = []
    for master, count in plan["cells"]:
        cells += [master] * count
    named = [(f"spare_{module}_{index}", master) for index, master in enumerate(cells)]
    ties = [(f"spare_{module}_tie{index}", plan["tie"]) for index in range(plan["ties"])]
    return named, ties


# insertion record

def read_record(path):
    lines = read_file(path, "record").splitlines()
    record = {}
    duplicates = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(fields) != 6:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        name, master, x_text, y_text, orient, module = fields
        try:
            x, y = float(x_text), float(y_text)
        except ValueError:
            raise Unreadable(f"{where}: unparsed line '{line}'") from None
        if not (math.isfinite(x) and math.isfinite(y)):
            raise Unreadable(f"{where}: point is not finite")
        if orient not in ORIENTS and orient not in DEF_ORIENTS:
            raise Unreadable(f"{where}: unknown orientation {orient}")
        if name in record:
            duplicates.append(name)
        record[name] = {"master": master, "x": x, "y": y, "orient": ORIENTS.get(orient, orient),
                        "module": module, "line": number}
    return record, duplicates


# metal-only change: the fit's map and the layout nets of its patch nets

SPARE_NAME_RE = re.compile(r"spare_(.+)_(\d+)")


def read_eco_map(path):
    try:
        document = json.loads(read_file(path, "map"))
    except json.JSONDecodeError as error:
        raise Unreadable(f"map {path}: {error}") from None
    try:
        cells = [{"cell": str(entry["cell"]), "kind": str(entry["kind"]), "spare": str(entry["spare"]),
                  "module": str(entry["module"]), "pins": {str(pin): str(net) for pin, net in entry["pins"].items()},
                  "distance_um": float(entry["distance_um"]),
                  "register": None if entry["register"] is None else str(entry["register"]),
                  "register_distance_um": None if entry["register_distance_um"] is None
                  else float(entry["register_distance_um"])}
                 for entry in document["cells"]]
        ports = {str(name): {"direction": str(entry["direction"]), "net": str(entry["net"]),
                             "register": str(entry["register"]), "pin": str(entry["pin"])}
                 for name, entry in document["ports"].items()}
        new = [str(net) for net in document["nets"]["new"]]
        from_layout = [str(net) for net in document["nets"]["from_layout"]]
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise Unreadable(f"map {path}: missing or malformed entry ({error!r})") from None
    if not cells:
        raise Unreadable(f"map {path}: no cells")
    taken = {}
    for cell in cells:
        match = SPARE_NAME_RE.fullmatch(cell["spare"])
        if not match or match.group(1) != cell["module"]:
            raise Unreadable(f"map {path}: spare {cell['spare']} of cell {cell['cell']} is not a spare of "
                             f"module {cell['module']}")
        if cell["spare"] in taken:
            raise Unreadable(f"map {path}: spare {cell['spare']} takes cells {taken[cell['spare']]} "
                             f"and {cell['cell']}")
        taken[cell["spare"]] = cell["cell"]
        if not cell["pins"]:
            raise Unreadable(f"map {path}: cell {cell['cell']} has no pins")
        unknown = sorted(set(cell["pins"].values()) - set(new) - set(from_layout))
        if unknown:
            raise Unreadable(f"map {path}: cell {cell['cell']} names net {unknown[0]}, "
                             f"neither new nor from the layout")
    if set(new) & set(from_layout):
        raise Unreadable(f"map {path}: net {sorted(set(new) & set(from_layout))[0]} is both new and from the layout")
    for name, port in ports.items():
        if port["direction"] not in ("input", "output"):
            raise Unreadable(f"map {path}: port {name} has direction {port['direction']}")
        if port["direction"] == "output" and port["net"] not in new:
            raise Unreadable(f"map {path}: output port {name} is on net {port['net']}, which is not new")
    return {"cells": cells, "ports": ports, "new": new, "from_layout": from_layout}


def read_resolved(path, eco):
    """Layout net of each patch net, from lines 'patch_net layout_net'."""
    resolved = {}
    for number, line in enumerate(read_file(path, "resolved nets").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        if fields[0] in resolved:
            raise Unreadable(f"{path}:{number}: patch net {fields[0]} is given twice")
        resolved[fields[0]] = fields[1]
    missing = [net for net in eco["new"] + eco["from_layout"] if net not in resolved]
    if missing:
        raise Unreadable(f"resolved nets {path}: no layout net for patch net {missing[0]}"
                         + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return resolved


# LEF sizes and clock pins

def read_lef_extras(paths):
    sizes = {}
    clock_pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_file(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                clock_pins.setdefault(macro, set())
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: unparsed SIZE of {macro}: '{line.strip()}'")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "USE" and pin is not None and len(words) >= 2 and words[1] == "CLOCK":
                clock_pins[macro].add(pin)
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, clock_pins


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF {path}: no {keyword} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_file(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"DEF {path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    # components: masters from the shared reader, placement from our own pass
    try:
        listed = gn.read_def_components(path)
    except gn.NetlistError as error:
        raise Unreadable(str(error)) from None
    _, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = COMPONENT_RE.fullmatch(statement)
        if not match:
            raise Unreadable(f"DEF {path}: unparsed component '{statement.strip()[:80]}'")
        name, master, rest = match.groups()
        placement = PLACEMENT_RE.search(rest)
        if placement:
            status, x, y, orient = placement.groups()
            if orient not in DEF_ORIENTS:
                raise Unreadable(f"DEF {path}: component {plain(name)} has orientation {orient}")
            components[name] = Component(name, master, status, int(x), int(y), orient)
        elif re.search(r"\+\s+UNPLACED\b", rest) or "+" not in rest:
            components[name] = Component(name, master, "UNPLACED", 0, 0, "N")
        else:
            raise Unreadable(f"DEF {path}: unparsed placement of {plain(name)}: '{rest.strip()[:80]}'")
    if len(components) != len(listed) or any(components.get(name) is None or components[name].master != master
                                             for name, master in listed):
        raise Unreadable(f"DEF {path}: components read {len(components)} times, the shared reader {len(listed)}")

    # ports
    count, body = section(text, "PINS", path)
    ports = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = PIN_RE.fullmatch(statement)
        if not match:
            raise Unreadable(f"DEF {path}: unparsed pin '{statement.strip()[:80]}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", match.group(3))
        ports[match.group(1)] = direction.group(1) if direction else "INOUT"
    if len(ports) != count:
        raise Unreadable(f"DEF {path}: PINS says {count}, found {len(ports)}")

    # nets: connections only, the routing is not read
    count, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = NET_RE.match(statement)
        if not match or (match.end() != len(statement) and not statement[match.end():].isspace()):
            raise Unreadable(f"DEF {path}: unparsed net '{statement.strip()[:80]}'")
        if match.group(1) in nets:
            raise Unreadable(f"DEF {path}: net {plain(match.group(1))} given twice")
        nets[match.group(1)] = CONNECTION_RE.findall(match.group(2))
    if len(nets) != count:
        raise Unreadable(f"DEF {path}: NETS says {count}, found {len(nets)}")
    return scale, components, ports, nets


class Connectivity:
    """Drivers and pins of every net; a port pin is (None, port name).

    A pin on two nets makes the DEF unreadable, unless strict is off: the pin then keeps its first
    net in net_of and is listed in doubled, for the check of a change that rewired it."""

    def __init__(self, components, ports, nets, lef, strict=True):
        self.components = components
        self.lef = lef
        self.net_of = {}
        self.pins = {}
        self.drivers = {}
        self.doubled = []
        for net, connections in nets.items():
            pins = []
            drivers = []
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in ports:
                        raise Unreadable(f"net {plain(net)} names port {plain(pin)}, which is not in PINS")
                    pins.append((None, pin))
                    if ports[pin] == "INPUT":
                        drivers.append((None, pin))
                    continue
                component = components.get(owner)
                if component is None:
                    raise Unreadable(f"net {plain(net)} names instance {plain(owner)}, which is not a component")
                cell = lef[component.master]
                if pin in cell.supplies:
                    continue
                if pin not in cell.pins:
                    raise Unreadable(f"net {plain(net)}: {component.master} of {plain(owner)} has no pin {pin}")
                if (owner, pin) in self.net_of:
                    if strict:
                        raise Unreadable(f"pin {plain(owner)}/{pin} is on nets {plain(self.net_of[owner, pin])} "
                                         f"and {plain(net)}")
                    self.doubled.append((owner, pin, self.net_of[owner, pin], net))
                else:
                    self.net_of[owner, pin] = net
                pins.append((owner, pin))
                if cell.pins[pin] == "OUTPUT":
                    drivers.append((owner, pin))
            self.pins[net] = pins
            self.drivers[net] = drivers

    def inputs(self, name):
        return [pin for pin, direction in self.lef[self.components[name].master].pins.items()
                if direction != "OUTPUT"]

    def outputs(self, name):
        return [pin for pin, direction in self.lef[self.components[name].master].pins.items()
                if direction == "OUTPUT"]

    def clock_source(self, net, clock):
        """None when the net's driver chain leads to the clock port through buffers and inverters only,
        else why not."""
        seen = set()
        while True:
            if net in seen:
                return f"net {plain(net)} is in a loop"
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"net {plain(net)} has {len(drivers)} drivers"
            owner, pin = drivers[0]
            if owner is None:
                return None if pin == clock else f"net {plain(net)} is driven by port {plain(pin)}, not {clock}"
            master = self.components[owner].master
            if not (gn.is_buffer(master) or gn.is_inverter(master)):
                return f"net {plain(net)} is driven by {plain(owner)} ({master}), not a buffer or inverter"
            inputs = self.inputs(owner)
            if len(inputs) != 1:
                return f"{plain(owner)} ({master}) has {len(inputs)} inputs"
            upstream = self.net_of.get((owner, inputs[0]))
            if upstream is None:
                return f"input {inputs[0]} of {plain(owner)} is unconnected"
            net = upstream


# items

class Item:
    def __init__(self, name):
        self.name = name
        self.problems = []
        self.detail = ""

    def fail(self, text):
        self.problems.append(text)

    def line(self):
        if not self.problems:
            return f"spares: {self.name}: pass {self.detail}".rstrip()
        shown = "; ".join(self.problems[:SHOWN])
        more = f"; and {len(self.problems) - SHOWN} more" if len(self.problems) > SHOWN else ""
        count = "1 problem" if len(self.problems) == 1 else f"{len(self.problems)} problems"
        return f"spares: {self.name}: FAIL {count}: {shown}{more}"


def box_of(component, sizes, scale):
    width, height = (round(value * scale) for value in sizes[component.master])
    if component.orient in TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def check(plan, record, duplicates, scale, components, connectivity, sizes, clock_pins, eco=None, resolved=None):
    by_plain = {plain(name): name for name in components}
    used = {cell["spare"] for cell in eco["cells"]} if eco else set()
    expected = {}
    owner = {}
    for module in plan["modules"]:
        named, ties = expected_cells(plan, module["name"])
        expected[module["name"]] = (named, ties)
        for name, _ in named + ties:
            owner[name] = module["name"]
    spares = sorted(name for name in by_plain if name.startswith("spare_"))
    items = []

    # kinds and counts
    item = Item("kinds and counts")
    for module in plan["modules"]:
        named, ties = expected[module["name"]]
        for name, master in named + ties:
            if name not in by_plain:
                item.fail(f"{name} is missing")
            elif components[by_plain[name]].master != master:
                item.fail(f"{name} is {components[by_plain[name]].master}, the plan has {master}")
    for name in spares:
        if name not in owner:
            item.fail(f"{name} is in no module of the plan")
    cells = sum(count for _, count in plan["cells"])
    item.detail = (f"{len(plan['modules'])} modules, each of {cells} cells in {len(plan['cells'])} kinds "
                   f"and {plan['ties']} tie cells")
    items.append(item)

    # unchanged
    item = Item("unchanged")
    for name in duplicates:
        item.fail(f"{name} is recorded twice")
    tolerance = 0.0005 + 0.5 / scale
    for name in spares:
        component = components[by_plain[name]]
        entry = record.get(name)
        if entry is None:
            item.fail(f"{name} is not in the record")
            continue
        x, y = component.x / scale, component.y / scale
        if component.master != entry["master"]:
            item.fail(f"{name} is {component.master}, recorded as {entry['master']}")
        if component.status != "FIXED":
            item.fail(f"{name} is {component.status}, not FIXED")
        if abs(x - entry["x"]) > tolerance or abs(y - entry["y"]) > tolerance:
            item.fail(f"{name} is at ({x:.3f}, {y:.3f}), recorded at ({entry['x']:.3f}, {entry['y']:.3f})")
        if component.orient != entry["orient"]:
            item.fail(f"{name} is {component.orient}, recorded as {entry['orient']}")
        if owner.get(name, entry["module"]) != entry["module"]:
            item.fail(f"{name} is recorded in module {entry['module']}")
    for name in sorted(set(record) - set(by_plain)):
        item.fail(f"{name} of record line {record[name]['line']} is not in the DEF")
    if not spares:
        item.fail("no spare in the DEF")
    item.detail = f"{len(spares)} spares as in the {len(record)} record lines, every one FIXED"
    items.append(item)

    # places
    item = Item("places")
    reach = plan["module_reach_um"]
    spread = {}
    for module in plan["modules"]:
        named, ties = expected[module["name"]]
        spread[module["name"]] = 0.0
        for name, _ in named + ties:
            if name not in by_plain:
                continue
            x0, y0, x1, y1 = (value / scale for value in box_of(components[by_plain[name]], sizes, scale))
            offset = max(abs(x0 - module["x"]), abs(x1 - module["x"]), abs(y0 - module["y"]),
                         abs(y1 - module["y"]))
            spread[module["name"]] = max(spread[module["name"]], offset)
            if offset > reach + 1e-9:
                item.fail(f"{name} box ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}) reaches {offset:.3f} um "
                          f"from ({module['x']:g}, {module['y']:g}) of {module['name']}")
    for name in spares:
        x0, y0, x1, y1 = box_of(components[by_plain[name]], sizes, scale)
        for entry in plan["keep_out"]:
            left, bottom, right, top = (round(value * scale) for value in entry["box"])
            if x0 < right and left < x1 and y0 < top and bottom < y1:
                item.fail(f"{name} overlaps keep-out box '{entry['name']}'")
    if not spares:
        item.fail("no spare in the DEF")
    if spread:
        widest = max(spread, key=spread.get)
        item.detail = (f"cell boxes at most {spread[widest]:.3f} um per axis from their module's point "
                       f"({widest}, limit {reach:g}), none in the {len(plan['keep_out'])} keep-out boxes")
    items.append(item)

    # ties
    item = Item("ties")
    flops = {master for master, _ in plan["cells"] if gn.is_flop(master)}
    checked = 0
    for module in plan["modules"]:
        named, ties = expected[module["name"]]
        members = {by_plain[name] for name, _ in named + ties if name in by_plain}
        tie_names = {by_plain[name] for name, _ in ties if name in by_plain}
        for name, master in named:
            if name not in by_plain or name in used:
                continue
            instance = by_plain[name]
            master = components[instance].master
            clock = clock_pins.get(master, set()) if master in flops else set()
            if master in flops and len(clock) != 1:
                raise Unreadable(f"{master} has {len(clock)} clock pins in the LEF")
            for pin in connectivity.inputs(instance):
                checked += 1
                net = connectivity.net_of.get((instance, pin))
                if net is None:
                    item.fail(f"{name}/{pin} is unconnected")
                    continue
                if pin in clock:
                    why = connectivity.clock_source(net, module["clock"])
                    if why:
                        item.fail(f"{name}/{pin} is not on the {module['clock']} clock network: {why}")
                    continue
                drivers = connectivity.drivers[net]
                strangers = [pair for pair in connectivity.pins[net] if pair[0] not in members]
                if (len(drivers) != 1 or drivers[0][0] not in tie_names
                        or not components[drivers[0][0]].master.startswith(TIE_MASTERS)):
                    shown = ", ".join(f"{plain(owner or 'port')}/{plain(pin)}" for owner, pin in drivers) or "nothing"
                    item.fail(f"{name}/{pin} is on net {plain(net)} driven by {shown}, not a tie of {module['name']}")
                elif strangers:
                    other, other_pin = strangers[0]
                    item.fail(f"{name}/{pin} is on tie net {plain(net)}, which also carries "
                              f"{plain(other or 'port')}/{plain(other_pin)}")
        for name, _ in ties:
            if name not in by_plain:
                continue
            for pin in connectivity.outputs(by_plain[name]):
                net = connectivity.net_of.get((by_plain[name], pin))
                strangers = [pair for pair in connectivity.pins.get(net, []) if pair[0] not in members]
                if strangers:
                    other, other_pin = strangers[0]
                    item.fail(f"tie {name} drives {plain(other or 'port')}/{plain(other_pin)} outside its module")
    if not checked:
        item.fail("no spare input pin in the DEF")
    item.detail = f"{checked} input pins on their module's ties or, for flop clocks, on their module's clock"
    if eco:
        item.detail += f", the {len(used)} spares of the change aside"
    items.append(item)

    # unloaded
    item = Item("unloaded")
    checked = 0
    for module in plan["modules"]:
        named, _ = expected[module["name"]]
        for name, _ in named:
            if name not in by_plain or name in used:
                continue
            instance = by_plain[name]
            for pin in connectivity.outputs(instance):
                checked += 1
                net = connectivity.net_of.get((instance, pin))
                if net is None:
                    continue
                others = [pair for pair in connectivity.pins[net] if pair != (instance, pin)]
                if others:
                    other, other_pin = others[0]
                    item.fail(f"{name}/{pin} drives net {plain(net)} with {len(others)} more pins, "
                              f"such as {plain(other or 'port')}/{plain(other_pin)}")
    if not checked:
        item.fail("no spare output pin in the DEF")
    item.detail = f"{checked} output pins open"
    if eco:
        item.detail += f", the {len(used)} spares of the change aside"
    items.append(item)

    report = None
    if eco:
        eco_checks, report = check_change(plan, eco, resolved, expected, owner, by_plain, components, connectivity,
                                          clock_pins)
        items += eco_checks

    # distance bound
    registers = [component for name, component in components.items()
                 if gn.is_flop(component.master) and not plain(name).startswith("spare_")]
    unplaced = [plain(component.name) for component in registers if component.status == "UNPLACED"]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} registers are unplaced, such as {unplaced[0]}")
    if not registers:
        raise Unreadable("no registers in the DEF")
    distances = {}
    for kind, _ in plan["cells"]:
        item = Item(f"distance to {kind}")
        points = []
        for module in plan["modules"]:
            named, _ = expected[module["name"]]
            for name, master in named:
                if master == kind and name in by_plain and components[by_plain[name]].master == kind:
                    component = components[by_plain[name]]
                    points.append((component.x / scale, component.y / scale, module["name"]))
        if not points:
            item.fail("no module holds this kind")
            items.append(item)
            continue
        far = (-1.0, None)
        total = 0.0
        for register in registers:
            x, y = register.x / scale, register.y / scale
            distance = min(abs(px - x) + abs(py - y) for px, py, _ in points)
            total += distance
            if distance > far[0]:
                far = (distance, register)
        mean = total / len(registers)
        x, y = far[1].x / scale, far[1].y / scale
        module = min(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))[2]
        worst = (far[0], plain(far[1].name), module)
        distances[kind] = (worst, mean)
        text = (f"{worst[0]:.1f} um from {worst[1]} to {worst[2]} "
                f"(bound {plan['distance_bound_um']:g}, mean {mean:.1f} um, {len(registers)} registers)")
        if worst[0] > plan["distance_bound_um"] + 1e-9:
            item.fail(text)
        else:
            item.detail = f"worst {text}"
        items.append(item)
    return items, spread, distances, report


def pin_name(owner, pin):
    return f"{plain(owner)}/{plain(pin)}" if owner else f"port {plain(pin)}"


def spare_order(name):
    match = SPARE_NAME_RE.fullmatch(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_change(plan, eco, resolved, expected, owner, by_plain, components, connectivity, clock_pins):
    """Items of a metal-only change on the spares, and what it used and left of them."""
    nets = {plain(net): net for net in connectivity.pins}
    used = {cell["spare"] for cell in eco["cells"]}
    clocks = {module["name"]: module["clock"] for module in plan["modules"]}
    ties_of = {module["name"]: sorted(by_plain[name] for name, _ in expected[module["name"]][1] if name in by_plain)
               for module in plan["modules"]}
    items = []

    # used spares
    item = Item("used spares")
    checked = 0
    for cell in eco["cells"]:
        spare = cell["spare"]
        if spare not in owner:
            item.fail(f"{spare} of patch cell {cell['cell']} is in no module of the plan")
            continue
        if spare not in by_plain:
            item.fail(f"{spare} of patch cell {cell['cell']} is not in the DEF")
            continue
        instance = by_plain[spare]
        master = components[instance].master
        if master != cell["kind"]:
            item.fail(f"{spare} is {master}, the map has {cell['kind']} for patch cell {cell['cell']}")
            continue
        pins = connectivity.lef[master].pins
        for pin, patch_net in sorted(cell["pins"].items()):
            checked += 1
            want = resolved[patch_net]
            have = connectivity.net_of.get((instance, pin))
            if pin not in pins:
                item.fail(f"{spare} ({master}) has no pin {pin}, which the map puts on patch net {patch_net}")
            elif have is None:
                item.fail(f"{spare}/{pin} is on no net, the map puts it on {want} (patch net {patch_net})")
            elif plain(have) != want:
                item.fail(f"{spare}/{pin} is on net {plain(have)}, the map puts it on {want} (patch net {patch_net})")

        # A pin that the map leaves out keeps release 1.6's wiring: the module's tie, its clock, or open.
        for pin, direction in sorted(pins.items()):
            if pin in cell["pins"]:
                continue
            net = connectivity.net_of.get((instance, pin))
            if direction == "OUTPUT":
                others = [pair for pair in connectivity.pins.get(net, []) if pair != (instance, pin)]
                if others:
                    item.fail(f"{spare}/{pin} drives net {plain(net)}, with {pin_name(*others[0])}, "
                              f"which the map does not give it")
                continue
            if net is None:
                item.fail(f"{spare}/{pin} is on no net, and the map gives it none")
                continue
            if gn.is_flop(master) and pin in clock_pins.get(master, set()):
                if connectivity.clock_source(net, clocks[owner[spare]]) is None:
                    continue
            drivers = connectivity.drivers[net]
            if len(drivers) != 1 or drivers[0][0] not in ties_of[owner[spare]]:
                item.fail(f"{spare}/{pin} is on net {plain(net)}, which the map does not give it")
    item.detail = (f"{len(eco['cells'])} spares as the map has them, {checked} pins on the layout nets "
                   f"of their patch nets")
    items.append(item)

    # new nets
    item = Item("new nets")
    wanted = {net: set() for net in eco["new"]}
    for cell in eco["cells"]:
        for pin, patch_net in cell["pins"].items():
            if patch_net in wanted:
                wanted[patch_net].add((cell["spare"], pin))
    registers = 0
    for port in eco["ports"].values():
        if port["direction"] == "output":
            wanted[port["net"]].add((port["register"], port["pin"]))
            registers += 1
    for patch_net in eco["new"]:
        layout = resolved[patch_net]
        if not layout.startswith("eco_"):
            item.fail(f"patch net {patch_net} is on layout net {layout}, not on a new eco_ net")
        if layout not in nets:
            item.fail(f"net {layout} (patch net {patch_net}) is not in the DEF")
            continue
        have = {(plain(pin_owner) if pin_owner else None, plain(pin))
                for pin_owner, pin in connectivity.pins[nets[layout]]}
        for pair in sorted(wanted[patch_net] - have):
            item.fail(f"net {layout} (patch net {patch_net}) lacks {pin_name(*pair)}")
        for pair in sorted(have - wanted[patch_net], key=str):
            item.fail(f"net {layout} (patch net {patch_net}) also carries {pin_name(*pair)}, "
                      f"which the map does not give it")
        drivers = connectivity.drivers[nets[layout]]
        if len(drivers) != 1:
            item.fail(f"net {layout} (patch net {patch_net}) has {len(drivers)} drivers")
    item.detail = (f"{len(eco['new'])} nets with exactly the pins of the map, the register pins of the "
                   f"patch's {registers} outputs among them")
    items.append(item)

    # tie nets
    item = Item("tie nets")
    checked = 0
    for module in plan["modules"]:
        for tie in ties_of[module["name"]]:
            for pin in connectivity.outputs(tie):
                net = connectivity.net_of.get((tie, pin))
                if net is None:
                    continue
                checked += 1
                others = [pair for pair in connectivity.drivers[net] if pair != (tie, pin)]
                if others:
                    item.fail(f"tie net {plain(net)} of {plain(tie)} is also driven by "
                              + ", ".join(pin_name(*pair) for pair in others))
    if not checked:
        item.fail("no tie net in the DEF")
    item.detail = f"{checked} tie nets driven by their tie cell alone"
    items.append(item)

    # one net a pin
    item = Item("one net a pin")
    for pin_owner, pin, first, second in connectivity.doubled:
        item.fail(f"{pin_name(pin_owner, pin)} is on nets {plain(first)} and {plain(second)}")
    item.detail = "no pin on two nets"
    items.append(item)

    # used and left
    left = []
    for module in plan["modules"]:
        named, _ = expected[module["name"]]
        counts = {}
        for kind, count in plan["cells"]:
            counts[kind] = counts.get(kind, 0) + count
        row = []
        for kind, count in counts.items():
            names = [name for name, master in named if master == kind]
            taken = sum(1 for name in names if name in used)
            present = sum(1 for name in names if name not in used and name in by_plain
                          and components[by_plain[name]].master == kind)
            row.append((kind, count, taken, present))
        left.append((module["name"], row))
    report = {"used": sorted(eco["cells"], key=lambda cell: spare_order(cell["spare"])), "left": left}
    return items, report


def report_lines(report):
    lines = []
    per_module = {}
    for cell in report["used"]:
        per_module[cell["module"]] = per_module.get(cell["module"], 0) + 1
    lines.append(f"spares: used: {len(report['used'])} spares in {len(per_module)} modules ("
                 + ", ".join(f"{module} {count}" for module, count in sorted(per_module.items())) + ")")
    for cell in report["used"]:
        register = "no register"
        if cell["register"]:
            register = f"register {cell['register']}"
            if cell["register_distance_um"] is not None:
                register += f" at {cell['register_distance_um']:.3f} um"
        lines.append(f"spares: used in {cell['module']}: {cell['spare']} {cell['kind']} for patch cell "
                     f"{cell['cell']}, {cell['distance_um']:.3f} um from its anchor, {register}")
    whole = []
    for module, row in report["left"]:
        planned = sum(count for _, count, _, _ in row)
        short = [entry for entry in row if entry[3] != entry[1]]
        if not short:
            whole.append(module)
            continue
        lines.append(f"spares: left in {module}: {sum(entry[3] for entry in row)} of {planned}; "
                     + ", ".join(f"{kind} {present} of {count}" for kind, count, _, present in short)
                     + "; the other kinds as planned")
    if whole:
        planned = sum(count for _, count, _, _ in report["left"][0][1])
        lines.append(f"spares: left in {len(whole)} other modules: all {planned} cells of each ({', '.join(whole)})")
    return lines


def run_fit(args):
    item = Item("fit")
    if not os.path.isfile(FIT_SCRIPT):
        raise Unreadable(f"fit script {FIT_SCRIPT} does not exist")
    command = [sys.executable, FIT_SCRIPT, "--plan", args.plan, "--def", args.def_path,
               "--patch", args.fit_patch, "--ports", args.fit_ports]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.fit_timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"fit did not end within {args.fit_timeout:g} s") from None
    lines = [line.strip() for line in (result.stdout + "\n" + result.stderr).splitlines() if line.strip()]
    last = " | ".join(lines[-3:]) or "no output"
    if result.returncode == 0:
        item.detail = last
    elif result.returncode == 1:
        item.fail(f"fit exit 1: {last}")
    else:
        raise Unreadable(f"fit exit {result.returncode}: {last}")
    return item


def write_rst(path, plan, components, scale, spread, distances, report=None):
    by_plain = {plain(name): name for name in components}
    lines = [".. list-table:: Spare modules", "   :header-rows: 1", "",
             "   * - module", "     - unit", "     - place (um)", "     - kinds placed", "     - cells and ties",
             "     - farthest cell edge (um)"]
    for module in plan["modules"]:
        named, ties = expected_cells(plan, module["name"])
        present = [(name, master) for name, master in named + ties
                   if name in by_plain and components[by_plain[name]].master == master]
        kinds = {master for name, master in present if not name.split("_")[-1].startswith("tie")}
        lines += [f"   * - {module['name']}", f"     - {module['unit']}",
                  f"     - {module['x']:.2f}, {module['y']:.2f}", f"     - {len(kinds)} of {len(plan['cells'])}",
                  f"     - {len(present)} of {len(named) + len(ties)}",
                  f"     - {spread.get(module['name'], 0.0):.2f}"]
    lines += ["", ".. list-table:: Distance from the registers to the nearest cell of each kind",
              "   :header-rows: 1", "", "   * - kind", "     - max (um)", "     - mean (um)",
              "     - worst register", "     - its module"]
    for kind, ((worst, register, module), mean) in distances.items():
        lines += [f"   * - {kind}", f"     - {worst:.1f}", f"     - {mean:.1f}", f"     - ``{register}``",
                  f"     - {module}"]
    lines += ["", f"Distances are Manhattan, from the register's origin to the cell's origin, against the "
                  f"bound of {plan['distance_bound_um']:g} um."]
    if report:
        lines += eco_rst(report)
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def eco_rst(report):
    lines = ["", ".. list-table:: Spares used by the metal-only change", "   :header-rows: 1", "",
             "   * - module", "     - kind", "     - spare", "     - patch cell", "     - from its anchor (um)",
             "     - register", "     - to the register (um)"]
    for cell in report["used"]:
        distance = "" if cell["register_distance_um"] is None else f"{cell['register_distance_um']:.3f}"
        register = f"``{cell['register']}``" if cell["register"] else ""
        lines += [f"   * - {cell['module']}", f"     - {cell['kind']}", f"     - {cell['spare']}",
                  f"     - ``{cell['cell']}``", f"     - {cell['distance_um']:.3f}", f"     - {register}",
                  f"     - {distance}"]
    rows = [(module, kind, count, taken, present) for module, row in report["left"]
            for kind, count, taken, present in row if present != count]
    short = sorted({module for module, *_ in rows})
    lines += [""]
    if rows:
        lines += [".. list-table:: Spares left, where a module holds fewer of a kind than the plan",
                  "   :header-rows: 1", "", "   * - module", "     - kind", "     - plan", "     - used", "     - left"]
        for module, kind, count, taken, present in rows:
            lines += [f"   * - {module}", f"     - {kind}", f"     - {count}", f"     - {taken}", f"     - {present}"]
        lines += ["", f"Every other kind of modules {', '.join(short)}, and every kind of the other "
                      f"{len(report['left']) - len(short)} modules, is left at the plan's count."]
    else:
        lines += ["Every module holds every kind at the plan's count."]
    return lines


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"spares: cannot check: {message}")
        sys.exit(2)


def main(argv=None):
    parser = Parser(description="Spare modules of a layout against the plan and the insertion record.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True, help="insertion record (spares.txt)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology and cell LEFs, macros included")
    parser.add_argument("--fit-patch")
    parser.add_argument("--fit-ports")
    parser.add_argument("--fit-timeout", type=float, default=3600.0)
    parser.add_argument("--eco-map", help="the fit's map of a metal-only change, with --def of that change's layout")
    parser.add_argument("--eco-nets", help="layout net of each patch net of the change (resolved.txt)")
    parser.add_argument("--rst", help="file for the tables of the run record")
    args = parser.parse_args(argv)
    if (args.fit_patch is None) != (args.fit_ports is None):
        parser.error("--fit-patch and --fit-ports go together")
    if (args.eco_map is None) != (args.eco_nets is None):
        parser.error("--eco-map and --eco-nets go together")
    if args.eco_map and args.fit_patch:
        parser.error("--fit-patch does not go with --eco-map: the fit would count the spares of the change as free")

    try:
        plan = read_plan(args.plan)
        record, duplicates = read_record(args.record)
        eco = read_eco_map(args.eco_map) if args.eco_map else None
        resolved = read_resolved(args.eco_nets, eco) if eco else None
        try:
            lef = gn.read_lef(args.lef)
        except gn.NetlistError as error:
            raise Unreadable(str(error)) from None
        sizes, clock_pins = read_lef_extras(args.lef)
        scale, components, ports, nets = read_def(args.def_path)
        unknown = sorted({component.master for component in components.values()
                          if component.master not in lef or component.master not in sizes})
        if unknown:
            raise Unreadable(f"masters in no LEF: {', '.join(unknown[:SHOWN])}")
        for master in {master for master, _ in plan["cells"]} | {plan["tie"]}:
            if master not in lef:
                raise Unreadable(f"plan master {master} is in no LEF")
        for clock in sorted({module["clock"] for module in plan["modules"]}):
            if clock not in ports:
                raise Unreadable(f"clock port {clock} is not in the DEF's PINS")
        connectivity = Connectivity(components, ports, nets, lef, strict=eco is None)
        items, spread, distances, report = check(plan, record, duplicates, scale, components, connectivity, sizes,
                                                 clock_pins, eco, resolved)
    except Unreadable as error:
        print(f"spares: cannot check: {error}")
        return 2

    for item in items:
        print(item.line())
    if report:
        for line in report_lines(report):
            print(line)
    if args.fit_patch:
        try:
            items.append(run_fit(args))
        except Unreadable as error:
            print(f"spares: cannot check: {error}")
            return 2
        print(items[-1].line())
    if args.rst:
        write_rst(args.rst, plan, components, scale, spread, distances, report)

    failed = sum(1 for item in items if item.problems)
    if failed:
        print(f"spares: FAIL ({failed} items)")
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
