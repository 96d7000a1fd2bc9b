#!/usr/bin/env python3
"""Floorplan of dupion_bre, derived from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 2.0
HALO = 2.0
TAP_ROW_MIN = 14.0
CORE_MARGIN_ROWS = 8
CHANNEL_LAYERS = ("M3", "M5")
CHANNEL_TRACK_SHARE = 0.5
LLR_PIN_LAYER = "M4"
LLR_PIN_TRACKS = 3
STREAM_PIN_LAYER = "M6"
STREAM_PIN_TRACKS = 2
SOUTH_PIN_LAYER = "M5"
SOUTH_PIN_TRACKS = 4

# Each part's outline was derived once from the synthesized areas of its first netlist, and stays
# fixed: the three-lane block's at RTL freeze, the four-lane derivative's at its first synthesis
# (run r39). The clock gates of release 1.1 took out enable multiplexers, so later three-lane netlists
# are smaller; the outline and the edge strips still come from the frozen areas, and the report gives
# the utilization of the netlist at hand.
FROZEN_AREAS = {
    "base": {"cell_area": 8148.762, "scan_growth": 1006.312},
    "l4": {"cell_area": 9246.665, "scan_growth": 1144.894},
}
FROZEN_GROWTH_LIMIT = 1.05

REGISTER_DENSITY = 0.3
BANK_BAND_DENSITY = 45
# The four-lane derivative's lane zone is 10% denser than the three-lane block's (40.1% against
# 36.4%), and run r40's global route overflowed by one track where the operand and y buses from the
# bank field enter it, at its west edge in the band. A density limit there spreads their first loads.
LANE_ENTRY = {"l4": {"width_um": 16.0, "density": 55}}
PORT_LOGIC_DEPTH = 2

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# the floorplan's macros: role, master, name pattern, index
MEAS_MASTER = "fakeram7_256x34"
COEF_MASTER = "fakeram7_128x64"
WIDE_MASTER = "fakeram_256x64"
ROLES = (
    [(f"MEAS{s}", MEAS_MASTER, r"meas[^0-9]*([0-9]+)", s) for s in range(12)]
    + [("AMAT", WIDE_MASTER, r"(amat)", None),
       ("CHOL", COEF_MASTER, r"(chol)", None),
       ("CODE", COEF_MASTER, r"(code)", None)]
    + [(f"EST{e}", WIDE_MASTER, r"est[^0-9]*([0-9]+)", e) for e in range(4)]
)

# port groups by edge: the LLR bus on one layer, the stream beside it on another
WEST_GROUPS = [["llr_in"], ["fft_valid", "fft_first", "fft_data", "fft_ready"]]
EAST_GROUPS = [["llr_out"], ["est_valid", "est_first", "est_data", "est_ready"]]
SOUTH_WEST_OF_CLOCK = ["scan_out", "scan_in", "scan_en", "rst_n"]
SOUTH_EAST_OF_CLOCK = ["hclk", "hresetn", "hsel", "hwrite", "hready", "htrans", "hsize", "haddr",
                       "hwdata", "hrdata", "hreadyout", "hresp", "irq"]

# floorplan region of each unit, by instance name, for the density report
UNIT_REGIONS = [
    (r"lane|sequencer|rsqrt|power|ahb|regs|cdc|reset_sync", "lane zone"),
    (r"meas|correlator", "bank field"),
    (r"est_|synthesis", "estimate field"),
    (r"llr", "LLR stages"),
]

PIN_FACING_PAIRS = [("MEAS0", "MEAS1"), ("MEAS2", "MEAS3"), ("MEAS4", "MEAS5"), ("MEAS6", "MEAS7"),
                    ("MEAS8", "MEAS9"), ("MEAS10", "MEAS11"), ("EST0", "EST1"), ("EST2", "EST3")]

TCL_PROCS = r"""
# the halo must match the rows that tapcell cuts
foreach axis {X Y} {
  if {[info exists ::env(MACRO_ROWS_HALO_$axis)] && $::env(MACRO_ROWS_HALO_$axis) != $halo} {
    error "floorplan: MACRO_ROWS_HALO_$axis is $::env(MACRO_ROWS_HALO_$axis), the floorplan's halo $halo"
  }
}

