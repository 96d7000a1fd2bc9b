import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("lef_pins.py")

LEF = """VERSION 5.8 ;
MACRO dupion_bre
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 1 0 1.1 0.2 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 10 5 ;
  END
END dupion_bre
END LIBRARY
"""


def run(tmp_path, text):
    source = tmp_path / "in.lef"
    source.write_text(text)
    out = tmp_path / "out.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(out), "--source", "a test"],
                            capture_output=True, text=True, check=False)
    return result, out


def test_obstructions_left_out(tmp_path):
    result, out = run(tmp_path, LEF)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "PIN clk" in text and "SIZE 10 BY 5" in text and "OBS" not in text and "RECT 0 0 10 5" not in text


def test_no_macro(tmp_path):
    result, _ = run(tmp_path, LEF.replace("dupion_bre", "other"))
    assert result.returncode == 1


def test_macro_not_closed(tmp_path):
    result, _ = run(tmp_path, LEF.replace("END dupion_bre\n", ""))
    assert result.returncode == 1
