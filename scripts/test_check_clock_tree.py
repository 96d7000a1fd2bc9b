"""check_clock_tree.py passes a small good case and fails every bad one"""

import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.py")

FLOORPLAN = {
    "die": [100.0, 50.0],
    "core": [1.0, 1.0, 99.0, 49.0],
    "columns_um": {"west strip": 2.0, "bank field": 30.0, "pin channel, MEAS pair": 4.0, "lane zone": 40.0,
                   "coefficient column": 10.0, "estimate field": 15.0, "pin channel, EST pair": 3.0,
                   "east strip": 0.5},
    "port_register_regions_um": {"west": [1.0, 20.0, 5.0, 30.0], "east": [95.0, 20.0, 99.0, 30.0],
                                 "north": [40.0, 45.0, 50.0, 49.0]},
    "macros": {"MEAS0": {"instance": "u_meas.u_macro", "x": 10.0, "y": 30.0, "orient": "MY"},
               "EST0": {"instance": "u_est.u_macro", "x": 85.0, "y": 30.0, "orient": "R0"}},
}

# clock, kind, pin, x, y, late arrival
SINKS = [
    ("clk", "register", "west_column_q/CLK", 2.0, 10.0, 250.0),
    ("clk", "register", "west_port_q/CLK", 4.0, 25.0, 252.0),
    ("clk", "register", "bank_q/CLK", 20.0, 10.0, 255.0),
    ("clk", "register", "lane_q/CLK", 50.0, 10.0, 260.0),
    ("clk", "register", "coef_q/CLK", 78.0, 10.0, 258.0),
    ("clk", "register", "est_q/CLK", 90.0, 10.0, 256.0),
    ("clk", "register", "east_column_q/CLK", 98.7, 10.0, 251.0),
    ("clk", "register", "east_port_q/CLK", 97.0, 25.0, 253.0),
    ("clk", "register", "stage2_q/CLK", 45.0, 47.0, 254.0),
    ("clk", "sram", "u_meas.u_macro/clk", 20.0, 40.0, 262.0),
    ("clk", "sram", "u_est.u_macro/clk", 90.0, 40.0, 257.0),
    ("clk", "gate", "u_gate.u_icg/CLK", 50.0, 20.0, 120.0),
    ("hclk", "register", "ahb_q/CLK", 60.0, 5.0, 80.0),
]


def local_lines(clock, setup, hold, pairs=2000):
    return [f"local {clock} setup pairs {pairs} skew {setup:.1f} launch {230.0 + setup:.1f} a/CLK "
            "capture 230.0 b/CLK crpr 9.1",
            f"local {clock} hold pairs {pairs} skew {hold:.1f} launch 230.0 c/CLK "
            f"capture {230.0 + hold:.1f} d/CLK crpr 9.1"]


