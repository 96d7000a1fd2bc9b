#!/usr/bin/env python3
"""Clock tree insertion delay and skew by floorplan region, from the clock sink reports of each corner"""

import argparse
import json
import math
import re
import statistics
import sys

COLUMNS = ["west strip", "bank field", "lane zone", "coefficient column", "estimate field", "east strip"]
PORT_REGIONS = {"west": "west strip", "east": "east strip", "north": "LLR stages"}
SRAM = "SRAM clock pins"
GATES = "clock gates"
MAIN_CLOCK = "clk"
# every one of these must hold sinks of the main clock
MAIN_REGIONS = COLUMNS + ["LLR stages", SRAM]
KINDS = ("register", "gate", "sram")
HEADER = "columns clock kind pin master x y late early"
FIGURES = ("global_skew", "local_skew", "setup_skew", "hold_skew", "insertion")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def read_local(fields, where):
    """Pair count, worst hurting skew and its two pins of one 'local' line."""
    labels = {3: "pairs", 5: "skew", 7: "launch", 10: "capture", 13: "crpr"}
    for index, label in labels.items():
        if fields[index] != label:
            raise Unreadable(f"{where}: field {index + 1} must be '{label}', not '{fields[index]}'")
    try:
        pairs = int(fields[4])
    except ValueError:
        raise Unreadable(f"{where}: pair count '{fields[4]}' is no integer") from None
    if pairs < 1:
        raise Unreadable(f"{where}: no register pairs")
    skew, launch, capture, crpr = (number(fields[index], where) for index in (6, 8, 11, 14))

    # Setup is hurt by a late launch, hold by a late capture.
    hurt = launch - capture if fields[2] == "setup" else capture - launch
    if abs(hurt - skew) > 0.15:
        raise Unreadable(f"{where}: {fields[2]} skew {skew} does not follow from launch {launch} and capture {capture}")
    return {"pairs": pairs, "skew": skew, "launch": fields[9], "capture": fields[12], "crpr": crpr}


