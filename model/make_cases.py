#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/ (or check that they are up to date)."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

import bre_model as model
import schedule

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

PHASE_STEPS = 1024
UNIT = 1 << 14


def nearest(value):
    # Table values are kept well clear of a rounding tie so that every libm gives the same files.
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < 1e-6:
        raise RuntimeError(f"rounding tie at {value}")
    return math.floor(value + 0.5)


PHASE_TABLE = [(nearest(UNIT * math.cos(2 * math.pi * k / PHASE_STEPS)),
                nearest(UNIT * math.sin(2 * math.pi * k / PHASE_STEPS)))
               for k in range(PHASE_STEPS)]


def random_phase(rng):
    return PHASE_TABLE[rng.randrange(PHASE_STEPS)]


def random_matrix(rng, rows, columns):
    return [[random_phase(rng) for _ in range(columns)] for _ in range(rows)]


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def noise(rng, width):
    # four uniform draws give a near-Gaussian integer with standard deviation 1.15 * width
    return sum(rng.randint(-width, width) for _ in range(4))


def symbol(refseq, tone):
    b0, b1 = model.reference_bits(refseq, tone)
    return (1 - 2 * b0, 1 - 2 * b1)


def channel(rng, code, paths, gain):
    """Element vector of every tone: a few paths along codebook beams, turning with the tone."""
    starts = [rng.randrange(PHASE_STEPS) for _ in paths]
    steps = [rng.randrange(-6, 7) for _ in paths]
    tones = []
    for tone in range(model.TONES):
        x = []
        for i in range(model.ELEMENTS):
            real = imag = 0
            for (beam, weight), start, step in zip(paths, starts, steps):
                turn = PHASE_TABLE[(start + step * tone) % PHASE_STEPS]
                product = complex_product(code[beam][i], turn)
                real += weight * product[0]
                imag += weight * product[1]
            x.append((round_shift(gain * real, 38), round_shift(gain * imag, 38)))
        tones.append(x)
    return tones


def measurement(amat, x):
    """Noise-free lane-scale measurement y[tone][k] = A x."""
    y = []
    for tone in range(model.TONES):
        subband = tone // model.SUBBAND_TONES
        row = []
        for k in range(model.SETTINGS):
            real = imag = 0
            for i in range(model.ELEMENTS):
                product = complex_product(amat[subband][k][i], x[tone][i])
                real += product[0]
                imag += product[1]
            row.append((round_shift(real, 14), round_shift(imag, 14)))
        y.append(row)
    return y


def fft_beats(tones_of_resource):
    beats = []
    for tones in tones_of_resource:
        for beat in range(model.BEATS_PER_RESOURCE):
            low = model.pack_complex(tones[2 * beat])
            high = model.pack_complex(tones[2 * beat + 1])
            beats.append(high << 32 | low)
    return beats


def modulate(refseq, value, tone):
    # The tone sent is s * m, so stripping gives 2m.
    return complex_product(symbol(refseq, tone), value)


def resources(rng, refseq, y, repetitions, noise_width):
    result = []
    for k in range(model.SETTINGS):
        for _ in range(repetitions):
            tones = []
            for tone in range(model.TONES):
                m = (y[tone][k][0] + noise(rng, noise_width),
                     y[tone][k][1] + noise(rng, noise_width))
                tones.append(modulate(refseq, m, tone))
            result.append(tones)
    return result


def peak(tones_of_resource):
    return max(abs(part) for tones in tones_of_resource for tone in tones for part in tone)


WORKLOAD_PATHS = [(5, 1000), (17, 600), (26, 400), (9, 250)]


def workload():
    rng = random.Random(1001)
    amat = [random_matrix(rng, model.SETTINGS, model.ELEMENTS) for _ in range(model.SUBBANDS)]
    code = random_matrix(rng, model.BEAMS, model.ELEMENTS)
    refseq = [rng.getrandbits(32) for _ in range(16)]
    x = channel(rng, code, WORKLOAD_PATHS, 2048)
    data = resources(rng, refseq, measurement(amat, x), 2, 100)
    return {"config": 256 << 16 | 1, "refseq": refseq, "amat": amat, "code": code,
            "fft": fft_beats(data)}, peak(data)


