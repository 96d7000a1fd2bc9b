#!/usr/bin/env python3
"""Scan shift check of the dupion_bre netlist against its chain list"""

# The check was seen to fail on the final netlist with a copy of the chain list that stated chain 3
# as 912 flops long: its pattern came out after 913 cycles. A copy of the netlist in which one flop
# of chain 5 took SI from the flop two places up the chain failed the same way (913 cycles and
# inverted, for 914 and not inverted). The small cases in tests/cases/scan_flush_bad repeat both.

import argparse
import glob
import os
import random
import re
import resource
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_MODEL_DIR = os.path.join(PLATFORM, "verilog/stdcell")
CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
BENCH = os.path.join(ROOT, "tests/scan_flush/scan_flush_tb.sv")
BENCH_TOP = "scan_flush_tb"
CHAIN_COUNT = 16
DOMAINS = ("clk", "hclk")
RVT = "_ASAP7_75t_R"
LVT = "_ASAP7_75t_L"
SLVT = "_ASAP7_75t_SL"
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class CheckError(Exception):
    pass


# chain list

def read_chains(path):
    """Chains of the list, and where a stated length differs from the flops listed"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: no title line")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) == 5 and words[0] == "chain" and words[1].isdigit() and words[2] in DOMAINS \
                and words[3].isdigit() and words[4] in ("yes", "no"):
            chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]),
                           "inverted": words[4] == "yes", "flops": []})
        elif len(words) == 2 and words[0].isdigit() and chains and int(words[0]) == len(chains[-1]["flops"]):
            chains[-1]["flops"].append(words[1])
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {[chain['index'] for chain in chains]}, not 0 to {CHAIN_COUNT - 1}")
    problems = []
    for chain in chains:
        if chain["length"] < 1:
            raise CheckError(f"{path}: chain {chain['index']} has length 0")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']}: length {chain['length']} stated, "
                            f"{len(chain['flops'])} flops listed")
    return chains, problems


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+" + NAME + r"\s*=\s*" + NAME + r"$", statement)
        if match:
            assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            pins = dict((pin, net.lstrip("\\").strip())
                        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    return instances, assigns


def compare_wiring(instances, assigns, chains):
    """Where the scan path wired in the netlist departs from the chain list"""
    drivers = {}
    for inst, (cell, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = inst

    def source(net):
        # back through assignments, buffers and inverters to a flop or a port
        inversions = 0
        for _ in range(256):
            net = assigns.get(net, net)
            inst = drivers.get(net)
            if inst is None:
                return net, inversions
            cell, pins = instances[inst]
            if cell.startswith("SDF"):
                return inst, inversions
            if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                return f"{inst} ({cell})", inversions
            inversions += "INV" in cell
            net = pins.get("A", "")
        return net, inversions

    # Spare flops (spare_*) stay off the chains with D, SI and SE on tie cells and no load.
    loads = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "L", "H"):
                loads.setdefault(net, []).append(inst)
    flops = {inst for inst, (cell, _) in instances.items() if cell.startswith("SDF")}
    spares = {inst for inst in flops if inst.startswith("spare_")}
    ties = {net for inst, (cell, pins) in instances.items() if cell.startswith("TIE") for net in pins.values()}
    listed = [flop for chain in chains for flop in chain["flops"]]
    problems = []
    for spare in sorted(spares):
        pins = instances[spare][1]
        for pin in ("D", "SI", "SE"):
            if pins.get(pin) not in ties:
                problems.append(f"spare flop {spare}: {pin} is on {pins.get(pin) or 'no net'}, not on a tie cell")
                break
        if pins.get("QN") and loads.get(pins["QN"]):
            problems.append(f"spare flop {spare}: QN drives {loads[pins['QN']][0]}")
        if spare in listed:
            problems.append(f"spare flop {spare} is on a chain of the chain list")
    flops -= spares
    if len(set(listed)) != len(listed):
        problems.append("the chain list names a flop twice")
    if len(flops) != len(listed):
        problems.append(f"the netlist has {len(flops)} scan flops, the chain list {len(listed)}")
    for chain in chains:
        index = chain["index"]
        previous = f"scan_in[{index}]"
        inversions = 0
        for position, flop in enumerate(chain["flops"]):
            if flop not in flops:
                problems.append(f"chain {index}: {flop} (position {position}) is no scan flop of the netlist")
                break
            seen, path_inversions = source(instances[flop][1].get("SI", ""))
            if seen != previous:
                problems.append(f"chain {index}: {flop} (position {position}) takes SI from {seen}, "
                                f"the chain list from {previous}")
                break
            inversions += path_inversions + 1
            previous = flop
        else:
            seen, path_inversions = source(f"scan_out[{index}]")
            inverted = (inversions + path_inversions) % 2 == 1
            if seen != previous:
                problems.append(f"chain {index}: scan_out[{index}] comes from {seen}, the chain list "
                                f"ends on {previous}")
            elif inverted != chain["inverted"]:
                problems.append(f"chain {index}: scan_out is {'' if inverted else 'not '}inverted in the "
                                f"netlist, the chain list says {'yes' if chain['inverted'] else 'no'}")
    return problems


def write_lvt_cells(instances, path):
    """LVT and SLVT cells as wrappers of the RVT models, whose function is the same"""
    ports = {}
    for name in CELL_MODELS:
        with open(os.path.join(CELL_MODEL_DIR, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)" + RVT + r"\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            directions = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                directions += [(direction, port.strip()) for port in names.split(",")]
            ports[match.group(1)] = directions
    cells = sorted({(cell[:-len(suffix)], suffix) for cell, _ in instances.values()
                    for suffix in (LVT, SLVT) if cell.endswith(suffix)})
    missing = [cell + suffix for cell, suffix in cells if cell not in ports]
    if missing:
        raise CheckError(f"no RVT model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("// generated by scripts/check_scan_flush.py: LVT and SLVT cells of the netlist on the RVT models\n")
        for cell, suffix in cells:
            names = [port for _, port in ports[cell]]
            handle.write(f"\nmodule {cell}{suffix} ({', '.join(names)});\n")
            for direction, port in ports[cell]:
                handle.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            handle.write(f"  {cell}{RVT} rvt ({connections});\n")
            handle.write("endmodule\n")


# stimulus and result

def make_streams(chains, margin, seed):
    """A pseudo-random pattern, then 0011, for the longest chain plus the margin each"""
    span = max(chain["length"] for chain in chains) + margin
    generator = random.Random(seed)
    streams = []
    for _ in chains:
        bits = [generator.randrange(2) for _ in range(span)]
        bits += [(cycle // 2) % 2 for cycle in range(span)]
        streams.append(bits)
    return streams


def write_stimulus(streams, cycles, path):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = 0
            for index, bits in enumerate(streams):
                if cycle < len(bits):
                    word |= bits[cycle] << index
            handle.write(f"{word:04x}\n")


def read_log(path, cycles):
    samples = {}
    done = False
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN_OUT" and words[1].isdigit() and len(words[2]) == CHAIN_COUNT:
            samples[int(words[1])] = words[2]
        elif words[:2] == ["SCAN_FLUSH", "DONE"]:
            done = True
    if not done or sorted(samples) != list(range(cycles)):
        return None, lines
    # bit n of the printed word is its character CHAIN_COUNT - 1 - n
    return [[samples[cycle][CHAIN_COUNT - 1 - index] for cycle in range(cycles)]
            for index in range(CHAIN_COUNT)], lines


def mismatches(seen, bits, delay, inverted, limit=None):
    """Samples that differ from the pattern delayed and perhaps inverted; an unknown one differs"""
    count = 0
    for position, bit in enumerate(bits[:len(seen) - delay]):
        if seen[position + delay] != str(bit ^ inverted):
            count += 1
            if count == limit:
                break
    return count


def seen_shift(seen, bits, shortest_window=64):
    """The first delay and inversion under which scan_out repeats the whole pattern"""
    for delay in range(len(seen) - shortest_window + 1):
        for inverted in (0, 1):
            if mismatches(seen, bits, delay, inverted, limit=1) == 0:
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Every scan chain of dupion_bre shifts its length, as listed.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/final/dupion_bre.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/results/asap7/dupion_bre/base/scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_flush"), help="folder for the run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_FLUSH_SIMULATOR",
                                                              os.path.join(ROOT, "tools/sim_scan_flush.sh")),
                        help="command taking FILE_LIST TOP LOG +PLUSARGS")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain, per pattern")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random pattern")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for building and running")
    args = parser.parse_args()

    # inputs
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    cells = [os.path.join(CELL_MODEL_DIR, name) for name in CELL_MODELS]
    missing = [name for name in [args.netlist, args.chains, BENCH] + cells if not os.path.isfile(name)]
    if not models:
        missing.append(os.path.join(ROOT, "tb/models/*.sv"))
    if missing:
        print(f"FAIL: cannot check: missing {', '.join(missing)}")
        return 2
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    try:
        chains, problems = read_chains(args.chains)
        instances, assigns = read_netlist(netlist)
        lvt_cells = os.path.join(work, "lvt_cells.v")
        write_lvt_cells(instances, lvt_cells)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL: cannot check: {error}")
        return 2

    # wiring against the chain list
    for problem in problems:
        print(f"chain list: {problem}")
    wiring = compare_wiring(instances, assigns, chains)
    for problem in wiring:
        print(f"wiring: {problem}")

    # shift simulation
    streams = make_streams(chains, args.margin, args.seed)
    longest = max(chain["length"] for chain in chains)
    cycles = len(streams[0]) + longest
    stimulus = os.path.join(work, "stimulus.hex")
    file_list = os.path.join(work, "files.f")
    log = os.path.join(work, "scan_flush.log")
    write_stimulus(streams, cycles, stimulus)
    with open(file_list, "w") as handle:
        handle.write("\n".join(cells + [lvt_cells, netlist] + models + [BENCH]) + "\n")
    if os.path.exists(log):
        os.remove(log)
    start = time.monotonic()
    try:
        process = subprocess.Popen([args.simulator, file_list, BENCH_TOP, log, f"+stimulus={stimulus}",
                                    f"+cycles={cycles}"], cwd=work, start_new_session=True)
    except OSError as error:
        print(f"FAIL: cannot check: {error}")
        return 2
    try:
        returncode = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        # the wrapper's own children go too, as they share its new session
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        print(f"FAIL: cannot check: the simulator ran past {args.timeout:g} s")
        return 2
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"simulator: {seconds:.0f} s, {memory:.1f} GB at most, exit {returncode}, log {log}")
    if not os.path.isfile(log):
        print("FAIL: cannot check: the simulator wrote no log")
        return 2
    outputs, lines = read_log(log, cycles)
    if returncode != 0 or outputs is None:
        print(f"FAIL: cannot check: the simulator did not complete {cycles} cycles; last lines of the log:")
        for line in lines[-20:]:
            print(f"  {line}")
        return 2

    # each chain against its own length and inversion
    failed = bool(problems or wiring)
    print(f"{'chain':>5} {'domain':>6} {'length':>6} {'inverted':>8}  result")
    for chain, bits, seen in zip(chains, streams, outputs):
        errors = mismatches(seen, bits, chain["length"], int(chain["inverted"]))
        verdict = "pass"
        if errors:
            failed = True
            verdict = f"FAIL: {errors} of {len(bits)} bits differ"
            shift = seen_shift(seen, bits)
            if shift:
                verdict += f"; the pattern shows after {shift[0]} cycles, {'inverted' if shift[1] else 'not inverted'}"
            else:
                verdict += "; no delay and inversion gives the pattern"
        print(f"{chain['index']:>5} {chain['domain']:>6} {chain['length']:>6} "
              f"{'yes' if chain['inverted'] else 'no':>8}  {verdict}")
    print(f"{cycles} shift cycles, {len(streams[0])} bits a chain")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
