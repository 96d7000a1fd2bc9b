"""Checks of the reference model against exact integer and floating-point references."""

import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path
from types import SimpleNamespace

import numpy
import pytest

import bre_model as model
import make_cases
import schedule

MODEL_DIR = Path(__file__).resolve().parent
CASES_DIR = make_cases.CASES_DIR


def check_rsqrt(d, r):
    assert r * r * d <= 1 << 30 < (r + 1) * (r + 1) * d, f"rsqrt({d}) = {r}"


def to_complex(value):
    return complex(value[0], value[1])


def float_matrix(rows):
    return numpy.array([[to_complex(entry) for entry in row] for row in rows])


def gram(amat_subband, lam):
    a = float_matrix(amat_subband) / (1 << 14)
    return a, a.conj().T @ a + (lam / 1024) * numpy.eye(model.ELEMENTS)


# reciprocal square root

def test_rsqrt_exact_over_input_range():
    for d in range(model.LAMBDA_MIN + 1, 1 << 15):
        r, saturated = model.rsqrt(d)
        assert not saturated
        check_rsqrt(d, r)


def test_rsqrt_saturates_at_and_below_minimum():
    for d in (-(1 << 16), -1, 0, 1, model.LAMBDA_MIN):
        assert model.rsqrt(d) == (model.RSQRT_SAT, True)


def test_rsqrt_check_fails_on_wrong_value():
    r, _ = model.rsqrt(1000)
    with pytest.raises(AssertionError):
        check_rsqrt(1000, r + 1)
    with pytest.raises(AssertionError):
        check_rsqrt(1000, r - 1)


# correlator

def test_strip_all_four_symbols():
    values = [-32768, -32767, -12345, -1, 0, 1, 777, 32767]
    for b0 in (0, 1):
        for b1 in (0, 1):
            s = complex(1 - 2 * b0, 1 - 2 * b1)
            for real in values:
                for imag in values:
                    expected = complex(real, imag) * s.conjugate()
                    got = model.strip((real, imag), b0, b1)
                    assert got == (int(expected.real), int(expected.imag))


def test_repetition_scale_rounds_half_up():
    for rep_log2 in (1, 2, 3):
        for value in range(-70000, 70000, 7):
            exact = Fraction(value, 1 << rep_log2) + Fraction(1, 2)
            assert model.repetition_scale(value, rep_log2) == exact.numerator // exact.denominator


def test_bank_saturates_on_eighth_repetition():
    rep_log2 = 3
    refseq = [0] * 16
    beats = [0] * (model.SETTINGS * 8 * model.BEATS_PER_RESOURCE)
    high = model.pack_complex((32767, 32767))
    low = model.pack_complex((-32767, -32767))
    for repetition in range(8):
        beats[repetition * model.BEATS_PER_RESOURCE] = low << 32 | high
    events = model.Events()
    banks = model.correlate(beats, refseq, rep_log2, events)
    assert banks[0][0] == (65535, 0)
    assert banks[0][1] == (-65536, 0)
    assert events.get("bank_sat") == 1
    assert model.lane_operand(banks[0][1]) == (-32768, 0)


# preparation and solves

def well_conditioned_case(seed):
    rng = random.Random(seed)
    amat = make_cases.random_matrix(rng, model.SETTINGS, model.ELEMENTS)
    return rng, amat, 1024


def test_cholesky_matches_float_factor():
    rng, amat, lam = well_conditioned_case(11)
    prep = model.Preparation(amat, lam, model.Events())
    _, g = gram(amat, lam)
    lower = numpy.linalg.cholesky(g)
    assert not prep.pivot_sat and not prep.coef_sat

    def close(entry, expected):
        return abs(to_complex(entry) / 1024 - expected) <= 0.01 * abs(expected) + 0.004

    for i in range(model.ELEMENTS):
        expected = 1 / lower[i, i].real
        assert abs(prep.forward(i, i)[0] / 1024 - expected) <= 0.005 * expected + 0.002
        for j in range(i):
            assert close(prep.forward(i, j), lower[i, j] / lower[i, i])
        for j in range(i + 1, model.ELEMENTS):
            assert close(prep.backward(i, j), lower[j, i].conjugate() / lower[i, i])


