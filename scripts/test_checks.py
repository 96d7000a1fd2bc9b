"""Each own check passes its small good case and fails every bad one"""

import glob
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases")
UNPARSED = os.path.join(CASES, "llr_stages_bad/unparsed.v")


def run(script, *arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts", script), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result.returncode


def bad_cases(check):
    files = sorted(glob.glob(os.path.join(CASES, f"{check}_bad", "*")))
    assert files, f"no bad cases for {check}"
    return files


# LLR stages

def test_llr_good():
    assert run("check_llr_stages.py", os.path.join(CASES, "llr_stages_good/netlist.v")) == 0


@pytest.mark.parametrize("case", bad_cases("llr_stages"), ids=os.path.basename)
def test_llr_bad(case):
    assert run("check_llr_stages.py", case) != 0


# fetch

def test_fetch_good():
    assert run("check_fetch.py", "--count", "2", os.path.join(CASES, "fetch_good/netlist.v")) == 0


@pytest.mark.parametrize("case", bad_cases("fetch"), ids=os.path.basename)
def test_fetch_bad(case):
    assert run("check_fetch.py", "--count", "2", case) != 0


def test_fetch_wrong_macro_count():
    assert run("check_fetch.py", os.path.join(CASES, "fetch_good/netlist.v")) != 0


# SLVT share

@pytest.mark.parametrize("case", [os.path.join(CASES, "slvt_good/design.def"),
                                  os.path.join(CASES, "llr_stages_good/netlist.v")], ids=os.path.basename)
def test_slvt_good(case):
    assert run("check_slvt.py", case) == 0


@pytest.mark.parametrize("case", bad_cases("slvt"), ids=os.path.basename)
def test_slvt_bad(case):
    assert run("check_slvt.py", case) != 0


# reset in four states

def test_reset_x_good(tmp_path):
    rtl = os.path.join(CASES, "reset_x_good/dupion_bre.sv")
    assert run("check_reset_x.py", "--rtl", rtl, "--work", str(tmp_path)) == 0


@pytest.mark.parametrize("case", bad_cases("reset_x"), ids=os.path.basename)
def test_reset_x_bad(case, tmp_path):
    assert run("check_reset_x.py", "--rtl", case, "--work", str(tmp_path)) != 0


# inputs that cannot be read

@pytest.mark.parametrize("script", ["check_llr_stages.py", "check_fetch.py", "check_slvt.py"])
def test_unparsed_netlist(script):
    assert run(script, UNPARSED) != 0


@pytest.mark.parametrize("script", ["check_llr_stages.py", "check_fetch.py", "check_slvt.py"])
def test_missing_netlist(script, tmp_path):
    assert run(script, str(tmp_path / "absent.v")) != 0


def test_reset_x_missing_rtl(tmp_path):
    assert run("check_reset_x.py", "--rtl", str(tmp_path / "absent.sv"), "--work", str(tmp_path)) != 0


# scan shift

SCAN_GOOD = os.path.join(CASES, "scan_flush_good")


def run_scan_flush(tmp_path, netlist=None, chains=None, *arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts/check_scan_flush.py"),
               "--netlist", netlist or os.path.join(SCAN_GOOD, "netlist.v"),
               "--chains", chains or os.path.join(SCAN_GOOD, "scan_chains.txt"),
               "--work", str(tmp_path / "work"), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_scan_flush_good(tmp_path):
    code, output = run_scan_flush(tmp_path)
    assert code == 0
    assert output.count(" pass\n") == 16


# a bad chain list (.txt) goes with the good netlist, a bad netlist (.v) with the good chain list
@pytest.mark.parametrize("case", bad_cases("scan_flush"), ids=os.path.basename)
def test_scan_flush_bad(case, tmp_path):
    if case.endswith(".txt"):
        code, output = run_scan_flush(tmp_path, chains=case)
    else:
        code, output = run_scan_flush(tmp_path, netlist=case)
    assert code == 1
    assert any(line.split()[4:5] == ["FAIL:"] or line.startswith("wiring: ") for line in output.splitlines())


def test_scan_flush_missing_chains(tmp_path):
    code, _ = run_scan_flush(tmp_path, chains=str(tmp_path / "absent.txt"))
    assert code == 2


def test_scan_flush_no_build(tmp_path):
    with open(os.path.join(SCAN_GOOD, "netlist.v")) as handle:
        text = handle.read()
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text.replace("BUFx2_ASAP7_75t_R scan_out_buf_0", "BUFx2_UNKNOWN scan_out_buf_0"))
    code, _ = run_scan_flush(tmp_path, netlist=str(netlist))
    assert code == 2


def test_scan_flush_simulator_fails(tmp_path):
    code, _ = run_scan_flush(tmp_path, None, None, "--simulator", "false")
    assert code == 2


def test_scan_flush_timeout(tmp_path):
    simulator = tmp_path / "slow.sh"
    simulator.write_text("#!/bin/sh\nsleep 60\n")
    simulator.chmod(0o755)
    code, output = run_scan_flush(tmp_path, None, None, "--simulator", str(simulator), "--timeout", "2")
    assert code == 2
    assert "ran past" in output


# port register skew

PORT_SKEW_GOOD = sorted(glob.glob(os.path.join(CASES, "port_skew_good", "*.txt")))


def test_port_skew_good():
    assert len(PORT_SKEW_GOOD) == 2
    assert run("check_port_skew.py", *PORT_SKEW_GOOD) == 0


def test_port_skew_tight_limit():
    assert run("check_port_skew.py", "--limit", "5", *PORT_SKEW_GOOD) == 1


@pytest.mark.parametrize("case", bad_cases("port_skew"), ids=os.path.basename)
def test_port_skew_bad(case):
    assert run("check_port_skew.py", "--corners", "slow", case) != 0


def test_port_skew_missing_corner():
    assert run("check_port_skew.py", os.path.join(CASES, "port_skew_good/slow.txt")) != 0


def test_port_skew_missing_report(tmp_path):
    assert run("check_port_skew.py", str(tmp_path / "absent.txt"), *PORT_SKEW_GOOD) != 0
