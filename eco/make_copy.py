#!/usr/bin/env python3
"""The patched copy of release 1.4: the repository's sources with the ECO patch applied.

Copies the tracked sources of the repository (design.json, rtl, model, tb,
tests, flow/orfs, constraints, scripts, Makefile) into an empty folder, then
applies the patch with GNU patch at fuzz 0. The copy fails if any hunk needs
an offset or fuzz, is rejected or is found already applied, so the patch
must apply exactly to this commit's base. It then writes the ECO's design
description beside the copy, with every path of the copy's design.json
taken from the project's root and each bench run pointed at the copy's cases.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "Makefile", "rtl", "model", "tb", "tests", "flow/orfs", "constraints", "scripts"]
CLEAN = re.compile(r"^(patching file \S+|checking file \S+)$")


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, emptied first")
    parser.add_argument("--design", required=True, help="design description of the copy, written here")
    args = parser.parse_args()

    root = Path.cwd()
    patch = Path(args.patch).resolve()
    copy = Path(args.copy)
    if not patch.is_file():
        sys.exit(f"eco copy: no patch {patch}")
    if shutil.which("patch") is None:
        sys.exit("eco copy: GNU patch not found")
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in SOURCES:
        source = root / name
        if not source.exists():
            sys.exit(f"eco copy: missing {name}")
        if source.is_dir():
            shutil.copytree(source, copy / name, symlinks=True)
        else:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / name)

    for dry in (True, False):
        command = ["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-", "-i", str(patch)]
        if dry:
            command.insert(1, "--dry-run")
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True)
        output = (result.stdout + result.stderr).splitlines()
        unclean = [line for line in output if not CLEAN.match(line)]
        if result.returncode != 0 or unclean:
            print(f"eco copy: the patch does not apply cleanly (exit {result.returncode}):")
            print("\n".join(unclean[:20]))
            return 1
    files = [line.split()[-1] for line in output]
    print(f"eco copy: {patch.name} applied to {len(files)} files in {copy}")

    prefix = copy.as_posix().rstrip("/") + "/"
    design = json.loads((copy / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    bench["data"] = [prefix + name for name in bench.get("data", [])]
    bench["plusargs"] = [f"{arg} +cases={prefix}tests/cases/" for arg in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    design["flow"]["config"] = prefix + design["flow"]["config"]
    design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco copy: design description {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
