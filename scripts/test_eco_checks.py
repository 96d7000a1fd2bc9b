"""ECO checks: changed-line coverage, mutant lists, start layout, DEF comparison and the net query,
each seen to pass on a good input and to fail on a bad one"""

import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402
import net_query  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "scripts", "eco_checks.py")
METAL = os.path.join(ROOT, "scripts", "eco_metal.py")

PATCH = """--- a/rtl/block.sv
+++ b/rtl/block.sv
@@ -1,3 +1,5 @@
 module block;
+  // new flag
+  assign flag = a & b;
   assign other = c;
 endmodule
"""


def run(script, *arguments):
    result = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_coverage(tmp_path):
    patch = tmp_path / "rtl.patch"
    patch.write_text(PATCH)
    clean = tmp_path / "clean.txt"
    clean.write_text("build/src/rtl/block.sv:4\tblock\tline\tassign other = c;\n")
    missed = tmp_path / "missed.txt"
    missed.write_text("build/src/rtl/block.sv:3\tblock\tline\tassign flag = a & b;\n")
    broken = tmp_path / "broken.txt"
    broken.write_text("no tabs here\n")
    assert run(CHECKS, "coverage", "--patch", str(patch), "--uncovered", str(clean)).returncode == 0
    assert run(CHECKS, "coverage", "--patch", str(patch), "--uncovered", str(missed)).returncode == 1
    assert run(CHECKS, "coverage", "--patch", str(patch), "--uncovered", str(broken)).returncode == 2
    assert run(CHECKS, "coverage", "--patch", str(patch), "--uncovered", str(tmp_path / "none.txt")).returncode == 2


def test_mutants(tmp_path):
    source = tmp_path / "src" / "rtl"
    source.mkdir(parents=True)
    (source / "block.sv").write_text("module block;\n  assign flag = a & b;\nendmodule\n")
    good = tmp_path / "good.txt"
    good.write_text("mutant and_or rtl/block.sv\n-   assign flag = a & b;\n+   assign flag = a | b;\n")
    missing = tmp_path / "missing.txt"
    missing.write_text("mutant gone rtl/block.sv\n-   assign flag = a ^ b;\n+   assign flag = a | b;\n")
    out = tmp_path / "out"
    assert run(CHECKS, "mutants-prepare", "--list", str(good), "--source", str(tmp_path / "src"),
               "--out", str(out)).returncode == 0
    assert "a | b" in (out / "and_or" / "block.sv").read_text()
    assert run(CHECKS, "mutants-prepare", "--list", str(missing), "--source", str(tmp_path / "src"),
               "--out", str(out)).returncode == 2

    # verdicts: a mutant that no bench catches fails the check, and missing runs cannot be judged
    for name, unit, top in (("none", "0", "0"), ("and_or", "0", "0")):
        folder = out / name
        folder.mkdir(exist_ok=True)
        for run_name, code in (("unit", unit), ("top", top)):
            (folder / f"{run_name}.status").write_text(code + "\n")
            (folder / f"{run_name}.log").write_text("BENCH PASS\n")
    assert run(CHECKS, "mutants-judge", "--list", str(good), "--out", str(out)).returncode == 1
    (out / "and_or" / "unit.log").write_text("BENCH FAIL: 1 check(s) failed\n")
    (out / "and_or" / "unit.status").write_text("1\n")
    assert run(CHECKS, "mutants-judge", "--list", str(good), "--out", str(out)).returncode == 0
    (out / "and_or" / "top.log").unlink()
    assert run(CHECKS, "mutants-judge", "--list", str(good), "--out", str(out)).returncode == 2


def test_start(tmp_path):
    layout = tmp_path / "a.def"
    layout.write_text("DESIGN a ;\n")
    assert run(CHECKS, "start", "--def", str(layout), "--md5", "0" * 32).returncode == 1
    assert run(CHECKS, "start", "--def", str(tmp_path / "none.def"), "--md5", "0" * 32).returncode == 2


DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_R + FIXED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
END NETS
END DESIGN
"""


def test_compare(tmp_path):
    start = tmp_path / "start.def"
    start.write_text(DEF)
    routed = tmp_path / "routed.def"
    routed.write_text(DEF.replace("ROUTED M2 ( 1000 1000 ) ( 5000 * )", "ROUTED M3 ( 1000 1000 ) ( 5000 * )"))
    moved = tmp_path / "moved.def"
    moved.write_text(DEF.replace("PLACED ( 5000 1000 )", "PLACED ( 6000 1000 )"))
    document = {"ports": {}, "cells": [{"spare": "u1"}], "nets": {"from_layout": [], "new": []}}
    (tmp_path / "map.json").write_text(json.dumps(document))
    (tmp_path / "goal.json").write_text(json.dumps({"nets_rerouted_goal": 1}))
    common = ["--map", str(tmp_path / "map.json"), "--goal", str(tmp_path / "goal.json"), "--out", str(tmp_path / "c.json")]
    assert run(METAL, "compare", "--start", str(start), "--final", str(routed), *common).returncode == 0
    assert json.loads((tmp_path / "c.json").read_text())["layers"] == {"M2": 1, "M3": 1}
    assert run(METAL, "compare", "--start", str(start), "--final", str(moved), *common).returncode == 1
    assert run(METAL, "compare", "--start", str(start), "--final", str(tmp_path / "none.def"), *common).returncode == 2


NETLIST = """module top (clk, a, b, y, z, w);
  input clk; input a; input b; output y; output z; output w;
  wire qa; wire qb; wire n1; wire n2; wire q2; wire q3;
  DFFHQNx1_ASAP7_75t_R \\u_r.ra$_DFF_P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \\u_r.rb$_DFF_P_  (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \\u_r.addr[2]$_DFF_P_  (.CLK(clk), .D(a), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \\u_r.addr[3]$_DFF_P_  (.CLK(clk), .D(b), .QN(q3));
  NOR2xp33_ASAP7_75t_R g5 (.A(q2), .B(q3), .Y(w));
  NOR2xp33_ASAP7_75t_R g1 (.A(qa), .B(qb), .Y(n1));
  NAND2xp5_ASAP7_75t_R g2 (.A(qa), .B(qb), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n1), .Y(y));
  INVx1_ASAP7_75t_R g4 (.A(n2), .Y(z));
endmodule
"""


def test_query(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(NETLIST)
    graph = gn.Graph(gn.read_verilog(str(path)), gn.read_lef(gn.default_lef_files()))
    functions = net_query.read_functions(net_query.default_liberty())
    both = {net for net, _, _ in net_query.find(graph, functions, "u_r: ra & rb")}
    either = {net for net, _, _ in net_query.find(graph, functions, "u_r: ra | rb")}
    neither = {net for net, _, _ in net_query.find(graph, functions, "u_r: ra ^ rb")}
    assert both == {"n1"}
    assert either == {"n2"}
    assert neither == set()

    # a vector compares from its lowest bit, as addr[3:2] == 1 means addr[2] set and addr[3] clear
    assert {net for net, _, _ in net_query.find(graph, functions, "u_r: addr == 3")} == {"w"}
    assert {net for net, _, _ in net_query.find(graph, functions, "u_r: addr == 1")} == set()
    try:
        net_query.find(graph, functions, "u_r: rc")
    except net_query.QueryError:
        pass
    else:
        raise AssertionError("a query of a missing register must fail")
