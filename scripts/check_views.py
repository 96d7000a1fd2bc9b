#!/usr/bin/env python3
"""Check of the hand-off views of dupion_bre against the interface, the floorplan and the constraints."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk", "hclk")

# the block's supply pins are its M9 straps
SUPPLY_PINS = {"VDD": ("POWER", "M9"), "VSS": ("GROUND", "M9")}

# An AHB-Lite slave tells transfers apart by htrans[1] alone, so htrans[0] reaches no register and
# has no timing arc (it is on the sign-off configuration's list of unread inputs).
UNREAD_INPUTS = {"htrans[0]"}

# the specification's slow corner
SLOW_VOLTAGE = 0.63
SLOW_TEMPERATURE = 100.0


class Findings:
    def __init__(self):
        self.lines = []

    def fail(self, topic, text):
        self.lines.append(f"{topic}: {text}")
        print(f"{topic}: {text}")

    def note(self, topic, text):
        print(f"note {topic}: {text}")


def nm(text):
    return int(round(float(text) * 1000))


def bits_of(name, width):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{b}]" for b in range(min(high, low), max(high, low) + 1)]
    if width in (None, 1):
        return [name]
    return [f"{name}[{b}]" for b in range(width)]


# interface document

def read_list_tables(path):
    """Every list-table of an RST file as (section, header, rows)."""
    lines = path.read_text().splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"[-=~^]{3,}", lines[index + 1]) and line.strip():
            section = line.strip()
        if line.strip() != ".. list-table::":
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines):
            text = lines[index]
            if text.strip().startswith(":") and not rows:
                index += 1
                continue
            if not text.strip():
                index += 1
                if index < len(lines) and lines[index].startswith("   "):
                    continue
                break
            if not text.startswith("   "):
                break
            body = text[3:]
            if body.startswith("* - "):
                rows.append([body[4:].strip()])
            elif body.rstrip() == "* -":
                rows.append([""])
            elif body.startswith("  - ") and rows:
                rows[-1].append(body[4:].strip())
            elif body.rstrip() == "  -" and rows:
                rows[-1].append("")
            elif body.startswith("    ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + body.strip()).strip()
            else:
                raise ValueError(f"{path}:{index + 1}: unparsed list-table line: {text.strip()}")
            index += 1
        if rows:
            tables.append((section, rows[0], rows[1:]))
    return tables


def read_ports(path, findings):
    """Port bits of the interface's Ports table: bit -> direction, clock, edge, layer."""
    try:
        tables = read_list_tables(path)
    except (OSError, ValueError) as error:
        findings.fail("interface", str(error))
        return {}
    table = next(((h, r) for s, h, r in tables if s == "Ports"), None)
    if table is None:
        findings.fail("interface", f"{path} has no list-table in a section Ports")
        return {}
    header = [cell.lower() for cell in table[0]]
    for column in ("port", "dir", "width", "clock"):
        if column not in header:
            findings.fail("interface", f"Ports table has no column {column}")
            return {}
    placed = "edge" in header and "layer" in header
    if not placed:
        findings.fail("interface", "the Ports table has no edge and layer columns")
        return {}
    ports = {}
    for row in table[1]:
        if len(row) != len(header):
            findings.fail("interface", f"Ports row {row[0]!r} has {len(row)} cells, the header {len(header)}")
            continue
        cell = dict(zip(header, row))
        names = re.findall(r"``([^`]+)``", cell["port"])
        if not names or re.sub(r"``[^`]+``|[,\s]", "", cell["port"]):
            findings.fail("interface", f"unparsed port cell {cell['port']!r}")
            continue
        directions = [d.strip() for d in cell["dir"].split(",")]
        if len(directions) == 1:
            directions *= len(names)
        if len(directions) != len(names) or not set(directions) <= {"in", "out"}:
            findings.fail("interface", f"unparsed direction {cell['dir']!r} of {cell['port']!r}")
            continue
        width = None
        if cell["width"]:
            if not cell["width"].isdigit():
                findings.fail("interface", f"unparsed width {cell['width']!r} of {cell['port']!r}")
                continue
            width = int(cell["width"])
        clock = cell["clock"].strip()
        if clock not in ("", "async") + CLOCKS:
            findings.fail("interface", f"unparsed clock {clock!r} of {cell['port']!r}")
            continue
        for name, direction in zip(names, directions):
            bits = bits_of(name, width)
            if width is not None and "[" in name and len(bits) != width:
                findings.fail("interface", f"{name} has {len(bits)} bits, width {width}")
            edge = cell.get("edge", "").strip().lower() or None
            layer = cell.get("layer", "").strip() or None
            if placed and (edge not in ("west", "east", "south", "north") or not re.fullmatch(r"M\d", layer or "")):
                findings.fail("interface", f"unparsed edge {edge!r} or layer {layer!r} of {name}")
                continue
            for bit in bits:
                ports[bit] = {"dir": direction, "clock": clock, "edge": edge, "layer": layer}
    if not placed:
        findings.fail("interface", "the Ports table has no edge and layer columns")
        return {}
    return ports


# DEF and LEF

def read_die(path, findings):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                if line.lstrip().startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if units is None or len(points) != 2:
                        findings.fail("def", f"unparsed DIEAREA (units {units}): {line.strip()}")
                        return None
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    return (round((x2 - x1) * 1000 / units), round((y2 - y1) * 1000 / units))
                if line.lstrip().startswith(("COMPONENTS", "PINS", "NETS")):
                    break
    except OSError as error:
        findings.fail("def", str(error))
        return None
    findings.fail("def", f"no DIEAREA in {path}")
    return None


def lef_statements(text):
    """LEF statements as token lists. A block opener or an END stands alone on its line."""
    statements = []
    current = []
    for line in text.splitlines():
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        if not current and tokens and ";" not in tokens and tokens[0] in ("END", "PIN", "MACRO", "PORT", "OBS", "UNITS"):
            statements.append(tokens)
            continue
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
    if current:
        statements.append(current)
    return statements


