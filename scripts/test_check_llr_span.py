"""LLR span check on small reports written here"""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_llr_span.py")
HEADER = "llr span: database final.odb, method routed path from driver pin to farthest sink pin, lengths in um"


def bit_line(bit, spans=(10.0, 80.0, 70.0, 9.0), nets=17):
    hops = ["in-s1", "s1-s2", "s2-s3", "s3-out"]
    worst = max(range(4), key=lambda index: spans[index])
    fields = " ".join(f"{hop}={span:.3f}" for hop, span in zip(hops, spans))
    return f"bit {bit} longest {spans[worst]:.3f} hop {hops[worst]} net net{bit} nets {nets} hops {fields}"


def report(lines=None):
    if lines is None:
        lines = [bit_line(bit) for bit in range(264)]
    return "\n".join([HEADER, *lines, "end"]) + "\n"


def run(tmp_path, text, *arguments):
    path = tmp_path / "llr_span.txt"
    path.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(path), *arguments], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_good(tmp_path):
    code, output = run(tmp_path, report())
    assert code == 0
    assert output.splitlines()[-1] == "llr span: pass (longest 80.000 um on bit 0)"


def test_long_span(tmp_path):
    lines = [bit_line(bit) for bit in range(264)]
    lines[131] = bit_line(131, (10.0, 80.0, 95.5, 9.0))
    code, output = run(tmp_path, report(lines))
    assert code == 1
    assert output.splitlines()[-1] == "llr span: FAIL (1 of 264 bits over 90 um, longest 95.500 um on bit 131)"
    assert "   95.500  bit 131  s2-s3" in output


def test_tighter_limit(tmp_path):
    code, output = run(tmp_path, report(), "--max-span-um", "75")
    assert code == 1
    assert "264 of 264 bits over 75 um" in output


def test_rst(tmp_path):
    table = tmp_path / "spans.rst"
    code, _ = run(tmp_path, report(), "--rst", str(table))
    assert code == 0
    text = table.read_text()
    assert text.startswith(".. list-table::")
    assert "     - 80.0\n" in text


def replace_bit(bit, line):
    lines = [bit_line(index) for index in range(264)]
    lines[bit] = line
    return report(lines)


BAD = {
    "no_end": report().replace("end\n", ""),
    "text_after_end": report() + "bit 264\n",
    "no_header": report().split("\n", 1)[1],
    "missing_bit": report([bit_line(bit) for bit in range(263)]),
    "extra_bit": report([bit_line(bit) for bit in range(265)]),
    "twice": replace_bit(7, bit_line(6)),
    "nan": replace_bit(7, bit_line(7).replace("s2-s3=70.000", "s2-s3=nan")),
    "three_hops": replace_bit(7, bit_line(7).replace(" s3-out=9.000", "")),
    "wrong_longest": replace_bit(7, bit_line(7).replace("longest 80.000", "longest 70.000")),
    "unparsed": replace_bit(7, "bit 7 longest 80.000 on s1-s2"),
    "empty": "",
}


@pytest.mark.parametrize("name", BAD)
def test_bad(tmp_path, name):
    code, output = run(tmp_path, BAD[name])
    assert code == 2
    assert output.splitlines()[-1].startswith("llr span: FAIL (cannot check:")


def test_missing_report(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.txt")], capture_output=True, text=True)
    assert result.returncode == 2
