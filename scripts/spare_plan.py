#!/usr/bin/env python3
"""Spare modules of a part: where they stand, found from the units' placed registers"""

import argparse
import hashlib
import importlib.util
import json
import math
import os
import re
import sys

import gate_netlist as gn

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# one module's cells: the logic kinds of a small change, flops in the block's scan form
MODULE_CELLS = [
    ("SDFHx1_ASAP7_75t_R", 2),
    ("NAND2xp5_ASAP7_75t_R", 3),
    ("NOR2xp33_ASAP7_75t_R", 5),
    ("AND2x2_ASAP7_75t_R", 2),
    ("OR2x2_ASAP7_75t_R", 2),
    ("AOI21xp5_ASAP7_75t_R", 2),
    ("OAI21xp5_ASAP7_75t_R", 2),
    ("AOI22xp5_ASAP7_75t_R", 2),
    ("OAI22xp5_ASAP7_75t_R", 1),
    ("AO22x1_ASAP7_75t_R", 2),
    ("XOR2xp5_ASAP7_75t_R", 1),
    ("XNOR2xp5_ASAP7_75t_R", 1),
    ("NAND3xp33_ASAP7_75t_R", 2),
    ("NOR3xp33_ASAP7_75t_R", 2),
    ("INVx1_ASAP7_75t_R", 3),
    ("INVx2_ASAP7_75t_R", 1),
    ("BUFx2_ASAP7_75t_R", 1),
    ("BUFx4_ASAP7_75t_R", 1),
    ("TIEHIx1_ASAP7_75t_R", 1),
]
TIE = "TIELOx1_ASAP7_75t_R"
TIES = 3
DISTANCE_BOUND_UM = 90.0
MODULE_REACH_UM = 8.0

# Modules by unit: a unit's registers are split into this many clusters, and a module stands at
# the centre of each. Lane units repeat for every lane.
UNITS = [
    ("register block", r"^u_regs\.", 4),
    ("AHB slave", r"^u_ahb_slave\.", 2),
    ("crossing", r"^u_cdc_handshake\.", 2),
    ("sequencer", r"^u_sequencer\.", 4),
    ("synthesis", r"^u_synthesis\.", 4),
    ("lane {lane} control", r"^g_lane\[{lane}\]\.u_lane\.(?!g_context)", 2),
    ("lane {lane} contexts", r"^g_lane\[{lane}\]\.u_lane\.g_context", 1),
    ("correlator", r"^u_correlator\.", 2),
    ("power", r"^u_power\.", 1),
    ("estimate writer", r"^u_est_writer\.", 1),
    ("estimate stream", r"^u_est_stream\.", 1),
    ("bank field", r"^u_meas_bank_\d+\.", 2),
]

# half the module's footprint (three rows of about 5 um) and the clearance from a keep-out box
HALF_WIDTH_UM = 2.8
HALF_HEIGHT_UM = 0.6
CLEARANCE_UM = 1.0
MACRO_MARGIN_UM = 4.0
TIGHT_MARGIN_UM = 5.0


