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
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]
set fabric_chains {1}
"""
SHIFT_SDC = "create_clock -name clk -period 10000 [get_ports clk]\n"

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
    (views / f"{TOP}.v").write_text(f"module {TOP} (clk);\n  input clk;\nendmodule\n")
    (constraints / f"{TOP}_func.sdc").write_text(FUNC_SDC)
    (constraints / f"{TOP}_shift.sdc").write_text(SHIFT_SDC)
    for name in (f"{TOP}_func.sdc", f"{TOP}_shift.sdc"):
        (views / name).write_bytes((constraints / name).read_bytes())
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
                             str(root / "constraints" / f"{TOP}_shift.sdc")])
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


def test_missing_corner_and_sdc_copy(tmp_path, capsys):
    root = make_block(tmp_path)
    (root / "views" / f"{TOP}_typical.lib").unlink()
    (root / "views" / f"{TOP}_shift.sdc").write_text(SHIFT_SDC + "# edited\n")
    code, lines = run(root, capsys)
    assert code == 1
    assert any(line.startswith("views: missing or empty") and line.endswith("_typical.lib") for line in lines)
    assert any(line.startswith("sdc: ") and "differs from" in line for line in lines)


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
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *extra])
    lines = capsys.readouterr().out.strip().splitlines()
    assert code == 0 and lines[-1] == "views: pass", lines
    assert any("LEF pins with the shapes of" in line for line in lines)


def test_pin_moved_from_an_earlier_lef(tmp_path, capsys):
    earlier = make_block(tmp_path / "earlier", pins=moved("est_valid", rect=(19.916, 3.5, 20.0, 3.524)))
    root = make_block(tmp_path / "now")
    code = check_views.main(["--views", str(root / "views"), "--def", str(root / "final.def"),
                             "--floorplan", str(root / "floorplan"), "--interface", str(root / "interface.rst"),
                             "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"),
                             str(root / "constraints" / f"{TOP}_shift.sdc"),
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
                             str(root / "constraints" / f"{TOP}_shift.sdc"), *extra])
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
                          "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"), "--moved-pins"])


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
            "--sdc", str(root / "constraints" / f"{TOP}_func.sdc"), str(root / "constraints" / f"{TOP}_shift.sdc")]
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

