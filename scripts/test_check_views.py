"""Tests of check_views.py on a small made-up block with the port groups of dupion_bre."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_views  # noqa: E402

TOP = "dupion_bre"
WIDTH, HEIGHT = 20.0, 10.0

INTERFACE = """\
Interface
=========

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60{extra_widths}

   * - port
     - dir
     - width
     - clock
     - function{extra_header}
   * - ``clk``
     - in
     - 1
     -
     - main clock{clk_extra}
   * - ``hclk``
     - in
     - 1
     -
     - AHB fabric clock{hclk_extra}
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset{rst_extra}
   * - ``fft_valid``
     - in
     - 1
     - clk
     - FFT beat valid{fft_extra}
   * - ``llr_in``
     - in
     - 2
     - clk
     - LLR bus, west side{llr_in_extra}
   * - ``llr_out``
     - out
     - 2
     - clk
     - LLR bus, east side{llr_out_extra}
   * - ``est_valid``
     - out
     - 1
     - clk
     - estimate beat valid{est_extra}
   * - ``hsel``, ``htrans[1:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs{hsel_extra}
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt{irq_extra}
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable{scan_en_extra}
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     -
     - scan chains{scan_extra}
"""

EXTRA_ROWS = ["clk", "hclk", "rst", "fft", "llr_in", "llr_out", "est", "hsel", "irq", "scan_en", "scan"]
PLACED = {"clk": ("south", "M5"), "hclk": ("south", "M5"), "rst": ("south", "M5"), "fft": ("west", "M4"),
          "llr_in": ("west", "M4"), "llr_out": ("east", "M4"), "est": ("east", "M4"),
          "hsel": ("south", "M5"), "irq": ("south", "M5"), "scan_en": ("south", "M5"), "scan": ("south", "M5")}

# pin, direction, layer, rect
PINS = [
    ("clk", "INPUT", "M5", (10.0, 0, 10.024, 0.084)),
    ("hclk", "INPUT", "M5", (11.0, 0, 11.024, 0.084)),
    ("rst_n", "INPUT", "M5", (9.0, 0, 9.024, 0.084)),
    ("fft_valid", "INPUT", "M4", (0, 3.0, 0.084, 3.024)),
    ("llr_in[0]", "INPUT", "M4", (0, 5.0, 0.084, 5.024)),
    ("llr_in[1]", "INPUT", "M4", (0, 5.096, 0.084, 5.12)),
    ("llr_out[0]", "OUTPUT", "M4", (19.916, 5.0, 20.0, 5.024)),
    ("llr_out[1]", "OUTPUT", "M4", (19.916, 5.096, 20.0, 5.12)),
    ("est_valid", "OUTPUT", "M4", (19.916, 3.0, 20.0, 3.024)),
    ("hsel", "INPUT", "M5", (12.0, 0, 12.024, 0.084)),
    ("htrans[0]", "INPUT", "M5", (12.5, 0, 12.524, 0.084)),
    ("htrans[1]", "INPUT", "M5", (13.0, 0, 13.024, 0.084)),
    ("irq", "OUTPUT", "M5", (13.5, 0, 13.524, 0.084)),
    ("scan_en", "INPUT", "M5", (8.0, 0, 8.024, 0.084)),
    ("scan_in[0]", "INPUT", "M5", (7.0, 0, 7.024, 0.084)),
    ("scan_in[1]", "INPUT", "M5", (7.5, 0, 7.524, 0.084)),
    ("scan_out[0]", "OUTPUT", "M5", (6.0, 0, 6.024, 0.084)),
    ("scan_out[1]", "OUTPUT", "M5", (6.5, 0, 6.524, 0.084)),
]

FUNC_SDC = """\
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    error "CLK_PERIOD is not set"
}
set clk_port_budget [expr {0.4 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set sram_masters [get_lib_cells {*/fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set_input_delay {*}$main -max 425 [get_ports {fft_valid llr_in[*]}]
set_output_delay {*}$main -max 520 [get_ports {llr_out[*] est_valid}]
set_input_delay {*}$fabric -max 1000 [get_ports {hsel htrans[*]}]
set_output_delay {*}$fabric -max 1000 [get_ports irq]

set fabric_chains {1}
set main_scan_in {}
set fabric_scan_in {}
for {set chain 0} {$chain < 2} {incr chain} {
    set domain [expr {$chain in $fabric_chains ? "fabric" : "main"}]
    lappend ${domain}_scan_in "scan_in\\[$chain\\]"
}
set_input_delay {*}$main -max $clk_port_budget [get_ports $main_scan_in]
set_input_delay {*}$fabric -max 1000 [get_ports $fabric_scan_in]
set_input_delay {*}$main -max $clk_port_budget [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$clk_port_budget + $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
"""
SHIFT_SDC = """\
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 1 [get_ports scan_en]
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set_input_delay {*}$main -max 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$main -max 4000 [get_ports {scan_out[*]}]
"""

# register clock pins of the views' netlist, one of each clock
CLK_PIN = "u_core.state_q[0]$_DFF_P_/CLK"
HCLK_PIN = "u_ahb.ready_q$_DFF_P_/CLK"
NETLIST = f"""\
module {TOP} (clk, hclk);
  input clk;
  input hclk;
  DFFHQNx1_ASAP7_75t_R \\u_core.state_q[0]$_DFF_P_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\u_ahb.ready_q$_DFF_P_  (.CLK(hclk));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk));
endmodule
"""

INPUTS = [name for name, direction, _, _ in PINS if direction == "INPUT"]
OUTPUTS = [name for name, direction, _, _ in PINS if direction == "OUTPUT"]
SDC_VIEWS = ["--sdc-views", f"{TOP}_func_941.sdc=941", f"{TOP}_func_833.sdc=833", f"{TOP}_shift.sdc"]


def delay_line(kind, value, pin, port, side="max"):
    clock = "hclk" if pin == HCLK_PIN else "clk"
    return (f"set_{kind}_delay {value:g} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
            f"-reference_pin [get_pins {{{pin}}}] [get_ports {{{port}}}]")


def environment_lines(case):
    lines = [f"set_case_analysis {case} [get_ports {{scan_en}}]"]
    lines += [f"set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {{Y}} -input_transition_rise 0 "
              f"-input_transition_fall 0 [get_ports {{{name}}}]" for name in INPUTS]
    lines += [f"set_load -pin_load 4 [get_ports {{{name}}}]" for name in OUTPUTS]
    return lines


def func_view(period, pin=CLK_PIN, hclk_pin=HCLK_PIN):
    """The functional constraints as the view script writes them flat."""
    budget = 0.4 * period
    lines = [f"# {TOP}_func_{period}.sdc: generated by flow/sdc_view.tcl from constraints/{TOP}_func.sdc on the "
             "layout build/final/dupion_bre.def with its extraction. It stands alone.",
             f"current_design {TOP}",
             f"create_clock -name clk -period {period} [get_ports {{clk}}]",
             "set_clock_uncertainty -setup 28 clk",
             "set_propagated_clock [get_clocks {clk}]",
             "create_clock -name hclk -period 2500 [get_ports {hclk}]",
             "set_clock_uncertainty -setup 28 hclk",
             "set_propagated_clock [get_clocks {hclk}]",
             f"set_max_delay -ignore_clock_latency\\\n    -from [get_ports {{rst_n}}] {budget + period:g}",
             "set_false_path -hold\\\n    -from [get_ports {rst_n}]",
             *environment_lines(0),
             "set_timing_derate -early 0.95",
             "set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]"]
    lines += [delay_line("input", 425, pin, port) for port in ("fft_valid", "llr_in[0]", "llr_in[1]")]
    lines += [delay_line("output", 520, pin, port) for port in ("llr_out[0]", "llr_out[1]", "est_valid")]
    lines += [delay_line("input", 1000, hclk_pin, port) for port in ("hsel", "htrans[0]", "htrans[1]")]
    lines += [delay_line("output", 1000, hclk_pin, "irq"), delay_line("input", budget, pin, "scan_in[0]"),
              delay_line("input", 1000, hclk_pin, "scan_in[1]"), delay_line("input", budget, pin, "rst_n")]
    return "\n".join(lines) + "\n"


def shift_view(pin=CLK_PIN):
    lines = [f"# {TOP}_shift.sdc: generated by flow/sdc_view.tcl from constraints/{TOP}_shift.sdc on the layout "
             "build/final/dupion_bre.def with its extraction. It stands alone.",
             f"current_design {TOP}",
             "create_clock -name clk -period 10000 [get_ports {clk}]",
             "set_propagated_clock [get_clocks {clk}]",
             "create_clock -name hclk -period 10000 [get_ports {hclk}]",
             "set_propagated_clock [get_clocks {hclk}]",
             *environment_lines(1)[:1]]
    lines += [delay_line("input", 4000, pin, port) for port in ("scan_in[0]", "scan_in[1]")]
    lines += [delay_line("output", 4000, pin, port) for port in ("scan_out[0]", "scan_out[1]")]
    return "\n".join(lines) + "\n"

CORNER_VALUES = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}


def lef_text(pins, size=(WIDTH, HEIGHT)):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {TOP}", f"  FOREIGN {TOP} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, direction, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(str(v) for v in rect) + " ;",
                  "    END", f"  END {name}"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  "        RECT  2 1 3.6 9 ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {size[0]} {size[1]} ;", "  END", f"END {TOP}",
              "END LIBRARY", ""]
    return "\n".join(lines)


def timing(related, kind):
    table = 'cell_rise(scalar) {\n          values("10");\n        }' if kind == "rising_edge" else \
        'rise_constraint(scalar) {\n          values("10");\n        }'
    return f"""      timing() {{
        related_pin : "{related}";
        timing_type : {kind};
        {table}
      }}
"""


def liberty_arcs():
    arcs = {"clk": [], "hclk": [], "rst_n": [("clk", "setup_rising")], "scan_en": [], "htrans[0]": []}
    for name in ("fft_valid", "llr_in[0]", "llr_in[1]", "scan_in[0]"):
        arcs[name] = [("clk", "setup_rising"), ("clk", "hold_rising")]
    for name in ("hsel", "htrans[1]", "scan_in[1]"):
        arcs[name] = [("hclk", "setup_rising"), ("hclk", "hold_rising")]
    for name in ("llr_out[0]", "llr_out[1]", "est_valid", "scan_out[0]"):
        arcs[name] = [("clk", "rising_edge")]
    for name in ("irq", "scan_out[1]"):
        arcs[name] = [("hclk", "rising_edge")]
    return arcs


def liberty_text(corner, arcs, directions):
    voltage, temperature = CORNER_VALUES[corner]
    body = ""
    for name, pin_arcs in arcs.items():
        clock = "      clock : true;\n" if name in ("clk", "hclk") else ""
        body += f'    pin("{name}") {{\n      direction : {directions[name]};\n{clock}'
        body += "".join(timing(related, kind) for related, kind in pin_arcs)
        body += "    }\n"
    return f"""/* made up for the test */
library ({TOP}) {{
  comment : "";
  time_unit : "1ps";
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  voltage_map("VDD", {voltage});
  lu_table_template(template_1) {{
    variable_1 : related_pin_transition;
    index_1("0,5,10,\\
20");
  }}
  cell ("{TOP}") {{
    area : 200;
    pg_pin("VDD") {{
      pg_type : primary_power;
    }}
{body}  }}
}}
"""


def pin_order(edge, port, heights, die="20.000 x 10.000"):
    lines = [f"# {TOP} {port} on the {edge} edge, layer M4", f"# die {die} um; y of each pin in um"]
    lines += [f"{port}[{bit}] {y:.3f}" for bit, y in enumerate(heights)]
    return "\n".join(lines) + "\n"


def make_block(root, interface=None, pins=None, arcs=None, size=(WIDTH, HEIGHT), die=(20000, 10000),
               west=None, east=None):
    pins = PINS if pins is None else pins
    arcs = liberty_arcs() if arcs is None else arcs
    views = root / "views"
    floorplan = root / "floorplan"
    constraints = root / "constraints"
    for folder in (views, floorplan, constraints):
        folder.mkdir(parents=True, exist_ok=True)
    if interface is None:
        interface = placed_interface()
    (root / "interface.rst").write_text(interface)
    (root / "final.def").write_text(f"VERSION 5.8 ;\nDESIGN {TOP} ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                    f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
    (views / f"{TOP}.lef").write_text(lef_text(pins, size))
    directions = {name: {"INPUT": "input", "OUTPUT": "output"}[d] for name, d, _, _ in PINS}
    for corner in check_views.CORNERS:
        (views / f"{TOP}_{corner}.lib").write_text(liberty_text(corner, arcs, directions))
    (views / f"{TOP}.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (views / f"{TOP}.spef").write_text('*SPEF "IEEE 1481-1998"\n')
    (views / f"{TOP}.v").write_text(NETLIST)
    (constraints / f"{TOP}_func.sdc").write_text(FUNC_SDC)
    (constraints / f"{TOP}_shift.sdc").write_text(SHIFT_SDC)
    for period in (941, 833):
        (views / f"{TOP}_func_{period}.sdc").write_text(func_view(period))
    (views / f"{TOP}_shift.sdc").write_text(shift_view())
    orders = {"west": pin_order("west", "llr_in", [5.012, 5.108]) if west is None else west,
              "east": pin_order("east", "llr_out", [5.012, 5.108]) if east is None else east}
    for edge, text in orders.items():
        (floorplan / f"llr_pin_order_{edge}.txt").write_text(text)
        (views / f"llr_pin_order_{edge}.txt").write_text(text)
    return root


def placed_interface(**changes):
    extra = {f"{row}_extra": "\n     - {}\n     - {}".format(*changes.get(row, PLACED[row])) for row in EXTRA_ROWS}
    return INTERFACE.format(extra_widths=" 6 6", extra_header="\n     - edge\n     - layer", **extra)


def run(root, capsys):
    code = check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                             "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                             "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"),
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *SDC_VIEWS])
    lines = capsys.readouterr().out.strip().splitlines()
    return code, lines


def findings(lines):
    return [line for line in lines[:-1] if not line.startswith("note ")]


def moved(name, **changes):
    result = []
    for pin, direction, layer, rect in PINS:
        if pin == name:
            layer = changes.get("layer", layer)
            rect = changes.get("rect", rect)
        result.append((pin, direction, layer, rect))
    return result


def test_good_block_passes(tmp_path, capsys):
    code, lines = run(make_block(tmp_path), capsys)
    assert lines[-1] == "views: pass", lines
    assert code == 0
    assert not findings(lines)


def test_size_other_than_die(tmp_path, capsys):
    code, lines = run(make_block(tmp_path, die=(20160, 10000)), capsys)
    assert code == 1 and lines[-1].startswith("views: FAIL")
    assert any("SIZE 20.000 x 10.000 um, die 20.160 x 10.000 um" in line for line in lines)


def test_pin_on_north_edge(tmp_path, capsys):
    pins = moved("irq", rect=(13.5, 9.916, 13.524, 10.0))
    code, lines = run(make_block(tmp_path, pins=pins), capsys)
    assert code == 1
    assert "lef: pin irq on the north edge" in lines
    assert "lef: pin irq on north, expected the south edge" in lines


def test_pin_on_wrong_layer(tmp_path, capsys):
    code, lines = run(make_block(tmp_path, pins=moved("fft_valid", layer="M6")), capsys)
    assert code == 1
    assert "lef: pin fft_valid on M6, expected M4" in lines


def test_pin_off_the_edge(tmp_path, capsys):
    code, lines = run(make_block(tmp_path, pins=moved("est_valid", rect=(19.0, 3.0, 19.084, 3.024))), capsys)
    assert code == 1
    assert "lef: pin est_valid on no edge, expected the east edge" in lines


def test_missing_lef_pin(tmp_path, capsys):
    pins = [pin for pin in PINS if pin[0] != "scan_out[1]"]
    code, lines = run(make_block(tmp_path, pins=pins), capsys)
    assert code == 1
    assert "lef: no pin scan_out[1]" in lines
    assert "liberty slow: pin scan_out[1] is not in the LEF" in lines


def test_unparsed_lef_statement(tmp_path, capsys):
    root = make_block(tmp_path)
    lef = root / "views" / f"{TOP}.lef"
    lef.write_text(lef.read_text().replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    TAPERRULE odd ;\n", 1))
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith("lef: unparsed statement in PIN: TAPERRULE") for line in lines)


def test_llr_height_against_pin_order(tmp_path, capsys):
    east = pin_order("east", "llr_out", [5.012, 5.204])
    code, lines = run(make_block(tmp_path, east=east), capsys)
    assert code == 1
    assert "pin order: llr_out[1] at y 5.108 um in the LEF, 5.204 um in llr_pin_order_east.txt" in lines
    assert "pin order: llr_in[1] at 5.108 um, llr_out[1] at 5.204 um" in lines


def test_llr_in_and_out_apart_in_the_lef(tmp_path, capsys):
    pins = moved("llr_out[1]", rect=(19.916, 5.192, 20.0, 5.216))
    east = pin_order("east", "llr_out", [5.012, 5.204])
    code, lines = run(make_block(tmp_path, pins=pins, east=east), capsys)
    assert code == 1
    assert "lef: llr_in[1] at y 5.108 um, llr_out[1] at 5.204 um" in lines


def test_pin_order_unparsed_and_short(tmp_path, capsys):
    west = pin_order("west", "llr_in", [5.012]) + "llr_in[1] five\n"
    code, lines = run(make_block(tmp_path, west=west), capsys)
    assert code == 1
    assert "pin order: llr_pin_order_west.txt:4: unparsed line 'llr_in[1] five'" in lines
    assert "pin order: llr_pin_order_west.txt lacks llr_in[1]" in lines


def test_pin_order_of_another_die(tmp_path, capsys):
    west = pin_order("west", "llr_in", [5.012, 5.108], die="20.160 x 10.000")
    code, lines = run(make_block(tmp_path, west=west), capsys)
    assert code == 1
    assert any("written for a die of 20.160 x 10.000 um" in line for line in lines)


def test_missing_hold_and_delay(tmp_path, capsys):
    arcs = liberty_arcs()
    arcs["llr_in[0]"] = [("clk", "setup_rising")]
    arcs["irq"] = []
    arcs["scan_in[1]"] = [("clk", "setup_rising"), ("clk", "hold_rising")]
    code, lines = run(make_block(tmp_path, arcs=arcs), capsys)
    assert code == 1
    for corner in check_views.CORNERS:
        assert f"liberty {corner}: llr_in[0] has no hold constraint to clk" in lines
        assert f"liberty {corner}: irq has no delay from hclk" in lines
        assert f"liberty {corner}: scan_in[1] has no setup constraint to hclk" in lines


def test_clock_not_marked(tmp_path, capsys):
    root = make_block(tmp_path)
    typical = root / "views" / f"{TOP}_typical.lib"
    typical.write_text(typical.read_text().replace('pin("hclk") {\n      direction : input;\n      clock : true;',
                                                   'pin("hclk") {\n      direction : input;'))
    code, lines = run(root, capsys)
    assert code == 1
    assert lines[:-1].count("liberty typical: hclk is not a clock") == 1


def test_unparsed_liberty(tmp_path, capsys):
    root = make_block(tmp_path)
    fast = root / "views" / f"{TOP}_fast.lib"
    fast.write_text(fast.read_text().replace("area : 200;", "area 200;"))
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith(f"liberty fast: {TOP}_fast.lib: line") for line in lines)


def test_missing_corner_and_sdc_view_edited(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_typical.lib").unlink()
    view = root / "views" / f"{TOP}_shift.sdc"
    view.write_text(view.read_text().replace("set_case_analysis 1", "set_case_analysis 0"))
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith("views: missing or empty") and line.endswith("_typical.lib") for line in lines)
    assert f"sdc: {TOP}_shift.sdc against {TOP}_shift.sdc, 1 different: case scan_en: 1 in the source, 0 here" \
        in lines


def test_corners_swapped(tmp_path, capsys):
    root = make_block(tmp_path)
    slow, fast = (root / "views" / f"{TOP}_{c}.lib" for c in ("slow", "fast"))
    text = slow.read_text()
    slow.write_text(fast.read_text())
    fast.write_text(text)
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith("liberty: nominal voltages not rising") for line in lines)


def test_interface_columns_are_used(tmp_path, capsys):
    interface = placed_interface(llr_out=("east", "M6"))
    code, lines = run(make_block(tmp_path, interface=interface), capsys)
    assert code == 1
    assert "lef: pin llr_out[0] on M4, expected M6" in lines


def test_interface_without_columns_fails(tmp_path, capsys):
    interface = INTERFACE.format(extra_widths="", extra_header="", **{f"{row}_extra": "" for row in EXTRA_ROWS})
    code, lines = run(make_block(tmp_path, interface=interface), capsys)
    assert code == 1
    assert "interface: the Ports table has no edge and layer columns" in lines


def test_missing_files(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / "llr_pin_order_east.txt").unlink()
    (root / "final.def").write_text("VERSION 5.8 ;\nCOMPONENTS 0 ;\n")
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith("def: no DIEAREA") for line in lines)
    assert any(line.startswith("views: missing") and line.endswith("llr_pin_order_east.txt") for line in lines)


@pytest.mark.parametrize("cell", ["``hsel`` and more", "hsel"])
def test_unparsed_port_cell(tmp_path, capsys, cell):
    interface = placed_interface().replace("``hsel``, ``htrans[1:0]``", cell)
    code, lines = run(make_block(tmp_path, interface=interface), capsys)
    assert code == 1
    assert any(line.startswith("interface: unparsed port cell") for line in lines)


def test_same_pins_as_an_earlier_lef(tmp_path, capsys):
    earlier = make_block(tmp_path / "earlier")
    root = make_block(tmp_path / "now")
    extra = ["--same-pins-as", str(earlier / "views" / f"{TOP}.lef")]
    code = check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                             "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                             "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"),
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *SDC_VIEWS, *extra])
    lines = capsys.readouterr().out.strip().splitlines()
    assert code == 0 and lines[-1] == "views: pass", lines
    assert any("LEF pins with the shapes of" in line for line in lines)


def test_pin_moved_from_an_earlier_lef(tmp_path, capsys):
    earlier = make_block(tmp_path / "earlier", pins=moved("est_valid", rect=(19.916, 3.5, 20.0, 3.524)))
    root = make_block(tmp_path / "now")
    code = check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                             "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                             "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"),
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *SDC_VIEWS,
                             "--same-pins-as", str(earlier / "views" / f"{TOP}.lef")])
    lines = capsys.readouterr().out.strip().splitlines()
    assert code == 1
    assert any("pin est_valid has other shapes than in" in line for line in lines), lines


# derivative outline
NEW_SIZE = (21.0, 11.0)
NEW_DIE = "21.000 x 11.000"


def derivative(pins=PINS):
    """The pins moved to the larger outline: side pins up, south pins right, the LLR pins further than the rest."""
    result = []
    for name, direction, layer, (x1, y1, x2, y2) in pins:
        if y1 == 0:
            x1, x2 = x1 + 0.5, x2 + 0.5
        else:
            rise = 0.5 if name.startswith("llr_") else 0.3
            y1, y2 = y1 + rise, y2 + rise
            if x2 == WIDTH:
                x1, x2 = x1 + 1.0, x2 + 1.0
        result.append((name, direction, layer, tuple(round(v, 3) for v in (x1, y1, x2, y2))))
    return result


def changed(pins, name, **changes):
    return [(pin, direction, changes.get("layer", layer), changes.get("rect", rect)) if pin == name
            else (pin, direction, layer, rect) for pin, direction, layer, rect in pins]


def run_moved(tmp_path, capsys, pins, heights=(5.512, 5.608), moved_pins=True, straps=None):
    earlier = make_block(tmp_path / "earlier")
    root = make_block(tmp_path / "now", pins=pins, size=NEW_SIZE, die=(21000, 11000),
                      west=pin_order("west", "llr_in", heights, die=NEW_DIE),
                      east=pin_order("east", "llr_out", heights, die=NEW_DIE))
    if straps:
        lef = root / "views" / f"{TOP}.lef"
        lef.write_text(lef.read_text().replace("        RECT  2 1 3.6 9 ;", straps, 1))
    extra = ["--same-pins-as", str(earlier / "views" / f"{TOP}.lef")] + (["--moved-pins"] if moved_pins else [])
    code = check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                             "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                             "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"),
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *SDC_VIEWS, *extra])
    return code, capsys.readouterr().out.strip().splitlines()


def test_moved_pins_at_a_new_outline(tmp_path, capsys):
    code, lines = run_moved(tmp_path, capsys, derivative())
    assert code == 0 and lines[-1] == "views: pass", lines
    assert any("20 LEF pins with the names, layers, shapes, edges, orders and pitches of" in line for line in lines)
    assert "views: largest pin shift along each edge: east +0.500 um (llr_out[0]), " \
           "south +0.500 um (clk), west +0.500 um (llr_in[0])" in lines


def test_moved_pins_need_the_option(tmp_path, capsys):
    code, lines = run_moved(tmp_path, capsys, derivative(), moved_pins=False)
    assert code == 1
    assert any(line.startswith("lef: SIZE differs from dupion_bre.lef") for line in lines)
    assert "lef: pin clk has other shapes than in dupion_bre.lef" in lines


def test_moved_pins_without_an_earlier_lef(tmp_path):
    root = make_block(tmp_path)
    with pytest.raises(SystemExit):
        check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                          "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                          "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"), *SDC_VIEWS, "--moved-pins"])


def test_moved_pin_on_another_layer(tmp_path, capsys):
    code, lines = run_moved(tmp_path, capsys, changed(derivative(), "fft_valid", layer="M6"))
    assert code == 1
    assert "lef: pin fft_valid on M6, on M4 in dupion_bre.lef" in lines


def test_moved_llr_pins_swapped(tmp_path, capsys):
    pins = derivative()
    rects = {name: rect for name, _, _, rect in pins}
    pins = changed(changed(pins, "llr_in[0]", rect=rects["llr_in[1]"]), "llr_in[1]", rect=rects["llr_in[0]"])
    code, lines = run_moved(tmp_path, capsys, pins)
    assert code == 1
    assert "lef: west M4: 2 pins out of the order of dupion_bre.lef, first llr_in[1] where it has llr_in[0]" in lines


def test_moved_group_at_another_pitch(tmp_path, capsys):
    pins = derivative()
    for step, name in enumerate(("htrans[0]", "htrans[1]", "irq"), 1):
        x = round(12.5 + 0.6 * step, 3)
        pins = changed(pins, name, rect=(x, 0, round(x + 0.024, 3), 0.084))
    code, lines = run_moved(tmp_path, capsys, pins)
    assert code == 1
    assert "lef: south M5: hsel to irq at a pitch of 0.500 um in dupion_bre.lef, here 0.600 um from hsel " \
           "to htrans[0] (3 of 3 spacings)" in lines
    assert not any("out of the order" in line for line in lines)


def test_moved_pin_on_another_edge(tmp_path, capsys):
    code, lines = run_moved(tmp_path, capsys, changed(derivative(), "est_valid", rect=(0, 8.0, 0.084, 8.024)))
    assert code == 1
    assert "lef: pin est_valid on west, on east in dupion_bre.lef" in lines


def test_moved_pins_one_missing(tmp_path, capsys):
    pins = [pin for pin in derivative() if pin[0] != "scan_out[1]"]
    code, lines = run_moved(tmp_path, capsys, pins)
    assert code == 1
    assert "lef: pin scan_out[1] only in the earlier LEF" in lines


def test_moved_pin_of_another_size(tmp_path, capsys):
    code, lines = run_moved(tmp_path, capsys, changed(derivative(), "irq", rect=(14.0, 0, 14.032, 0.084)))
    assert code == 1
    assert "lef: pin irq has shapes of 0.032 x 0.084 um, 0.024 x 0.084 um in dupion_bre.lef" in lines


def test_moved_supply_straps(tmp_path, capsys):
    longer = "        RECT  2 1 3.6 10 ;\n        RECT  12 1 13.6 10 ;"
    code, lines = run_moved(tmp_path / "longer", capsys, derivative(), straps=longer)
    assert code == 0 and lines[-1] == "views: pass", lines

    narrower = "        RECT  2 1 3.2 10 ;"
    code, lines = run_moved(tmp_path / "narrower", capsys, derivative(), straps=narrower)
    assert code == 1
    assert "lef: supply pin VDD has other strap widths than in dupion_bre.lef" in lines


def run_period(root, capsys, *bounds):
    args = ["--views", str(root / "views"), "--def", str(root / "final.def"),
            "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
            "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"), str(root / "constraints" / f"{TOP}_shift.sdc"),
            *SDC_VIEWS]
    for bound in bounds:
        args += ["--max-period", bound]
    code = check_views.main(args)
    return code, capsys.readouterr().out.strip().splitlines()


def with_period():
    arcs = liberty_arcs()
    arcs["clk"] = [("clk", "minimum_period")]
    return arcs


def test_minimum_period_within_bound(tmp_path, capsys):
    code, lines = run_period(make_block(tmp_path, arcs=with_period()), capsys, "clk=20")
    assert code == 0, lines
    assert "views: slow clk minimum period 10.0 ps (at most 20 ps)" in lines


def test_minimum_period_over_bound(tmp_path, capsys):
    code, lines = run_period(make_block(tmp_path, arcs=with_period()), capsys, "clk=9")
    assert code == 1
    assert any("clk minimum period 10.0 ps, more than 9 ps" in line for line in lines), lines


def test_minimum_period_missing(tmp_path, capsys):
    code, lines = run_period(make_block(tmp_path), capsys, "clk=941")
    assert code == 1
    assert any("gives clk no minimum period" in line for line in lines), lines



# SDC views

def test_sdc_view_sources_a_file(tmp_path, capsys):
    root = make_block(tmp_path)
    view = root / "views" / f"{TOP}_func_941.sdc"
    view.write_text(view.read_text().replace(f"current_design {TOP}\n",
                                             f"current_design {TOP}\nsource /opt/signoff/sdc.tcl\n"))
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_func_941.sdc calls source" in lines


def test_sdc_source_shipped_as_view(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_func_941.sdc").write_text(FUNC_SDC)
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_func_941.sdc does not open with a line naming flow/sdc_view.tcl and {TOP}_func.sdc" in lines
    assert f"sdc: {TOP}_func_941.sdc reads ::env" in lines
    assert f"sdc: {TOP}_func_941.sdc reads CLK_PERIOD" in lines
    assert f"sdc: view {TOP}_func_941.sdc: CLK_PERIOD is not set" in lines


def test_sdc_view_calls_the_helper(tmp_path, capsys):
    root = make_block(tmp_path)
    view = root / "views" / f"{TOP}_shift.sdc"
    view.write_text(view.read_text() + "set main [at_mean_arrival clk]\n"
                    "set_output_delay {*}$main -min 0 [get_ports {scan_out[0]}]\n")
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_shift.sdc calls at_mean_arrival" in lines
    assert f"sdc: {TOP}_shift.sdc reads the variables main" in lines
    assert any(line.startswith(f"sdc: {TOP}_shift.sdc: 1 ports with delays without -reference_pin") for line in lines)


def test_sdc_reference_pin_not_in_netlist(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_func_833.sdc").write_text(func_view(833, pin="u_core.spare_q$_DFF_P_/CLK"))
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_func_833.sdc: reference pin u_core.spare_q$_DFF_P_/CLK names an instance that the " \
           "views' netlist lacks" in lines


@pytest.mark.parametrize("pin, finding", [
    ("u_core.state_q[0]$_DFF_P_/D", "is no register clock pin (CLK)"),
    ("u_gate/CLK", "is on the clock gate ICGx1_ASAP7_75t_R"),
])
def test_sdc_reference_pin_not_a_register_clock(tmp_path, capsys, pin, finding):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_func_941.sdc").write_text(func_view(941, pin=pin))
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_func_941.sdc: reference pin {pin} {finding}" in lines


def test_sdc_view_missing(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_func_833.sdc").unlink()
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: missing view {root / 'views' / f'{TOP}_func_833.sdc'}" in lines


@pytest.mark.parametrize("name, period, written", [
    (f"{TOP}_func_833.sdc", 833, 941),
    (f"{TOP}_func_941.sdc", 941, 940.9999),
])
def test_sdc_view_wrong_period(tmp_path, capsys, name, period, written):
    root = make_block(tmp_path)
    (root / "views" / name).write_text(func_view(written))
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {name} gives clk a period of {written:g} ps, expected {period} ps" in lines
    assert any(line.startswith(f"sdc: {name} against {TOP}_func.sdc, ") and " different: " in line for line in lines)


def test_sdc_port_delay_and_exception_lost(tmp_path, capsys):
    root = make_block(tmp_path)
    view = root / "views" / f"{TOP}_func_941.sdc"
    text = view.read_text()
    kept = [line for line in text.splitlines() if not line.startswith("set_output_delay 1000 ")]
    view.write_text("\n".join(kept).replace("set_false_path -hold\\\n    -from [get_ports {rst_n}]\n", "") + "\n")
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {TOP}_func_941.sdc against {TOP}_func.sdc, 3 missing: delay set_output_delay irq hclk max rise; " \
           "delay set_output_delay irq hclk max fall; exception set_false_path -hold port rst_n" in lines


def test_sdc_view_not_expected(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_func.sdc").write_text(FUNC_SDC)
    code, lines = run(root, capsys)
    assert code == 1
    assert f"sdc: {root / 'views' / f'{TOP}_func.sdc'} is not one of the expected views" in lines
