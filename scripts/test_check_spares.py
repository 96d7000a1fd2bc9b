"""check_spares.py passes its good case and fails every bad one"""

import os
import shutil
import subprocess
import sys

import pytest

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
GOOD = os.path.join(ROOT, "tests/cases/spares_good")
BAD = os.path.join(ROOT, "tests/cases/spares_bad")
LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
LEFS = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef"), os.path.join(LEF_DIR, "asap7sc7p5t_28_R_1x_220121a.lef")]

# each bad case: its exit code and the start of the line that must report it
BAD_CASES = {
    "missing_spare": (1, "spares: kinds and counts: FAIL 1 problem: spare_m01_1 is missing"),
    "resized_spare": (1, "spares: kinds and counts: FAIL 1 problem: spare_m00_1 is NAND2x1_ASAP7_75t_R"),
    "stray_spare": (1, "spares: kinds and counts: FAIL 1 problem: spare_m02_0 is in no module"),
    "moved_spare": (1, "spares: unchanged: FAIL 1 problem: spare_m00_1 is at (25.404, 30.240)"),
    "turned_spare": (1, "spares: unchanged: FAIL 1 problem: spare_m01_1 is N, recorded as FS"),
    "placed_spare": (1, "spares: unchanged: FAIL 1 problem: spare_m00_0 is PLACED, not FIXED"),
    "keep_out": (1, "spares: places: FAIL 3 problems: spare_m01_0 overlaps keep-out box 'macro channel'"),
    "beyond_reach": (1, "spares: places: FAIL 1 problem: spare_m01_1 box (75.000, 30.510)"),
    "functional_input": (1, "spares: ties: FAIL 1 problem: spare_m00_1/B is on net flag driven by "
                            "u_regs.flag[0]$_SDFF_PN0_/QN"),
    "other_tie": (1, "spares: ties: FAIL 7 problems: spare_m00_1/A is on net spare_m01_lo0 driven by "
                     "spare_m01_tie0/L, not a tie of m00"),
    "wrong_clock": (1, "spares: ties: FAIL 1 problem: spare_m01_0/CLK is not on the hclk clock network"),
    "gated_clock": (1, "spares: ties: FAIL 1 problem: spare_m01_0/CLK is not on the clk clock network: "
                       "net gclk is driven by u_gate.u_icg (ICGx1_ASAP7_75t_R)"),
    "loaded_output": (1, "spares: unloaded: FAIL 1 problem: spare_m01_1/Y drives net spare_m01_y with 1 more pins"),
    "far_register": (1, "spares: distance to SDFHx1_ASAP7_75t_R: FAIL 1 problem: 57.3 um from "
                        "u_power.acc[3]$_SDFF_PN0_ to m01"),
    "unparsed_record": (2, "spares: cannot check: "),
    "unknown_master": (2, "spares: cannot check: masters in no LEF: NAND2xp7_ASAP7_75t_R"),
    "unparsed_net": (2, "spares: cannot check: DEF "),
}


def case_files(case=None):
    """The good case's files, with those of a bad case in their place."""
    files = {name: os.path.join(GOOD, name) for name in ("plan.json", "spares.txt", "layout.def")}
    if case:
        folder = os.path.join(BAD, case)
        for name in os.listdir(folder):
            assert name in files, f"{case}/{name} replaces no file of the good case"
            files[name] = os.path.join(folder, name)
    return files


def run(files, *options, script=os.path.join(SCRIPTS, "check_spares.py"), env=None):
    command = [sys.executable, script, "--plan", files["plan.json"], "--record", files["spares.txt"],
               "--def", files["layout.def"], "--lef", *LEFS, *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=env)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.strip().splitlines()


def test_good(tmp_path):
    code, lines = run(case_files(), "--rst", str(tmp_path / "spares.rst"))
    assert (code, lines[-1]) == (0, "spares: pass")
    assert len(lines) == 8 and all(": pass " in line for line in lines[:-1])
    text = (tmp_path / "spares.rst").read_text()
    assert "u_sequencer" in text and "``u_regs.count[1]$_SDFFE_PN0P_``" in text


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


def test_missing_def(tmp_path):
    files = case_files()
    files["layout.def"] = str(tmp_path / "none.def")
    code, lines = run(files)
    assert code == 2 and lines[-1].startswith("spares: cannot check: DEF ")


def test_missing_argument():
    command = [sys.executable, os.path.join(SCRIPTS, "check_spares.py"), "--plan", case_files()["plan.json"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2 and result.stdout.startswith("spares: cannot check: ")


# The fit is run from the check's own folder, so a copy of the check next to a stand-in shows
# how its result is taken, and a copy alone shows the case where the fit script is missing.

FIT_STAND_IN = """import sys
arguments = sys.argv[1:]
assert arguments[0::2] == ["--plan", "--def", "--patch", "--ports"], arguments
verdict = open(arguments[5]).read().split()[0]
print("fit: 3 changes on 2 modules")
print(f"fit: {verdict}")
sys.exit({"pass": 0, "FAIL": 1}.get(verdict, 2))
"""


def fit_run(tmp_path, verdict=None):
    shutil.copy(os.path.join(SCRIPTS, "check_spares.py"), tmp_path)
    if verdict is not None:
        (tmp_path / "spare_fit.py").write_text(FIT_STAND_IN)
    (tmp_path / "patch.v").write_text(f"{verdict}\n")
    (tmp_path / "ports.txt").write_text("a\n")
    env = dict(os.environ, PYTHONPATH=SCRIPTS)
    return run(case_files(), "--fit-patch", str(tmp_path / "patch.v"), "--fit-ports", str(tmp_path / "ports.txt"),
               script=str(tmp_path / "check_spares.py"), env=env)


def test_fit_missing(tmp_path):
    code, lines = fit_run(tmp_path)
    assert code == 2 and lines[-1].startswith("spares: cannot check: fit script ")


def test_fit_pass(tmp_path):
    code, lines = fit_run(tmp_path, "pass")
    assert (code, lines[-2:]) == (0, ["spares: fit: pass fit: 3 changes on 2 modules | fit: pass", "spares: pass"])


def test_fit_fail(tmp_path):
    code, lines = fit_run(tmp_path, "FAIL")
    assert code == 1 and lines[-2].startswith("spares: fit: FAIL 1 problem: fit exit 1")
    assert lines[-1] == "spares: FAIL (1 items)"


def test_fit_cannot_run(tmp_path):
    code, lines = fit_run(tmp_path, "broken")
    assert code == 2 and lines[-1].startswith("spares: cannot check: fit exit 2")