def read_lef(path, top, findings):
    """Size and pins of the top macro: pin -> direction, use, shapes (layer, rect in nm)."""
    try:
        statements = lef_statements(path.read_text())
    except OSError as error:
        findings.fail("lef", str(error))
        return None, {}
    size = None
    pins = {}
    stack = []
    pin = None
    for words in statements:
        keyword = words[0] if words else ""
        context = stack[-1] if stack else "LIBRARY"
        if keyword == "END":
            if not stack:
                if words[1:] != ["LIBRARY"]:
                    findings.fail("lef", f"unmatched END {' '.join(words[1:])}")
                continue
            closed = stack.pop()
            if closed == "PIN":
                pin = None
            continue
        if context == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
                continue
            if keyword == "MACRO" and len(words) == 2:
                stack.append("MACRO" if words[1] == top else "OTHER")
                continue
        elif context in ("UNITS", "OTHER"):
            if keyword in ("PIN", "MACRO", "UNITS") and context == "OTHER" and len(words) == 2:
                stack.append("OTHER")
            elif keyword in ("PORT", "OBS") and context == "OTHER":
                stack.append("OTHER")
            continue
        elif context == "MACRO":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                if nm(words[1]) or nm(words[2]):
                    findings.fail("lef", f"ORIGIN {words[1]} {words[2]}, the check expects 0 0")
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (nm(words[1]), nm(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"dir": None, "use": "SIGNAL", "shapes": []})
                stack.append("PIN")
                continue
            if keyword == "OBS" and len(words) == 1:
                stack.append("OBS")
                continue
        elif context == "PIN":
            if keyword == "DIRECTION" and len(words) == 2:
                pin["dir"] = words[1].upper()
                continue
            if keyword == "USE" and len(words) == 2:
                pin["use"] = words[1].upper()
                continue
            if keyword in ("SHAPE",) or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT" and len(words) == 1:
                stack.append("PORT")
                pin["layer"] = None
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) >= 2:
                if context == "PORT":
                    pin["layer"] = words[1]
                continue
            if keyword == "RECT":
                numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
                if len(numbers) == 4 and all(re.fullmatch(r"-?\d+(\.\d+)?", n) for n in numbers):
                    if context == "PORT":
                        if pin.get("layer") is None:
                            findings.fail("lef", "RECT before LAYER in a PORT")
                            continue
                        x1, y1, x2, y2 = (nm(n) for n in numbers)
                        pin["shapes"].append((pin["layer"], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    continue
            if keyword in ("POLYGON", "VIA") and context == "OBS":
                continue
        findings.fail("lef", f"unparsed statement in {context}: {' '.join(words)[:80]}")
        return None, {}
    if stack:
        findings.fail("lef", f"{path} ends inside {stack[-1]}")
    if size is None:
        findings.fail("lef", f"no SIZE of macro {top} in {path}")
    return size, pins


def edges_touched(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    touched = set()
    if x1 == 0:
        touched.add("west")
    if x2 == width:
        touched.add("east")
    if y1 == 0:
        touched.add("south")
    if y2 == height:
        touched.add("north")
    return touched


def check_lef(size, pins, die, ports, findings):
    if size and die and size != die:
        findings.fail("lef", f"SIZE {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
                      f"die {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um in the DEF")
    if size is None:
        return
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            findings.fail("lef", f"pin {name} has no shape")
            continue
        if any("north" in edges_touched(rect, size) for _, rect in pin["shapes"]):
            findings.fail("lef", f"pin {name} on the north edge")
    for name, (use, layer) in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None:
            findings.fail("lef", f"no supply pin {name}")
            continue
        if pin["use"] != use:
            findings.fail("lef", f"{name} has USE {pin['use']}, expected {use}")
        layers = {shape_layer for shape_layer, _ in pin["shapes"]}
        if layers - {layer}:
            findings.fail("lef", f"{name} on {', '.join(sorted(layers))}, expected {layer} only")
    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        findings.fail("lef", f"no pin {name}")
    for name in sorted(set(signal) - set(ports)):
        findings.fail("lef", f"pin {name} is not in the interface's Ports table")
    for name in sorted(set(ports) & set(signal)):
        port, pin = ports[name], signal[name]
        expected_dir = {"in": "INPUT", "out": "OUTPUT"}[port["dir"]]
        if pin["dir"] != expected_dir:
            findings.fail("lef", f"pin {name} is {pin['dir']}, the interface gives {expected_dir}")
        if not pin["shapes"] or not port["edge"]:
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {port["layer"]}:
            findings.fail("lef", f"pin {name} on {', '.join(sorted(layers))}, expected {port['layer']}")
        touched = set().union(*(edges_touched(rect, size) for _, rect in pin["shapes"]))
        if touched != {port["edge"]}:
            where = ", ".join(sorted(touched)) or "no edge"
            findings.fail("lef", f"pin {name} on {where}, expected the {port['edge']} edge")


def pin_height(pin):
    _, (x1, y1, x2, y2) = pin["shapes"][0]
    return (y1 + y2) // 2


# LLR pin orders

def read_pin_order(path, port, die, findings):
    heights = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        findings.fail("pin order", str(error))
        return heights
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            match = re.search(r"die (\d+\.\d+) x (\d+\.\d+) um", text)
            if match and die and (nm(match.group(1)), nm(match.group(2))) != die:
                findings.fail("pin order", f"{path.name} was written for a die of {match.group(1)} x "
                              f"{match.group(2)} um, the DEF's is {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um")
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]\s+(\d+(?:\.\d+)?)", text)
        if not match:
            findings.fail("pin order", f"{path.name}:{number}: unparsed line {text!r}")
            continue
        if match.group(1) != port:
            findings.fail("pin order", f"{path.name}:{number}: {match.group(1)} in the file of {port}")
            continue
        bit = int(match.group(2))
        if bit in heights:
            findings.fail("pin order", f"{path.name}:{number}: {port}[{bit}] given twice")
        heights[bit] = nm(match.group(3))
    return heights


def check_pin_orders(floorplan, views, pins, ports, die, findings):
    orders = {}
    for edge, port in (("west", "llr_in"), ("east", "llr_out")):
        name = f"llr_pin_order_{edge}.txt"
        source = floorplan / name
        orders[port] = read_pin_order(source, port, die, findings)
        shipped = views / name
        if not shipped.is_file():
            findings.fail("views", f"missing {shipped}")
        elif source.is_file() and shipped.read_bytes() != source.read_bytes():
            findings.fail("views", f"{shipped} differs from {source}")
        width = len([b for b in ports if b.startswith(port + "[")])
        if width == 0:
            findings.fail("pin order", f"the interface has no {port} bits")
        for bit in range(width):
            name_bit = f"{port}[{bit}]"
            if bit not in orders[port]:
                findings.fail("pin order", f"{source.name} lacks {name_bit}")
                continue
            pin = pins.get(name_bit)
            if pin is None or not pin["shapes"]:
                continue
            if pin_height(pin) != orders[port][bit]:
                findings.fail("pin order", f"{name_bit} at y {pin_height(pin) / 1000:.3f} um in the LEF, "
                              f"{orders[port][bit] / 1000:.3f} um in {source.name}")
        for bit in sorted(set(orders[port]) - set(range(width))):
            findings.fail("pin order", f"{source.name} has {port}[{bit}], beyond the port's {width} bits")
    for bit in sorted(set(orders["llr_in"]) & set(orders["llr_out"])):
        if orders["llr_in"][bit] != orders["llr_out"][bit]:
            findings.fail("pin order", f"llr_in[{bit}] at {orders['llr_in'][bit] / 1000:.3f} um, "
                          f"llr_out[{bit}] at {orders['llr_out'][bit] / 1000:.3f} um")
        pin_in, pin_out = pins.get(f"llr_in[{bit}]"), pins.get(f"llr_out[{bit}]")
        if pin_in and pin_out and pin_in["shapes"] and pin_out["shapes"] \
                and pin_height(pin_in) != pin_height(pin_out):
            findings.fail("lef", f"llr_in[{bit}] at y {pin_height(pin_in) / 1000:.3f} um, "
                          f"llr_out[{bit}] at {pin_height(pin_out) / 1000:.3f} um")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"/]+|/', re.S)


def liberty_tokens(text):
    """Tokens of a Liberty file with their line numbers."""
    text = re.sub(r"\\\r?\n", " \n", text)
    line = 1
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"line {line}: unparsed text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*"):
            line += token.count("\n")
            continue
        tokens.append((token, line))
    if position != len(text):
        raise ValueError(f"line {line}: unparsed text")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """Liberty as nested groups: {'type', 'args', 'attrs', 'groups'}."""
    tokens = liberty_tokens(path.read_text())
    root = {"type": None, "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token, line = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"line {line}: unbalanced }}")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < count else None
        if following == ":":
            end = index + 2
            while end < count and tokens[end][0] not in (";", "{", "}", ":", "(", ")"):
                end += 1
            if end >= count or tokens[end][0] != ";" or end == index + 2:
                raise ValueError(f"line {line}: unparsed attribute {token}")
            stack[-1]["attrs"].setdefault(token, " ".join(unquote(t) for t, _ in tokens[index + 2:end]))
            index = end + 1
            continue
        if following == "(":
            end = index + 2
            args = []
            while end < count and tokens[end][0] != ")":
                if tokens[end][0] in ("(", "{", "}", ";", ":"):
                    raise ValueError(f"line {tokens[end][1]}: unparsed arguments of {token}")
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                end += 1
            after = tokens[end + 1][0] if end + 1 < count else None
            if after == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1]["attrs"].setdefault(token, args)
                index = end + 2
            else:
                raise ValueError(f"line {line}: unparsed statement {token}")
            continue
        raise ValueError(f"line {line}: unparsed token {token!r}")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups left open at the end")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            for name in group["args"]:
                pins[name] = group
        elif group["type"] == "bus":
            pins.update(liberty_pins(group))
    return pins


