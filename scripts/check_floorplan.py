#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 52.0
# The core height moves in steps of two rows and the LLR pins' M4 pitch, so the utilization of a 2:1
# outline moves by about 1.6% a step: the outline must be the step nearest to the target, and within
# this bound of it.
UTILIZATION_TOLERANCE = 1.0
HEIGHT_STEP_UM = 2.16
ASPECT = 2.0
ASPECT_TOLERANCE = 0.04
CHAINS = 16
SCAN_ENABLE_FANOUT = 32
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
MACROS = {"fakeram7_256x34": 12, "fakeram_256x64": 5, "fakeram7_128x64": 2}
MACRO_ORIENTATIONS = {"N", "FN"}

# port sides, first match wins
SIDES = [("llr_in*", "west"), ("fft_*", "west"), ("llr_out*", "east"), ("est_*", "east"), ("*", "south")]

# clock of each input port's data; None is asynchronous to every domain, "-" is left out
PORT_CLOCKS = [("rst_n", None), ("scan_*", "-"), ("hresetn", "hclk"), ("h*", "hclk"), ("*", "clk")]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Misses:
    def __init__(self):
        self.items = []

    def check(self, ok, what):
        print(("pass  " if ok else "MISS  ") + what)
        if not ok:
            self.items.append(what)


def fail_input(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(2)


def match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    layers = []
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail_input(f"no LEF {path}")
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if "TYPE ROUTING" in body:
                layers.append(name)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind, "pins": pins}
    return layers, macros


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    if not Path(path).is_file():
        fail_input(f"no DEF {path}")
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count_x) * max(int(step_x), 1) / units))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        fields = entry.split()
        if len(fields) < 3:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[plain(fields[1])] = {
            "master": fields[2], "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[plain(head.group(1))] = {
            "net": plain(head.group(2)), "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
            "use": (re.search(r"\+ USE (\w+)", entry) or [None, "SIGNAL"])[1],
            "direction": (re.search(r"\+ DIRECTION (\w+)", entry) or [None, "INOUT"])[1],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None}
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            blockages.append(("SOFT" in entry, [int(v) / units for v in rect.groups()]))
    nets = {}
    net_layers = defaultdict(set)
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        name = plain(head.group(1))
        connections = entry.split("+")[0]
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        net_layers[name] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", entry))
    supply_layers = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            supply_layers[plain(head.group(1))] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    if not components or not pins:
        fail_input(f"no components or pins in {path}")
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "net_layers": net_layers, "special": supply_layers}


def read_config(path):
    if not Path(path).is_file():
        fail_input(f"no flow settings {path}")
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_chains(path):
    if not Path(path).is_file():
        fail_input(f"no chain list {path}")
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]),
                           "flops": []})
        elif chains and len(fields) == 2 and fields[0].isdigit():
            chains[-1]["flops"].append(fields[1])
        else:
            fail_input(f"unparsed line in {path}: {line}")
    return chains


