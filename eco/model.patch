diff -ru a/model/bre_model.py b/model/bre_model.py
--- a/model/bre_model.py
+++ b/model/bre_model.py
@@ -37,6 +37,7 @@
 STATUS_PIVOT_SAT = 1 << 2
 STATUS_COEF_SAT = 1 << 3
 STATUS_PREP_DONE = 1 << 4
+SAT_INFO_COEF_SHIFT = 8
 
 AMAT_ENTRIES = SUBBANDS * SETTINGS * ELEMENTS
 CODE_ENTRIES = BEAMS * ELEMENTS
@@ -344,6 +345,21 @@
     return [Preparation(amat[b], lam, events) for b in range(SUBBANDS)]
 
 
+def sat_info(chol):
+    """SAT_INFO after the preparation: the first subband of each kind of saturation.
+
+    The subbands are prepared in order, so the first saturation of a kind is in the lowest
+    subband that has one. A field whose flag stays clear reads 0."""
+    word = 0
+    pivot = [b for b, prep in enumerate(chol) if prep.pivot_sat]
+    coef = [b for b, prep in enumerate(chol) if prep.coef_sat]
+    if pivot:
+        word |= pivot[0]
+    if coef:
+        word |= (coef[0] * SUBBAND_TONES) << SAT_INFO_COEF_SHIFT
+    return word
+
+
 # per-tone program
 
 def tone_program(y, amat_subband, chol, code, events):
@@ -456,6 +472,7 @@
     result.sinr = sinr
     result.best = best
     result.status = status
+    result.sat_info = sat_info(chol)
     result.discarded_sat = any(p.discarded_sat for p in chol)
     result.report = report_words(status, best, noise_sum, sinr, beam_sums)
     result.est = estimate_beats(estimates)
@@ -549,6 +566,10 @@
         problems.append("report.hex differs")
     if read_hex(folder / "est.hex", 32, 2 * TONES) != result.est:
         problems.append("est.hex differs")
+
+    # only the cases of release 1.2 carry SAT_INFO
+    if (folder / "sat_info.hex").is_file() and read_hex(folder / "sat_info.hex", 8, 1) != [result.sat_info]:
+        problems.append("sat_info.hex differs")
     return result, problems
 
 
@@ -566,7 +587,8 @@
 
 def summary(result):
     lines = [
-        f"status 0x{result.status & 0x1C:02x}  best {result.best}  noise 0x{result.report[2]:08x}",
+        f"status 0x{result.status & 0x1C:02x}  sat_info 0x{result.sat_info:04x}  best {result.best}  "
+        f"noise 0x{result.report[2]:08x}",
         f"sinr of best {[result.sinr[j] for j in result.best]}",
         f"pivots {[p.pivot for p in result.chol]}",
     ]
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,9 +1,10 @@
 #!/usr/bin/env python3
-"""Write the testbench cases into tests/cases/ (or check that they are up to date)."""
+"""Write the testbench cases into tests/cases/ and eco/cases/ (or check that they are up to date)."""
 
 import argparse
 import filecmp
 import math
+import os
 import random
 import sys
 import tempfile
@@ -12,7 +13,16 @@
 import bre_model as model
 import schedule
 
-CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
+
+
+def project_root():
+    # the patched copy in the build folder is told where the project's cases are
+    return Path(os.environ.get("BRE_PROJECT_ROOT", Path(__file__).resolve().parent.parent))
+
+
+ROOT = project_root()
+CASES_DIR = ROOT / "tests" / "cases"
+ECO_CASES_DIR = ROOT / "eco" / "cases"
 
 PHASE_STEPS = 1024
 UNIT = 1 << 14
@@ -196,6 +206,47 @@
 
 CASES = {"workload": workload, "rep8": rep8, "degenerate": degenerate}
 
