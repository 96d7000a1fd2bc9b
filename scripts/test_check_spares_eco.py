"""check_spares.py with the map of a metal-only change passes its good case and fails every bad one"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "check_spares.py")
BASE = os.path.join(CASES, "spares_good")
GOOD = os.path.join(CASES, "spares_eco_good")
BAD = os.path.join(CASES, "spares_eco_bad")
LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
LEFS = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef"), os.path.join(LEF_DIR, "asap7sc7p5t_28_R_1x_220121a.lef")]

# each bad case: its exit code and the start of the line that must report it
BAD_CASES = {
    "unmapped_pin": (1, "spares: used spares: FAIL 1 problem: spare_m01_1/B is on net flag, the map puts it on din "
                        "(patch net flag_old)"),
    "unlisted_pin": (1, "spares: used spares: FAIL 1 problem: spare_m01_1/B is on net din, which the map does not "
                        "give it"),
    "extra_load": (1, "spares: new nets: FAIL 1 problem: net eco__1 (patch net _1_) also carries spare_m00_0/SI, "
                      "which the map does not give it"),
    "uncut_register": (1, "spares: new nets: FAIL 1 problem: net eco_count_d (patch net count_d) lacks "
                          "u_regs.count[1]$_SDFFE_PN0P_/D"),
    "tie_driver": (1, "spares: tie nets: FAIL 1 problem: tie net next of spare_m00_tie0 is also driven by _001_/Y"),
    "doubled_pin": (1, "spares: one net a pin: FAIL 1 problem: u_regs.count[1]$_SDFFE_PN0P_/D is on nets next "
                       "and eco_count_d"),
    "unparsed_resolved": (2, "spares: cannot check: "),
}


def case_files(case=None):
    """The good case's files, with those of a bad case in their place."""
    files = {"plan.json": os.path.join(BASE, "plan.json"), "spares.txt": os.path.join(BASE, "spares.txt")}
    files.update({name: os.path.join(GOOD, name) for name in ("layout.def", "map.json", "resolved.txt")})
    if case:
        folder = os.path.join(BAD, case)
        for name in os.listdir(folder):
            assert name in files, f"{case}/{name} replaces no file of the good case"
            files[name] = os.path.join(folder, name)
    return files


def run(files, *options, change=True):
    command = [sys.executable, SCRIPT, "--plan", files["plan.json"], "--record", files["spares.txt"],
               "--def", files["layout.def"], "--lef", *LEFS, *options]
    if change:
        command += ["--eco-map", files["map.json"], "--eco-nets", files["resolved.txt"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.strip().splitlines()


def test_good(tmp_path):
    code, lines = run(case_files(), "--rst", str(tmp_path / "spares.rst"))
    assert (code, lines[-1]) == (0, "spares: pass")
    items = [line for line in lines if ": pass " in line or ": FAIL " in line]
    assert len(items) == 11 and all(": pass " in line for line in items)
    assert "spares: used: 2 spares in 2 modules (m00 1, m01 1)" in lines
    used = "spares: used in m01: spare_m01_1 NAND2xp5_ASAP7_75t_R for patch cell _2_, 20.622 um from its anchor"
    assert any(line.startswith(used) for line in lines)
    assert "spares: left in m00: 1 of 2; NAND2xp5_ASAP7_75t_R 0 of 1; the other kinds as planned" in lines
    text = (tmp_path / "spares.rst").read_text()
    assert "Spares used by the metal-only change" in text and "``u_regs.flag[0]$_SDFF_PN0_``" in text
    assert "Spares left, where a module holds fewer of a kind than the plan" in text


def test_good_layout_without_the_map():
    # the spares of the change are no longer tied or open, which only the map explains
    code, lines = run(case_files(), change=False)
    assert code == 1 and lines[-1] == "spares: FAIL (2 items)"


def test_every_bad_case_is_listed():
    assert sorted(os.listdir(BAD)) == sorted(BAD_CASES)


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad(case):
    expected_code, expected_line = BAD_CASES[case]
    code, lines = run(case_files(case))
    assert code == expected_code
    assert any(line.startswith(expected_line) for line in lines)
    if code == 1:
        assert lines[-1].startswith("spares: FAIL (")
    else:
        assert len(lines) == 1


def test_missing_resolved_nets(tmp_path):
    files = case_files()
    files["resolved.txt"] = str(tmp_path / "none.txt")
    code, lines = run(files)
    assert code == 2 and lines == [f"spares: cannot check: resolved nets {tmp_path / 'none.txt'}: "
                                   f"No such file or directory"]


def test_patch_net_without_layout_net(tmp_path):
    (tmp_path / "resolved.txt").write_text("_1_ eco__1\ncount_d eco_count_d\nflag_n flag\nflag_old din\n")
    files = dict(case_files(), **{"resolved.txt": str(tmp_path / "resolved.txt")})
    code, lines = run(files)
    assert code == 2 and lines[-1].endswith("no layout net for patch net count_old")


def test_map_without_cells(tmp_path):
    (tmp_path / "map.json").write_text('{"ports": {}, "cells": [], "nets": {"new": [], "from_layout": []}}\n')
    files = dict(case_files(), **{"map.json": str(tmp_path / "map.json")})
    code, lines = run(files)
    assert code == 2 and lines[-1].endswith(": no cells")


@pytest.mark.parametrize("options", [["--eco-map", "map.json"], ["--eco-nets", "resolved.txt"],
                                     ["--fit-patch", "patch.v", "--fit-ports", "ports.txt"]])
def test_options_that_go_together(options):
    files = case_files()
    command = [sys.executable, SCRIPT, "--plan", files["plan.json"], "--record", files["spares.txt"],
               "--def", files["layout.def"], "--lef", *LEFS, *options]
    if options[0] == "--fit-patch":
        command += ["--eco-map", files["map.json"], "--eco-nets", files["resolved.txt"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2 and result.stdout.startswith("spares: cannot check: ")
