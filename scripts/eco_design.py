#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's sources, relative to the project's root."""
import argparse
import json
import pathlib
import sys


def rewrite(entries, copy_root, label):
    rewritten = []
    for entry in entries:
        copied = copy_root / entry
        if not copied.is_file():
            raise SystemExit(f"eco_design: {label} entry {entry} is not in the copy {copy_root}")
        rewritten.append(str(copied))
    return rewritten


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy_root")
    args = parser.parse_args()

    copy_root = pathlib.Path(args.copy_root)
    if copy_root.is_absolute():
        raise SystemExit(f"eco_design: {copy_root} must be relative to the project's root")
    path = pathlib.Path(args.design)
    design = json.loads(path.read_text())

    # sources and bench move into the copy; the bench's data and the documents stay where they are
    design["files"] = rewrite(design["files"], copy_root, "files")
    design["bench"]["files"] = rewrite(design["bench"]["files"], copy_root, "bench")
    if design.get("model"):
        design["model"] = rewrite([design["model"]], copy_root, "model")[0]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
          f"in {copy_root}, {len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
