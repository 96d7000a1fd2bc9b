#!/usr/bin/env python3
"""Bit-accurate reference model of the Dupion-BRE correlator, lanes and report."""

import argparse
import math
import sys
from pathlib import Path

SETTINGS = 12
ELEMENTS = 8
BEAMS = 32
TONES = 256
SUBBANDS = 4
SUBBAND_TONES = 64
BEATS_PER_RESOURCE = 128

SAMPLE_BITS = 16
BANK_BITS = 17
ACC_BITS = 40
PIVOT_BITS = 17
POWER_BITS = 32
NOISE_BITS = 44
BEAM_POWER_BITS = 40

SHIFT_GRAM = 18
SHIFT_PROJECT = 16
SHIFT_SOLVE = 10
SHIFT_RESIDUAL = 12
SHIFT_BEAM = 14
RESIDUAL_INIT_SHIFT = 12

ONE_Q5_10 = 1024
LAMBDA_MIN = 64
RSQRT_SAT = 4096
SINR_MAX = 65535

STATUS_PIVOT_SAT = 1 << 2
STATUS_COEF_SAT = 1 << 3
STATUS_PREP_DONE = 1 << 4
SAT_INFO_COEF_SHIFT = 8

AMAT_ENTRIES = SUBBANDS * SETTINGS * ELEMENTS
CODE_ENTRIES = BEAMS * ELEMENTS
CHOL_ENTRIES = 64
REPORT_WORDS = 3 + 2 * BEAMS


class ModelError(Exception):
    pass


# integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    """Clamp to a signed range, return (value, clamped)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def pack_complex(value, bits=SAMPLE_BITS):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits=SAMPLE_BITS):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def multiply(coef, x, conj):
    cr, ci = coef
    xr, xi = x
    if conj:
        return (cr * xr + ci * xi, cr * xi - ci * xr)
    return (cr * xr - ci * xi, cr * xi + ci * xr)


class Events:
    """Counts of clamps and of corner cases the hardware format cannot hold."""

    def __init__(self):
        self.counts = {}

    def add(self, name, count=1):
        if count:
            self.counts[name] = self.counts.get(name, 0) + count

    def get(self, name):
        return self.counts.get(name, 0)


# correlator

def reference_bits(refseq, tone):
    word = refseq[tone >> 4]
    position = 2 * (tone & 15)
    return (word >> position) & 1, (word >> (position + 1)) & 1


def strip(tone, b0, b1):
    real, imag = tone
    a = 1 - 2 * b0
    b = 1 - 2 * b1
    return (a * real + b * imag, a * imag - b * real)


def repetition_scale(value, rep_log2):
    if rep_log2 == 0:
        return value
    return (value + (1 << (rep_log2 - 1))) >> rep_log2


def beat_tones(beat):
    return [unpack_complex(beat & 0xFFFFFFFF), unpack_complex(beat >> 32)]


def correlate(beats, refseq, rep_log2, events):
    """Accumulate the 12*R resources of a measurement into the 12 banks."""
    repetitions = 1 << rep_log2
    expected = SETTINGS * repetitions * BEATS_PER_RESOURCE
    if len(beats) != expected:
        raise ModelError(f"expected {expected} beats, got {len(beats)}")

    banks = [[(0, 0)] * TONES for _ in range(SETTINGS)]
    for resource in range(SETTINGS * repetitions):
        setting = resource // repetitions
        repetition = resource % repetitions
        bank = banks[setting]
        for beat_index in range(BEATS_PER_RESOURCE):
            beat = beats[resource * BEATS_PER_RESOURCE + beat_index]
            for half, tone_value in enumerate(beat_tones(beat)):
                tone = 2 * beat_index + half
                stripped = strip(tone_value, *reference_bits(refseq, tone))
                scaled = [repetition_scale(part, rep_log2) for part in stripped]
                word = []
                for part, old in zip(scaled, bank[tone]):
                    # The first repetition of R = 1 can reach +65536 (both inputs -32768), one
                    # past the bank range, so it is clamped and counted like any other sum.
                    total = part if repetition == 0 else old + part
                    total, clamped = saturate(total, BANK_BITS)
                    if clamped:
                        events.add("bank_first_overflow" if repetition == 0 else "bank_sat")
                    word.append(total)
                bank[tone] = tuple(word)
    return banks