def arcs(pin):
    return {(g["attrs"].get("related_pin", ""), g["attrs"].get("timing_type", "combinational"))
            for g in pin["groups"] if g["type"] == "timing"}


def clock_of_port(bit, port, scan_clocks):
    if port["clock"]:
        return port["clock"]
    return scan_clocks.get(bit, "")


def check_liberty(path, corner, top, lef_pins, ports, scan_clocks, held_ports, unread_seen, findings):
    try:
        library = read_liberty(path)
    except (OSError, ValueError) as error:
        findings.fail(f"liberty {corner}", f"{path.name}: {error}")
        return None
    libraries = [g for g in library["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        findings.fail(f"liberty {corner}", f"{len(libraries)} library groups")
        return None
    library = libraries[0]
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["args"] == [top]]
    if len(cells) != 1:
        findings.fail(f"liberty {corner}", f"{len(cells)} cells named {top}")
        return None
    pins = liberty_pins(cells[0])
    signal = {n for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal - set(pins)):
        findings.fail(f"liberty {corner}", f"no pin {name}")
    for name in sorted(set(pins) - signal):
        findings.fail(f"liberty {corner}", f"pin {name} is not in the LEF")
    for clock in CLOCKS:
        if clock in pins and pins[clock]["attrs"].get("clock") != "true":
            findings.fail(f"liberty {corner}", f"{clock} is not a clock")
    for name in sorted(set(pins) & set(ports)):
        pin, port = pins[name], ports[name]
        direction = pin["attrs"].get("direction")
        expected = {"in": "input", "out": "output"}[port["dir"]]
        if direction != expected:
            findings.fail(f"liberty {corner}", f"{name} is {direction}, the interface gives {expected}")
            continue
        if name in CLOCKS:
            continue
        found = arcs(pin)
        if name in held_ports and not found:
            continue
        if name in UNREAD_INPUTS and not found:
            unread_seen.add(name)
            continue
        clock = clock_of_port(name, port, scan_clocks)
        if port["clock"] == "async":
            if not any(kind.startswith(("setup_", "recovery_")) and related in CLOCKS for related, kind in found):
                findings.fail(f"liberty {corner}", f"{name} has no setup or recovery arc to a clock")
            continue
        if clock not in CLOCKS:
            findings.fail(f"liberty {corner}", f"{name}: no clock in the interface or the constraints")
            continue
        if expected == "input":
            for kind in ("setup", "hold"):
                if not any(r == clock and k.startswith(kind + "_") for r, k in found):
                    findings.fail(f"liberty {corner}", f"{name} has no {kind} constraint to {clock}")
        elif not any(r == clock and k in ("rising_edge", "falling_edge") for r, k in found):
            findings.fail(f"liberty {corner}", f"{name} has no delay from {clock}")
    try:
        return float(library["attrs"]["nom_voltage"]), float(library["attrs"]["nom_temperature"])
    except (KeyError, ValueError):
        findings.fail(f"liberty {corner}", "no nom_voltage or nom_temperature")
        return None


def check_min_period(path, top, bounds, findings):
    """The slow model's minimum period of each bounded clock, from its minimum_period arcs."""
    try:
        library = read_liberty(path)
    except (OSError, ValueError) as error:
        findings.fail("liberty slow", f"{path.name}: {error}")
        return
    cells = [c for lib in library["groups"] if lib["type"] == "library"
             for c in lib["groups"] if c["type"] == "cell" and c["args"] == [top]]
    if len(cells) != 1:
        findings.fail("liberty slow", f"{len(cells)} cells named {top}")
        return
    pins = liberty_pins(cells[0])
    for clock, bound in sorted(bounds.items()):
        values = []
        for group in pins.get(clock, {"groups": []})["groups"]:
            if group["type"] != "timing" or group["attrs"].get("timing_type") != "minimum_period":
                continue
            for table in group["groups"]:
                for text in table["attrs"].get("values", []):
                    values += [float(v) for v in text.replace(",", " ").split()]
        if not values:
            findings.fail("liberty slow", f"{path.name} gives {clock} no minimum period")
            continue
        period = max(values)
        if period > bound:
            findings.fail("liberty slow", f"{clock} minimum period {period:.1f} ps, more than {bound:g} ps")
        else:
            print(f"views: slow {clock} minimum period {period:.1f} ps (at most {bound:g} ps)")


# constraints

def read_scan_clocks(func_sdc, ports, findings):
    """Clock of each scan_in and scan_out bit, from the functional constraints' chain list."""
    try:
        text = func_sdc.read_text()
    except OSError as error:
        findings.fail("sdc", str(error))
        return {}, set()
    held = set(re.findall(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    match = re.search(r"^\s*set\s+fabric_chains\s+\{([\d\s]*)\}", text, re.M)
    clocks = {}
    unclocked = [b for b, p in ports.items() if not p["clock"] and b.split("[")[0] in ("scan_in", "scan_out")]
    if unclocked and not match:
        findings.fail("sdc", f"{func_sdc.name} has no fabric_chains list for the scan ports' clocks")
        return clocks, held
    fabric = {int(n) for n in match.group(1).split()} if match else set()
    for bit in unclocked:
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        clocks[bit] = "hclk" if chain in fabric else "clk"
    if unclocked:
        findings.note("interface", "the Ports table gives no clock for scan_in and scan_out; chains "
                      f"{', '.join(str(c) for c in sorted(fabric))} on hclk, the rest on clk, "
                      f"from {func_sdc.name}")
    return clocks, held


# SDC views

# A view's port delays count from one register's clock pin of the delivered layout.
REGISTER_CLOCK_PINS = {"CLK"}
CLOCK_GATE_CELLS = "ICG*"

OBJECT_COMMANDS = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
                   "get_nets": "net", "get_lib_cells": "lib_cell"}
HELPER_COMMANDS = {"source", "at_mean_arrival", "mean_clock_arrival"}
QUERY_COMMANDS = set(OBJECT_COMMANDS) | HELPER_COMMANDS | {"all_inputs", "all_outputs", "all_clocks", "current_design"}
LIST_SPECIAL = set(" \t\n{}[]$\";\\")


class TclError(Exception):
    pass


def glob_regex(pattern):
    """SDC name patterns: * and ? only, brackets are part of the name."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


def glob_match(pattern, name):
    return glob_regex(pattern).fullmatch(name) is not None


def matching_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise TclError("missing close-brace")


def matching_bracket(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            index = matching_brace(text, index) + 1
            continue
        if char == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
        elif char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise TclError("missing close-bracket")


def backslash(text, index):
    """The value of the backslash sequence at index, and the index after it."""
    char = text[index + 1] if index + 1 < len(text) else "\\"
    if char == "\n":
        end = index + 2
        while end < len(text) and text[end] in " \t":
            end += 1
        return " ", end
    return {"n": "\n", "t": "\t"}.get(char, char), index + 2


def split_list(text):
    items = []
    index = 0
    while True:
        while index < len(text) and text[index] in " \t\n":
            index += 1
        if index >= len(text):
            return items
        if text[index] == "{":
            end = matching_brace(text, index)
            items.append(text[index + 1:end])
            index = end + 1
            continue
        quoted = text[index] == '"'
        index += quoted
        item = ""
        while index < len(text) and (text[index] != '"' if quoted else text[index] not in " \t\n"):
            if text[index] == "\\":
                value, index = backslash(text, index)
                item += value
            else:
                item += text[index]
                index += 1
        index += quoted
        items.append(item)


def format_list(items):
    return " ".join("{" + item + "}" if not item or set(item) & LIST_SPECIAL else item for item in items)


def tcl_value(value):
    if isinstance(value, bool):
        return str(int(value))
    if isinstance(value, float):
        return repr(value)
    return str(value)


def tcl_number(value):
    if isinstance(value, (int, float)):
        return value
    text = str(value).strip()
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        raise TclError(f"expected a number, got {text!r}") from None


def tcl_true(value):
    if isinstance(value, str) and value.strip().lower() in ("true", "yes", "on", "false", "no", "off"):
        return value.strip().lower() in ("true", "yes", "on")
    return tcl_number(value) != 0


class SdcReader:
    """Runs the Tcl of an SDC file and records its constraint commands. Object queries return tagged names
    (port:NAME, clock:PATTERN and so on); get_ports and all_inputs expand to the interface's port bits."""

    def __init__(self, ports, variables=None):
        self.ports = ports
        self.variables = dict(variables or {})
        self.calls = []
        self.reads = set()
        self.unmatched = set()

    # parser

    def run(self, script):
        result = ""
        index = 0
        while index < len(script):
            char = script[index]
            if char in " \t\n;":
                index += 1
            elif char == "\\" and script.startswith("\\\n", index):
                index += 2
            elif char == "#":
                while index < len(script) and script[index] != "\n":
                    index += 2 if script[index] == "\\" else 1
            else:
                words, index = self.command_words(script, index)
                if words:
                    result = self.call(words)
        return result

    def command_words(self, script, index):
        words = []
        while index < len(script):
            char = script[index]
            if char in " \t":
                index += 1
                continue
            if script.startswith("\\\n", index):
                index = backslash(script, index)[1]
                continue
            if char in "\n;":
                return words, index + 1
            expand = script.startswith("{*}", index) and index + 3 < len(script) and script[index + 3] not in " \t\n;"
            if expand:
                index += 3
            value, index = self.word(script, index)
            words += split_list(value) if expand else [value]
        return words, index

    def word(self, script, index):
        if script[index] == "{":
            end = matching_brace(script, index)
            return re.sub(r"\\\n[ \t]*", " ", script[index + 1:end]), end + 1
        if script[index] == '"':
            return self.substitute(script, index + 1, '"')
        return self.substitute(script, index, None)

    def substitute(self, script, index, close):
        value = ""
        while index < len(script):
            char = script[index]
            if close and char == close:
                return value, index + 1
            if not close and (char in " \t\n;" or script.startswith("\\\n", index)):
                return value, index
            if char == "\\":
                text, index = backslash(script, index)
                value += text
            elif char == "[":
                end = matching_bracket(script, index)
                value += self.run(script[index + 1:end])
                index = end + 1
            elif char == "$":
                text, index = self.variable(script, index)
                value += text
            else:
                value += char
                index += 1
        if close:
            raise TclError("missing close-quote")
        return value, index

    def variable(self, script, index):
        if script.startswith("${", index):
            end = script.index("}", index)
            name, index = script[index + 2:end], end + 1
        else:
            match = re.compile(r"(?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*").match(script, index + 1)
            if not match:
                return "$", index + 1
            name, index = match.group(0), match.end()
            if script.startswith("(", index):
                key, index = self.substitute(script, index + 1, ")")
                name += f"({key})"
        return self.get(name), index

    def get(self, name):
        name = name.removeprefix("::")
        self.reads.add(name)
        if name not in self.variables:
            raise TclError(f"can't read {name}: no such variable")
        return self.variables[name]

    # expressions

    def expr(self, text):
        tokens = self.expr_tokens(text)
        value, position = self.expr_ternary(tokens, 0)
        if position != len(tokens):
            raise TclError(f"unparsed expression {text!r}")
        return value

    def expr_tokens(self, text):
        tokens = []
        index = 0
        operators = ("||", "&&", "==", "!=", "<=", ">=", "**", "<", ">", "+", "-", "*", "/", "%", "!", "(",
                     ")", "?", ":", ",")
        while index < len(text):
            char = text[index]
            if char in " \t\n":
                index += 1
                continue
            number = re.compile(r"\d+\.?\d*(?:[eE][-+]?\d+)?|\.\d+(?:[eE][-+]?\d+)?").match(text, index)
            word = re.compile(r"[A-Za-z_]\w*").match(text, index)
            if number:
                tokens.append(("value", tcl_number(number.group(0))))
                index = number.end()
            elif char == "$":
                value, index = self.variable(text, index)
                tokens.append(("value", value))
            elif char == "[":
                end = matching_bracket(text, index)
                tokens.append(("value", self.run(text[index + 1:end])))
                index = end + 1
            elif char == '"':
                value, index = self.substitute(text, index + 1, '"')
                tokens.append(("value", value))
            elif char == "{":
                end = matching_brace(text, index)
                tokens.append(("value", text[index + 1:end]))
                index = end + 1
            elif word:
                name = word.group(0)
                if name in ("eq", "ne", "in", "ni"):
                    tokens.append(("op", name))
                elif name in ("true", "false"):
                    tokens.append(("value", int(name == "true")))
                else:
                    tokens.append(("function", name))
                index = word.end()
            else:
                operator = next((o for o in operators if text.startswith(o, index)), None)
                if operator is None:
                    raise TclError(f"unparsed expression {text!r}")
                tokens.append(("op", operator))
                index += len(operator)
        return tokens

    LEVELS = [("||",), ("&&",), ("in", "ni"), ("eq", "ne"), ("==", "!="), ("<", ">", "<=", ">="), ("+", "-"),
              ("*", "/", "%"), ("**",)]

    def expr_ternary(self, tokens, position):
        condition, position = self.expr_binary(tokens, position, 0)
        if position < len(tokens) and tokens[position] == ("op", "?"):
            when_true, position = self.expr_ternary(tokens, position + 1)
            if position >= len(tokens) or tokens[position] != ("op", ":"):
                raise TclError("expected : in a ternary expression")
            when_false, position = self.expr_ternary(tokens, position + 1)
            return (when_true if tcl_true(condition) else when_false), position
        return condition, position

    def expr_binary(self, tokens, position, level):
        if level == len(self.LEVELS):
            return self.expr_unary(tokens, position)
        left, position = self.expr_binary(tokens, position, level + 1)
        while position < len(tokens) and tokens[position][0] == "op" and tokens[position][1] in self.LEVELS[level]:
            operator = tokens[position][1]
            right, position = self.expr_binary(tokens, position + 1, level + 1)
            left = self.apply(operator, left, right)
        return left, position

    def expr_unary(self, tokens, position):
        if position >= len(tokens):
            raise TclError("unexpected end of expression")
        kind, value = tokens[position]
        if kind == "op" and value in ("-", "+", "!"):
            operand, position = self.expr_unary(tokens, position + 1)
            if value == "!":
                return int(not tcl_true(operand)), position
            return (-tcl_number(operand) if value == "-" else tcl_number(operand)), position
        if kind == "op" and value == "(":
            inner, position = self.expr_ternary(tokens, position + 1)
            if position >= len(tokens) or tokens[position] != ("op", ")"):
                raise TclError("missing ) in expression")
            return inner, position + 1
        if kind == "function":
            if position + 1 >= len(tokens) or tokens[position + 1] != ("op", "("):
                raise TclError(f"unknown word {value} in expression")
            arguments = []
            position += 2
            while tokens[position] != ("op", ")"):
                argument, position = self.expr_ternary(tokens, position)
                arguments.append(tcl_number(argument))
                if tokens[position] == ("op", ","):
                    position += 1
            functions = {"abs": abs, "double": float, "int": int, "round": round, "max": max, "min": min}
            if value not in functions:
                raise TclError(f"unknown function {value}")
            return functions[value](*arguments), position + 1
        if kind == "value":
            return value, position + 1
        raise TclError(f"unexpected {value} in expression")

    def apply(self, operator, left, right):
        if operator in ("||", "&&"):
            if operator == "||":
                return int(tcl_true(left) or tcl_true(right))
            return int(tcl_true(left) and tcl_true(right))
        if operator in ("in", "ni"):
            return int((tcl_value(left) in split_list(tcl_value(right))) == (operator == "in"))
        if operator in ("eq", "ne"):
            return int((tcl_value(left) == tcl_value(right)) == (operator == "eq"))
        try:
            left_number, right_number = tcl_number(left), tcl_number(right)
        except TclError:
            if operator in ("==", "!=", "<", ">", "<=", ">="):
                left_number, right_number = tcl_value(left), tcl_value(right)
            else:
                raise
        if operator == "/" and isinstance(left_number, int) and isinstance(right_number, int):
            return left_number // right_number
        result = {"==": lambda a, b: a == b, "!=": lambda a, b: a != b, "<": lambda a, b: a < b,
                  ">": lambda a, b: a > b, "<=": lambda a, b: a <= b, ">=": lambda a, b: a >= b,
                  "+": lambda a, b: a + b, "-": lambda a, b: a - b, "*": lambda a, b: a * b,
                  "/": lambda a, b: a / b, "%": lambda a, b: a % b, "**": lambda a, b: a ** b}[operator](
                      left_number, right_number)
        return int(result) if isinstance(result, bool) else result

    # commands

    def call(self, words):
        name, arguments = words[0], words[1:]
        if name == "set":
            if len(arguments) == 2:
                self.variables[arguments[0].removeprefix("::")] = arguments[1]
                return arguments[1]
            return self.get(arguments[0])
        if name == "lappend":
            key = arguments[0].removeprefix("::")
            items = split_list(self.variables.get(key, "")) + arguments[1:]
            self.variables[key] = format_list(items)
            return self.variables[key]
        if name == "incr":
            key = arguments[0].removeprefix("::")
            step = tcl_number(arguments[1]) if len(arguments) > 1 else 1
            self.variables[key] = tcl_value(tcl_number(self.get(key)) + step)
            return self.variables[key]
        if name == "expr":
            return tcl_value(self.expr(" ".join(arguments)))
        if name == "if":
            return self.call_if(arguments)
        if name == "for":
            start, test, step, body = arguments
            self.run(start)
            for _ in range(100000):
                if not tcl_true(self.expr(test)):
                    return ""
                self.run(body)
                self.run(step)
            raise TclError("for loop did not end")
        if name == "foreach":
            variable, items, body = arguments
            for item in split_list(items):
                self.variables[variable] = item
                self.run(body)
            return ""
        if name == "info" and arguments[:1] == ["exists"]:
            return str(int(arguments[1].removeprefix("::") in self.variables))
        if name == "list":
            return format_list(arguments)
        if name == "concat":
            return format_list([item for argument in arguments for item in split_list(argument)])
        if name == "llength":
            return str(len(split_list(arguments[0])))
        if name == "lindex":
            items = split_list(arguments[0])
            position = int(arguments[1])
            return items[position] if 0 <= position < len(items) else ""
        if name == "error":
            raise TclError(arguments[0] if arguments else "error")
        if name in ("puts", "return"):
            return ""
        self.calls.append((name, arguments))
        if name in OBJECT_COMMANDS:
            patterns = [item for argument in arguments if not argument.startswith("-") for item in split_list(argument)]
            kind = OBJECT_COMMANDS[name]
            if kind == "port":
                return format_list(f"port:{bit}" for bit in self.match_ports(patterns))
            return format_list(f"{kind}:{pattern}" for pattern in patterns)
        if name in ("all_inputs", "all_outputs"):
            direction = "in" if name == "all_inputs" else "out"
            return format_list(f"port:{bit}" for bit, port in self.ports.items() if port["dir"] == direction)
        if name == "all_clocks":
            return "clock:*"
        if name == "at_mean_arrival":
            return format_list(["-clock", arguments[0]])
        if name == "mean_clock_arrival":
            return "0.0"
        return ""

    def call_if(self, arguments):
        index = 0
        while index < len(arguments):
            condition, body = arguments[index], arguments[index + 1]
            if body == "then":
                index += 1
                body = arguments[index + 1]
            if tcl_true(self.expr(condition)):
                return self.run(body)
            index += 2
            if index >= len(arguments):
                return ""
            if arguments[index] == "else":
                return self.run(arguments[index + 1])
            if arguments[index] != "elseif":
                raise TclError(f"unparsed if: {arguments[index]}")
            index += 1
        return ""

    def match_ports(self, patterns):
        bits = []
        for pattern in patterns:
            if "*" in pattern or "?" in pattern:
                regex = glob_regex(pattern)
                found = [bit for bit in self.ports if regex.fullmatch(bit)]
            else:
                found = [pattern] if pattern in self.ports else []
            if not found:
                self.unmatched.add(pattern)
            bits += found
        return bits


# options of the constraint commands that a view is compared by: flags, then options with a value
SDC_OPTIONS = {
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}),
    "set_clock_uncertainty": ({"-setup", "-hold", "-rise", "-fall"},
                              {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}),
    "set_propagated_clock": (set(), set()),
    "set_input_delay": ({"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
                         "-network_latency_included", "-source_latency_included"}, {"-clock", "-reference_pin"}),
    "set_case_analysis": (set(), set()),
    "set_timing_derate": ({"-early", "-late", "-rise", "-fall", "-clock", "-data", "-net_delay", "-cell_delay",
                           "-cell_check"}, set()),
    "set_driving_cell": ({"-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule"},
                         {"-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall", "-multiply_by"}),
    "set_load": ({"-pin_load", "-wire_load", "-min", "-max", "-subtract_pin_load", "-rise", "-fall"}, {"-corner"}),
    "set_max_delay": ({"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, {"-from", "-to", "-through"}),
    "set_false_path": ({"-setup", "-hold", "-rise", "-fall", "-reset_path"}, {"-from", "-to", "-through"}),
    "set_multicycle_path": ({"-setup", "-hold", "-start", "-end", "-rise", "-fall", "-reset_path"},
                            {"-from", "-to", "-through"}),
}
SDC_OPTIONS["set_output_delay"] = SDC_OPTIONS["set_input_delay"]
SDC_OPTIONS["set_min_delay"] = SDC_OPTIONS["set_max_delay"]


def sdc_options(command, arguments):
    flags, keys = SDC_OPTIONS[command]
    options, positional = {}, []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in flags:
            options[word] = True
        elif word in keys and index + 1 < len(arguments):
            options[word] = arguments[index + 1]
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            raise TclError(f"{command}: unknown option {word}")
        else:
            positional.append(word)
        index += 1
    return options, positional


def chosen(options, pairs):
    """The sides that a pair of flags picks: both where neither is given."""
    picked = [name for flag, name in pairs if options.get(flag)]
    return picked or [name for _, name in pairs]


def tagged(value, default="name"):
    result = []
    for item in split_list(value):
        kind, _, name = item.partition(":")
        result.append((kind, name) if name and kind in set(OBJECT_COMMANDS.values()) else (default, item))
    return result


def sdc_facts(reader):
    """Each constraint of a read SDC file as {key: value}, with the reference pin of each port delay apart."""
    facts, references = {}, {}
    clocks = [sdc_options("create_clock", a)[0].get("-name") for c, a in reader.calls if c == "create_clock"]

    def clock_names(value):
        names = []
        for kind, name in tagged(value, "clock"):
            if kind != "clock":
                raise TclError(f"{kind} {name} where a clock is expected")
            names += [clock for clock in clocks if glob_match(name, clock)] or [name]
        return names

    def objects(value):
        found = []
        for kind, name in tagged(value):
            if kind == "clock":
                found += [("clock", clock) for clock in clock_names(f"clock:{name}")]
            elif kind == "lib_cell":
                found.append((kind, name.rpartition("/")[2]))
            else:
                found.append((kind, name))
        return tuple(sorted(found))

    def number(text):
        return round(float(text), 6)

    for command, arguments in reader.calls:
        if command in QUERY_COMMANDS:
            continue
        if command not in SDC_OPTIONS:
            facts[("command", command)] = True
            continue
        options, positional = sdc_options(command, arguments)
        if command == "create_clock":
            period = number(options["-period"])
            waveform = tuple(number(v) for v in split_list(options.get("-waveform", f"0 {period / 2}")))
            facts[("clock", options.get("-name"))] = (period, waveform, objects(positional[0]) if positional else ())
        elif command == "set_clock_uncertainty":
            for clock in clock_names(positional[1]) if len(positional) > 1 else ["*"]:
                for side in chosen(options, (("-setup", "setup"), ("-hold", "hold"))):
                    key = ("uncertainty", clock, side, options.get("-from"), options.get("-to"))
                    facts[key] = number(positional[0])
        elif command == "set_propagated_clock":
            for _, name in objects(positional[0]):
                facts[("propagated", name)] = True
        elif command in ("set_input_delay", "set_output_delay"):
            clock = clock_names(options["-clock"])[0] if "-clock" in options else None
            for _, port in objects(positional[1]):
                for side in chosen(options, (("-min", "min"), ("-max", "max"))):
                    for edge in chosen(options, (("-rise", "rise"), ("-fall", "fall"))):
                        key = ("delay", command, port, clock, side, edge, bool(options.get("-clock_fall")))
                        facts[key] = number(positional[0])
                        references[key] = tagged(options["-reference_pin"], "pin")[0] \
                            if "-reference_pin" in options else None
        elif command == "set_case_analysis":
            for _, port in objects(positional[1]):
                facts[("case", port)] = positional[0]
        elif command == "set_timing_derate":
            targets = objects(positional[1]) if len(positional) > 1 else (("global", ""),)
            types = [t for t in ("net_delay", "cell_delay", "cell_check") if options.get(f"-{t}")]
            if not types:
                types = ["net_delay", "cell_delay"] if len(positional) == 1 else ["cell_delay"]
            for target in targets:
                for kind in types:
                    for path in chosen(options, (("-clock", "clock"), ("-data", "data"))):
                        for edge in chosen(options, (("-rise", "rise"), ("-fall", "fall"))):
                            for side in chosen(options, (("-early", "early"), ("-late", "late"))):
                                facts[("derate", target, kind, path, edge, side)] = number(positional[0])
        elif command == "set_driving_cell":
            for _, port in objects(positional[0]):
                facts[("driving_cell", port)] = (options.get("-lib_cell"), options.get("-pin"))
        elif command == "set_load":
            kind = "wire" if options.get("-wire_load") else "pin"
            for _, port in objects(positional[1]):
                for side in chosen(options, (("-min", "min"), ("-max", "max"))):
                    facts[("load", port, kind, side)] = number(positional[0])
        else:
            flags = tuple(sorted(option for option, value in options.items() if value is True))
            ends = tuple(objects(options[key]) if key in options else () for key in ("-from", "-through", "-to"))
            value = number(positional[0]) if positional else None
            facts[("exception", command, flags, value) + ends] = True
    return facts, references


def describe(key):
    if isinstance(key, tuple):
        return " ".join(describe(part) for part in key if part not in (None, False, True, "", ()))
    return str(key)


def read_netlist_instances(path, top, findings):
    """Instances of the top module of a flat netlist: name -> cell."""
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        findings.fail("sdc", f"no netlist: {error}")
        return {}
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        findings.fail("sdc", f"{path.name} has no module {top}")
        return {}
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, name in pattern.findall(match.group(1)):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.removeprefix("\\")] = cell
    return instances


def view_sources(names, sources, findings):
    """Each expected view with its source constraints and clk period: NAME=PS or NAME."""
    views = []
    for entry in names:
        name, _, period = entry.partition("=")
        source = next((s for s in sorted(sources, key=lambda s: -len(s.stem))
                       if name == s.name or name.startswith(s.stem + "_")), None)
        if source is None:
            findings.fail("sdc", f"view {name} belongs to none of {', '.join(s.name for s in sources)}")
            continue
        if period and not re.fullmatch(r"\d+(\.\d+)?", period):
            findings.fail("sdc", f"unparsed view period {entry!r}")
            continue
        views.append((name, source, float(period) if period else None))
    return views


def read_sdc_file(path, ports, variables, findings, label):
    reader = SdcReader(ports, variables)
    try:
        reader.run(path.read_text())
        facts, references = sdc_facts(reader)
    except (OSError, TclError, IndexError, KeyError, ValueError) as error:
        findings.fail("sdc", f"{label} {path.name}: {error}")
        return None, None, None
    for pattern in sorted(reader.unmatched):
        findings.fail("sdc", f"{label} {path.name}: get_ports {pattern} matches no port of the interface")
    return reader, facts, references


def check_sdc(views, sources, expected, ports, top, findings):
    instances = read_netlist_instances(views / f"{top}.v", top, findings)
    named = view_sources(expected, sources, findings)
    shipped = {p.name for p in views.glob("*.sdc")}
    for name in sorted(shipped - {name for name, _, _ in named}):
        findings.fail("sdc", f"{views / name} is not one of the expected views")
    for name, source, period in named:
        path = views / name
        if not path.is_file():
            findings.fail("sdc", f"missing view {path}")
            continue
        check_sdc_view(path, source, period, ports, instances, findings)


def check_sdc_view(path, source, period, ports, instances, findings):
    count = len(findings.lines)
    text = path.read_text()
    first = text.splitlines()[0] if text else ""
    if not first.startswith("#") or "flow/sdc_view.tcl" not in first or source.name not in first:
        findings.fail("sdc", f"{path.name} does not open with a line naming flow/sdc_view.tcl and {source.name}")
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for word in ("::env", "CLK_PERIOD"):
        if word in body:
            findings.fail("sdc", f"{path.name} reads {word}")

    variables = {"clock_tree_built": "1"}
    if period is not None:
        variables["CLK_PERIOD"] = tcl_value(int(period) if period.is_integer() else period)
    source_reader, source_facts, _ = read_sdc_file(source, ports, variables, findings, "source")
    view_reader, view_facts, references = read_sdc_file(path, ports, {}, findings, "view")
    if view_reader is None or source_reader is None:
        return

    for command in sorted({c for c, _ in view_reader.calls} & HELPER_COMMANDS):
        findings.fail("sdc", f"{path.name} calls {command}")
    if view_reader.reads:
        findings.fail("sdc", f"{path.name} reads the variables {', '.join(sorted(view_reader.reads))}")

    clock = view_facts.get(("clock", "clk"))
    if clock is None:
        findings.fail("sdc", f"{path.name} creates no clock clk")
    elif period is not None and clock[0] != round(period, 6):
        findings.fail("sdc", f"{path.name} gives clk a period of {clock[0]:g} ps, expected {period:g} ps")

    # port delays against a register clock pin of this layout
    pins = {}
    for key, reference in references.items():
        pins.setdefault(reference[1] if reference else None, []).append(key)
    for pin, keys in sorted(pins.items(), key=lambda item: str(item[0])):
        if pin is None:
            findings.fail("sdc", f"{path.name}: {len({key[2] for key in keys})} ports with delays without "
                          f"-reference_pin, such as {describe(keys[0])}")
            continue
        instance, _, name = pin.rpartition("/")
        if not instance or name not in REGISTER_CLOCK_PINS:
            findings.fail("sdc", f"{path.name}: reference pin {pin} is no register clock pin "
                          f"({', '.join(sorted(REGISTER_CLOCK_PINS))})")
        elif instance not in instances:
            findings.fail("sdc", f"{path.name}: reference pin {pin} names an instance that the views' netlist lacks")
        elif glob_match(CLOCK_GATE_CELLS, instances[instance]):
            findings.fail("sdc", f"{path.name}: reference pin {pin} is on the clock gate {instances[instance]}")
        else:
            delayed = {key[2] for key in keys}
            findings.note("sdc", f"{path.name} times {len(delayed)} ports from {pin} ({instances[instance]})")

    # the source's constraints, as read at this period
    missing = [describe(key) for key in source_facts if key not in view_facts]
    differing = [f"{describe(key)}: {describe(source_facts[key])} in the source, {describe(view_facts[key])} here"
                 for key in source_facts if key in view_facts and source_facts[key] != view_facts[key]]
    extra = [describe(key) for key in view_facts if key not in source_facts and key[0] != "command"]
    for label, items in (("missing", missing), ("different", differing), ("added", extra)):
        if items:
            findings.fail("sdc", f"{path.name} against {source.name}, {len(items)} {label}: " + "; ".join(items[:3])
                          + ("; ..." if len(items) > 3 else ""))
    if len(findings.lines) == count:
        delayed = {key[2] for key in view_facts if key[0] == "delay"}
        findings.note("sdc", f"{path.name} stands alone and holds the {len(source_facts)} constraints of "
                      f"{source.name}, with delays on {len(delayed)} ports")


def check_files(views, top, findings):
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef"] + [f"{top}_{c}.lib" for c in CORNERS]
    for name in expected:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            findings.fail("views", f"missing or empty {path}")
    gds = views / f"{top}.gds"
    if gds.is_file():
        with open(gds, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                findings.fail("views", f"{gds.name} does not start with a GDS header record")
    spef = views / f"{top}.spef"
    if spef.is_file():
        with open(spef, "rb") as stream:
            if not stream.read(64).lstrip().startswith(b"*SPEF"):
                findings.fail("views", f"{spef.name} does not start with *SPEF")
    netlist = views / f"{top}.v"
    if netlist.is_file():
        with open(netlist, errors="replace") as stream:
            if not any(re.match(rf"\s*module\s+{top}\b", line) for line in stream):
                findings.fail("views", f"{netlist.name} has no module {top}")


def check_same_pins(path, top, size, pins, findings, moved=False):
    if not path.is_file():
        findings.fail("lef", f"no earlier LEF {path}")
        return
    earlier = Findings()
    earlier_size, earlier_pins = read_lef(path, top, earlier)
    for line in earlier.lines:
        findings.fail("lef", f"earlier LEF {path.name}: {line}")
    if moved:
        if earlier_size and size:
            check_moved_pins(path, size, pins, earlier_size, earlier_pins, findings)
        return
    if earlier_size != size:
        findings.fail("lef", f"SIZE differs from {path.name}: {size} against {earlier_size}")
    for name in sorted(set(pins) | set(earlier_pins)):
        if name not in pins or name not in earlier_pins:
            findings.fail("lef", f"pin {name} only in {'the earlier' if name in earlier_pins else 'this'} LEF")
        elif sorted(pins[name]["shapes"]) != sorted(earlier_pins[name]["shapes"]):
            findings.fail("lef", f"pin {name} has other shapes than in {path.name}")
    if not earlier.lines and earlier_size == size and set(pins) == set(earlier_pins):
        print(f"views: {len(pins)} LEF pins with the shapes of {path}")


# pins of an earlier release at a new outline

def shape_sizes(pin):
    return sorted((layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in pin["shapes"])


def pin_edges(pin, size):
    return set().union(*(edges_touched(rect, size) for _, rect in pin["shapes"]))


def edge_rows(pins, size):
    """Signal pins on exactly one edge, by (edge, layer): name -> centre along the edge in nm."""
    rows = {}
    for name, pin in pins.items():
        edges = pin_edges(pin, size)
        if pin["use"] in ("POWER", "GROUND") or len(edges) != 1:
            continue
        edge = edges.pop()
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            if edge == "south":
                centre = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
            else:
                centre = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
            rows.setdefault((edge, layer), {})[name] = centre
    return rows


def pitch_runs(order, centres):
    """Runs of at least three pins at one pitch: (pitch, names)."""
    runs = []
    for first, second in zip(order, order[1:]):
        gap = centres[second] - centres[first]
        if runs and runs[-1][0] == gap:
            runs[-1][1].append(second)
        else:
            runs.append((gap, [first, second]))
    return [(gap, names) for gap, names in runs if len(names) >= 3]


def check_moved_pins(path, size, pins, earlier_size, earlier_pins, findings):
    count = len(findings.lines)

    # names, directions, layers and shape sizes
    for name in sorted(set(pins) | set(earlier_pins)):
        if name not in pins or name not in earlier_pins:
            findings.fail("lef", f"pin {name} only in {'the earlier' if name in earlier_pins else 'this'} LEF")
            continue
        pin, before = pins[name], earlier_pins[name]
        for key, label in (("dir", "DIRECTION"), ("use", "USE")):
            if pin[key] != before[key]:
                findings.fail("lef", f"pin {name} has {label} {pin[key]}, {before[key]} in {path.name}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        earlier_layers = sorted({layer for layer, _ in before["shapes"]})
        if layers != earlier_layers:
            findings.fail("lef", f"pin {name} on {', '.join(layers) or 'no layer'}, "
                          f"on {', '.join(earlier_layers) or 'no layer'} in {path.name}")
            continue
        if before["use"] in ("POWER", "GROUND"):
            # The straps' count and length follow the outline, so only their widths are held.
            widths = {(layer, min(x2 - x1, y2 - y1)) for layer, (x1, y1, x2, y2) in pin["shapes"]}
            earlier_widths = {(layer, min(x2 - x1, y2 - y1)) for layer, (x1, y1, x2, y2) in before["shapes"]}
            if widths != earlier_widths:
                findings.fail("lef", f"supply pin {name} has other strap widths than in {path.name}")
            continue
        if len(pin["shapes"]) != len(before["shapes"]):
            findings.fail("lef", f"pin {name} has {len(pin['shapes'])} shapes, "
                          f"{len(before['shapes'])} in {path.name}")
        elif shape_sizes(pin) != shape_sizes(before):
            sizes = ", ".join(f"{w / 1000:.3f} x {h / 1000:.3f}" for _, w, h in shape_sizes(pin))
            earlier_sizes = ", ".join(f"{w / 1000:.3f} x {h / 1000:.3f}" for _, w, h in shape_sizes(before))
            findings.fail("lef", f"pin {name} has shapes of {sizes} um, {earlier_sizes} um in {path.name}")

    # edges
    for name in sorted(set(pins) & set(earlier_pins)):
        if earlier_pins[name]["use"] in ("POWER", "GROUND"):
            continue
        edges, earlier_edges = pin_edges(pins[name], size), pin_edges(earlier_pins[name], earlier_size)
        if edges != earlier_edges:
            findings.fail("lef", f"pin {name} on {', '.join(sorted(edges)) or 'no edge'}, "
                          f"on {', '.join(sorted(earlier_edges)) or 'no edge'} in {path.name}")

    # order and pitch along each edge and layer
    rows, earlier_rows = edge_rows(pins, size), edge_rows(earlier_pins, earlier_size)
    shifts = {}
    for key in sorted(earlier_rows):
        edge, layer = key
        before, now = earlier_rows[key], rows.get(key, {})
        earlier_order = sorted(before, key=lambda name: (before[name], name))
        order = sorted(now, key=lambda name: (now[name], name))
        common = set(before) & set(now)
        earlier_common = [name for name in earlier_order if name in common]
        now_common = [name for name in order if name in common]
        if now_common != earlier_common:
            place = next(i for i, (a, b) in enumerate(zip(now_common, earlier_common)) if a != b)
            misplaced = sum(a != b for a, b in zip(now_common, earlier_common))
            findings.fail("lef", f"{edge} {layer}: {misplaced} pins out of the order of {path.name}, "
                          f"first {now_common[place]} where it has {earlier_common[place]}")
        for pitch, names in pitch_runs(earlier_order, before):
            wrong = [(a, b, now[b] - now[a]) for a, b in zip(names, names[1:])
                     if a in now and b in now and now[b] - now[a] != pitch]
            if wrong:
                a, b, gap = wrong[0]
                findings.fail("lef", f"{edge} {layer}: {names[0]} to {names[-1]} at a pitch of "
                              f"{pitch / 1000:.3f} um in {path.name}, here {gap / 1000:.3f} um from {a} "
                              f"to {b} ({len(wrong)} of {len(names) - 1} spacings)")
        for name in sorted(common):
            shift = now[name] - before[name]
            if edge not in shifts or abs(shift) > abs(shifts[edge][0]):
                shifts[edge] = (shift, name)

    if len(findings.lines) == count:
        print(f"views: {len(pins)} LEF pins with the names, layers, shapes, edges, orders and pitches of "
              f"{path}, at this outline's positions")
        print("views: largest pin shift along each edge: " + ", ".join(
            f"{edge} {shift / 1000:+.3f} um ({name})" if shift else f"{edge} none"
            for edge, (shift, name) in sorted(shifts.items())))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="views folder")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the final layout")
    parser.add_argument("--floorplan", required=True, type=Path, help="folder with the LLR pin-order files")
    parser.add_argument("--interface", required=True, type=Path, help="interface document")
    parser.add_argument("--sdc", required=True, nargs="+", type=Path,
                        help="constraints that sign-off read, functional mode first")
    parser.add_argument("--sdc-views", required=True, nargs="+", metavar="NAME[=PS]",
                        help="SDC views that the folder must hold, each named after its source constraints, "
                        "with the clk period (ps) that the source is read at")
    parser.add_argument("--top", default="dupion_bre")
    parser.add_argument("--max-period", action="append", default=[], metavar="CLOCK=PS",
                        help="bound on the slow model's minimum period of a clock (ps)")
    parser.add_argument("--same-pins-as", type=Path,
                        help="LEF of an earlier release whose size, pins and shapes this one must equal")
    parser.add_argument("--moved-pins", action="store_true",
                        help="with --same-pins-as, let the size and pin positions follow a new outline "
                        "while the pins keep their shapes, edges, orders and pitches")
    args = parser.parse_args(argv)
    if args.moved_pins and not args.same_pins_as:
        parser.error("--moved-pins needs --same-pins-as")
    findings = Findings()

    try:
        if not args.views.is_dir():
            findings.fail("views", f"no folder {args.views}")
        ports = read_ports(args.interface, findings)
        die = read_die(args.def_file, findings)
        check_files(args.views, args.top, findings)

        size, pins = read_lef(args.views / f"{args.top}.lef", args.top, findings)
        check_lef(size, pins, die, ports, findings)
        if args.same_pins_as:
            check_same_pins(args.same_pins_as, args.top, size, pins, findings, args.moved_pins)
        check_pin_orders(args.floorplan, args.views, pins, ports, die, findings)

        scan_clocks, held = read_scan_clocks(args.sdc[0], ports, findings)
        for port in sorted(held):
            findings.note("liberty", f"{port} is held by set_case_analysis in {args.sdc[0].name}, "
                          "so it may have no arcs")
        corners = {}
        unread_seen = set()
        for corner in CORNERS:
            path = args.views / f"{args.top}_{corner}.lib"
            if path.is_file():
                corners[corner] = check_liberty(path, corner, args.top, pins, ports, scan_clocks, held,
                                                unread_seen, findings)
        for port in sorted(unread_seen):
            findings.note("liberty", f"{port} is an unread input and has no arcs")
        if all(corners.get(c) for c in CORNERS):
            voltages = [corners[c][0] for c in CORNERS]
            if not voltages[0] < voltages[1] < voltages[2]:
                findings.fail("liberty", "nominal voltages not rising from slow to typical to fast: "
                              + ", ".join(f"{c} {v} V" for c, v in zip(CORNERS, voltages)))
            if corners["slow"] != (SLOW_VOLTAGE, SLOW_TEMPERATURE):
                findings.fail("liberty", f"slow corner at {corners['slow'][0]} V, {corners['slow'][1]} C, "
                              f"expected {SLOW_VOLTAGE} V, {SLOW_TEMPERATURE} C")

        bounds = {}
        for bound in args.max_period:
            clock, _, value = bound.partition("=")
            bounds[clock] = float(value)
        if bounds:
            check_min_period(args.views / f"{args.top}_slow.lib", args.top, bounds, findings)

        check_sdc(args.views, args.sdc, args.sdc_views, ports, args.top, findings)
    except Exception as error:
        findings.fail("check", f"stopped by {type(error).__name__}: {error}")

    if findings.lines:
        print(f"views: FAIL ({len(findings.lines)})")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