def core_box(rows, height):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def box_of(component, lefs):
    master = lefs[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def cell_area(design, lefs):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = lefs.get(component["master"])
        if master is None:
            fail_input(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE":
            cells += area
    return cells, macros


class Netlist:
    """Drivers, loads and clock domains of a DEF's nets."""

    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.domains = {}
        self.net_sources = {}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.lefs.get(self.master(inst))
        return master["pins"].get(pin, "INOUT") if master else "INOUT"

    def clock_root(self, inst, pin):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.pin_net.get((source, "CLK"))
            elif CLOCK_PASS.match(master):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None

    def domain(self, inst):
        if inst not in self.domains:
            master = self.lefs[self.master(inst)]
            clock = next((p for p in master["pins"] if p.lower() == "clk"), None)
            self.domains[inst] = self.clock_root(inst, clock) if clock else None
        return self.domains[inst]

    def sequential(self, inst):
        master = self.master(inst)
        return SEQUENTIAL.match(master) or self.lefs[master]["class"].startswith("BLOCK")

    def cone_domains(self, start):
        """Clock domains of the registers and ports whose data reach a net."""
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in self.net_sources:
                stack.pop()
                continue
            sources = set()
            pending = []
            driver = self.driver.get(net)
            if driver and driver[0] == "PIN":
                clock = next(c for p, c in PORT_CLOCKS if match(p, driver[1]))
                if clock != "-":
                    sources.add(clock or "async")
            elif driver:
                inst = driver[0]
                if self.sequential(inst):
                    sources.add(self.domain(inst))
                else:
                    for pin, direction in self.lefs[self.master(inst)]["pins"].items():
                        input_net = self.pin_net.get((inst, pin))
                        if direction != "INPUT" or input_net is None:
                            continue
                        if input_net in self.net_sources:
                            sources |= self.net_sources[input_net]
                        elif input_net not in visiting:
                            pending.append(input_net)
            if pending:
                visiting.add(net)
                stack.extend(pending)
                continue
            self.net_sources[net] = sources
            visiting.discard(net)
            stack.pop()
        return self.net_sources[start]

    def reach(self, net):
        """Pins that a net reaches through buffers."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and PASS_THROUGH.match(self.master(inst)):
                    stack.append(self.pin_net.get((inst, "Y")))
                else:
                    found.add((inst, pin))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF written after the floorplan step")
    parser.add_argument("--placed-def", required=True, help="DEF written after placement")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    layers, lefs = read_lefs(args.lef)
    if not layers:
        fail_input("no routing layers in the LEFs")
    settings = read_config(args.config)
    chains = read_chains(args.chains)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    misses = Misses()
    row_height = min(m["height"] for m in lefs.values() if m["class"] == "CORE")

    # outline
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = core_box(placed["rows"], row_height)
    misses.check(die_width > die_height and abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um is {ASPECT:.0f}:1, long side east-west")

    # utilization at the floorplan
    fp_core = core_box(floorplan["rows"], row_height)
    cells, macros = cell_area(floorplan, lefs)
    core_height = fp_core[3] - fp_core[1]
    margin = fp_core[1] - floorplan["die"][1]

    def outline_utilization(height):
        width = ASPECT * (height + 2 * margin) - 2 * margin
        return 100 * (cells + macros) / (width * height)

    utilization = 100 * (cells + macros) / ((fp_core[2] - fp_core[0]) * core_height)
    neighbours = [outline_utilization(core_height + step) for step in (-HEIGHT_STEP_UM, HEIGHT_STEP_UM)]
    nearest = all(abs(utilization - UTILIZATION) <= abs(other - UTILIZATION) for other in neighbours)
    misses.check(nearest and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.2f}% (cells {cells:.1f}, macros {macros:.1f} um2), "
                 f"target {UTILIZATION:.0f}% at the nearest step of the {HEIGHT_STEP_UM} um height grid "
                 f"(a core one step lower: {neighbours[0]:.2f}%, higher: {neighbours[1]:.2f}%), within {UTILIZATION_TOLERANCE}")

    # macros
    blocks = {n: c for n, c in placed["components"].items() if lefs[c["master"]]["class"].startswith("BLOCK")}
    counts = defaultdict(int)
    for component in blocks.values():
        counts[component["master"]] += 1
    misses.check(dict(counts) == MACROS, f"macros {dict(sorted(counts.items()))}, expected {MACROS}")
    bad_orient = sorted(n for n, c in blocks.items() if c["orient"] not in MACRO_ORIENTATIONS)
    misses.check(not bad_orient, f"every macro R0 or MY (bad: {bad_orient[:4]})")
    unfixed = sorted(n for n, c in blocks.items() if c["status"] != "FIXED")
    misses.check(not unfixed, f"every macro fixed (not: {unfixed[:4]})")
    boxes = {n: box_of(c, lefs) for n, c in blocks.items() if c["x"] is not None}
    outside = sorted(n for n, b in boxes.items()
                     if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6)
    misses.check(not outside, f"every macro inside the core (outside: {outside[:4]})")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    misses.check(not clashes, f"no macros overlap ({clashes[:2]})")

    # keep-outs
    halo_x = settings.get("MACRO_ROWS_HALO_X")
    halo_y = settings.get("MACRO_ROWS_HALO_Y")
    if halo_x is None or halo_y is None:
        fail_input("MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not in the flow's settings")
    halo_x, halo_y = float(halo_x), float(halo_y)
    keepouts = {n: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for n, b in boxes.items()}
    row_boxes = [(x, y, x + width, y + row_height) for x, y, width in placed["rows"]]
    crossing = [macro for macro, keepout in keepouts.items() if any(overlaps(r, keepout) for r in row_boxes)]
    misses.check(not crossing, f"no row within the {halo_x:g} x {halo_y:g} um keep-out of a macro ({crossing[:4]})")

    # cells only once they are legal: global placement may still overlap a keep-out
    row_heights = {round(y, 3) for _, y, _ in placed["rows"]}
    cells = {n: c for n, c in placed["components"].items() if n not in blocks and c["x"] is not None}
    legal = all(round(c["y"], 3) in row_heights for c in cells.values())
    if legal:
        intruders = []
        for name, component in cells.items():
            box = box_of(component, lefs)
            intruders += [(name, macro) for macro, keepout in keepouts.items() if overlaps(box, keepout)]
        misses.check(not intruders, f"no cell within the {halo_x:g} x {halo_y:g} um keep-out of a macro "
                                    f"({len(intruders)} cells, {intruders[:2]})")
    else:
        print("note  cells are not yet on rows (global placement): keep-outs held by rows and blockages")
    hard = [b for soft, b in placed["blockages"] if not soft]
    uncovered = []
    for name, keepout in keepouts.items():
        clipped = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
        if not any(b[0] <= clipped[0] + 1e-3 and b[1] <= clipped[1] + 1e-3 and b[2] >= clipped[2] - 1e-3
                   and b[3] >= clipped[3] - 1e-3 for b in hard):
            uncovered.append(name)
    misses.check(not uncovered, f"every keep-out is a placement blockage (missing: {uncovered[:4]})")

    # pins
    wrong_side = []
    unplaced = []
    high_pins = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        wanted = next(s for p, s in SIDES if match(p, name))
        if side != wanted or distance[side] > 1.0:
            wrong_side.append(f"{name} {side}")
        if any(layers.index(l) > layers.index(TOP_SIGNAL_LAYER) for l in pin["layers"] if l in layers):
            high_pins.append(name)
    north = [w for w in wrong_side if w.endswith("north")]
    misses.check(not unplaced, f"every port placed (unplaced: {unplaced[:4]})")
    misses.check(not north, f"north edge has no pins ({len(north)}: {north[:4]})")
    misses.check(not wrong_side, f"every port on its edge ({len(wrong_side)} not: {wrong_side[:4]})")
    misses.check(not high_pins, f"signal pins on {TOP_SIGNAL_LAYER} or below (not: {high_pins[:4]})")
    llr = [(placed["pins"].get(f"llr_in[{b}]"), placed["pins"].get(f"llr_out[{b}]")) for b in range(264)]
    straight = all(i and o and i["y"] is not None and o["y"] is not None and abs(i["y"] - o["y"]) < 1e-3
                   for i, o in llr)
    misses.check(straight, "llr_in[n] and llr_out[n] at the same height on both edges")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        fail_input("MAX_ROUTING_LAYER is not in the flow's settings")
    misses.check(top in layers and layers.index(top) <= layers.index(TOP_SIGNAL_LAYER),
                 f"MAX_ROUTING_LAYER {top} is {TOP_SIGNAL_LAYER} or below")
    high_nets = sorted(n for n, used in placed["net_layers"].items()
                       if any(layers.index(l) > layers.index(TOP_SIGNAL_LAYER) for l in used if l in layers))
    misses.check(not high_nets, f"no signal wire above {TOP_SIGNAL_LAYER} ({high_nets[:4]})")
    supply_nets = set(placed["special"])
    misses.check(supply_nets == {"VDD", "VSS"}, f"special nets are VDD and VSS only ({sorted(supply_nets)})")
    for net in ("VDD", "VSS"):
        pin = placed["pins"].get(net)
        misses.check(pin is not None and pin["layers"] == {SUPPLY_PIN_LAYER},
                     f"{net} pins on {SUPPLY_PIN_LAYER} ({sorted(pin['layers']) if pin else 'none'})")
        misses.check(SUPPLY_LAYERS <= placed["special"].get(net, set()),
                     f"{net} has straps on {' and '.join(sorted(SUPPLY_LAYERS))}")

    # scan chains
    netlist = Netlist(placed, lefs)
    misses.check(len(chains) == CHAINS, f"{len(chains)} chains, expected {CHAINS}")
    scan_flops = {n for n, c in placed["components"].items() if c["master"].startswith("SDF")}
    listed = [f for chain in chains for f in chain["flops"]]
    # Spare flops (spare_*) stay off the chains, with D, SI and SE on tie cells.
    tie_nets = {netlist.pin_net.get((n, pin)) for n, c in placed["components"].items()
                if c["master"].startswith("TIE") for pin in ("L", "H")} - {None}
    spares = {n for n in scan_flops if plain(n).startswith("spare_")}
    untied = sorted(n for n in spares if any(netlist.pin_net.get((n, pin)) not in tie_nets for pin in ("D", "SI", "SE")))
    misses.check(not untied and not spares & set(listed),
                 f"spare flops tied off and on no chain ({len(spares)} spares; untied: {untied[:3]}, "
                 f"chained: {sorted(spares & set(listed))[:3]})")
    scan_flops -= spares
    misses.check(len(listed) == len(set(listed)) and set(listed) == scan_flops,
                 f"every scan flop in exactly one chain ({len(scan_flops)} flops, {len(listed)} listed)")
    plain_flops = sorted(n for n, c in placed["components"].items()
                         if SEQUENTIAL.match(c["master"]) and c["master"].startswith(("DFF", "DHL", "DLL")))
    misses.check(not plain_flops, f"no register without scan ({len(plain_flops)}: {plain_flops[:3]})")
    broken = []
    mixed = []
    first_stage_ends = []
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if not flops or any(f not in placed["components"] for f in flops):
            broken.append(f"{index}: unknown flops")
            continue
        sinks = [(flop, "SI") for flop in flops] + [("PIN", f"scan_out[{index}]")]
        net = placed["pins"].get(f"scan_in[{index}]", {}).get("net")
        for position, sink in enumerate(sinks):
            if net is None or sink not in netlist.reach(net):
                broken.append(f"{index} at {position}")
                break
            if position < len(flops):
                net = netlist.pin_net.get((flops[position], "QN"))
        domains = {netlist.domain(f) for f in flops}
        if len(domains) != 1 or chain["domain"].split("/")[0] not in domains:
            mixed.append(f"{index}: {sorted(str(d) for d in domains)}")
        last = flops[-1]
        own = netlist.domain(last)
        d_net = netlist.pin_net.get((last, "D"))
        if d_net and any(source != own for source in netlist.cone_domains(d_net)):
            first_stage_ends.append(f"{index}: {last}")
    misses.check(not broken, f"chains connected from scan_in to scan_out (broken: {broken[:4]})")
    misses.check(not mixed, f"each chain in one clock domain (mixed: {mixed[:4]})")
    domain_chains = defaultdict(int)
    for chain in chains:
        domain_chains[chain["domain"].split("/")[0]] += 1
    flop_domains = {str(netlist.domain(f)) for f in scan_flops}
    misses.check(flop_domains == set(domain_chains),
                 f"every clock domain has chains of its own ({dict(domain_chains)}, flops in {sorted(flop_domains)})")
    misses.check(not first_stage_ends, f"no chain ends on a flop fed from another domain ({first_stage_ends[:4]})")

    # scan_en tree
    # Repair may drive a branch through a pair of inverters, so inverters are followed with their
    # parity, and an SE pin counts only where it sees scan_en itself.
    enable = placed["pins"].get("scan_en", {}).get("net")
    widest = 0
    reached = set()
    inverted = set()
    stack = [(enable, False)] if enable else []
    seen = set()
    while stack:
        net, odd = stack.pop()
        if (net, odd) in seen:
            continue
        seen.add((net, odd))
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = "" if inst == "PIN" else netlist.master(inst)
            if PASS_THROUGH.match(master):
                stack.append((netlist.pin_net.get((inst, "Y")), odd))
            elif INVERTER.match(master):
                stack.append((netlist.pin_net.get((inst, "Y")), not odd))
            elif odd:
                inverted.add((inst, pin))
            else:
                reached.add((inst, pin))
    enables = {(f, "SE") for f in scan_flops}
    misses.check(enables <= reached, f"every SE pin on the scan_en tree ({len(enables - reached)} not,"
                 f" {len(enables & inverted)} of them inverted)")
    misses.check(widest <= SCAN_ENABLE_FANOUT, f"scan_en tree fanout {widest}, at most {SCAN_ENABLE_FANOUT}")

    print(f"check_floorplan: {len(misses.items)} misses")
    sys.exit(1 if misses.items else 0)


if __name__ == "__main__":
    main()