def read_report(path):
    """Corner, clock periods, sinks, the timer's clock skews and the register pairs' local skews of one
    corner's report, or Unreadable."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None

    header = {}
    clocks = {}
    sinks = []
    pins = set()
    skews = {}
    local = {}
    ended = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split()
        if ended:
            raise Unreadable(f"{where}: text after 'end'")
        if len(fields) >= 2 and fields[0] in ("corner", "unit", "database", "parasitics") and fields[0] not in header:
            header[fields[0]] = " ".join(fields[1:])
        elif len(fields) == 4 and fields[0] == "clock" and fields[2] == "period":
            if fields[1] in clocks:
                raise Unreadable(f"{where}: clock {fields[1]} given twice")
            clocks[fields[1]] = number(fields[3], where)
        elif line == HEADER and "columns" not in header:
            header["columns"] = line
        elif len(fields) == 9 and fields[0] == "sink":
            clock, kind, pin, master = fields[1:5]
            if clock not in clocks:
                raise Unreadable(f"{where}: sink of clock {clock}, which is not declared")
            if kind not in KINDS:
                raise Unreadable(f"{where}: sink kind '{kind}'")
            if (clock, pin) in pins:
                raise Unreadable(f"{where}: {pin} listed twice")
            pins.add((clock, pin))
            x, y, late, early = (number(text, where) for text in fields[5:9])
            sinks.append({"clock": clock, "kind": kind, "pin": pin, "master": master, "x": x, "y": y,
                          "late": late, "early": early})
        elif len(fields) == 6 and fields[0] == "skew" and fields[2] in ("setup", "hold"):
            if fields[1] not in clocks:
                raise Unreadable(f"{where}: skew of clock {fields[1]}, which is not declared")
            if (fields[1], fields[2]) in skews:
                raise Unreadable(f"{where}: {fields[2]} skew of {fields[1]} given twice")
            skews[fields[1], fields[2]] = (number(fields[3], where), fields[4], fields[5])
        elif len(fields) == 15 and fields[0] == "local" and fields[2] in ("setup", "hold"):
            if fields[1] not in clocks:
                raise Unreadable(f"{where}: local skew of clock {fields[1]}, which is not declared")
            if (fields[1], fields[2]) in local:
                raise Unreadable(f"{where}: {fields[2]} local skew of {fields[1]} given twice")
            local[fields[1], fields[2]] = read_local(fields, where)
        elif fields == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{where}: cannot parse '{line}'")

    if not ended:
        raise Unreadable(f"{path}: no 'end' line, the report is cut short")
    for key in ("corner", "columns"):
        if key not in header:
            raise Unreadable(f"{path}: no '{key}' line")
    if header.get("unit") != "ps um":
        raise Unreadable(f"{path}: the unit line must be 'unit ps um'")
    for clock in clocks:
        if not any(sink["clock"] == clock for sink in sinks):
            raise Unreadable(f"{path}: clock {clock} has no sinks")
        for check in ("setup", "hold"):
            if (clock, check) not in skews:
                raise Unreadable(f"{path}: no {check} skew of clock {clock}")
            if (clock, check) not in local:
                raise Unreadable(f"{path}: no {check} local skew of clock {clock}")
    return header["corner"], clocks, sinks, (skews, local)


class Floorplan:
    """Column boundaries, port register regions and macro instances of floorplan.json."""

    def __init__(self, path, gap_limit):
        try:
            with open(path, encoding="utf-8") as stream:
                figures = json.load(stream)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}") from None
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}") from None
        try:
            self.core = [float(value) for value in figures["core"]]
            self.die = [float(value) for value in figures["die"]]
            widths = {name: float(figures["columns_um"][name]) for name in COLUMNS}
            boxes = {name: [float(value) for value in figures["port_register_regions_um"][name]]
                     for name in PORT_REGIONS}
            self.macros = {role: entry["instance"] for role, entry in figures["macros"].items()}
        except KeyError as error:
            raise Unreadable(f"{path}: no {error}") from None
        except (TypeError, ValueError) as error:
            raise Unreadable(f"{path}: {error}") from None
        if len(self.core) != 4 or len(self.die) != 2 or any(len(box) != 4 for box in boxes.values()):
            raise Unreadable(f"{path}: core, die or a port register region has the wrong number of figures")
        if any(width < 0 for width in widths.values()):
            raise Unreadable(f"{path}: negative column width in {widths}")
        if not self.macros:
            raise Unreadable(f"{path}: no macros")

        # Bank field and lane zone are laid from the west edge, estimate field and east strip from the
        # east edge. The floorplan's back gap between the coefficient column and the estimate field
        # is not listed, so it joins the coefficient column.
        west, east = self.core[0], self.core[2]
        self.bounds = {}
        x = west
        for name in COLUMNS[:4]:
            self.bounds[name] = [x, x + widths[name]]
            x += widths[name]
        self.bounds["east strip"] = [east - widths["east strip"], east]
        self.bounds["estimate field"] = [east - widths["east strip"] - widths["estimate field"],
                                         east - widths["east strip"]]
        self.gap = self.bounds["estimate field"][0] - x
        if not -1e-6 <= self.gap <= gap_limit:
            raise Unreadable(f"{path}: the columns add up to {sum(widths.values()):.3f} um, the core is "
                             f"{east - west:.3f} um wide (gap {self.gap:.3f} um, at most {gap_limit:g} um allowed)")
        self.bounds["coefficient column"][1] = self.bounds["estimate field"][0]
        self.boxes = {PORT_REGIONS[name]: box for name, box in boxes.items()}

    def region(self, sink):
        if sink["kind"] == "sram":
            return SRAM
        if sink["kind"] == "gate":
            return GATES
        if sink["clock"] != MAIN_CLOCK:
            return sink["clock"]
        x, y = sink["x"], sink["y"]
        for name, (x0, y0, x1, y1) in self.boxes.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        if not self.core[1] <= y <= self.core[3]:
            return None
        for name in COLUMNS:
            x0, x1 = self.bounds[name]
            if x0 <= x < x1 or (name == "east strip" and x == x1):
                return name
        return None


def parse_targets(args, clocks, corners):
    """Limits by clock, figure and corner (None for every corner), from the general options and the --target ones."""
    limits = {}
    for figure, value in (("global_skew", args.max_global_skew_ps), ("local_skew", args.max_local_skew_ps),
                          ("insertion", args.max_insertion_ps)):
        if value is not None:
            for clock in clocks:
                limits[clock, figure, None] = value
    for text in args.target:
        match = re.fullmatch(r"([\w.]+):(\w+)(?:@([\w.-]+))?=([-+0-9.eE]+)", text)
        if not match:
            raise Unreadable(f"target '{text}' is not CLOCK:FIGURE=PS or CLOCK:FIGURE@CORNER=PS")
        clock, figure, corner, value = match.groups()
        if clock not in clocks:
            raise Unreadable(f"target '{text}' names clock {clock}, the reports have {', '.join(sorted(clocks))}")
        if figure not in FIGURES:
            raise Unreadable(f"target '{text}': figure must be one of {', '.join(FIGURES)}")
        if corner is not None and corner not in corners:
            raise Unreadable(f"target '{text}' names corner {corner}, the reports have {', '.join(sorted(corners))}")
        limits[clock, figure, corner] = number(value, f"target '{text}'")
    if not limits:
        raise Unreadable("no targets given (--max-global-skew-ps, --max-local-skew-ps, --max-insertion-ps, --target)")
    return limits


def region_table(corners, floorplan):
    rows = []
    for corner, (_, sinks, _) in corners.items():
        groups = {}
        for sink in sinks:
            region = floorplan.region(sink)
            if region is None:
                raise Unreadable(f"{corner}: {sink['pin']} of {sink['clock']} at ({sink['x']:.3f}, {sink['y']:.3f}) "
                                 f"um lies outside every region")
            groups.setdefault((sink["clock"], region), []).append(sink["late"])
        for region in MAIN_REGIONS:
            if (MAIN_CLOCK, region) not in groups:
                raise Unreadable(f"{corner}: region '{region}' holds no sink of {MAIN_CLOCK}")
        order = MAIN_REGIONS + [GATES]
        for (clock, region), times in sorted(groups.items(),
                                             key=lambda item: (item[0][0], order.index(item[0][1])
                                                               if item[0][1] in order else -1)):
            rows.append((corner, clock, region, len(times), min(times), statistics.fmean(times), max(times),
                         max(times) - min(times)))
    return rows


def clock_table(corners):
    rows = []
    for corner, (clocks, sinks, skews) in corners.items():
        for clock in clocks:
            times = [sink["late"] for sink in sinks if sink["clock"] == clock and sink["kind"] != "gate"]
            timer, local = skews
            setup, hold = local[clock, "setup"], local[clock, "hold"]
            rows.append({"corner": corner, "clock": clock, "sinks": len(times), "global_skew": max(times) - min(times),
                         "insertion": max(times), "setup": setup, "hold": hold,
                         "local_skew": max(setup["skew"], hold["skew"]),
                         "setup_skew": setup["skew"], "hold_skew": hold["skew"],
                         "timer_setup": timer[clock, "setup"], "timer_hold": timer[clock, "hold"]})
    return rows


def sram_table(corners, floorplan, count):
    """Each SRAM clock pin against the clk registers nearest to it."""
    rows = []
    for corner, (_, sinks, _) in corners.items():
        registers = [sink for sink in sinks if sink["kind"] == "register" and sink["clock"] == MAIN_CLOCK]
        for role, instance in floorplan.macros.items():
            pin = next(sink for sink in sinks if sink["kind"] == "sram" and sink["pin"].startswith(instance + "/"))
            near = sorted(registers, key=lambda sink: abs(sink["x"] - pin["x"]) + abs(sink["y"] - pin["y"]))[:count]
            if not near:
                raise Unreadable(f"{corner}: no {MAIN_CLOCK} registers to compare {pin['pin']} with")
            distance = abs(near[-1]["x"] - pin["x"]) + abs(near[-1]["y"] - pin["y"])
            mean = statistics.fmean(sink["late"] for sink in near)
            rows.append((corner, role, pin["late"], len(near), distance, mean, pin["late"] - mean))
    return rows


def check_macros(corners, floorplan):
    instances = set(floorplan.macros.values())
    for corner, (_, sinks, _) in corners.items():
        found = {}
        for sink in sinks:
            if sink["kind"] == "sram":
                instance = sink["pin"].rsplit("/", 1)[0]
                if instance not in instances:
                    raise Unreadable(f"{corner}: SRAM clock pin {sink['pin']} is no macro of the floorplan")
                found[instance] = found.get(instance, 0) + 1
        for instance in sorted(instances):
            if found.get(instance) != 1:
                raise Unreadable(f"{corner}: macro {instance} has {found.get(instance, 0)} clock sinks, expected 1")


def write_rst(path, regions, clocks, checks):
    def table(header, rows):
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines + [""]

    lines = table(["corner", "clock", "region", "sinks", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"],
                  [[corner, f"``{clock}``", region, str(count), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                    f"{skew:.1f}"] for corner, clock, region, count, low, mean, high, skew in regions])
    lines += table(["corner", "clock", "sinks", "insertion (ps)", "global skew (ps)", "setup pairs",
                    "setup skew (ps)", "hold pairs", "hold skew (ps)"],
                   [[row["corner"], f"``{row['clock']}``", str(row["sinks"]), f"{row['insertion']:.1f}",
                     f"{row['global_skew']:.1f}", str(row["setup"]["pairs"]), f"{row['setup']['skew']:.1f}",
                     str(row["hold"]["pairs"]), f"{row['hold']['skew']:.1f}"]
                    for row in clocks])
    if checks:
        lines += table(["corner", "clock", "figure", "value (ps)", "limit (ps)", "result"],
                       [[corner, f"``{clock}``", figure.replace("_", " "), f"{value:.1f}", f"{limit:g}",
                         "met" if value <= limit else "missed"] for corner, clock, figure, value, limit in checks])
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew by floorplan region.")
    parser.add_argument("reports", nargs="+", help="clock sink report of one corner each (clock_sinks_CORNER.txt)")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan step")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be reported, separated by commas")
    parser.add_argument("--clocks", default="clk,hclk", help="clocks that the reports must hold, separated by commas")
    parser.add_argument("--max-global-skew-ps", type=float, help="limit on each clock's global skew")
    parser.add_argument("--max-local-skew-ps", type=float,
                        help="limit on each clock's worst hurting skew over its setup and hold register pairs")
    parser.add_argument("--max-insertion-ps", type=float, help="limit on each clock's largest insertion delay")
    parser.add_argument("--target", action="append", default=[], metavar="CLOCK:FIGURE[@CORNER]=PS",
                        help=f"limit for one clock, FIGURE one of {', '.join(FIGURES)}, in one corner or in all; "
                        "a corner's own limit wins; may be repeated")
    parser.add_argument("--column-gap-um", type=float, default=1.0,
                        help="largest core width that the listed columns may leave uncovered")
    parser.add_argument("--sram-neighbours", type=int, default=20,
                        help="number of nearest registers that each SRAM clock pin is compared with")
    parser.add_argument("--rst", help="file for a reStructuredText table of the figures")
    args = parser.parse_args()
    wanted_corners = args.corners.split(",")
    wanted_clocks = args.clocks.split(",")

    try:
        floorplan = Floorplan(args.floorplan, args.column_gap_um)
        corners = {}
        for path in args.reports:
            corner, clocks, sinks, skews = read_report(path)
            if corner in corners:
                raise Unreadable(f"{path}: corner {corner} reported twice")
            if sorted(clocks) != sorted(wanted_clocks):
                raise Unreadable(f"{path}: clocks {', '.join(sorted(clocks))}, expected {', '.join(sorted(wanted_clocks))}")
            corners[corner] = (clocks, sinks, skews)
        missing = [corner for corner in wanted_corners if corner not in corners]
        if missing:
            raise Unreadable(f"no report of corner {', '.join(missing)}")
        extra = [corner for corner in corners if corner not in wanted_corners]
        if extra:
            raise Unreadable(f"corner {', '.join(extra)} is not one of {args.corners}")
        pin_sets = {corner: {(sink["clock"], sink["pin"]) for sink in entry[1]} for corner, entry in corners.items()}
        if len({frozenset(pins) for pins in pin_sets.values()}) != 1:
            raise Unreadable("the corners list different clock sinks, so they were not made from one database")
        limits = parse_targets(args, wanted_clocks, corners)
        check_macros(corners, floorplan)
        regions = region_table(corners, floorplan)
        clocks = clock_table(corners)
        srams = sram_table(corners, floorplan, args.sram_neighbours)
    except Unreadable as error:
        print(f"cannot check: {error}")
        print("clock tree: FAIL (cannot check)")
        return 2

    # columns
    spans = ", ".join(f"{name} {floorplan.bounds[name][0]:.3f}-{floorplan.bounds[name][1]:.3f}" for name in COLUMNS)
    print(f"columns (core x, um): {spans}; the coefficient column takes the unlisted {floorplan.gap:.3f} um gap")
    print()

    # regions
    print(f"{'corner':6s} {'clock':5s} {'region':20s} {'sinks':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>7s}"
          "  (late arrival, ps)")
    for corner, clock, region, count, low, mean, high, skew in regions:
        print(f"{corner:6s} {clock:5s} {region:20s} {count:6d} {low:7.1f} {mean:7.1f} {high:7.1f} {skew:7.1f}")
    print()

    # clocks
    print(f"{'corner':6s} {'clock':5s} {'sinks':>6s} {'insertion':>9s} {'global':>7s} {'setup':>7s} {'hold':>7s}"
          "  (registers and SRAM pins, ps; setup and hold are the worst hurting skew of the register pairs)")
    for row in clocks:
        print(f"{row['corner']:6s} {row['clock']:5s} {row['sinks']:6d} {row['insertion']:9.1f} "
              f"{row['global_skew']:7.1f} {row['setup']['skew']:7.1f} {row['hold']['skew']:7.1f}")
        for check, order in (("setup", "launch - capture"), ("hold", "capture - launch")):
            pair = row[check]
            print(f"    {check} {pair['skew']:.1f} ps ({order}, {pair['pairs']} pairs, CRPR {pair['crpr']:.1f} ps): "
                  f"{pair['launch']} to {pair['capture']}")
        for check in ("setup", "hold"):
            value, source, target = row[f"timer_{check}"]
            print(f"    timer's {check} clock skew {value:.1f} ps, not checked: {source} to {target}")
    print()

    # SRAM pins against the registers around them
    print(f"SRAM clock pins against the {args.sram_neighbours} nearest {MAIN_CLOCK} registers (late arrival, ps; "
          "reach is the farthest of them, um)")
    print(f"{'corner':6s} {'macro':6s} {'pin':>7s} {'reach':>6s} {'mean':>7s} {'offset':>7s}")
    for corner, role, late, count, distance, mean, offset in srams:
        print(f"{corner:6s} {role:6s} {late:7.1f} {distance:6.1f} {mean:7.1f} {offset:+7.1f}")
    print()

    # targets
    checks = []
    for row in clocks:
        for figure in FIGURES:
            # a corner's target wins over the one for all corners
            limit = limits.get((row["clock"], figure, row["corner"]), limits.get((row["clock"], figure, None)))
            if limit is not None:
                checks.append((row["corner"], row["clock"], figure, row[figure], limit))
    misses = 0
    for corner, clock, figure, value, limit in checks:
        met = value <= limit
        misses += not met
        print(f"{corner:6s} {clock:5s} {figure:12s} {value:7.1f} ps, limit {limit:g} ps: {'met' if met else 'MISSED'}")
    if args.rst:
        write_rst(args.rst, regions, clocks, checks)
    if misses:
        print(f"clock tree: FAIL ({misses} misses)")
        return 1
    print("clock tree: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