def test_solves_match_float_solution():
    rng, amat, lam = well_conditioned_case(12)
    code = make_cases.random_matrix(rng, model.BEAMS, model.ELEMENTS)
    prep = model.Preparation(amat, lam, model.Events())
    a, g = gram(amat, lam)
    for _ in range(20):
        y = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(model.SETTINGS)]
        events = model.Events()
        h, residual, beams = model.tone_program(y, amat, prep, code, events)
        assert not events.counts

        y_float = numpy.array([to_complex(value) for value in y])
        expected = numpy.linalg.solve(g, a.conj().T @ y_float) / 4
        got = numpy.array([to_complex(value) for value in h])
        assert numpy.max(numpy.abs(got - expected)) <= 0.02 * numpy.max(numpy.abs(expected)) + 2

        expected_residual = y_float - a @ (4 * got)
        got_residual = numpy.array([to_complex(value) for value in residual])
        assert numpy.max(numpy.abs(got_residual - expected_residual)) <= 1

        expected_beams = float_matrix(code).conj() @ got / (1 << 14)
        got_beams = numpy.array([to_complex(value) for value in beams])
        assert numpy.max(numpy.abs(got_beams - expected_beams)) <= 1


def test_equal_phase_columns_fit_factor_format():
    # Two elements with equal phases in all 12 settings make the Gram matrix singular, so the
    # pivot of the second one falls to about LAMBDA and its forward entries grow towards
    # sqrt((24 + LAMBDA) / LAMBDA). At the minimum LAMBDA they must still fit Q5.10.
    lam = model.LAMBDA_MIN
    largest = 0
    for seed in range(4):
        rng = random.Random(100 + seed)
        base = make_cases.random_matrix(rng, model.SETTINGS, model.ELEMENTS)
        for first in range(model.ELEMENTS):
            for second in range(model.ELEMENTS):
                if first == second:
                    continue
                amat = [row[:] for row in base]
                for row in amat:
                    row[second] = row[first]
                prep = model.Preparation(amat, lam, model.Events())
                entry = max(max(abs(part) for part in value) for value in prep.entries)
                fits = entry < 32767
                assert prep.coef_sat == (not fits)
                assert not prep.pivot_sat
                largest = max(largest, entry)
    assert largest / 1024 > 4
    assert largest < 32767


# saturation report

def flags(pivot, coef):
    return [SimpleNamespace(pivot_sat=b in pivot, coef_sat=b in coef) for b in range(model.SUBBANDS)]


def test_sat_info_takes_first_subband_of_each_kind():
    assert model.sat_info(flags((), ())) == 0
    assert model.sat_info(flags((0,), (0,))) == 0
    assert model.sat_info(flags((2, 3), ())) == 0x0002
    assert model.sat_info(flags((), (1, 2))) == 0x4000
    assert model.sat_info(flags((3,), (1, 3))) == 0x4003
    assert model.sat_info(flags((1, 2, 3), (3,))) == 0xC001


def test_sat_info_of_lost_and_strong_columns():
    rng, amat, _ = well_conditioned_case(13)
    lost = [row[:] for row in amat]
    for row in lost:
        row[4] = (0, 0)
    strong = [row[:] for row in amat]
    for row in strong:
        row[6] = (29000, 0)
    lam = model.LAMBDA_MIN
    chol = [model.Preparation(subband, lam, model.Events()) for subband in (amat, strong, lost, lost)]
    assert [(prep.pivot_sat, prep.coef_sat) for prep in chol] == [(False, False), (False, True),
                                                                   (True, False), (True, False)]
    assert model.sat_info(chol) == 0x4002


# synthesis

