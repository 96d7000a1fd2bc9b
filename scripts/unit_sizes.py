#!/usr/bin/env python3
"""Standard-cell size of a flat netlist by unit and per lane"""

import argparse
import os
import re
import sys
from collections import Counter

import gate_netlist as gn

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import SCAN_TWIN, read_lefs  # noqa: E402

LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x34.lef", "fakeram_256x64.lef",
             "fakeram7_128x64.lef"]

LANE_RE = re.compile(r"g_lane\[(\d+)\]$")
BANK_RE = re.compile(r"u_meas_bank_\d+$")
BANKS = "measurement banks"
TOP = "top"
PORTS = "ports"
UNLOADED = "unloaded"

RULE = ("A combinational cell is traced forward through combinational cells to the first registers "
        "and macros it reaches, and goes to the unit that owns most of them (a tie goes to the unit "
        "listed first, lanes in order and then the others alphabetically). A cell that reaches only "
        "output ports is counted under ports.")

FIELDS = ("cells", "flops", "area", "scan", "macro_area")


def is_register(master):
    return bool(gn.FLOP_RE.match(master) or gn.LATCH_RE.match(master) or gn.CLOCK_GATE_RE.match(master))


def register_unit(name):
    if "." not in name:
        return TOP
    first = name.split(".", 1)[0]
    return BANKS if BANK_RE.match(first) else first


def lane_of(unit):
    match = LANE_RE.match(unit)
    return int(match.group(1)) if match else None


def unit_order(unit):
    lane = lane_of(unit)
    if lane is not None:
        return (0, lane, "")
    if unit in (PORTS, UNLOADED):
        return (2, 0, unit)
    return (1, 0, unit)


def nm2(size):
    return round(size["width"] * 1000) * round(size["height"] * 1000)


def scan_twin(master, sizes):
    for plain, scan in SCAN_TWIN.items():
        match = re.match(plain + r"(x\d+)(_ASAP7_75t_\w+)$", master)
        if match:
            twin = scan + match.group(1) + match.group(2)
            if twin not in sizes:
                raise gn.NetlistError(f"{master} has no scan twin {twin} in the LEFs")
            return twin
    return None


def assign_units(graph, kinds, units):
    """Unit of every combinational cell, from the registers and macros its output reaches."""
    count = len(graph.instances)

    # endpoint bits, grouped by unit in sorted order
    endpoint_units = sorted({units[i] for i in range(count) if kinds[i] != "comb"}, key=unit_order)
    bit = {}
    spans = []
    for unit in endpoint_units:
        low = len(bit)
        for index in range(count):
            if kinds[index] != "comb" and units[index] == unit:
                bit[index] = len(bit)
        spans.append((unit, low, len(bit) - low))

    # forward edges between combinational cells
    successors = {}
    own_mask = {}
    to_port = {}
    indegree = {}
    combinational = [i for i in range(count) if kinds[i] == "comb"]
    for index in combinational:
        indegree.setdefault(index, 0)
    for index in combinational:
        next_cells = []
        mask = 0
        port = False
        for pin in graph.output_pins(index):
            for load, _ in graph.net_loads(graph.pin_net(index, pin)):
                if load < 0:
                    port = True
                elif kinds[load] == "comb":
                    next_cells.append(load)
                    indegree[load] += 1
                else:
                    mask |= 1 << bit[load]
        successors[index] = next_cells
        own_mask[index] = mask
        to_port[index] = port

    # topological order, then reach from the sinks back
    order = [i for i in combinational if indegree[i] == 0]
    for index in order:
        for load in successors[index]:
            indegree[load] -= 1
            if indegree[load] == 0:
                order.append(load)
    if len(order) != len(combinational):
        looped = sorted(graph.name(i) for i in combinational if indegree[i] > 0)
        raise gn.NetlistError(f"combinational loop through {len(looped)} cells, for example {looped[0]}")
    reach = {}
    port_reach = {}
    for index in reversed(order):
        mask = own_mask[index]
        port = to_port[index]
        for load in successors[index]:
            mask |= reach[load]
            port = port or port_reach[load]
        reach[index] = mask
        port_reach[index] = port

    for index in combinational:
        mask = reach[index]
        if mask:
            best, best_count = None, 0
            for unit, low, width in spans:
                reached = ((mask >> low) & ((1 << width) - 1)).bit_count()
                if reached > best_count:
                    best, best_count = unit, reached
            units[index] = best
        else:
            units[index] = PORTS if port_reach[index] else UNLOADED