REP8_PATHS = [(12, 1000), (3, 700), (30, 500), (21, 300)]
REP8_FULL_SCALE = 32767
REP8_ELEMENT = 21000


def rep8():
    rng = random.Random(2002)
    amat = [random_matrix(rng, model.SETTINGS, model.ELEMENTS) for _ in range(model.SUBBANDS)]
    code = random_matrix(rng, model.BEAMS, model.ELEMENTS)
    refseq = [rng.getrandbits(32) for _ in range(16)]
    x = channel(rng, code, REP8_PATHS, 2400)

    # Every fourth tone of subband 2 has one strong element, which lines the measurements up
    # with one AMAT column and drives the projection past 16 bits.
    for tone in range(2 * model.SUBBAND_TONES, 3 * model.SUBBAND_TONES, 4):
        element = (tone // 4) % model.ELEMENTS
        turn = random_phase(rng)
        x[tone] = [(0, 0)] * model.ELEMENTS
        x[tone][element] = (round_shift(REP8_ELEMENT * turn[0], 14),
                            round_shift(REP8_ELEMENT * turn[1], 14))
    data = resources(rng, refseq, measurement(amat, x), 8, 300)
    for tones in data:
        for tone in range(model.TONES):
            tones[tone] = tuple(max(-31999, min(31999, part)) for part in tones[tone])

    # Full-scale tones: in setting 0 the stripped I is +65534 and the sum of eight saturates,
    # in setting 7 it is -65534 and the sum lands exactly on -65536.
    for resource in range(8):
        for tone in range(8, 16):
            a, b = symbol(refseq, tone)
            data[resource][tone] = (REP8_FULL_SCALE * a, REP8_FULL_SCALE * b)
    for resource in range(7 * 8, 8 * 8):
        for tone in range(8, 16):
            a, b = symbol(refseq, tone)
            data[resource][tone] = (-REP8_FULL_SCALE * a, -REP8_FULL_SCALE * b)
    return {"config": 512 << 16 | 3, "refseq": refseq, "amat": amat, "code": code,
            "fft": fft_beats(data)}, peak(data)


DEGENERATE_COLUMN = 3


def degenerate():
    rng = random.Random(3003)
    amat = [random_matrix(rng, model.SETTINGS, model.ELEMENTS) for _ in range(model.SUBBANDS)]
    for subband in amat:
        for row in subband:
            row[DEGENERATE_COLUMN] = (0, 0)
    code = random_matrix(rng, model.BEAMS, model.ELEMENTS)
    refseq = [rng.getrandbits(32) for _ in range(16)]
    beats = [0] * (model.SETTINGS * model.BEATS_PER_RESOURCE)
    return {"config": 64 << 16 | 0, "refseq": refseq, "amat": amat, "code": code,
            "fft": beats}, 0


# Random full-scale tables and tones. Many residuals and beam outputs clamp, and some land on
# -32768 - 32768j, whose power 2^31 takes the whole 32-bit square.
FULLSCALE_SEED = 6007
FULLSCALE_LAMBDA_MAX = 2000
FULL_SCALE = (-32768, -32768)


def fullscale(seed=FULLSCALE_SEED):
    rng = random.Random(seed)

    def entry():
        return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))

    amat = [[[entry() for _ in range(model.ELEMENTS)] for _ in range(model.SETTINGS)]
            for _ in range(model.SUBBANDS)]
    code = [[entry() for _ in range(model.ELEMENTS)] for _ in range(model.BEAMS)]
    refseq = [rng.getrandbits(32) for _ in range(16)]
    lam = rng.randint(model.LAMBDA_MIN, FULLSCALE_LAMBDA_MAX)
    # tones stop at +-32767, because check_expectations refuses a magnitude of 32768
    data = [[(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(model.TONES)]
            for _ in range(model.SETTINGS)]
    return {"config": lam << 16 | 0, "refseq": refseq, "amat": amat, "code": code,
            "fft": fft_beats(data)}, peak(data)


def full_scale_outputs(case):
    """Count the residuals and beam outputs at FULL_SCALE, over the model's tone programs."""
    events = model.Events()
    banks = model.correlate(case["fft"], case["refseq"], case["config"] & 3, events)
    chol = model.prepare(case["amat"], case["config"] >> 16, events)
    residuals = beams = 0
    for tone in range(model.TONES):
        subband = tone // model.SUBBAND_TONES
        y = [model.lane_operand(banks[k][tone]) for k in range(model.SETTINGS)]
        _, residual, beam = model.tone_program(y, case["amat"][subband], chol[subband], case["code"],
                                               events)
        residuals += residual.count(FULL_SCALE)
        beams += beam.count(FULL_SCALE)
    return residuals, beams


CASES = {"workload": workload, "rep8": rep8, "degenerate": degenerate, "fullscale": fullscale}


# release 1.2 cases: saturations in chosen subbands, for SAT_INFO
LOST_COLUMN = 5
STRONG_COLUMN = 2
STRONG_GAIN = 1.8
SATURATING_PATHS = [(11, 1000), (24, 500), (2, 300)]


def saturating(seed, pivot_subbands, coef_subbands):
    rng = random.Random(seed)
    amat = [random_matrix(rng, model.SETTINGS, model.ELEMENTS) for _ in range(model.SUBBANDS)]
    code = random_matrix(rng, model.BEAMS, model.ELEMENTS)
    refseq = [rng.getrandbits(32) for _ in range(16)]

    # A zero column gives a pivot of exactly LAMBDA = 64, which saturates. A column of modulus
    # 1.8 gives a Gram diagonal of 12 x 3.24, which clamps at 32.
    for subband in pivot_subbands:
        for row in amat[subband]:
            row[LOST_COLUMN] = (0, 0)
    for subband in coef_subbands:
        for row in amat[subband]:
            turn = random_phase(rng)
            row[STRONG_COLUMN] = (nearest(STRONG_GAIN * turn[0]), nearest(STRONG_GAIN * turn[1]))
    x = channel(rng, code, SATURATING_PATHS, 2048)
    data = resources(rng, refseq, measurement(amat, x), 1, 100)
    case = {"config": model.LAMBDA_MIN << 16 | 0, "refseq": refseq, "amat": amat, "code": code,
            "fft": fft_beats(data)}
    return case, peak(data), (pivot_subbands, coef_subbands)


def sat_pivot_first():
    return saturating(4004, (1, 3), (2, 3))


def sat_coef_first():
    return saturating(5005, (2, 3), (1, 3))


# the saturation cases also check where their saturations fall
SAT_CASES = {"sat_pivot_first": sat_pivot_first, "sat_coef_first": sat_coef_first}
CASES = {**CASES, **SAT_CASES}

# Corners where the specification's formats leave the result to the implementation. No case
# may reach them, so the expected files hold whatever reading the hardware takes.
FORBIDDEN_EVENTS = ("bank_first_overflow", "power_wrap", "pivot_wrap", "conj_sat")


def cycles_text(config):
    repetitions = 1 << (config & 3)
    lines = []
    for row in schedule.table():
        lines.append(f"lanes={row['lanes']} refine_cycles={row['total']} limit={row['limit']} "
                     f"prep_cycles={row['prep']} "
                     f"measurement_cycles={schedule.measurement_cycles(repetitions)}")
    return "\n".join(lines) + "\n"


def check_expectations(name, result, fft_peak):
    problems = []
    for event in FORBIDDEN_EVENTS:
        if result.events.get(event):
            problems.append(f"reaches {event}")
    if result.discarded_sat:
        problems.append("a discarded preparation result clamps")
    if fft_peak > 32767:
        problems.append(f"FFT value {fft_peak} outside 16 bits")
    if name == "workload":
        ranked = sorted(result.sinr, reverse=True)
        if ranked[3] == ranked[4]:
            problems.append("fourth and fifth SINR tie")
        if max(result.sinr) >= model.SINR_MAX or result.status != model.STATUS_PREP_DONE:
            problems.append("SINR or a preparation result clamps")
        if result.events.counts:
            problems.append(f"clamps {result.events.counts}")
    if name == "rep8":
        if not result.events.get("bank_sat") or not result.events.get("tone_sat"):
            problems.append("no bank or lane saturation")
    if name == "degenerate":
        if result.best != [0, 1, 2, 3] or result.noise_sum != 0:
            problems.append(f"best {result.best}, noise {result.noise_sum}")
        if not result.status & model.STATUS_PIVOT_SAT:
            problems.append("pivot does not saturate")
    return problems


def check_saturations(result, pivot_subbands, coef_subbands):
    # The first subband of each kind must differ from 0 and from the other's, so that a field
    # that is stuck, swapped or takes the latest subband reads wrong.
    problems = []
    pivot = tuple(b for b, prep in enumerate(result.chol) if prep.pivot_sat)
    coef = tuple(b for b, prep in enumerate(result.chol) if prep.coef_sat)
    if pivot != tuple(pivot_subbands) or coef != tuple(coef_subbands):
        problems.append(f"pivot saturation in subbands {pivot}, coefficient saturation in {coef}")
    if 0 in (pivot[:1] + coef[:1]) or pivot[:1] == coef[:1]:
        problems.append("first saturations not in two different subbands other than 0")
    if not any(result.est[:2]):
        problems.append("tone 0 estimates are zero")
    return problems


def write_case(folder, name):
    generated = CASES[name]()
    case, fft_peak = generated[:2]
    result = model.refine(case)
    problems = check_expectations(name, result, fft_peak)
    if name in SAT_CASES:
        problems += check_saturations(result, *generated[2])
    if name == "fullscale":
        residuals, beams = full_scale_outputs(case)
        if not residuals or not beams:
            problems.append(f"{residuals} residuals and {beams} beam outputs at {FULL_SCALE}, "
                            "expected some of each")
    if problems:
        raise RuntimeError(f"{name}: " + "; ".join(problems))

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "config.hex": model.format_hex([case["config"]], 8),
        "refseq.hex": model.format_hex(case["refseq"], 8),
        "amat.hex": model.format_hex(model.amat_entries(case["amat"]), 8),
        "code.hex": model.format_hex(model.code_entries(case["code"]), 8),
        "fft.hex": model.format_hex(case["fft"], 16),
        "est.hex": model.format_hex(result.est, 32),
        "report.hex": model.format_hex(result.report, 8),
        "cycles.txt": cycles_text(case["config"]),
        "sat_info.hex": model.format_hex([result.sat_info], 8),
    }
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return result


def write_all(root):
    results = {}
    for name in CASES:
        results[name] = write_case(root / name, name)
    return results


def compare(reference, candidate):
    differences = []
    for name in CASES:
        left = reference / name
        right = candidate / name
        if not left.is_dir():
            differences.append(f"{left} missing")
            continue
        names = sorted(set(p.name for p in left.iterdir()) | set(p.name for p in right.iterdir()))
        for file_name in names:
            if not (left / file_name).is_file() or not (right / file_name).is_file():
                differences.append(f"{name}/{file_name} only on one side")
            elif not filecmp.cmp(left / file_name, right / file_name, shallow=False):
                differences.append(f"{name}/{file_name} differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description="generate the testbench cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="cases folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            write_all(Path(scratch))
            differences = compare(args.out, Path(scratch))
        for line in differences:
            print(f"FAIL {line}")
        print("cases differ" if differences else "cases match the generator")
        return 1 if differences else 0

    for name, result in write_all(args.out).items():
        print(f"{name}:")
        print("  " + model.summary(result).replace("\n", "\n  "))
    return 0


if __name__ == "__main__":
    sys.exit(main())
