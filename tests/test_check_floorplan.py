"""The floorplan and scan check must fail on a bad layout."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                "fakeram7_256x34.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]


def run_check(chains):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--floorplan-def", str(CASE / "placed.def"), "--placed-def", str(CASE / "placed.def"),
               "--chains", str(chains), "--config", str(CASE / "config.mk"), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_bad_layout_fails():
    result = run_check(CASE / "scan_chains.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    for miss in ("is 2:1", "utilization at the floorplan", "every macro R0 or MY", "keep-out of a macro",
                 "north edge has no pins", "MAX_ROUTING_LAYER M9", "no signal wire above M7",
                 "VDD pins on M9", "1 chains, expected 16", "no register without scan",
                 "no chain ends on a flop fed from another domain",
                 "every SE pin on the scan_en tree (1 not, 1 of them inverted)",
                 "spare flops tied off and on no chain (1 spares; untied: ['spare_m00_0']"):
        assert any(line.startswith("MISS") and miss in line for line in result.stdout.splitlines()), miss


def test_missing_input_fails():
    result = run_check(CASE / "no_such_chain_list.txt")
    assert result.returncode == 2
    assert "no chain list" in result.stderr
