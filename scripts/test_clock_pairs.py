import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_pairs.py")

GOOD = """corner fast
unit ps
database a.odb
parasitics a.spef
sink r1/CLK DFFHQNx1 150.0 180.0 root:BUFx24_ASAP7_75t_R:40.0:46.0 g1:ICGx8DC_ASAP7_75t_R:140.0:170.0
sink r2/CLK DFFHQNx1 160.0 195.0 root:BUFx24_ASAP7_75t_R:40.0:46.0 g2:ICGx8DC_ASAP7_75t_R:150.0:185.0
pair 45.0 12.0 r1/CLK 150.0 r2/CLK 195.0
end
"""


def run(tmp_path, text):
    path = tmp_path / "clock_pairs_fast.txt"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)


def test_good_report(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stderr
    assert "worst 45.0 ps, 1 pairs over 40 ps" in result.stdout


def test_cut_short(tmp_path):
    result = run(tmp_path, GOOD.replace("end\n", ""))
    assert result.returncode == 2
    assert "cut short" in result.stderr


def test_unknown_pin(tmp_path):
    result = run(tmp_path, GOOD.replace("pair 45.0 12.0 r1/CLK", "pair 45.0 12.0 r9/CLK"))
    assert result.returncode == 2


def test_unreadable_line(tmp_path):
    result = run(tmp_path, GOOD.replace("pair 45.0", "pair forty-five"))
    assert result.returncode == 2
