#!/usr/bin/env python3
"""Four-state reset check of dupion_bre in the simulator"""

# The check was seen to fail on a scratch copy of the RTL in which bre_ahb_slave left hresp out of
# its reset branch: hresp was reported unknown from the first hclk cycle after release and the
# simulator exited with 1. The tiny modules in tests/cases/reset_x_bad and reset_x_good keep that
# test repeatable without touching the RTL.

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CLOCK_GATE_MODEL = os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = os.path.join(ROOT, "tests/reset_x/reset_x_tb.sv")
BENCH_TOP = "reset_x_tb"


def read_design(path):
    """RTL files and macro definitions (NAME=VALUE) of a design file."""
    with open(path) as handle:
        design = json.load(handle)
    files = design["files"]
    if not files:
        raise ValueError(f"{path} lists no RTL files")
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return [os.path.join(ROOT, name) for name in files], list(defines)


def main():
    parser = argparse.ArgumentParser(description="No control output of dupion_bre is unknown after reset.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file with the RTL files and macro definitions (default: design.json)")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design file's")
    parser.add_argument("--simulator", default=os.environ.get("RESET_X_SIMULATOR",
                                                              os.path.join(ROOT, "tools/sim_reset_x.sh")),
                        help="command taking FILE_LIST TOP LOG")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/reset_x"), help="folder for the file list and log")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    args = parser.parse_args()

    # sources: RTL, our SRAM models, the kit's clock gate model and the bench
    try:
        rtl, defines = read_design(args.design)
        if args.rtl:
            rtl = [os.path.abspath(name) for name in args.rtl]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot check: {error}")
        return 2
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    files = rtl + models + [CLOCK_GATE_MODEL, BENCH]
    missing = [name for name in files if not os.path.isfile(name)]
    if not models:
        missing.append(os.path.join(ROOT, "tb/models/*.sv"))
    if missing:
        print(f"FAIL: cannot check: missing {', '.join(missing)}")
        return 2

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    log = os.path.join(args.work, "reset_x.log")
    with open(file_list, "w") as handle:
        handle.write("".join(f"+define+{define}\n" for define in defines) + "\n".join(files) + "\n")
    if os.path.exists(log):
        os.remove(log)

    try:
        result = subprocess.run([args.simulator, file_list, BENCH_TOP, log], timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: cannot check: the simulator ran past {args.timeout:g} s")
        return 2
    except OSError as error:
        print(f"FAIL: cannot check: {error}")
        return 2
    if not os.path.isfile(log):
        print(f"FAIL: cannot check: the simulator wrote no log (exit {result.returncode})")
        return 2
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()

    misses = [line for line in lines if "RESET_X MISS" in line]
    passed = any(line.strip() == "RESET_X PASS" for line in lines)
    for line in misses:
        print(line.strip())
    if result.returncode == 0 and passed and not misses:
        print(f"log: {log}")
        print("PASS")
        return 0
    if not misses:
        # no output was unknown, so the run itself failed: show its end
        print(f"the simulator exited with {result.returncode}; last lines of {log}:")
        for line in lines[-20:]:
            print(f"  {line}")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