def bank_word(value):
    return pack_complex(value, BANK_BITS)


def lane_operand(value):
    """Bits 16:1 of the bank's I and Q."""
    return (value[0] >> 1, value[1] >> 1)


# lane multiply-accumulate

class Lane:
    """One op program of a lane context: exact 40-bit accumulation, rounded and saturated result."""

    def __init__(self, events):
        self.events = events

    def run(self, terms, shift, init=None, category="tone"):
        if init is None:
            acc_real, acc_imag = 0, 0
        else:
            acc_real = init[0] << RESIDUAL_INIT_SHIFT
            acc_imag = init[1] << RESIDUAL_INIT_SHIFT
        for coef, operand, conj, negate in terms:
            product_real, product_imag = multiply(coef, operand, conj)
            if negate:
                acc_real -= product_real
                acc_imag -= product_imag
            else:
                acc_real += product_real
                acc_imag += product_imag
            for part in (acc_real, acc_imag):
                if saturate(part, ACC_BITS)[1]:
                    raise ModelError("accumulator overflow")
        half = 1 << (shift - 1)
        real, clamp_real = saturate((acc_real + half) >> shift, SAMPLE_BITS)
        imag, clamp_imag = saturate((acc_imag + half) >> shift, SAMPLE_BITS)
        clamped = clamp_real or clamp_imag
        if clamped:
            self.events.add(category + "_sat")
        return (real, imag), clamped


# reciprocal square root

