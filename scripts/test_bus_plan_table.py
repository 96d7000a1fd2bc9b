"""Tests of bus_plan_table.py on small made-up bus-slack reports."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "bus_plan_table.py"

HEADER = ("corner {corner}, database x.odb, parasitics {corner}.spef, times in ps, lengths in um\n"
          "   setup     hold centroid  longest  from    to  buffers inverters  layers (% of length)         bus: hop\n")
ROWS = ("   114.2     89.3      7.6     15.9   264   264     1333         0  M4:36 M3:22 M2:18 M6:17      "
        "LLR: llr_in pins to stage 1\n"
        "   {setup}    186.7    191.2    221.4   264   264      306       412  M6:37 M4:25 M5:14 M7:10      "
        "LLR: stage 1 to stage 2\n")


def run(tmp_path, slow_setup="414.9", fast_text=None):
    slow = tmp_path / "slow.txt"
    fast = tmp_path / "fast.txt"
    slow.write_text(HEADER.format(corner="slow") + ROWS.format(setup=slow_setup)
                    + "hops with negative slack: 0 of 2\n")
    fast.write_text(fast_text if fast_text is not None else
                    HEADER.format(corner="fast") + ROWS.format(setup="676.9") + "hops with negative slack: 0 of 2\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(slow), str(fast), "--run", "r00"],
                          capture_output=True, text=True, timeout=60)


def test_good(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "LLR: stage 1 to stage 2" in result.stdout
    assert "0 with negative slack" in result.stdout


def test_negative_slack_fails(tmp_path):
    result = run(tmp_path, slow_setup="-12.5")
    assert result.returncode == 1
    assert "1 with negative slack" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, fast_text=HEADER.format(corner="fast") + "   garbage\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_missing_closing_line_fails(tmp_path):
    result = run(tmp_path, fast_text=HEADER.format(corner="fast") + ROWS.format(setup="676.9"))
    assert result.returncode != 0
    assert "no closing line" in result.stderr
