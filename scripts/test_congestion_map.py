import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "congestion_map.py"
LEF = "MACRO ram\n  SIZE 10.0 BY 20.0 ;\nEND ram\n"
DEF = "COMPONENTS 1 ;\n    - u_ram ram + FIXED ( 5000 5000 ) N ;\nEND COMPONENTS\n"
PLAN = {"die": [100, 50], "core": [2, 2, 98, 48], "port_register_regions_um": {"west": [2, 10, 8, 40]},
        "columns_um": {"west strip": 0, "bank field": 20, "lane zone": 50}, "macros": {"RAM": {"instance": "u_ram", "x": 5, "y": 5, "orient": "R0"}}}
BLOCK = ("violation type: Horizontal congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:4 usage:5 congestion:1\n"
         "\tbbox = (7.4100, 6.6900) - (7.9800, 7.2600) on Layer -\n")


LOG = ("[INFO GRT-0096] Final congestion report:\n"
       "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\n"
       "---------------------------------------------------------------------------------------\n"
       "M2              631807        103264           16.34%             1 /  0 /  {total}\n"
       "---------------------------------------------------------------------------------------\n"
       "Total          4209404        943942           22.42%             1 /  0 /  {total}\n")


def run(tmp_path, report, total=None):
    if total is None:
        total = (report or "").count("violation type")
    (tmp_path / "grt.log").write_text(LOG.format(total=total))
    if report is not None:
        (tmp_path / "c.rpt").write_text(report)
    (tmp_path / "f.json").write_text(json.dumps(PLAN))
    (tmp_path / "m.lef").write_text(LEF)
    (tmp_path / "d.def").write_text(DEF)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "c.rpt"), "--floorplan", str(tmp_path / "f.json"),
                           "--def", str(tmp_path / "d.def"), "--lef", str(tmp_path / "m.lef"), "--out", str(tmp_path / "m.png"),
                           "--log", str(tmp_path / "grt.log")],
                          capture_output=True, text=True)


def test_counts_edges(tmp_path):
    result = run(tmp_path, BLOCK * 2)
    assert result.returncode == 0 and "2 overflowed gcell edges" in result.stdout
    assert (tmp_path / "m.png").stat().st_size > 0


def test_zero_edges(tmp_path):
    result = run(tmp_path, "")
    assert result.returncode == 0 and "0 overflowed gcell edges" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, BLOCK.replace("usage:5", "usage:five"))
    assert result.returncode != 0 and ":3: unexpected line" in result.stderr
    assert not (tmp_path / "m.png").exists()


def test_cut_report_fails(tmp_path):
    assert run(tmp_path, BLOCK[:60]).returncode != 0


def test_no_report_with_zero_total(tmp_path):
    result = run(tmp_path, None, total=0)
    assert result.returncode == 0 and "0 overflowed gcell edges" in result.stdout


def test_no_report_with_overflow_fails(tmp_path):
    result = run(tmp_path, None, total=3)
    assert result.returncode != 0 and "the log gives 3" in result.stderr


def test_stale_report_fails(tmp_path):
    result = run(tmp_path, BLOCK, total=0)
    assert result.returncode != 0 and "not of this run" in result.stderr