def measure(netlist, lef_paths, top="dupion_bre"):
    """Rows by unit and the netlist's totals."""
    for path in lef_paths:
        if not os.path.isfile(path):
            raise gn.NetlistError(f"missing LEF {path}")
    module = gn.read_verilog(netlist, top)
    lef = gn.read_lef(lef_paths)
    _, _, sizes = read_lefs(lef_paths)
    for instance in module.instances:
        if instance.cell not in sizes:
            raise gn.NetlistError(f"{instance.name}: master {instance.cell} is in no LEF")
    graph = gn.Graph(module, lef)

    kinds = []
    units = []
    for index, instance in enumerate(module.instances):
        if graph.is_macro(index):
            kinds.append("macro")
        elif is_register(instance.cell):
            kinds.append("register")
        else:
            kinds.append("comb")
        units.append(None if kinds[-1] == "comb" else register_unit(instance.name))
    assign_units(graph, kinds, units)
    if None in units:
        raise gn.NetlistError(f"{netlist}: {units.count(None)} cells were given no unit")

    rows = {}
    totals = dict.fromkeys(FIELDS, 0)
    totals["macros"] = Counter()
    for index, instance in enumerate(module.instances):
        row = rows.setdefault(units[index], {**dict.fromkeys(FIELDS, 0), "macros": Counter()})
        area = nm2(sizes[instance.cell])
        if kinds[index] == "macro":
            row["macros"][instance.cell] += 1
            row["macro_area"] += area
            continue
        row["cells"] += 1
        row["area"] += area
        if gn.is_flop(instance.cell):
            row["flops"] += 1
        twin = scan_twin(instance.cell, sizes)
        if twin:
            row["scan"] += nm2(sizes[twin]) - area

    # totals straight from the instance list
    for instance in module.instances:
        area = nm2(sizes[instance.cell])
        if sizes[instance.cell]["class"].startswith("BLOCK"):
            totals["macros"][instance.cell] += 1
            totals["macro_area"] += area
            continue
        totals["cells"] += 1
        totals["area"] += area
        totals["flops"] += int(gn.is_flop(instance.cell))
        twin = scan_twin(instance.cell, sizes)
        totals["scan"] += nm2(sizes[twin]) - area if twin else 0
    for field in FIELDS + ("macros",):
        summed = sum((row[field] for row in rows.values()), Counter() if field == "macros" else 0)
        if summed != totals[field]:
            raise gn.NetlistError(f"{netlist}: units add up to {field} {summed}, the netlist has {totals[field]}")
    if len(module.instances) != totals["cells"] + sum(totals["macros"].values()):
        raise gn.NetlistError(f"{netlist}: instance count does not match cells and macros")
    return rows, totals


def lane_mean(rows):
    lanes = [unit for unit in rows if lane_of(unit) is not None]
    if not lanes:
        return None, 0
    mean = {field: sum(rows[unit][field] for unit in lanes) / len(lanes) for field in FIELDS}
    mean["macros"] = Counter()
    for unit in lanes:
        mean["macros"].update(rows[unit]["macros"])
    mean["macros"] = Counter({master: number / len(lanes) for master, number in mean["macros"].items()})
    return mean, len(lanes)


def um2(value_nm2):
    return f"{value_nm2 / 1e6:.1f}"


def number(value):
    return f"{value:.1f}" if isinstance(value, float) and not value.is_integer() else f"{int(value)}"


def macro_list(macros):
    if not macros:
        return "none"
    return ", ".join(f"{number(count)} {master}" for master, count in sorted(macros.items()))


