"""The port trace comparison passes equal traces and fails every bad one"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN = "workload"


def trace_lines(clk_cycles=12, hclk_every=3):
    lines = []
    hclk_cycle = 0
    for cycle in range(1, clk_cycles + 1):
        lines.append(f"clk {cycle} fft_ready={cycle % 4 == 0:d} llr_out={cycle:066x} est_valid=0 est_first=0 "
                     f"est_data={'x' * 32 if cycle < 3 else format(cycle * 7, '032x')} scan_out=0000")
        if cycle % hclk_every == 0:
            hclk_cycle += 1
            lines.append(f"hclk {hclk_cycle} hrdata={hclk_cycle:08x} hreadyout=1 hresp=0 irq=0")
    return lines


def compare(tmp_path, reference, new):
    folders = []
    for side, lines in (("reference", reference), ("new", new)):
        folder = tmp_path / side
        folder.mkdir()
        if lines is not None:
            (folder / f"{RUN}.trace").write_text("".join(line + "\n" for line in lines))
        folders.append(str(folder))
    command = [sys.executable, os.path.join(ROOT, "scripts/compare_traces.py"), *folders, RUN]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_equal(tmp_path):
    status, text = compare(tmp_path, trace_lines(), trace_lines())
    assert status == 0
    assert f"PASS {RUN}: 12 clk, 4 hclk lines alike" in text


def test_domains_interleaved_otherwise(tmp_path):
    reference = trace_lines()
    new = list(reference)
    new[2], new[3] = new[3], new[2]
    assert new[2].startswith("hclk")
    status, _ = compare(tmp_path, reference, new)
    assert status == 0


def test_changed_value(tmp_path):
    reference = trace_lines()
    new = [line.replace("est_valid=0", "est_valid=1") if line.startswith("clk 7 ") else line for line in reference]
    status, text = compare(tmp_path, reference, new)
    assert status != 0
    assert "clk cycle 7 (est_valid)" in text


def test_earlier_difference_first(tmp_path):
    reference = trace_lines()
    new = [line.replace("est_first=0", "est_first=1") if line.startswith("clk 9 ") else
           line.replace("irq=0", "irq=1") if line.startswith("hclk 2 ") else line for line in reference]
    status, text = compare(tmp_path, reference, new)
    assert status != 0
    assert "FAIL workload: first difference in hclk cycle 2 (irq)" in text
    assert "first difference in clk cycle 9 (est_first)" in text


def test_unknown_where_reference_known(tmp_path):
    new = trace_lines()
    reference = [line.replace("x" * 32, "0" * 32) for line in new]
    status, text = compare(tmp_path, reference, new)
    assert status != 0
    assert "clk cycle 1 (est_data)" in text


def test_missing_trace(tmp_path):
    status, text = compare(tmp_path, trace_lines(), None)
    assert status != 0
    assert "missing trace" in text


def test_empty_trace(tmp_path):
    status, text = compare(tmp_path, [], trace_lines())
    assert status != 0
    assert "empty trace" in text


def test_short_trace(tmp_path):
    reference = trace_lines()
    status, text = compare(tmp_path, reference, reference[:-1])
    assert status != 0
    assert "differ in number" in text


def test_longer_trace(tmp_path):
    status, _ = compare(tmp_path, trace_lines(12), trace_lines(13))
    assert status != 0


def test_bad_line(tmp_path):
    reference = trace_lines()
    new = [line.replace("scan_out=0000", "scan_out=") if line.startswith("clk 5 ") else line for line in reference]
    status, text = compare(tmp_path, reference, new)
    assert status != 0
    assert "unparsed line" in text


def test_cycle_skipped(tmp_path):
    reference = trace_lines()
    new = [line for line in reference if not line.startswith("clk 5 ")]
    status, text = compare(tmp_path, reference, new)
    assert status != 0
    assert "clk cycle 6 where 5 was due" in text


def test_second_run_missing(tmp_path):
    reference = trace_lines()
    status, _ = compare(tmp_path, reference, reference)
    assert status == 0
    command = [sys.executable, os.path.join(ROOT, "scripts/compare_traces.py"), str(tmp_path / "reference"),
               str(tmp_path / "new"), RUN, "rep8"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    assert result.returncode != 0
    assert "FAIL rep8" in result.stdout


def test_value_where_reference_unknown(tmp_path):
    new = trace_lines()
    new[0] = new[0].replace("x" * 32, "0" * 32)
    status, text = compare(tmp_path, trace_lines(), new)
    assert status == 0
    assert "lines known only where the reference was unknown: 1 clk, 0 hclk" in text


def test_partly_known_digit_changed(tmp_path):
    reference = trace_lines()
    reference[0] = reference[0].replace("x" * 32, "x" * 31 + "5")
    new = trace_lines()
    new[0] = new[0].replace("x" * 32, "0" * 31 + "6")
    status, text = compare(tmp_path, reference, new)
    assert status == 1
    assert "first difference in clk cycle 1 (est_data)" in text


def ahb_lines(transfers, idle=3):
    """A trace of AHB transfers, each (address, response, data-phase cycles, read data), two clk cycles to
    each hclk cycle, with the clk outputs the same in every run. A response "write" is a write answered
    OKAY, with the register's data on hrdata in its last cycle, as the register crossing gives it; hrdata
    holds its last value through address phases, wait states, ERROR and idle cycles."""
    hclk = []
    bus = 0

    def line(readyout, resp, sel, address, write=False):
        hclk.append(f"hrdata={bus:08x} hreadyout={readyout} hresp={resp} irq=0 hsel={sel} "
                    f"haddr={address:03x} htrans={2 if sel else 0} hwrite={int(write)} hready={readyout}")

    for _ in range(idle):
        line(1, 0, 0, 0)
    for address, response, cycles, rdata in transfers:
        line(1, 0, 1, address, write=response == "write")
        for index in range(cycles):
            last = index == cycles - 1
            if last and response != "error":
                bus = rdata
            line(1 if last else 0, 1 if response == "error" and (cycles - index) <= 2 else 0, 0, 0)
        for _ in range(idle):
            line(1, 0, 0, 0)
    lines = []
    for index, text in enumerate(hclk, 1):
        for cycle in (2 * index - 1, 2 * index):
            lines.append(f"clk {cycle} fft_ready=0 llr_out={cycle:066x} est_valid=0 est_first=0 "
                         f"est_data={0:032x} scan_out=0000")
        lines.append(f"hclk {index} {text}")
    return lines


def compare_explained(tmp_path, reference, new, *explain):
    folders = []
    for side, lines in (("reference", reference), ("new", new)):
        folder = tmp_path / side
        folder.mkdir()
        (folder / f"{RUN}.trace").write_text("".join(line + "\n" for line in lines))
        folders.append(str(folder))
    command = [sys.executable, os.path.join(ROOT, "scripts/compare_traces.py"), *folders, RUN,
               *[f"--explain={item}" for item in explain]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


BEFORE = [(0x008, "okay", 3, 0x1234), (0x00c, "okay", 3, 0x5)]
AFTER = [(0x024, "error", 2, 0), (0x004, "okay", 3, 0x99)]


def test_mapped_address_explained(tmp_path):
    # 0x020 answered ERROR in two cycles and now answers OKAY through the crossing in eight
    reference = ahb_lines(BEFORE + [(0x020, "error", 2, 0)] + AFTER)
    new = ahb_lines(BEFORE + [(0x020, "okay", 8, 0)] + AFTER)
    status, text = compare_explained(tmp_path, reference, new, "0x020=now mapped")
    assert status == 0
    assert f"PASS {RUN} up to hclk cycle" in text
    assert "only up to a transfer" in text


def test_mapped_address_unexplained(tmp_path):
    reference = ahb_lines(BEFORE + [(0x020, "error", 2, 0)] + AFTER)
    new = ahb_lines(BEFORE + [(0x020, "okay", 8, 0)] + AFTER)
    status, text = compare_explained(tmp_path, reference, new, "0x010:0x2=another register")
    assert status != 0
    assert "transfer to 0x020" in text


def test_mapped_address_with_read_mask(tmp_path):
    # an explanation with a read mask allows read data bits only, never another length
    reference = ahb_lines(BEFORE + [(0x020, "error", 2, 0)] + AFTER)
    new = ahb_lines(BEFORE + [(0x020, "okay", 8, 0)] + AFTER)
    status, _ = compare_explained(tmp_path, reference, new, "0x020:0x3=mask only")
    assert status != 0


def test_difference_before_mapped_address(tmp_path):
    reference = ahb_lines([(0x008, "okay", 3, 0x1234)] + [(0x020, "error", 2, 0)] + AFTER)
    new = ahb_lines([(0x008, "okay", 3, 0x1235)] + [(0x020, "okay", 8, 0)] + AFTER)
    status, text = compare_explained(tmp_path, reference, new, "0x020=now mapped")
    assert status != 0
    assert "transfer to 0x008" in text


def test_read_data_masked(tmp_path):
    reference = ahb_lines(BEFORE + [(0x010, "okay", 3, 0x1)] + AFTER)
    inside = ahb_lines(BEFORE + [(0x010, "okay", 3, 0x3)] + AFTER)
    status, _ = compare_explained(tmp_path, reference, inside, "0x010:0x2=bit 1")
    assert status == 0
    (tmp_path / "reference").rename(tmp_path / "first_reference")
    (tmp_path / "new").rename(tmp_path / "first_new")
    outside = ahb_lines(BEFORE + [(0x010, "okay", 3, 0x5)] + AFTER)
    status, _ = compare_explained(tmp_path, reference, outside, "0x010:0x2=bit 1")
    assert status != 0


def test_write_response_masked(tmp_path):
    # a write to 0x010 returns the register's data, which the bus holds through the next wait states
    reference = ahb_lines(BEFORE + [(0x010, "write", 3, 0x1), (0x00c, "okay", 6, 0x5)] + AFTER, idle=0)
    new = ahb_lines(BEFORE + [(0x010, "write", 3, 0x3), (0x00c, "okay", 6, 0x5)] + AFTER, idle=0)
    status, _ = compare_explained(tmp_path, reference, new, "0x010:0x2=bit 1")
    assert status == 0
    (tmp_path / "reference").rename(tmp_path / "first_reference")
    (tmp_path / "new").rename(tmp_path / "first_new")
    outside = ahb_lines(BEFORE + [(0x010, "write", 3, 0x0)] + [(0x00c, "okay", 6, 0x5)] + AFTER, idle=0)
    status, _ = compare_explained(tmp_path, reference, outside, "0x010:0x2=bit 1")
    assert status != 0