def corner_text(corner, scale=1.0, sinks=SINKS, extra=(), end=True, clocks=("clk 941.0", "hclk 2500.0"),
                local=(25.0, 45.0)):
    lines = [f"corner {corner}", "unit ps um", "database 6_final.odb", f"parasitics {corner}.spef",
             *[f"clock {clock.split()[0]} period {clock.split()[1]}" for clock in clocks],
             "columns clock kind pin master x y late early"]
    for clock, kind, pin, x, y, late in sinks:
        lines.append(f"sink {clock} {kind} {pin} CELL {x:.3f} {y:.3f} {late * scale:.3f} {late * scale * 0.9:.3f}")
    lines += ["skew clk setup 40.0 a/CLK b/CLK", "skew clk hold 20.0 a/CLK b/CLK",
              "skew hclk setup 5.0 c/CLK d/CLK", "skew hclk hold -2.0 c/CLK d/CLK",
              *local_lines("clk", *local), *local_lines("hclk", 5.0, 4.0, pairs=204), *extra]
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def run(tmp_path, *options, floorplan=FLOORPLAN, slow=None, fast=None, reports=("slow", "fast")):
    (tmp_path / "floorplan.json").write_text(json.dumps(floorplan))
    (tmp_path / "slow.txt").write_text(corner_text("slow") if slow is None else slow)
    (tmp_path / "fast.txt").write_text(corner_text("fast", 0.6) if fast is None else fast)
    command = [sys.executable, SCRIPT, "--floorplan", str(tmp_path / "floorplan.json"),
               *[str(tmp_path / f"{name}.txt") for name in reports], *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def test_good(tmp_path):
    code, last = run(tmp_path, "--max-global-skew-ps", "20", "--target", "clk:insertion=300",
                     "--rst", str(tmp_path / "clock.rst"))
    assert (code, last) == (0, "clock tree: pass")
    assert "list-table" in (tmp_path / "clock.rst").read_text()


def test_missed_target(tmp_path):
    code, last = run(tmp_path, "--max-global-skew-ps", "20", "--target", "clk:local_skew=30")
    assert (code, last) == (1, "clock tree: FAIL (2 misses)")


# The timer's clock skew lines say 40 ps setup and 20 ps hold, and they must not count.
@pytest.mark.parametrize("limit, local, code", [("46", (25.0, 45.0), 0), ("44", (25.0, 45.0), 1),
                                                ("44", (45.0, 25.0), 1), ("44", (-3.0, 43.9), 0)])
def test_local_skew(tmp_path, limit, local, code):
    code_seen, last = run(tmp_path, "--target", f"clk:local_skew={limit}", slow=corner_text("slow", local=local),
                          fast=corner_text("fast", 0.6, local=local))
    assert (code_seen, last) == (code, "clock tree: pass" if code == 0 else "clock tree: FAIL (2 misses)")


# setup and hold skew each against its own limit
@pytest.mark.parametrize("targets, code", [(["clk:setup_skew=30", "clk:hold_skew=50"], 0),
                                           (["clk:setup_skew=30", "clk:hold_skew=40"], 1),
                                           (["clk:setup_skew=20", "clk:hold_skew=50"], 1)])
def test_setup_and_hold_skew(tmp_path, targets, code):
    options = [text for target in targets for text in ("--target", target)]
    code_seen, last = run(tmp_path, *options, slow=corner_text("slow", local=(25.0, 45.0)),
                          fast=corner_text("fast", 0.6, local=(25.0, 45.0)))
    assert code_seen == code


# Insertion is 262 ps in the slow corner and 157.2 ps in the fast one.
@pytest.mark.parametrize("targets, code, last", [
    (["clk:insertion=300", "clk:insertion@fast=150"], 1, "clock tree: FAIL (1 misses)"),
    (["clk:insertion@fast=150", "clk:insertion=300"], 1, "clock tree: FAIL (1 misses)"),
    (["clk:insertion=200", "clk:insertion@slow=270"], 0, "clock tree: pass"),
    (["clk:insertion@slow=270", "clk:insertion@fast=160"], 0, "clock tree: pass"),
])
def test_corner_target(tmp_path, targets, code, last):
    options = [text for target in targets for text in ("--target", target)]
    assert run(tmp_path, *options) == (code, last)


def test_corner_target_lines(tmp_path, capsys):
    run(tmp_path, "--target", "clk:insertion=300", "--target", "clk:insertion@fast=150")
    lines = capsys.readouterr().out.splitlines()
    assert "slow   clk   insertion      262.0 ps, limit 300 ps: met" in lines
    assert "fast   clk   insertion      157.2 ps, limit 150 ps: MISSED" in lines


def test_missed_insertion(tmp_path):
    code, last = run(tmp_path, "--max-insertion-ps", "150")
    assert (code, last) == (1, "clock tree: FAIL (2 misses)")


def cut(text):
    return text[:text.index("skew clk hold")]


def moved(pin, x, y):
    return [(c, k, p, x, y, t) if p == pin else (c, k, p, px, py, t) for c, k, p, px, py, t in SINKS]


def without(pin):
    return [sink for sink in SINKS if sink[2] != pin]


def columns(**widths):
    floorplan = json.loads(json.dumps(FLOORPLAN))
    floorplan["columns_um"].update(widths)
    return floorplan


BAD = {
    "truncated": dict(slow=cut(corner_text("slow"))),
    "no end": dict(fast=corner_text("fast", 0.6, end=False)),
    "text after end": dict(slow=corner_text("slow") + "sink clk register x/CLK CELL 1 1 1 1\n"),
    "missing corner": dict(reports=("slow",)),
    "corner twice": dict(fast=corner_text("slow")),
    "unparsed line": dict(slow=corner_text("slow", extra=["skew clk setup"])),
    "nan arrival": dict(slow=corner_text("slow").replace("260.000", "nan", 1)),
    "unknown clock": dict(slow=corner_text("slow", clocks=("clk 941.0", "hclk 2500.0", "sclk 100.0"),
                                           sinks=SINKS + [("sclk", "register", "s_q/CLK", 60.0, 6.0, 50.0)],
                                           extra=["skew sclk setup 1.0 a/CLK b/CLK", "skew sclk hold 1.0 a/CLK b/CLK",
                                                  *local_lines("sclk", 1.0, 1.0)])),
    "undeclared clock": dict(slow=corner_text("slow", clocks=("clk 941.0",))),
    "sink outside": dict(slow=corner_text("slow", sinks=moved("lane_q/CLK", 50.0, 49.5)),
                         fast=corner_text("fast", 0.6, sinks=moved("lane_q/CLK", 50.0, 49.5))),
    "empty region": dict(slow=corner_text("slow", sinks=without("coef_q/CLK")),
                         fast=corner_text("fast", 0.6, sinks=without("coef_q/CLK"))),
    "missing macro": dict(slow=corner_text("slow", sinks=without("u_est.u_macro/clk")),
                          fast=corner_text("fast", 0.6, sinks=without("u_est.u_macro/clk"))),
    "corners differ": dict(fast=corner_text("fast", 0.6, sinks=without("bank_q/CLK"))),
    "columns too wide": dict(floorplan=columns(**{"lane zone": 41.0})),
    "columns too narrow": dict(floorplan=columns(**{"lane zone": 35.0})),
    "no local hold": dict(slow="".join(line + "\n" for line in corner_text("slow").splitlines()
                                       if not line.startswith("local clk hold"))),
    "local twice": dict(fast=corner_text("fast", 0.6, extra=local_lines("clk", 1.0, 1.0))),
    "local sign": dict(slow=corner_text("slow").replace("skew 25.0 launch 255.0 a/CLK capture 230.0",
                                                        "skew 25.0 launch 230.0 a/CLK capture 255.0")),
    "local no pairs": dict(slow=corner_text("slow").replace("local clk setup pairs 2000", "local clk setup pairs 0")),
    "local label": dict(slow=corner_text("slow").replace("crpr 9.1", "cppr 9.1", 1)),
    "local short": dict(slow=corner_text("slow").replace(" crpr 9.1", "", 1)),
    "local nan": dict(fast=corner_text("fast", 0.6).replace("capture 230.0 b/CLK", "capture nan b/CLK")),
    "no columns": dict(floorplan={key: value for key, value in FLOORPLAN.items() if key != "columns_um"}),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_input(tmp_path, case):
    code, last = run(tmp_path, "--max-global-skew-ps", "100", **BAD[case])
    assert (code, last) == (2, "clock tree: FAIL (cannot check)")


@pytest.mark.parametrize("options", [[], ["--target", "sclk:global_skew=10"], ["--target", "clk:jitter=10"],
                                     ["--target", "clk=10"], ["--target", "clk:insertion@typical=300"],
                                     ["--target", "sclk:insertion@fast=300"], ["--target", "clk:insertion@=300"],
                                     ["--target", "clk:insertion@fast@slow=300"],
                                     ["--target", "clk:insertion=300", "--target", "clk:insertion@typical=300"]])
def test_bad_target(tmp_path, options):
    code, last = run(tmp_path, *options)
    assert (code, last) == (2, "clock tree: FAIL (cannot check)")
