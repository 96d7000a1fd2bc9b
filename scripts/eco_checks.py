#!/usr/bin/env python3
"""Own checks of an ECO: coverage of the changed RTL lines, hand-written mutants of the new logic,
and the start layout's identity.

    eco_checks.py coverage --patch eco/rtl.patch --uncovered COVERAGE/uncovered.txt
    eco_checks.py mutants-prepare --list eco/mutants.txt --source SRC_ROOT --out DIR
    eco_checks.py mutants-judge --list eco/mutants.txt --out DIR
    eco_checks.py start --def FINAL.def --md5 HASH
"""

import argparse
import hashlib
import os
import re
import sys


class CheckError(Exception):
    pass


def changed_lines(patch_path):
    """(file, new line number, text) of every added line of code in a unified diff."""
    try:
        with open(patch_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {patch_path}: {error}")
    result = []
    current = None
    number = 0
    for line in lines:
        if line.startswith("+++ "):
            current = re.sub(r"^b/", "", line[4:].split("\t")[0].strip())
            continue
        if line.startswith("--- "):
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if hunk:
            number = int(hunk.group(1))
            continue
        if current is None:
            continue
        if line.startswith("+"):
            text = line[1:].strip()
            code = text and not text.startswith("//") and not re.match(r"^(logic|end|begin)\b", text)
            if code:
                result.append((current, number, text))
            number += 1
        elif line.startswith("-"):
            continue
        else:
            number += 1
    if not result:
        raise CheckError(f"{patch_path}: no added lines of code")
    return result


def coverage(args):
    changed = changed_lines(args.patch)
    if not os.path.isfile(args.uncovered):
        raise CheckError(f"missing coverage report {args.uncovered}")
    missed = []
    with open(args.uncovered) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            place = re.match(r"^(.*):(\d+)$", fields[0])
            if len(fields) < 4 or not place:
                raise CheckError(f"{args.uncovered}:{number}: unparsed line: {line.strip()}")
            for path, line_number, text in changed:
                if place.group(1).endswith(path) and int(place.group(2)) == line_number:
                    missed.append(f"{path}:{line_number} {fields[2]}: {text}")
    print(f"eco coverage: {len(changed)} changed lines of code in {args.patch}")
    for item in missed:
        print(f"eco coverage: not reached: {item}")
    if missed:
        print(f"eco coverage: FAIL: {len(missed)} of {len(changed)} changed lines or branches not reached")
        return 1
    print(f"eco coverage: pass: every changed line and branch reached ({len(changed)} lines)")
    return 0


def read_mutants(path):
    """name, file, old text, new text; each entry is 'name FILE' then '- old' and '+ new' lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    mutants = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("mutant "):
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: 'mutant NAME FILE' expected")
            mutants.append({"name": words[1], "file": words[2], "old": [], "new": []})
        elif line.startswith("- ") and mutants:
            mutants[-1]["old"].append(line[2:])
        elif line.startswith("+ ") and mutants:
            mutants[-1]["new"].append(line[2:])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not mutants:
        raise CheckError(f"{path}: no mutants")
    for mutant in mutants:
        if not mutant["old"]:
            raise CheckError(f"{path}: mutant {mutant['name']} changes nothing")
    return mutants


def mutants_prepare(args):
    mutants = read_mutants(args.list)
    for mutant in mutants:
        source = os.path.join(args.source, mutant["file"])
        with open(source) as handle:
            text = handle.read()
        old = "\n".join(mutant["old"])
        new = "\n".join(mutant["new"])
        if text.count(old) != 1:
            raise CheckError(f"mutant {mutant['name']}: its text is found {text.count(old)} times in {source}, not once")
        folder = os.path.join(args.out, mutant["name"])
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, os.path.basename(mutant["file"])), "w") as handle:
            handle.write(text.replace(old, new))
        print(f"{mutant['name']} {mutant['file']}")
    return 0


def mutants_judge(args):
    mutants = read_mutants(args.list)
    survivors = []
    for mutant in [{"name": "none"}] + mutants:
        folder = os.path.join(args.out, mutant["name"])
        results = {}
        for run in ("unit", "top"):
            status = os.path.join(folder, f"{run}.status")
            log = os.path.join(folder, f"{run}.log")
            if not (os.path.isfile(status) and os.path.isfile(log)):
                raise CheckError(f"mutant {mutant['name']}: no {run} run in {folder}")
            with open(status) as handle:
                code = handle.read().strip()
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            passed = code == "0" and bool(lines) and lines[-1] == "BENCH PASS" and \
                not any(line.startswith("BENCH FAIL") for line in lines)
            results[run] = "pass" if passed else "fail"
        if mutant["name"] == "none":
            if results != {"unit": "pass", "top": "pass"}:
                print(f"eco mutants: FAIL: without a mutant the benches give {results}")
                return 1
            continue
        killed = "fail" in results.values()
        print(f"eco mutants: {mutant['name']}: unit bench {results['unit']}, sat_clear {results['top']}: "
              f"{'killed' if killed else 'SURVIVED'}")
        if not killed:
            survivors.append(mutant["name"])
    if survivors:
        print(f"eco mutants: FAIL: {len(survivors)} of {len(mutants)} survived: {', '.join(survivors)}")
        return 1
    print(f"eco mutants: pass: {len(mutants)} of {len(mutants)} killed")
    return 0


def start(args):
    try:
        with open(args.def_file, "rb") as handle:
            digest = hashlib.md5(handle.read()).hexdigest()
    except OSError as error:
        raise CheckError(f"cannot read {args.def_file}: {error}")
    if digest != args.md5:
        print(f"eco start: FAIL: {args.def_file} is {digest}, not the release's {args.md5}")
        return 1
    print(f"eco start: {args.def_file} is {digest}, the release's layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("coverage", "mutants-prepare", "mutants-judge", "start"))
    parser.add_argument("--patch")
    parser.add_argument("--uncovered")
    parser.add_argument("--list")
    parser.add_argument("--source")
    parser.add_argument("--out")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--md5")
    args = parser.parse_args()
    commands = {"coverage": coverage, "mutants-prepare": mutants_prepare, "mutants-judge": mutants_judge,
                "start": start}
    try:
        return commands[args.command](args)
    except (CheckError, OSError) as error:
        print(f"eco_checks: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