def simple_table(groups, rows):
    """An RST simple table. groups is a list of (title, subtitles); a group of one column has no subtitle."""
    titles = []
    for title, subtitles in groups:
        titles += [(title, sub) for sub in (subtitles or [""])]
    widths = [max(len(sub), *(len(row[column]) for row in rows)) for column, (_, sub) in enumerate(titles)]
    column = 0
    for title, subtitles in groups:
        span = len(subtitles or [""])
        room = sum(widths[column:column + span]) + 2 * (span - 1)
        if len(title) > room:
            widths[column + span - 1] += len(title) - room
        column += span

    numeric = [all(re.fullmatch(r"[-+]?[\d.]+|-", row[column]) for row in rows) for column in range(len(widths))]

    def line(cells):
        return "  ".join(cell.rjust(width) if numeric[i] else cell.ljust(width)
                         for i, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    border = "  ".join("=" * width for width in widths)
    out = [border]
    has_subtitles = any(subtitles for _, subtitles in groups)
    heading = []
    underline = []
    column = 0
    for title, subtitles in groups:
        span = len(subtitles or [""])
        room = sum(widths[column:column + span]) + 2 * (span - 1)
        if span > 1:
            heading.append(title.center(room))
        else:
            heading.append(title.rjust(room) if numeric[column] else title.ljust(room))
        underline.append("-" * room)
        column += span
    out.append("  ".join(heading).rstrip())
    if has_subtitles:
        out.append("  ".join(underline))
        out.append(line([sub for _, sub in titles]))
    out.append(border)
    out += [line(row) for row in rows]
    out.append(border)
    return out


def unit_table(netlist, rows, totals):
    mean, lanes = lane_mean(rows)

    def cells(unit, row):
        return [unit, str(row["cells"]), str(row["flops"]), um2(row["area"]), um2(row["scan"]),
                macro_list(row["macros"]), um2(row["macro_area"])]

    body = [cells(unit, rows[unit]) for unit in sorted(rows, key=unit_order)]
    body.append(cells("total", totals))
    if mean:
        body.append([f"per lane (mean of {lanes})", number(mean["cells"]), number(mean["flops"]),
                     um2(mean["area"]), um2(mean["scan"]), macro_list(mean["macros"]), um2(mean["macro_area"])])
    groups = [("unit", None), ("cells", None), ("flops", None), ("std-cell area (um2)", None),
              ("scan growth (um2)", None), ("macros", None), ("macro area (um2)", None)]
    title = f"Size by unit of {netlist}"
    out = [title, "-" * len(title), ""]
    out += simple_table(groups, body)
    out += ["", footnote(), ""]
    return out


def footnote():
    return (f"Note: {RULE} Registers of the top module itself are counted under top. Scan growth is the area that each DFFHQN (DFFLQN) flop gains as its SDFH (SDFL) "
            "scan twin. "
            "The per-lane row is the mean of the lane rows and is not part of the total.")


def lane_count(rows):
    return sum(1 for unit in rows if lane_of(unit) is not None)


def compare_table(first, second):
    (path_a, rows_a, totals_a), (path_b, rows_b, totals_b) = first, second
    name_a, name_b = f"{lane_count(rows_a)} lanes", f"{lane_count(rows_b)} lanes"
    if name_a == name_b:
        name_a, name_b = "first", "second"
    mean_a, _ = lane_mean(rows_a)
    mean_b, _ = lane_mean(rows_b)
    fields = [("cells", "cells", number), ("flops", "flops", number), ("area", "std-cell area (um2)", um2),
              ("scan", "scan growth (um2)", um2), ("macro_area", "macro area (um2)", um2)]

    def cells(unit, row_a, row_b):
        out = [unit]
        for field, _, show in fields:
            value_a = row_a[field] if row_a else 0
            value_b = row_b[field] if row_b else 0
            change = show(value_b - value_a)
            out += [show(value_a) if row_a else "-", show(value_b) if row_b else "-",
                    "+" + change if value_b > value_a else change]
        return out

    body = [cells(unit, rows_a.get(unit), rows_b.get(unit))
            for unit in sorted(set(rows_a) | set(rows_b), key=unit_order)]
    body.append(cells("total", totals_a, totals_b))
    if mean_a or mean_b:
        body.append(cells("per lane (mean)", mean_a, mean_b))
    groups = [("unit", None)] + [(title, [name_a, name_b, "change"]) for _, title, _ in fields]
    title = f"Size by unit, {name_a} against {name_b}"
    out = [title, "-" * len(title), "",
           f"The {name_a} column is {path_a}, the {name_b} column {path_b}.", ""]
    out += simple_table(groups, body)
    out += ["", footnote(), ""]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__ + ". " + RULE)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--compare", metavar="OTHER_NETLIST", help="second netlist, tabled beside the first")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the ASAP7 R, L and SL "
                        "cells and the three fakeram macros of the platform)")
    parser.add_argument("--top", default="dupion_bre", help="top module (default: %(default)s)")
    args = parser.parse_args()
    lef_paths = args.lef or [os.path.join(LEF_DIR, name) for name in LEF_FILES]

    try:
        measured = [(args.netlist, *measure(args.netlist, lef_paths, args.top))]
        if args.compare:
            measured.append((args.compare, *measure(args.compare, lef_paths, args.top)))
    except gn.NetlistError as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        return 1

    out = []
    for path, rows, totals in measured:
        out += unit_table(path, rows, totals)
    if args.compare:
        out += compare_table(*measured)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
