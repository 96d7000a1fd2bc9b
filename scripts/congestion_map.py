#!/usr/bin/env python3
"""Map of the global router's overflowed gcell edges over the floorplan"""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BLOCK = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"srcs:( net:\S+)*$"),
    re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+$"),
]

# overflow in tracks: colour, label
OVERFLOW_STYLE = {1: (0xf0a020, "1 track over"), 2: (0xe03020, "2 tracks over"), 3: (0x900060, "3 or more over")}
MARKER_UM = 2.4
SWAPPED = {"R90", "R270", "MXR90", "MYR90"}


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    edges = []
    step = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = BLOCK[step].match(line.strip())
        if not found:
            fail(f"{path}:{number}: unexpected line: {line.strip()[:80]}")
        if step == 0:
            edge = {"direction": found.group(1)}
        elif step == 2:
            # The router's congestion is not always usage less capacity (usage 18 on capacity 18 can
            # report 1), so its own figure is taken.
            edge["overflow"] = int(found.group(3))
        elif step == 3:
            edge["box"] = tuple(float(value) for value in found.groups())
            edges.append(edge)
        step = (step + 1) % len(BLOCK)
    if step:
        fail(f"{path}: last violation is incomplete")
    return edges


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_masters(def_path, instances):
    masters = {}
    try:
        with open(def_path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    fields = line.split()
                    if len(fields) > 2 and fields[0] == "-" and fields[1] in instances:
                        masters[fields[1]] = fields[2]
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    missing = sorted(set(instances) - set(masters))
    if missing:
        fail(f"{def_path}: no component for {', '.join(missing)}")
    return masters


def read_floorplan(path):
    try:
        plan = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    missing = [key for key in ("die", "core", "columns_um", "port_register_regions_um", "macros") if key not in plan]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return plan


def read_log_total(path):
    """Tracks over capacity in the first final congestion report of the global-route log."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines):
        if "Final congestion report" in line:
            for row in lines[number + 1:number + 16]:
                found = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", row)
                if found:
                    return int(found.group(1))
            fail(f"{path}: no Total line after the final congestion report")
    fail(f"{path}: no final congestion report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan step")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the design, for the macros' masters")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=700, help="image width in pixels")
    parser.add_argument("--log", required=True, help="log of the global-route step, whose first routing the report shows")
    args = parser.parse_args()

    # The router writes no report when nothing overflows, so an old one can be left from an earlier
    # run. The report must add up to the log's total, and may be missing only when that is 0.
    total = read_log_total(args.log)
    if Path(args.report).exists():
        edges = read_report(args.report)
        if sum(edge["overflow"] for edge in edges) != total:
            fail(f"{args.report} adds up to {sum(edge['overflow'] for edge in edges)} tracks, the log to {total}: "
                 f"the report is not of this run")
    elif total == 0:
        edges = []
    else:
        fail(f"no report {args.report}, and the log gives {total} tracks over capacity")
    plan = read_floorplan(args.floorplan)
    sizes = read_macro_sizes(args.lef)
    macros = plan["macros"]
    masters = read_masters(args.def_path, {macro["instance"] for macro in macros.values()})

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def outline(name, box, width=0.5):
        points = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
                  db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)]
        top.shapes(layer(name)).insert(db.DPath(points, width))

    def label(name, text, x, y, halign=db.HAlign.HAlignCenter):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(shape)

    # die, core and lane zone
    die_width, die_height = plan["die"]
    die = db.DBox(0, 0, die_width, die_height)
    core = db.DBox(*plan["core"])
    columns = plan["columns_um"]
    lane_west = core.left + columns["west strip"] + columns["bank field"]
    lane = db.DBox(lane_west, core.bottom, lane_west + columns["lane zone"], core.top)
    top.shapes(layer("lane")).insert(lane)
    label("lane", "lane zone", lane.center().x, lane.center().y)
    outline("die", die)

    # macros; a name ending in an odd digit sits lower, because paired banks are close
    for name, macro in macros.items():
        master = masters[macro["instance"]]
        if master not in sizes:
            fail(f"no LEF for {master} ({name})")
        width, height = sizes[master]
        if macro["orient"] in SWAPPED:
            width, height = height, width
        box = db.DBox(macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        top.shapes(layer("macro")).insert(box)
        offset = -4 if re.search(r"[13579]$", name) else 4
        label("macro", name, box.center().x, box.center().y + offset)

    for name, corners in plan["port_register_regions_um"].items():
        box = db.DBox(*corners)
        outline("region", box, 0.6)
        y = box.bottom - 2.5 if box.top < core.top else box.top + 3.5
        if box.right < lane.left:
            label("region", name, box.left, y, db.HAlign.HAlignLeft)
        elif box.left > lane.right:
            label("region", name, box.right, y, db.HAlign.HAlignRight)
        else:
            label("region", name, box.center().x, y)

    # each overflowed edge gets a marker larger than its gcell, so that a single one shows
    for edge in sorted(edges, key=lambda edge: edge["overflow"]):
        x0, y0, x1, y1 = edge["box"]
        half = max(MARKER_UM, x1 - x0, y1 - y0) / 2
        centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        marker = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layer(f"overflow{min(edge['overflow'], 3)}")).insert(marker)

    tracks = sum(edge["overflow"] for edge in edges)
    horizontal = sum(edge["direction"] == "Horizontal" for edge in edges)
    title = (f"{len(edges)} overflowed gcell edges ({horizontal} horizontal, {len(edges) - horizontal} vertical), "
             f"{tracks} tracks over capacity")
    label("die", title, 0, die.top + 10, db.HAlign.HAlignLeft)
    x = 0.0
    for overflow, (_, text) in OVERFLOW_STYLE.items():
        layer(f"overflow{overflow}")
        label(f"overflow{overflow}", text, x, die.top + 4.5, db.HAlign.HAlignLeft)
        x += 6.0 + 3.0 * len(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "auto")
    view_index = view.show_layout(layout, False)
    view.clear_layers()

    # frame and text colour, fill colour or None for no fill
    styles = {"lane": (0xb0a060, 0xf4efd8), "die": (0x202020, None), "macro": (0x203878, 0xdce3f0),
              "region": (0x208040, None)}
    styles.update({f"overflow{overflow}": (colour, colour) for overflow, (colour, _) in OVERFLOW_STYLE.items()})
    for name in layers:
        frame, fill = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = view_index
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 3.0
    area = db.DBox(-margin, -margin, die.right + margin, die.top + 14)
    height = round(args.width * area.height() / area.width())
    view.zoom_box(area)
    view.save_image(args.out, args.width, height)
    if not Path(args.out).is_file():
        fail(f"no image written to {args.out}")
    print(f"congestion_map: {title}, {args.out}")


if __name__ == "__main__":
    main()