def test_best_four_ties_go_to_lower_index():
    assert model.best_four([0] * model.BEAMS) == [0, 1, 2, 3]
    sinr = [3] * model.BEAMS
    sinr[20] = sinr[7] = sinr[9] = 9
    sinr[2] = 5
    assert model.best_four(sinr) == [7, 9, 20, 2]

    rng = random.Random(5)
    for _ in range(500):
        sinr = [rng.randint(0, 4) for _ in range(model.BEAMS)]
        expected = sorted(range(model.BEAMS), key=lambda beam: (-sinr[beam], beam))[:4]
        assert model.best_four(sinr) == expected


def test_sinr_divides_by_at_least_one():
    sinr, best = model.synthesize(0, [0] * 31 + [300])
    assert sinr[31] == model.SINR_MAX and best == [31, 0, 1, 2]
    sinr, _ = model.synthesize(1024, [1000, 5])
    assert sinr == [250, 1]


def test_workload_matches_float_pipeline():
    case = model.read_case(CASES_DIR / "workload")
    result = model.refine(case)
    lam = case["config"] >> 16
    code = float_matrix(case["code"]) / (1 << 14)
    noise = numpy.zeros(2)
    beam_power = numpy.zeros((2, model.BEAMS))
    for subband in range(model.SUBBANDS):
        a, g = gram(case["amat"][subband], lam)
        for tone in range(subband * 64, subband * 64 + 64):
            y = numpy.array([to_complex(model.lane_operand(result.banks[k][tone]))
                             for k in range(model.SETTINGS)])
            exact = numpy.linalg.solve(g, a.conj().T @ y) / 4
            estimate = numpy.array([to_complex(value) for value in result.estimates[tone]])
            assert numpy.max(numpy.abs(estimate - exact)) <= 0.02 * numpy.max(numpy.abs(exact)) + 2
            for index, h in enumerate((estimate, exact)):
                noise[index] += numpy.sum(numpy.abs(y - a @ (4 * h)) ** 2)
                beam_power[index] += numpy.abs(code.conj() @ h) ** 2
    sinr = beam_power * 256 / noise[:, None]

    # residual, beams and synthesis on the model's own estimates
    assert numpy.max(numpy.abs(numpy.array(result.sinr) - sinr[0]) / sinr[0]) < 0.01

    # The fixed-point factor leaves about 1% of the signal in the residual, which raises the
    # noise floor by some 20% here, so only the ranking is compared with the exact solution.
    assert list(numpy.argsort(-sinr[1], kind="stable")[:4]) == result.best


# schedule and cases

def test_schedule_meets_limit():
    run = subprocess.run([sys.executable, str(MODEL_DIR / "schedule.py")],
                         capture_output=True, text=True, check=False)
    assert run.returncode == 0, run.stdout
    rows = schedule.table()
    assert [row["lanes"] for row in rows] == [3, 4, 5]
    assert [row["passes"] for row in rows] == [44, 32, 26]


def test_schedule_fails_when_tail_is_too_long(monkeypatch):
    monkeypatch.setattr(schedule, "TAIL", 2000)
    assert schedule.main() == 1


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_files_match_model(name):
    result, problems = model.check_case(CASES_DIR / name)
    assert not problems


@pytest.mark.parametrize("name", sorted(make_cases.SAT_CASES))
def test_sat_case_files_match_model(name):
    result, problems = model.check_case(CASES_DIR / name)
    assert not problems
    pivot = result.sat_info & 3
    first_tone = result.sat_info >> model.SAT_INFO_COEF_SHIFT
    assert result.status & model.STATUS_PIVOT_SAT and result.status & model.STATUS_COEF_SAT
    assert pivot != 0 and first_tone != 0 and first_tone != pivot * model.SUBBAND_TONES


def test_sat_info_file_is_checked(tmp_path):
    folder = tmp_path / "case"
    folder.mkdir()
    for path in (CASES_DIR / "sat_pivot_first").iterdir():
        (folder / path.name).write_text(path.read_text())
    (folder / "sat_info.hex").write_text("00008002\n")
    _, problems = model.check_case(folder)
    assert problems == ["sat_info.hex differs"]


def test_case_files_match_generator():
    run = subprocess.run([sys.executable, str(MODEL_DIR / "make_cases.py"), "--check"],
                         capture_output=True, text=True, check=False)
    assert run.returncode == 0, run.stdout