+
+# release 1.2 cases: saturations in chosen subbands, for SAT_INFO
+LOST_COLUMN = 5
+STRONG_COLUMN = 2
+STRONG_GAIN = 1.8
+SATURATING_PATHS = [(11, 1000), (24, 500), (2, 300)]
+
+
+def saturating(seed, pivot_subbands, coef_subbands):
+    rng = random.Random(seed)
+    amat = [random_matrix(rng, model.SETTINGS, model.ELEMENTS) for _ in range(model.SUBBANDS)]
+    code = random_matrix(rng, model.BEAMS, model.ELEMENTS)
+    refseq = [rng.getrandbits(32) for _ in range(16)]
+
+    # A zero column gives a pivot of exactly LAMBDA = 64, which saturates. A column of modulus
+    # 1.8 gives a Gram diagonal of 12 x 3.24, which clamps at 32.
+    for subband in pivot_subbands:
+        for row in amat[subband]:
+            row[LOST_COLUMN] = (0, 0)
+    for subband in coef_subbands:
+        for row in amat[subband]:
+            turn = random_phase(rng)
+            row[STRONG_COLUMN] = (nearest(STRONG_GAIN * turn[0]), nearest(STRONG_GAIN * turn[1]))
+    x = channel(rng, code, SATURATING_PATHS, 2048)
+    data = resources(rng, refseq, measurement(amat, x), 1, 100)
+    case = {"config": model.LAMBDA_MIN << 16 | 0, "refseq": refseq, "amat": amat, "code": code,
+            "fft": fft_beats(data)}
+    return case, peak(data), (pivot_subbands, coef_subbands)
+
+
+def sat_pivot_first():
+    return saturating(4004, (1, 3), (2, 3))
+
+
+def sat_coef_first():
+    return saturating(5005, (2, 3), (1, 3))
+
+
+ECO_CASES = {"sat_pivot_first": sat_pivot_first, "sat_coef_first": sat_coef_first}
+CASE_SETS = {"bench": (CASES, CASES_DIR), "eco": (ECO_CASES, ECO_CASES_DIR)}
+
 # Corners where the specification's formats leave the result to the implementation. No case
 # may reach them, so the expected files hold whatever reading the hardware takes.
 FORBIDDEN_EVENTS = ("bank_first_overflow", "power_wrap", "pivot_wrap", "conj_sat")
@@ -239,10 +290,29 @@
     return problems
 
 
+def check_saturations(result, pivot_subbands, coef_subbands):
+    # The first subband of each kind must differ from 0 and from the other's, so that a field
+    # that is stuck, swapped or takes the latest subband reads wrong.
+    problems = []
+    pivot = tuple(b for b, prep in enumerate(result.chol) if prep.pivot_sat)
+    coef = tuple(b for b, prep in enumerate(result.chol) if prep.coef_sat)
+    if pivot != tuple(pivot_subbands) or coef != tuple(coef_subbands):
+        problems.append(f"pivot saturation in subbands {pivot}, coefficient saturation in {coef}")
+    if 0 in (pivot[:1] + coef[:1]) or pivot[:1] == coef[:1]:
+        problems.append("first saturations not in two different subbands other than 0")
+    if not any(result.est[:2]):
+        problems.append("tone 0 estimates are zero")
+    return problems
+
+
 def write_case(folder, name):
-    case, fft_peak = CASES[name]()
+    sets = {**CASES, **ECO_CASES}
+    generated = sets[name]()
+    case, fft_peak = generated[:2]
     result = model.refine(case)
     problems = check_expectations(name, result, fft_peak)
+    if name in ECO_CASES:
+        problems += check_saturations(result, *generated[2])
     if problems:
         raise RuntimeError(f"{name}: " + "; ".join(problems))
 
@@ -257,21 +327,23 @@
         "report.hex": model.format_hex(result.report, 8),
         "cycles.txt": cycles_text(case["config"]),
     }
+    if name in ECO_CASES:
+        files["sat_info.hex"] = model.format_hex([result.sat_info], 8)
     for file_name, text in files.items():
         (folder / file_name).write_text(text)
     return result
 
 
-def write_all(root):
+def write_all(root, names=CASES):
     results = {}
-    for name in CASES:
+    for name in names:
         results[name] = write_case(root / name, name)
     return results
 
 
-def compare(reference, candidate):
+def compare(reference, candidate, names=CASES):
     differences = []
-    for name in CASES:
+    for name in names:
         left = reference / name
         right = candidate / name
         if not left.is_dir():
@@ -288,23 +360,32 @@
 
 def main():
     parser = argparse.ArgumentParser(description="generate the testbench cases")
-    parser.add_argument("--out", type=Path, default=CASES_DIR, help="cases folder")
+    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the bench cases")
+    parser.add_argument("--eco-out", type=Path, default=ECO_CASES_DIR, help="folder of the release 1.2 cases")
+    parser.add_argument("--only", choices=sorted(CASE_SETS), help="write or check one set of cases")
     parser.add_argument("--check", action="store_true",
-                        help="regenerate into a temporary folder and compare with --out")
+                        help="regenerate into a temporary folder and compare with --out and --eco-out")
     args = parser.parse_args()
 