proc macro_instance {master pattern index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    if {![regexp -nocase -- $pattern [$inst getName] -> number]} { continue }
    if {$index eq {} || $number == $index} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master /$pattern/ $index matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc port_nets {patterns} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc registers_after {nets depth} {
  # registers whose D input the nets reach through at most depth cells
  set found {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} { continue }
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {$level < $depth} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc registers_before {nets depth} {
  # registers whose output reaches the nets through at most depth cells
  set found {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} { continue }
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {$level < $depth} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

proc guide_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "floorplan: [llength $insts] registers in $name"
}
"""

TCL_KEEP_OUT = r"""
# keep-out around every macro
foreach role [array names macro] {
  set box [$macro($role) getBBox]
  set grow [expr {round($halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $grow, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $grow, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $grow, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $grow, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
"""

def nm(value):
    return int(round(value * 1000))


def um(value_nm):
    return value_nm / 1000.0


def snap_up(value_nm, grid_nm):
    return -(-value_nm // grid_nm) * grid_nm


def snap(value_nm, grid_nm):
    return int(round(value_nm / grid_nm)) * grid_nm


def read_lefs(paths):
    """Sites, routing layers and macros (size, class, signal pins) of the LEF files."""
    layers = {}
    sites = {}
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                direction = re.search(r"DIRECTION (\w+)", body).group(1)
                pitch = float(re.search(r"^\s*PITCH ([\d.]+)", body, re.M).group(1))
                layers[name] = (direction, pitch)
        for name, body in re.findall(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body).group(1)
            pins = re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M)
            signal = [p for p, b in pins if not re.search(r"USE (POWER|GROUND)", b)]
            macros[name] = {"width": float(width), "height": float(height), "class": kind,
                            "signal_pins": len(signal)}
    return layers, sites, macros


def read_netlist(path, top):
    """Top ports (name to width and direction) and instances (name to master) of a flat netlist."""
    module = re.search(rf"^module {top}\b(.*?)^endmodule", Path(path).read_text(), re.S | re.M)
    if not module:
        sys.exit(f"floorplan: no module {top} in {path}")
    text = module.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (width, direction)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in keywords:
            instances[name.lstrip("\\")] = master
    if not ports or not instances:
        sys.exit(f"floorplan: no ports or instances read from {path}")
    return ports, instances


def scan_twin(master, macros):
    for plain, scan in SCAN_TWIN.items():
        match = re.match(plain + r"(x\d+)(_ASAP7_75t_\w+)$", master)
        if match:
            twin = scan + match.group(1) + match.group(2)
            if twin not in macros:
                sys.exit(f"floorplan: {master} has no scan twin {twin} in the LEFs")
            return twin
    return None


def find_roles(instances):
    found = {}
    for role, master, pattern, index in ROLES:
        hits = []
        for name, inst_master in instances.items():
            match = re.search(pattern, name, re.I) if inst_master == master else None
            if match and (index is None or int(match.group(1)) == index):
                hits.append(name)
        if len(hits) != 1:
            sys.exit(f"floorplan: {role} ({master}, /{pattern}/) matches {len(hits)} instances")
        found[role] = hits[0]
    return found


def port_bits(ports, names):
    bits = []
    for name in names:
        if name not in ports:
            sys.exit(f"floorplan: port {name} is not in the netlist")
        width = ports[name][0]
        bits += [name] if width == 1 else [f"{name}[{b}]" for b in range(width)]
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--build", required=True, help="folder for the generated files")
    parser.add_argument("--pin-order", help="folder that also gets the LLR pin order files")
    parser.add_argument("--top", default="dupion_bre", help="top module")
    parser.add_argument("--part", default="base", choices=sorted(FROZEN_AREAS),
                        help="the part whose frozen areas give the outline")
    args = parser.parse_args()
    frozen_cells = FROZEN_AREAS[args.part]["cell_area"] + FROZEN_AREAS[args.part]["scan_growth"]

    layers, sites, lefs = read_lefs(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # grids
    site_width, row_height = sites["asap7sc7p5t"]
    x_grid = math.lcm(nm(site_width), *(nm(layers[l][1]) for l in CHANNEL_LAYERS))
    y_grid = math.lcm(2 * nm(row_height), nm(layers[LLR_PIN_LAYER][1]))
    margin = CORE_MARGIN_ROWS * nm(row_height)
    margin = snap_up(margin, y_grid)

    # areas
    missing = sorted({m for m in instances.values() if m not in lefs})
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing)}")
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    cells = 0
    macro_area = 0.0
    for name, master in instances.items():
        lef = lefs[master]
        area = lef["width"] * lef["height"]
        if lef["class"].startswith("BLOCK"):
            macro_area += area
            continue
        cells += 1
        cell_area += area
        twin = scan_twin(master, lefs)
        if twin:
            flops += 1
            scan_growth += lefs[twin]["width"] * lefs[twin]["height"] - area
    placed_area = cell_area + scan_growth + macro_area
    frozen_area = frozen_cells + macro_area
    if placed_area > FROZEN_GROWTH_LIMIT * frozen_area:
        sys.exit(f"floorplan: {placed_area:.1f} um2 to place, more than {FROZEN_GROWTH_LIMIT} times the "
                 f"{frozen_area:.1f} um2 of the frozen outline")

    # outline
    # The die is exactly ASPECT:1, so the core is wider than ASPECT times its height by the margins.
    # The height is solved for the target utilization and snapped to the row grid, and the width
    # then follows from the aspect alone.
    core_target = frozen_area / UTILIZATION
    widening = 2 * um(margin) * (ASPECT - 1)
    height = (-widening + math.sqrt(widening * widening + 4 * ASPECT * core_target)) / (2 * ASPECT)
    core_height = snap(nm(height), y_grid)
    die_height = core_height + 2 * margin
    die_width = int(ASPECT * die_height)
    core_width = die_width - 2 * margin
    if ASPECT * die_height != die_width or core_width % x_grid:
        sys.exit(f"floorplan: a {ASPECT}:1 die of height {um(die_height)} um puts the core off the x grid")
    utilization = placed_area / (um(core_width) * um(core_height))

    # macros by role
    roles = find_roles(instances)
    size = {role: (nm(lefs[instances[name]]["width"]), nm(lefs[instances[name]]["height"]))
            for role, name in roles.items()}
    pins = {role: lefs[instances[name]]["signal_pins"] for role, name in roles.items()}
    block_count = sum(1 for m in instances.values() if lefs[m]["class"].startswith("BLOCK"))
    if block_count != len(ROLES):
        sys.exit(f"floorplan: {block_count} macros in the netlist, the floorplan has {len(ROLES)}")

    # channel widths from the pins that leave them on the vertical layers
    tracks_per_um = sum(1.0 / layers[l][1] for l in CHANNEL_LAYERS) * CHANNEL_TRACK_SHARE
    meas_channel = snap_up(nm((pins["MEAS0"] + pins["MEAS1"]) / tracks_per_um), x_grid)
    est_channel = snap_up(nm((pins["EST0"] + pins["EST1"]) / tracks_per_um), x_grid)
    back_gap = x_grid

    # edge strips hold their edge's port registers at the mean cell density
    free_area = um(core_width) * um(core_height) - macro_area
    density = frozen_cells / free_area
    scan_flop_lef = lefs["SDFHx1_ASAP7_75t_R"]
    flop_area = scan_flop_lef["width"] * scan_flop_lef["height"]
    strips = {}
    for edge, groups in (("west", WEST_GROUPS), ("east", EAST_GROUPS)):
        bits = sum(len(port_bits(ports, g)) for g in groups)
        need = bits * flop_area / (density * um(core_height))
        strips[edge] = 0 if need < TAP_ROW_MIN else snap_up(nm(need), x_grid)

    # columns: the bank field from the west, the estimate field and coefficient column from the east
    meas_width = size["MEAS0"][0]
    coef_width = max(size["AMAT"][0], size["CHOL"][0], size["CODE"][0])
    est_width = size["EST0"][0]
    north = core_height - size["MEAS0"][1]
    place = {}
    x = strips["west"]
    for pair in range(3):
        partner = snap_up(x + meas_width + meas_channel, x_grid)
        for row, first in ((north, 0), (0, 6)):
            place[f"MEAS{first + 2 * pair}"] = (x, row, "MY")
            place[f"MEAS{first + 2 * pair + 1}"] = (partner, row, "R0")
        lane_x = partner + meas_width
        x = snap_up(lane_x + back_gap, x_grid)
    est_east = (core_width - strips["east"] - est_width) // x_grid * x_grid
    est_west = (est_east - est_channel - est_width) // x_grid * x_grid
    coef_x = (est_west - back_gap - coef_width) // x_grid * x_grid
    stack_gap = y_grid
    place["AMAT"] = (coef_x, core_height - size["AMAT"][1], "R0")
    place["CHOL"] = (coef_x, 0, "R0")
    place["CODE"] = (coef_x, size["CHOL"][1] + stack_gap, "R0")
    place["EST0"] = (est_west, core_height - size["EST0"][1], "MY")
    place["EST1"] = (est_east, core_height - size["EST1"][1], "R0")
    place["EST2"] = (est_west, 0, "MY")
    place["EST3"] = (est_east, 0, "R0")
    lane_zone = coef_x - lane_x
    if lane_zone < nm(TAP_ROW_MIN):
        sys.exit(f"floorplan: the lane zone is {um(lane_zone):.1f} um wide")

    # pins
    # The LLR bus runs straight across, so llr_in[n] and llr_out[n] share a height. Its pins and
    # the stream's sit on two layers, each group centred on the band between the bank rows.
    band_low = margin + size["MEAS6"][1]
    band_high = margin + north
    band_middle = (band_low + band_high) // 2
    pin_rows = {"west": [], "east": []}
    pin_layer = {}
    pin_pitch = {}
    for edge, groups in (("west", WEST_GROUPS), ("east", EAST_GROUPS)):
        for group, layer, tracks in ((groups[0], LLR_PIN_LAYER, LLR_PIN_TRACKS),
                                     (groups[1], STREAM_PIN_LAYER, STREAM_PIN_TRACKS)):
            bits = port_bits(ports, group)
            track = nm(layers[layer][1])
            pitch = tracks * track
            top = band_middle + (len(bits) - 1) * pitch // 2
            top = top // pitch * pitch + track // 4
            if top - (len(bits) - 1) * pitch < band_low + nm(HALO) or top > band_high - nm(HALO):
                sys.exit(f"floorplan: {len(bits)} {edge} pins at {um(pitch)} um do not fit between the bank rows")
            for offset, bit in enumerate(reversed(bits)):
                pin_rows[edge].append((bit, top - offset * pitch))
                pin_layer[bit] = layer
            pin_pitch[group[0]] = pitch
    south_pitch = SOUTH_PIN_TRACKS * nm(layers[SOUTH_PIN_LAYER][1])
    south_offset = nm(layers[SOUTH_PIN_LAYER][1]) // 4
    clock_x = (die_width // 2) // south_pitch * south_pitch + south_offset
    south = [("clk", clock_x)]
    x = clock_x
    for bit in reversed(port_bits(ports, SOUTH_WEST_OF_CLOCK)):
        x -= south_pitch
        south.append((bit, x))
    x = clock_x
    for bit in port_bits(ports, SOUTH_EAST_OF_CLOCK):
        x += south_pitch
        south.append((bit, x))
    placed_ports = {p for p, _ in pin_rows["west"] + pin_rows["east"] + south}
    every_port = set(port_bits(ports, ports))
    if placed_ports != every_port:
        sys.exit(f"floorplan: ports without a side: {sorted(every_port - placed_ports)[:8]}")
    lane_left = margin + lane_x
    if not (lane_left <= min(x for _, x in south) and max(x for _, x in south) <= lane_left + lane_zone):
        sys.exit("floorplan: the south pins do not fit the lane zone")

    # port registers: beside their pins on the west and east edges, and LLR stage 2 at the north
    # end of the lane zone, halfway between them
    scan_flop = nm(scan_flop_lef["width"]) * nm(scan_flop_lef["height"])
    guides = {}
    # The edge regions fill the band between the bank rows, so that the wires into them spread
    # over its whole height.
    low = snap_up(band_low + nm(HALO), y_grid)
    high = (band_high - nm(HALO)) // y_grid * y_grid
    for edge, groups in (("west", WEST_GROUPS), ("east", EAST_GROUPS)):
        bits = sum(len(port_bits(ports, g)) for g in groups)
        width = snap_up(int(bits * scan_flop / REGISTER_DENSITY / (high - low)), x_grid)
        x0 = margin if edge == "west" else margin + core_width - width
        guides[edge] = (x0, low, x0 + width, high)
    stage_bits = len(port_bits(ports, ["llr_in"]))
    stage_width = snap_up(lane_zone // 4, x_grid)
    stage_height = snap_up(int(stage_bits * scan_flop / REGISTER_DENSITY / stage_width), y_grid)
    stage_x = snap(margin + lane_x + (lane_zone - stage_width) // 2, x_grid)
    guides["north"] = (stage_x, margin + core_height - stage_height, stage_x + stage_width, margin + core_height)

    # LLR pin order for both neighbours
    llr = {}
    for edge, port in (("west", "llr_in"), ("east", "llr_out")):
        rows = sorted((y, bit) for bit, y in pin_rows[edge] if bit.startswith(port + "["))
        lines = [f"# Written by flow/floorplan.py: dupion_bre {port} on the {edge} edge, layer {LLR_PIN_LAYER}",
                 f"# die {um(die_width):.3f} x {um(die_height):.3f} um; y of each pin from the die's lower edge "
                 f"in um, pitch {um(pin_pitch['llr_in']):.3f} um"]
        lines += [f"{bit} {um(y):.3f}" for y, bit in rows]
        llr[edge] = "\n".join(lines) + "\n"
    for folder in [build] + ([Path(args.pin_order)] if args.pin_order else []):
        for edge, text in llr.items():
            (folder / f"llr_pin_order_{edge}.txt").write_text(text)

    # Tcl for the floorplan step
    tcl = [f"# Floorplan of dupion_bre (ORFS FOOTPRINT_TCL), written by flow/floorplan.py from "
           f"{Path(args.netlist).name}",
           f"# core {um(core_width):.3f} x {um(core_height):.3f} um, utilization {100 * utilization:.1f}%",
           "",
           "set block [ord::get_db_block]",
           "set dbu [$block getDbUnitsPerMicron]",
           "set core [$block getCoreArea]",
           f"set halo {HALO}",
           f"set depth {PORT_LOGIC_DEPTH}",
           TCL_PROCS,
           "# macros"]
    for role, master, pattern, index in ROLES:
        x, y, orient = place[role]
        tcl.append(f"set macro({role}) [macro_instance {master} {{{pattern}}} {{{'' if index is None else index}}}]")
        tcl.append(f"place_macro -macro_name [$macro({role}) getName] -location {{{um(margin + x):.3f} "
                   f"{um(margin + y):.3f}}} -orientation {orient}")
    tcl += [TCL_KEEP_OUT, "# pin channels take only repair and hold buffers"]
    for left, right in PIN_FACING_PAIRS:
        tcl.append(f"set left [$macro({left}) getBBox]")
        tcl.append(f"set right [$macro({right}) getBBox]")
        tcl.append("[odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]] setSoft")
    # The lanes' operand registers lean towards the read stations and spill into the bank field's
    # band, where the LLR bus turns north to stage 2: run r12 overflowed four gcell edges there, with
    # 135 lane flops in 20 x 8 um. A density limit on the band keeps the lanes in their zone.
    band = (um(guides["west"][2]), um(band_low + nm(HALO)), um(margin + lane_x), um(band_high - nm(HALO)))
    tcl += ["", "# bank field band: stations and the correlator, not the lanes",
            f"create_blockage -region {{{' '.join(f'{v:.3f}' for v in band)}}} -max_density {BANK_BAND_DENSITY}"]
    density_limits = 1
    entry = LANE_ENTRY.get(args.part)
    if entry:
        entry_box = (um(margin + lane_x), band[1], um(margin + lane_x + snap_up(nm(entry["width_um"]), x_grid)), band[3])
        tcl += ["", "# lane zone's west edge in the band, where the bank field's buses enter",
                f"create_blockage -region {{{' '.join(f'{v:.3f}' for v in entry_box)}}} -max_density {entry['density']}"]
        density_limits += 1
    tcl += ["", "# port registers, found by their paths to the ports, in guide regions beside them",
            "set stage1 [registers_after [port_nets {llr_in*}] $depth]",
            "set stage2 [registers_after [output_nets $stage1] $depth]",
            "set stage3 [registers_before [port_nets {llr_out*}] $depth]",
            "foreach stage {stage1 stage2 stage3} {",
            f"  if {{[llength [set $stage]] != {stage_bits}}} {{",
            f"    error \"floorplan: [llength [set $stage]] LLR $stage registers, expected {stage_bits}\"",
            "  }",
            "}",
            "set west [concat $stage1 [registers_after [port_nets {fft_*}] $depth] "
            "[registers_before [port_nets {fft_*}] $depth]]",
            "set east [concat $stage3 [registers_before [port_nets {est_*}] $depth]]"]
    for name, members in (("west", "$west"), ("north", "$stage2"), ("east", "$east")):
        box = " ".join(f"{um(v):.3f}" for v in guides[name])
        tcl.append(f"guide_region port_registers_{name} {{{box}}} [lsort -unique {members}]")
    tcl += ["", "# pins: LLR and FFT west, LLR and estimates east, AHB, clocks and scan south"]
    for edge in ("west", "east"):
        x = 0 if edge == "west" else die_width
        for bit, y in pin_rows[edge]:
            tcl.append(f"place_pin -pin_name {{{bit}}} -layer {pin_layer[bit]} -location {{{um(x):.3f} {um(y):.3f}}} "
                       f"-force_to_die_boundary")
    for bit, x in south:
        tcl.append(f"place_pin -pin_name {{{bit}}} -layer {SOUTH_PIN_LAYER} -location {{{um(x):.3f} 0}} "
                   f"-force_to_die_boundary")
    (build / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    # outline for the flow
    (build / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {um(die_width):.3f} {um(die_height):.3f}\n"
        f"export CORE_AREA = {um(margin):.3f} {um(margin):.3f} {um(margin + core_width):.3f} "
        f"{um(margin + core_height):.3f}\n"
        f"export FLOORPLAN_DENSITY_LIMITS = {density_limits}\n")

    # figures for the checks and the bus plan
    figures = {
        "netlist": str(args.netlist), "cells": cells, "flops": flops,
        "cell_area_um2": round(cell_area, 3), "scan_growth_um2": round(scan_growth, 3),
        "macro_area_um2": round(macro_area, 3), "utilization": round(utilization, 5),
        "die": [um(die_width), um(die_height)],
        "core": [um(margin), um(margin), um(margin + core_width), um(margin + core_height)],
        "halo_um": HALO,
        "pins": {group: {"layer": pin_layer[bit], "pitch_um": um(pin_pitch[group]),
                         "low_um": um(min(y for b, y in pin_rows[edge] if pin_layer[b] == pin_layer[bit]
                                          and b.split("[")[0] in groups_of[group])),
                         "high_um": um(max(y for b, y in pin_rows[edge] if pin_layer[b] == pin_layer[bit]
                                           and b.split("[")[0] in groups_of[group]))}
                 for edge, group, bit, groups_of in
                 [(e, g[0], port_bits(ports, g)[0], {g[0]: g}) for e, gs in
                  (("west", WEST_GROUPS), ("east", EAST_GROUPS)) for g in gs]},
        "columns_um": {
            "west strip": um(place["MEAS0"][0]),
            "bank field": um(lane_x - place["MEAS0"][0]),
            "pin channel, MEAS pair": um(place["MEAS1"][0] - place["MEAS0"][0] - meas_width),
            "lane zone": um(lane_zone),
            "coefficient column": um(coef_width),
            "estimate field": um(est_east + est_width - est_west),
            "pin channel, EST pair": um(est_east - est_west - est_width),
            "east strip": um(core_width - est_east - est_width),
        },
        "port_register_regions_um": {name: [um(v) for v in box] for name, box in guides.items()},
        "macros": {role: {"instance": roles[role], "x": um(margin + x), "y": um(margin + y), "orient": o}
                   for role, (x, y, o) in place.items()},
    }
    (build / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")

    # utilization report
    unit_flops = {}
    for name, master in instances.items():
        if scan_twin(master, lefs):
            region = next((r for pattern, r in UNIT_REGIONS if re.search(pattern, name, re.I)), "other")
            unit_flops[region] = unit_flops.get(region, 0) + 1
    lane_share = unit_flops.get("lane zone", 0) / max(flops, 1)
    lane_area = um(lane_zone) * um(core_height)
    lane_density = lane_share * (cell_area + scan_growth) / lane_area
    report = [
        "Floorplan of dupion_bre",
        f"  netlist                {args.netlist}",
        f"  standard cells         {cell_area:10.1f} um2  {cells} cells",
        f"  scan flop growth       {scan_growth:10.1f} um2  {flops} flops",
        f"  macros                 {macro_area:10.1f} um2  {block_count} macros",
        f"  core                   {um(core_width):.3f} x {um(core_height):.3f} um = "
        f"{um(core_width) * um(core_height):.1f} um2",
        f"  die                    {um(die_width):.3f} x {um(die_height):.3f} um (aspect {die_width / die_height:.3f})",
        f"  utilization            {100 * utilization:.2f}% (outline: {100 * UTILIZATION:.0f}% of the frozen "
        f"{frozen_area:.1f} um2)",
        f"  cell density outside macros {100 * (cell_area + scan_growth) / free_area:.1f}% "
        f"(strips sized at the frozen {100 * density:.1f}%)",
        "",
        "Columns (core x, um)",
    ]
    for label, value in figures["columns_um"].items():
        report.append(f"  {label:26s} {value:8.3f}")
    report += ["", "Flops by region (from instance names)"]
    for region, count in sorted(unit_flops.items(), key=lambda item: -item[1]):
        report.append(f"  {region:26s} {count:6d}  {100 * count / max(flops, 1):5.1f}%")
    report += [f"  lane zone {um(lane_zone):.1f} x {um(core_height):.1f} um, estimated cell density "
               f"{100 * lane_density:.1f}% (by its share of flops)", "", "Port register regions (die, um)"]
    for name, box in guides.items():
        report.append(f"  {name:6s} " + " ".join(f"{um(v):9.3f}" for v in box))
    report += ["", "Macros (die coordinates, um)"]
    for role in place:
        x, y, orient = place[role]
        report.append(f"  {role:6s} {um(margin + x):9.3f} {um(margin + y):9.3f}  {orient:2s}  {roles[role]}")
    (build / "floorplan_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