def load_floorplan_module():
    spec = importlib.util.spec_from_file_location("floorplan", os.path.join(ROOT, "flow", "floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_hclk_registers(path):
    # the registers of the hclk chain in a chain list (scan_chains.txt)
    registers, domain = set(), None
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            domain = words[2]
        elif len(words) == 2 and words[0].isdigit() and domain == "hclk":
            registers.add(words[1].replace("\\", ""))
    if not registers:
        raise gn.NetlistError(f"{path}: no hclk chain")
    return registers


def read_placed(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise gn.NetlistError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise gn.NetlistError(f"{path}: no COMPONENTS section")
    registers = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end], re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(("SDF", "DFF")):
            registers.append((name, int(match.group(3)) / scale, int(match.group(4)) / scale))
    if not registers:
        raise gn.NetlistError(f"{path}: no registers")
    return registers


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def tightest_area(path):
    # the global router's tightest area of the source layout (GRT-9011), widened by a margin: a
    # module's tie nets crowd M1 and M2, which release 1.6's first three-lane layout overflowed there
    area = None
    for line in open(path):
        match = re.search(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um", line)
        if match:
            area = [float(value) for value in match.groups()]
    if area is None:
        raise gn.NetlistError(f"{path}: no GRT-9011 line")
    return [round(area[0] - TIGHT_MARGIN_UM, 3), round(area[1] - TIGHT_MARGIN_UM, 3),
            round(area[2] + TIGHT_MARGIN_UM, 3), round(area[3] + TIGHT_MARGIN_UM, 3)]


def keep_out_boxes(floorplan, tcl_path, lefs, floorplan_module):
    boxes = [{"name": f"port registers {side} (LLR station)", "box": box}
             for side, box in floorplan["port_register_regions_um"].items()]
    sizes = macro_sizes(lefs)
    macro_box = {}
    masters = {role: master for role, master, _, _ in floorplan_module.ROLES}
    for role, place in floorplan["macros"].items():
        width, height = sizes[masters[role]]
        if place["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macro_box[role] = [place["x"], place["y"], place["x"] + width, place["y"] + height]
        box = macro_box[role]
        boxes.append({"name": f"macro {role} and its channel",
                      "box": [round(box[0] - MACRO_MARGIN_UM, 3), round(box[1] - MACRO_MARGIN_UM, 3),
                              round(box[2] + MACRO_MARGIN_UM, 3), round(box[3] + MACRO_MARGIN_UM, 3)]})
    for left, right in floorplan_module.PIN_FACING_PAIRS:
        boxes.append({"name": f"pin channel {left}-{right}",
                      "box": [macro_box[left][2], macro_box[left][1], macro_box[right][0], macro_box[left][3]]})
    lines = open(tcl_path).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("# lane zone's west edge"):
            match = re.search(r"create_blockage -region \{([\d. ]+)\} -max_density", lines[number + 1])
            if not match:
                raise gn.NetlistError(f"{tcl_path}: no lane-entry region after line {number + 1}")
            boxes.append({"name": "lane entry", "box": [float(value) for value in match.group(1).split()]})
    return boxes


def kmeans(points, count):
    points = sorted(points)
    wide = (max(p[0] for p in points) - min(p[0] for p in points)) >= (max(p[1] for p in points) - min(p[1] for p in points))
    order = sorted(points, key=lambda p: (p[0], p[1]) if wide else (p[1], p[0]))
    centres = [order[int((index + 0.5) * len(order) / count)] for index in range(count)]
    for _ in range(50):
        groups = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)),
                          key=lambda i: (abs(point[0] - centres[i][0]) + abs(point[1] - centres[i][1]), i))
            groups[nearest].append(point)
        moved = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                 if group else centre for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def blocked(x, y, boxes, core):
    if (x - HALF_WIDTH_UM < core[0] + CLEARANCE_UM or x + HALF_WIDTH_UM > core[2] - CLEARANCE_UM
            or y - HALF_HEIGHT_UM < core[1] + CLEARANCE_UM or y + HALF_HEIGHT_UM > core[3] - CLEARANCE_UM):
        return True
    for entry in boxes:
        x0, y0, x1, y1 = entry["box"]
        if (x + HALF_WIDTH_UM + CLEARANCE_UM > x0 and x - HALF_WIDTH_UM - CLEARANCE_UM < x1
                and y + HALF_HEIGHT_UM + CLEARANCE_UM > y0 and y - HALF_HEIGHT_UM - CLEARANCE_UM < y1):
            return True
    return False


def clear_point(x, y, boxes, core, taken):
    # nearest free point on a 0.5 um grid, away from keep-out boxes and from other modules
    step = 0.5
    for ring in range(0, 400):
        candidates = []
        for dx in range(-ring, ring + 1):
            for dy in (-(ring - abs(dx)), ring - abs(dx)):
                candidates.append((x + dx * step, y + dy * step))
        for cx, cy in sorted(set(candidates), key=lambda p: (abs(p[0] - x) + abs(p[1] - y), p)):
            if blocked(cx, cy, boxes, core):
                continue
            if any(abs(cx - ox) < 2 * HALF_WIDTH_UM + 2 and abs(cy - oy) < 2 * HALF_HEIGHT_UM + 2 for ox, oy in taken):
                continue
            return round(cx, 2), round(cy, 2)
    raise gn.NetlistError(f"no free place near ({x:.1f}, {y:.1f})")


def plan(args):
    floorplan_module = load_floorplan_module()
    floorplan = json.load(open(args.floorplan))
    registers = read_placed(args.placed_def)
    hclk = read_hclk_registers(args.chains)
    boxes = keep_out_boxes(floorplan, args.floorplan_tcl, args.lef, floorplan_module)
    boxes.append({"name": "tightest global-route area", "box": tightest_area(args.route_log)})
    lanes = sorted({int(m.group(1)) for name, _, _ in registers for m in [re.match(r"^g_lane\[(\d+)\]", name)] if m})
    modules, taken = [], []
    for unit, pattern, count in UNITS:
        for lane in (lanes if "{lane}" in unit else [None]):
            label = unit.format(lane=lane)
            regex = re.compile(pattern.format(lane=lane))
            points = [(x, y) for name, x, y in registers if regex.search(name)]
            if len(points) < count:
                raise gn.NetlistError(f"unit {label}: {len(points)} registers for {count} modules")
            members = [(name, x, y) for name, x, y in registers if regex.search(name)]
            for cx, cy in kmeans(points, count):
                # the module's flops take the clock of most registers nearest to its point
                near = sorted(members, key=lambda r: abs(r[1] - cx) + abs(r[2] - cy))[:40]
                clock = "hclk" if 2 * sum(name in hclk for name, _, _ in near) > len(near) else "clk"
                x, y = clear_point(cx, cy, boxes, floorplan["core"], taken)
                taken.append((x, y))
                modules.append({"name": f"m{len(modules):02d}", "unit": label, "x": x, "y": y,
                                "clock": clock, "registers": len(points)})
    digest = hashlib.md5(open(args.placed_def, "rb").read()).hexdigest()
    return {
        "generated_by": f"scripts/spare_plan.py (make spare-plan), part {args.part}, from the placed DEF of "
                        f"{args.source} (md5 {digest})",
        "part": args.part,
        "cells": [list(cell) for cell in MODULE_CELLS],
        "tie": TIE,
        "ties": TIES,
        "distance_bound_um": DISTANCE_BOUND_UM,
        "module_reach_um": MODULE_REACH_UM,
        "keep_out": boxes,
        "modules": modules,
    }


def distances(plan_data, registers):
    worst = (0.0, None)
    total = 0.0
    for name, x, y in registers:
        nearest = min(abs(x - m["x"]) + abs(y - m["y"]) for m in plan_data["modules"])
        total += nearest
        if nearest > worst[0]:
            worst = (nearest, name)
    return worst, total / len(registers)


def write_tcl(plan_data, out):
    # the flow's copy: one line a module, then one a cell kind
    lines = [f"set spare_tie {plan_data['tie']}", f"set spare_ties {plan_data['ties']}", "set spare_cells {"]
    lines += [f"  {{{master} {count}}}" for master, count in plan_data["cells"]]
    lines += ["}", "set spare_modules {"]
    lines += [f"  {{{m['name']} {m['x']:.2f} {m['y']:.2f} {m['clock']}}}" for m in plan_data["modules"]]
    lines += ["}"]
    out.write("\n".join(lines) + "\n")


def write_rst(plan_data, record, out):
    # modules with their units, planned points and the box that their cells take in the layout
    boxes = {}
    with open(record) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, _, module = line.split()
            box = boxes.setdefault(module, [1e9, 1e9, -1e9, -1e9])
            box[0], box[1] = min(box[0], float(x)), min(box[1], float(y))
            box[2], box[3] = max(box[2], float(x)), max(box[3], float(y) + 0.27)
    cells = ", ".join(f"{count} {master.replace('_ASAP7_75t_R', '')}" for master, count in plan_data["cells"])
    out.write(f".. generated by scripts/spare_plan.py rst (make spare-tables) from {plan_data['generated_by'].split(', ', 1)[1]}\n\n")
    out.write(f"Each module: {cells}, and {plan_data['ties']} {plan_data['tie'].replace('_ASAP7_75t_R', '')}.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n   * - module\n     - unit\n     - flops' clock\n"
              "     - planned point (um)\n     - cells' origins in the layout (um)\n")
    for module in plan_data["modules"]:
        if module["name"] not in boxes:
            raise gn.NetlistError(f"{record}: no cell of module {module['name']}")
        x0, y0, x1, y1 = boxes[module["name"]]
        out.write(f"   * - ``{module['name']}``\n     - {module['unit']}\n     - ``{module['clock']}``\n"
                  f"     - ({module['x']:.1f}, {module['y']:.1f})\n"
                  f"     - x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}\n")


def main():
    parser = argparse.ArgumentParser(description="Spare modules of a part, from its placed registers.")
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("plan", help="write the plan from a placed DEF")
    make.add_argument("--placed-def", required=True)
    make.add_argument("--floorplan", required=True, help="floorplan.json of the part")
    make.add_argument("--floorplan-tcl", required=True, help="floorplan.tcl of the part")
    make.add_argument("--lef", nargs="+", required=True)
    make.add_argument("--chains", required=True, help="the layout's scan chain list, for the hclk registers")
    make.add_argument("--route-log", required=True, help="the layout's global-route log, for its tightest area")
    make.add_argument("--part", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--source", default="a layout", help="the layout's name for the plan's header")
    tcl = sub.add_parser("tcl", help="the plan as Tcl lists for the flow")
    tcl.add_argument("plan")
    rst = sub.add_parser("rst", help="the modules as a table, with their cells' places from an insertion record")
    rst.add_argument("plan")
    rst.add_argument("record")
    args = parser.parse_args()

    try:
        if args.command == "tcl":
            plan_data = json.load(open(args.plan))
            for key in ("tie", "ties", "cells", "modules"):
                if key not in plan_data:
                    raise gn.NetlistError(f"{args.plan}: no '{key}'")
            write_tcl(plan_data, sys.stdout)
            return 0
        if args.command == "rst":
            write_rst(json.load(open(args.plan)), args.record, sys.stdout)
            return 0
        plan_data = plan(args)
    except (gn.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"spare_plan: cannot plan: {error}")
        return 2
    registers = read_placed(args.placed_def)
    (worst, name), mean = distances(plan_data, registers)
    with open(args.out, "w") as out:
        json.dump(plan_data, out, indent=1)
        out.write("\n")
    cells = sum(count for _, count in plan_data["cells"])
    print(f"spare_plan: {len(plan_data['modules'])} modules of {cells} cells and {plan_data['ties']} ties, "
          f"{len(registers)} registers: nearest module at most {worst:.1f} um ({name}), mean {mean:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
