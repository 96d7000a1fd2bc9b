"""Unit sizes of a small hand-written netlist, and the refusal of a broken one"""

import os
import subprocess
import sys

import pytest

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
import unit_sizes  # noqa: E402

LEFS = [os.path.join(unit_sizes.LEF_DIR, name) for name in unit_sizes.LEF_FILES]

# _001_ reaches two u_beta registers and one lane register, _003_ one register each of
# u_alpha and u_beta, _004_ only the output port
NETLIST = r"""/* two units and a lane */
module dupion_bre(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire [1:0] n3;
  wire q0;
  wire q1;
  AND2x2_ASAP7_75t_R _001_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R _002_ (
    .A(n1),
    .Y(n2)
  );
  NAND2xp33_ASAP7_75t_R _003_ (
    .A(q0),
    .B(q1),
    .Y(n3[1])
  );
  BUFx2_ASAP7_75t_R _004_ (
    .A(q0),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.state_reg$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q0)
  );
  DFFHQNx1_ASAP7_75t_R \u_beta.first_reg$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \u_beta.second_reg$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN()
  );
  DFFHQNx1_ASAP7_75t_R \u_beta.third_reg$_DFF_P_  (
    .CLK(clk),
    .D(n3[1]),
    .QN()
  );
  DFFHQNx1_ASAP7_75t_R \u_alpha.count_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(n3[1]),
    .QN(n3[0])
  );
endmodule
"""


def area(master):
    sizes = unit_sizes.read_lefs(LEFS)[2]
    return unit_sizes.nm2(sizes[master])


def run(*arguments):
    command = [sys.executable, os.path.join(SCRIPTS, "unit_sizes.py"), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture
def netlist(tmp_path):
    path = tmp_path / "dupion_bre.v"
    path.write_text(NETLIST)
    return path


def test_units(netlist):
    rows, totals = unit_sizes.measure(str(netlist), LEFS)
    assert set(rows) == {"g_lane[0]", "u_alpha", "u_beta", "ports"}

    # majority to u_beta, the tie to u_alpha, port-only logic apart
    flop = area("DFFHQNx1_ASAP7_75t_R")
    assert rows["u_beta"]["cells"] == 5
    assert rows["u_beta"]["area"] == 3 * flop + area("AND2x2_ASAP7_75t_R") + area("INVx1_ASAP7_75t_R")
    assert rows["u_alpha"]["cells"] == 2
    assert rows["u_alpha"]["area"] == flop + area("NAND2xp33_ASAP7_75t_R")
    assert rows["g_lane[0]"]["cells"] == 1
    assert rows["ports"]["area"] == area("BUFx2_ASAP7_75t_R")

    assert totals["cells"] == 9
    assert totals["flops"] == 5
    growth = area("SDFHx1_ASAP7_75t_R") - flop
    assert rows["u_beta"]["scan"] == 3 * growth
    assert totals["scan"] == 5 * growth


def test_table(netlist):
    result = run(str(netlist), "--compare", str(netlist))
    assert result.returncode == 0
    assert "per lane (mean of 1)" in result.stdout
    assert "sorted" not in result.stdout
    assert "listed first" in result.stdout
    total = [line.split() for line in result.stdout.splitlines() if line.startswith("total")]
    assert total[0][1:3] == ["9", "5"]
    assert total[-1][1:4] == ["9", "9", "0"]


@pytest.mark.parametrize("line", ["    .B(b) @,\n", "    .B(b = ;\n", "    B(b),\n"])
def test_unparsed_line(tmp_path, line):
    broken = tmp_path / "broken.v"
    broken.write_text(NETLIST.replace("    .B(b),\n", line))
    result = run(str(broken))
    assert result.returncode != 0
    assert "broken.v:14" in result.stderr
    assert result.stdout == ""


def test_missing_master(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text(NETLIST.replace("BUFx2_ASAP7_75t_R", "BUFx9_ASAP7_75t_R"))
    result = run(str(broken))
    assert result.returncode != 0
    assert "BUFx9_ASAP7_75t_R" in result.stderr
