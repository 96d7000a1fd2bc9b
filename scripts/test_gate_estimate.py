"""The gate estimate on a small hand-written netlist, and its refusals"""

import glob
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOOD = os.path.join(ROOT, "tests/cases/gate_estimate_good")
BAD = os.path.join(ROOT, "tests/cases/gate_estimate_bad")
NETLIST = os.path.join(GOOD, "netlist.v")
DUTY = os.path.join(GOOD, "gate_duty.txt")


def run(*arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts/gate_estimate.py"), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def table(text):
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[3].endswith("%"):
            rows[words[0]] = (int(words[1]), int(words[2]), float(words[3][:-1]), float(words[4]))
    return rows


def test_good_case():
    status, text = run(DUTY, NETLIST)
    assert status == 0
    rows = table(text)

    # registers through the clock buffer count, those behind the second gate count there
    assert rows["u_regs.u_gate"][:3] == (3, 0, 10.0)
    assert rows["u_meas_bank_0.u_sram.u_gate"][:3] == (0, 1, 25.0)
    assert rows["g_lane[0].u_lane.u_gate"][:3] == (1, 0, 60.0)
    assert rows["g_lane[0].u_lane.g_context[1].u_y_gate"][:3] == (2, 0, 5.0)

    assert rows["u_regs.u_gate"][3] == pytest.approx(0.9 * 3 * 1.248, abs=0.1)
    assert rows["u_meas_bank_0.u_sram.u_gate"][3] == pytest.approx(0.75 * 2859.0, abs=0.1)
    assert "2.150 mW" in text


def test_figures_from_options():
    status, text = run(DUTY, NETLIST, "--register-uw", "101", "--gated-register-uw", "1", "--macro-clock-mw", "1")
    assert status == 0
    rows = table(text)
    assert rows["u_regs.u_gate"][3] == pytest.approx(270.0)
    assert rows["u_meas_bank_0.u_sram.u_gate"][3] == pytest.approx(750.0)


@pytest.mark.parametrize("case", sorted(glob.glob(os.path.join(BAD, "*.txt"))), ids=os.path.basename)
def test_bad_duty(case):
    status, _ = run(case, NETLIST)
    assert status != 0


def test_clock_through_inverter():
    status, text = run(DUTY, os.path.join(BAD, "inverted_clock.v"))
    assert status != 0
    assert "regs_clock_inverter" in text


def test_missing_duty(tmp_path):
    status, _ = run(str(tmp_path / "gate_duty.txt"), NETLIST)
    assert status != 0


def test_empty_duty(tmp_path):
    empty = tmp_path / "gate_duty.txt"
    empty.write_text("")
    status, _ = run(str(empty), NETLIST)
    assert status != 0


def test_missing_netlist(tmp_path):
    status, _ = run(DUTY, str(tmp_path / "dupion_bre.v"))
    assert status != 0