+    folders = {"bench": args.out, "eco": args.eco_out}
+    chosen = [args.only] if args.only else sorted(CASE_SETS)
+
     if args.check:
-        with tempfile.TemporaryDirectory() as scratch:
-            write_all(Path(scratch))
-            differences = compare(args.out, Path(scratch))
+        differences = []
+        for set_name in chosen:
+            names = CASE_SETS[set_name][0]
+            with tempfile.TemporaryDirectory() as scratch:
+                write_all(Path(scratch), names)
+                differences += compare(folders[set_name], Path(scratch), names)
         for line in differences:
             print(f"FAIL {line}")
         print("cases differ" if differences else "cases match the generator")
         return 1 if differences else 0
 
-    for name, result in write_all(args.out).items():
-        print(f"{name}:")
-        print("  " + model.summary(result).replace("\n", "\n  "))
+    for set_name in chosen:
+        for name, result in write_all(folders[set_name], CASE_SETS[set_name][0]).items():
+            print(f"{name}:")
+            print("  " + model.summary(result).replace("\n", "\n  "))
     return 0
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 import sys
 from fractions import Fraction
 from pathlib import Path
+from types import SimpleNamespace
 
 import numpy
 import pytest
@@ -14,7 +15,8 @@
 import schedule
 
 MODEL_DIR = Path(__file__).resolve().parent
-CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
+CASES_DIR = make_cases.CASES_DIR
+ECO_CASES_DIR = make_cases.ECO_CASES_DIR
 
 
 def check_rsqrt(d, r):
@@ -171,6 +173,36 @@
     assert largest < 32767
 
 
+# saturation report
+
+def flags(pivot, coef):
+    return [SimpleNamespace(pivot_sat=b in pivot, coef_sat=b in coef) for b in range(model.SUBBANDS)]
+
+
+def test_sat_info_takes_first_subband_of_each_kind():
+    assert model.sat_info(flags((), ())) == 0
+    assert model.sat_info(flags((0,), (0,))) == 0
+    assert model.sat_info(flags((2, 3), ())) == 0x0002
+    assert model.sat_info(flags((), (1, 2))) == 0x4000
+    assert model.sat_info(flags((3,), (1, 3))) == 0x4003
+    assert model.sat_info(flags((1, 2, 3), (3,))) == 0xC001
+
+
+def test_sat_info_of_lost_and_strong_columns():
+    rng, amat, _ = well_conditioned_case(13)
+    lost = [row[:] for row in amat]
+    for row in lost:
+        row[4] = (0, 0)
+    strong = [row[:] for row in amat]
+    for row in strong:
+        row[6] = (29000, 0)
+    lam = model.LAMBDA_MIN
+    chol = [model.Preparation(subband, lam, model.Events()) for subband in (amat, strong, lost, lost)]
+    assert [(prep.pivot_sat, prep.coef_sat) for prep in chol] == [(False, False), (False, True),
+                                                                   (True, False), (True, False)]
+    assert model.sat_info(chol) == 0x4002
+
+
 # synthesis
 
 def test_best_four_ties_go_to_lower_index():
@@ -244,6 +276,26 @@
     assert not problems
 
 
+@pytest.mark.parametrize("name", sorted(make_cases.ECO_CASES))
+def test_eco_case_files_match_model(name):
+    result, problems = model.check_case(ECO_CASES_DIR / name)
+    assert not problems
+    pivot = result.sat_info & 3
+    first_tone = result.sat_info >> model.SAT_INFO_COEF_SHIFT
+    assert result.status & model.STATUS_PIVOT_SAT and result.status & model.STATUS_COEF_SAT
+    assert pivot != 0 and first_tone != 0 and first_tone != pivot * model.SUBBAND_TONES
+
+
+def test_sat_info_file_is_checked(tmp_path):
+    folder = tmp_path / "case"
+    folder.mkdir()
+    for path in (ECO_CASES_DIR / "sat_pivot_first").iterdir():
+        (folder / path.name).write_text(path.read_text())
+    (folder / "sat_info.hex").write_text("00008002\n")
+    _, problems = model.check_case(folder)
+    assert problems == ["sat_info.hex differs"]
+
+
 def test_case_files_match_generator():
     run = subprocess.run([sys.executable, str(MODEL_DIR / "make_cases.py"), "--check"],
                          capture_output=True, text=True, check=False)