def rsqrt(d):
    if d <= LAMBDA_MIN:
        return RSQRT_SAT, True
    return math.isqrt((1 << 30) // d), False


# preparation

def chol_entry_forward(i, j):
    return i * (i + 1) // 2 + j


def chol_entry_backward(i, j):
    return 36 + i * 7 - i * (i - 1) // 2 + (j - i - 1)


def conj_saturate(value):
    imag, clamped = saturate(-value[1], SAMPLE_BITS)
    return (value[0], imag), clamped


class Preparation:
    """Gram matrix and pre-scaled Cholesky factor of one subband, as the lanes form them."""

    def __init__(self, amat_subband, lam, events):
        self.events = events
        lane = Lane(events)
        self.pivot_sat = False
        self.coef_sat = False
        self.discarded_sat = False

        # Gram, one column per context
        self.gram = [[None] * ELEMENTS for _ in range(ELEMENTS)]
        slots = []
        for column in range(ELEMENTS):
            y = [amat_subband[k][column] for k in range(SETTINGS)]
            v = []
            for m in range(ELEMENTS):
                terms = [(amat_subband[k][m], y[k], True, False) for k in range(SETTINGS)]
                value, clamped = lane.run(terms, SHIFT_GRAM, category="prep")
                self.coef_sat |= clamped
                self.gram[column][m] = value
                v.append(value)
            slots.append(v)

        # Cholesky steps
        self.t = [[None] * ELEMENTS for _ in range(ELEMENTS)]
        self.upper = [[None] * ELEMENTS for _ in range(ELEMENTS)]
        self.pivot = [0] * ELEMENTS
        self.r = [0] * ELEMENTS
        for j in range(ELEMENTS):
            for column in range(ELEMENTS):
                v = slots[column]
                terms = [((ONE_Q5_10, 0), v[j], False, False)]
                for k in range(j):
                    terms.append((self.upper[k][j], v[k], True, True))
                used = column >= j
                value, clamped = lane.run(terms, SHIFT_SOLVE, category=self._category(used))
                self._flag(clamped, used)
                self.t[j][column] = value
                v[j] = value

            pivot = to_signed(self.t[j][j][0] + lam, PIVOT_BITS)
            if self.t[j][j][0] + lam != pivot:
                events.add("pivot_wrap")
            self.pivot[j] = pivot
            self.r[j], saturated = rsqrt(pivot)
            self.pivot_sat |= saturated

            for column in range(ELEMENTS):
                v = slots[column]
                used = column > j
                value, clamped = lane.run([((self.r[j], 0), v[j], False, False)],
                                          SHIFT_SOLVE, category=self._category(used))
                self._flag(clamped, used)
                v[j] = value
                if column > j:
                    self.upper[j][column] = value
        self.slots = slots

        # pre-scaled entries
        self.entries = [None] * CHOL_ENTRIES
        for i in range(ELEMENTS):
            self.entries[chol_entry_forward(i, i)] = (self.r[i], 0)
        for i in range(ELEMENTS):
            for j in range(i):
                value, clamped = lane.run([((self.r[i], 0), slots[i][j], False, False)],
                                          SHIFT_SOLVE, category="prep")
                value, conj_clamped = conj_saturate(value)
                if conj_clamped:
                    events.add("conj_sat")
                self.coef_sat |= clamped or conj_clamped
                self.entries[chol_entry_forward(i, j)] = value
                self._discarded_entry_ops(lane, self.r[i], j, i)
        for i in range(ELEMENTS):
            for j in range(i + 1, ELEMENTS):
                value, clamped = lane.run([((self.r[i], 0), slots[j][i], False, False)],
                                          SHIFT_SOLVE, category="prep")
                self.coef_sat |= clamped
                self.entries[chol_entry_backward(i, j)] = value
                self._discarded_entry_ops(lane, self.r[i], i, j)

    @staticmethod
    def _category(used):
        return "prep" if used else "discarded"

    def _flag(self, clamped, used):
        if used:
            self.coef_sat |= clamped
        else:
            self.discarded_sat |= clamped

    def _discarded_entry_ops(self, lane, coef, slot, column):
        # The same op runs in every context of the same parity (lane l holds columns 2l, 2l+1).
        for other in range(column % 2, ELEMENTS, 2):
            if other != column:
                _, clamped = lane.run([((coef, 0), self.slots[other][slot], False, False)],
                                      SHIFT_SOLVE, category="discarded")
                self.discarded_sat |= clamped

    def scratch_words(self):
        """AMAT words 192..255 after the subband, low half only (unwritten words read 0)."""
        words = [0] * (ELEMENTS * ELEMENTS)
        for j in range(ELEMENTS):
            words[j * ELEMENTS + j] = self.r[j]
            for i in range(j + 1, ELEMENTS):
                words[i * ELEMENTS + j] = pack_complex(self.upper[j][i])
        return words

    def words(self):
        return [pack_complex(self.entries[2 * w + 1]) << 32 | pack_complex(self.entries[2 * w])
                for w in range(CHOL_ENTRIES // 2)]

    def forward(self, i, j):
        return self.entries[chol_entry_forward(i, j)]

    def backward(self, i, j):
        return self.entries[chol_entry_backward(i, j)]


def prepare(amat, lam, events):
    return [Preparation(amat[b], lam, events) for b in range(SUBBANDS)]


def sat_info(chol):
    """SAT_INFO after the preparation: the first subband of each kind of saturation.

    The subbands are prepared in order, so the first saturation of a kind is in the lowest
    subband that has one. A field whose flag stays clear reads 0."""
    word = 0
    pivot = [b for b, prep in enumerate(chol) if prep.pivot_sat]
    coef = [b for b, prep in enumerate(chol) if prep.coef_sat]
    if pivot:
        word |= pivot[0]
    if coef:
        word |= (coef[0] * SUBBAND_TONES) << SAT_INFO_COEF_SHIFT
    return word


# per-tone program

def tone_program(y, amat_subband, chol, code, events):
    lane = Lane(events)
    v = [None] * ELEMENTS

    # projection
    for i in range(ELEMENTS):
        terms = [(amat_subband[k][i], y[k], True, False) for k in range(SETTINGS)]
        v[i] = lane.run(terms, SHIFT_PROJECT)[0]

    # forward solve
    for i in range(ELEMENTS):
        terms = [(chol.forward(i, i), v[i], False, False)]
        terms += [(chol.forward(i, j), v[j], False, True) for j in range(i)]
        v[i] = lane.run(terms, SHIFT_SOLVE)[0]

    # backward solve
    for i in reversed(range(ELEMENTS)):
        terms = [(chol.forward(i, i), v[i], False, False)]
        terms += [(chol.backward(i, j), v[j], False, True)
                  for j in reversed(range(i + 1, ELEMENTS))]
        v[i] = lane.run(terms, SHIFT_SOLVE)[0]

    # residual
    residual = []
    for k in range(SETTINGS):
        terms = [(amat_subband[k][i], v[i], False, True) for i in reversed(range(ELEMENTS))]
        residual.append(lane.run(terms, SHIFT_RESIDUAL, init=y[k])[0])

    # beams
    beams = []
    for j in range(BEAMS):
        terms = [(code[j][i], v[i], True, False) for i in range(ELEMENTS)]
        beams.append(lane.run(terms, SHIFT_BEAM)[0])

    return list(v), residual, beams


def power(value, events):
    square = value[0] * value[0] + value[1] * value[1]
    if square >> POWER_BITS:
        events.add("power_wrap")
    return square & ((1 << POWER_BITS) - 1)


# synthesis

def best_four(sinr):
    best = []
    for beam, value in enumerate(sinr):
        position = len(best)
        while position > 0 and value > sinr[best[position - 1]]:
            position -= 1
        best.insert(position, beam)
        del best[4:]
    return best


def synthesize(noise_sum, beam_sums):
    divisor = max(noise_sum, 1)
    sinr = [min(SINR_MAX, (p << 8) // divisor) for p in beam_sums]
    return sinr, best_four(sinr)


# whole refinement

class Result:
    pass


def refine(case):
    events = Events()
    rep_log2 = case["config"] & 3
    lam = case["config"] >> 16
    amat = case["amat"]
    code = case["code"]

    banks = correlate(case["fft"], case["refseq"], rep_log2, events)
    chol = prepare(amat, lam, events)

    noise_sum = 0
    beam_sums = [0] * BEAMS
    estimates = []
    for tone in range(TONES):
        subband = tone // SUBBAND_TONES
        y = [lane_operand(banks[k][tone]) for k in range(SETTINGS)]
        h, residual, beams = tone_program(y, amat[subband], chol[subband], code, events)
        estimates.append(h)
        noise_sum += sum(power(r, events) for r in residual)
        for j in range(BEAMS):
            beam_sums[j] += power(beams[j], events)
    if noise_sum >> NOISE_BITS or any(p >> BEAM_POWER_BITS for p in beam_sums):
        raise ModelError("power accumulator overflow")
    sinr, best = synthesize(noise_sum, beam_sums)

    status = STATUS_PREP_DONE
    if any(p.pivot_sat for p in chol):
        status |= STATUS_PIVOT_SAT
    if any(p.coef_sat for p in chol):
        status |= STATUS_COEF_SAT

    result = Result()
    result.events = events
    result.banks = banks
    result.chol = chol
    result.estimates = estimates
    result.noise_sum = noise_sum
    result.beam_sums = beam_sums
    result.sinr = sinr
    result.best = best
    result.status = status
    result.sat_info = sat_info(chol)
    result.discarded_sat = any(p.discarded_sat for p in chol)
    result.report = report_words(status, best, noise_sum, sinr, beam_sums)
    result.est = estimate_beats(estimates)
    return result


def report_words(status, best, noise_sum, sinr, beam_sums):
    best_word = best[0] | best[1] << 8 | best[2] << 16 | best[3] << 24
    noise_word = (noise_sum >> 11) & 0xFFFFFFFF
    words = [status & 0x1C, best_word, noise_word]
    words += [value & 0xFFFF for value in sinr]
    words += [(p >> 8) & 0xFFFFFFFF for p in beam_sums]
    return words


def estimate_beats(estimates):
    beats = []
    for h in estimates:
        for first in (0, 4):
            beat = 0
            for e in range(4):
                beat |= pack_complex(h[first + e]) << (32 * e)
            beats.append(beat)
    return beats


# case files

CASE_INPUTS = {
    "config.hex": (8, 1),
    "refseq.hex": (8, 16),
    "amat.hex": (8, AMAT_ENTRIES),
    "code.hex": (8, CODE_ENTRIES),
}


def read_hex(path, digits, count=None):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits or any(c not in "0123456789abcdefABCDEF" for c in line):
            raise ModelError(f"{path}:{number}: expected {digits} hex digits")
        values.append(int(line, 16))
    if count is not None and len(values) != count:
        raise ModelError(f"{path}: expected {count} lines, got {len(values)}")
    return values


def format_hex(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def amat_from_entries(entries):
    return [[[unpack_complex(entries[b * 96 + k * 8 + i]) for i in range(ELEMENTS)]
             for k in range(SETTINGS)] for b in range(SUBBANDS)]


def amat_entries(amat):
    return [pack_complex(amat[b][k][i])
            for b in range(SUBBANDS) for k in range(SETTINGS) for i in range(ELEMENTS)]


def code_from_entries(entries):
    return [[unpack_complex(entries[j * 8 + i]) for i in range(ELEMENTS)] for j in range(BEAMS)]


def code_entries(code):
    return [pack_complex(code[j][i]) for j in range(BEAMS) for i in range(ELEMENTS)]


def read_case(folder):
    folder = Path(folder)
    values = {name: read_hex(folder / name, digits, count)
              for name, (digits, count) in CASE_INPUTS.items()}
    config = values["config.hex"][0]
    repetitions = 1 << (config & 3)
    return {
        "config": config,
        "refseq": values["refseq.hex"],
        "amat": amat_from_entries(values["amat.hex"]),
        "code": code_from_entries(values["code.hex"]),
        "fft": read_hex(folder / "fft.hex", 16, SETTINGS * repetitions * BEATS_PER_RESOURCE),
    }


def check_case(folder):
    """Run the model on a case folder's inputs and compare with its expected files."""
    folder = Path(folder)
    result = refine(read_case(folder))
    problems = []
    if read_hex(folder / "report.hex", 8, REPORT_WORDS) != result.report:
        problems.append("report.hex differs")
    if read_hex(folder / "est.hex", 32, 2 * TONES) != result.est:
        problems.append("est.hex differs")

    if read_hex(folder / "sat_info.hex", 8, 1) != [result.sat_info]:
        problems.append("sat_info.hex differs")
    return result, problems


def dump(result, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for s in range(SETTINGS):
        words = [bank_word(value) for value in result.banks[s]]
        (folder / f"meas{s}.hex").write_text(format_hex(words, 9))
    chol_words = [w for p in result.chol for w in p.words()]
    (folder / "chol.hex").write_text(format_hex(chol_words, 16))
    for subband, prep in enumerate(result.chol):
        (folder / f"scratch{subband}.hex").write_text(format_hex(prep.scratch_words(), 8))


def summary(result):
    lines = [
        f"status 0x{result.status & 0x1C:02x}  sat_info 0x{result.sat_info:04x}  best {result.best}  "
        f"noise 0x{result.report[2]:08x}",
        f"sinr of best {[result.sinr[j] for j in result.best]}",
        f"pivots {[p.pivot for p in result.chol]}",
    ]
    events = ", ".join(f"{name} {count}" for name, count in sorted(result.events.counts.items()))
    lines.append(f"clamps {events or 'none'}  discarded clamps {'yes' if result.discarded_sat else 'no'}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="run the model on a case folder")
    parser.add_argument("case", help="folder with config, refseq, amat, code and fft files")
    parser.add_argument("--dump", metavar="DIR", help="write bank, CHOL and scratch words to DIR")
    args = parser.parse_args()

    result, problems = check_case(args.case)
    print(summary(result))
    if args.dump:
        dump(result, args.dump)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
