#!/usr/bin/env python3
"""Latency probe runs: the RTL bench with a probe bound into moc_rewrite.

Builds the top-level bench of design.json with Verilator, the RTL, the macro
models and the probe, runs every bench run of design.json and reads the
probe's end-of-run line. The check passes when every run ends in BENCH PASS,
the probe saw triangles in every run, the latency check judged at least one
triangle over all runs and no judged triangle was older than the bound.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROBE_FILES = [HERE / "moc_latency_probe.sv", HERE / "moc_latency_bind.sv"]
BUILD_TIMEOUT_S = 600
PROBE_RE = re.compile(
    r"^LATENCY_PROBE (?P<scope>\S+) left=(?P<left>\d+) reset=(?P<reset>\d+) judged=(?P<judged>\d+)"
    r" marked=(?P<marked>\d+) worst=(?P<worst>-?\d+) least=(?P<least>-?\d+) worst_marked=(?P<worst_marked>-?\d+)"
    r" bound=(?P<bound>-?\d+) rtl_bound=(?P<rtl_bound>\d+) late=(?P<late>\d+) late_cycles=(?P<late_cycles>\d+) flagged=(?P<flagged>\d+)"
    r" walk_errors=(?P<walk_errors>\d+)$")


@dataclass
class Probe:
    """The probe's counts for one run."""

    left: int
    reset: int
    judged: int
    marked: int
    worst: int
    least: int
    worst_marked: int
    bound: int
    rtl_bound: int
    late: int
    late_cycles: int
    flagged: int
    walk_errors: int


def fail(message: str) -> None:
    """Print the verdict line for a failure and exit non-zero."""
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


def read_design(root: Path) -> dict:
    """design.json of the project."""
    design_file = root / "design.json"
    if not design_file.is_file():
        fail(f"missing {design_file}")
    try:
        design = json.loads(design_file.read_text())
        _ = design["files"], design["bench"]["files"], design["bench"]["plusargs"], design["bench"]["top"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {design_file}: {error}")
    return design


def sources(root: Path, design: dict) -> list[Path]:
    """RTL files, macro models, the bench, then the probe and its bind."""
    models = sorted((root / "rtl" / "macros").glob("*.sv"))
    if not models:
        fail(f"no macro models in {root / 'rtl' / 'macros'}")
    paths = [root / name for name in design["files"]] + models
    paths += [root / name for name in design["bench"]["files"]] + PROBE_FILES
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    return paths


def build(root: Path, design: dict, work: Path, threads: int) -> Path:
    """Verilate and compile the bench with the probe; returns the executable."""
    if shutil.which("verilator") is None:
        fail("verilator not found")
    obj = work / "obj"
    exe = obj / "bench"
    exe.unlink(missing_ok=True)
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-o", "bench",
               f"-I{root / 'rtl'}", f"-I{root / 'tb'}"] + [str(p) for p in sources(root, design)]
    log = work / "build.log"
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not exe.is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        fail("verilator could not build the bench: " + (errors[0] if errors else f"exit {result.returncode}; log {log}"))
    return exe


def run(root: Path, exe: Path, work: Path, plusarg: str, extra: list[str], period: float,
        timeout: float) -> tuple[str, Probe]:
    """One bench run; returns its name and the probe's counts, or fails."""
    name = plusarg.removeprefix("+test=")
    log = work / f"run.{name}.log"
    command = [str(exe), "+verilator+seed+1", plusarg, f"+period_ns={period}"] + extra
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: the run went past {timeout:g} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        fail(f"{name}: the bench printed no verdict (exit {result.returncode}); log {log}")
    if verdicts != ["BENCH PASS"]:
        fail(f"{name}: {verdicts[0]}")
    if result.returncode != 0:
        fail(f"{name}: bench exit {result.returncode}; log {log}")
    probe_lines = [line for line in lines if line.startswith("LATENCY_PROBE ")]
    if len(probe_lines) != 1:
        fail(f"{name}: {len(probe_lines)} probe summary lines, expected one; log {log}")
    match = PROBE_RE.match(probe_lines[0])
    if match is None:
        fail(f"{name}: cannot parse the probe line: {probe_lines[0]}")
    fields = {key: int(value) for key, value in match.groupdict().items() if key != "scope"}
    return name, Probe(**fields)


def main() -> None:
    """Build once, run every bench run, print one line a run and the verdict."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=HERE.parents[1],
                        help="project root holding design.json (default: this checkout)")
    parser.add_argument("--work", type=Path, default=Path("build/latency"), help="build and log folder")
    parser.add_argument("--threads", type=int, default=4, help="verilator and compile jobs")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for every run, e.g. +latency_bound=3")
    parser.add_argument("--only", action="append", default=[], help="run only this bench run (repeatable)")
    args = parser.parse_args()

    start = time.monotonic()
    root = args.root.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = read_design(root)
    plusargs = list(design["bench"]["plusargs"])
    if args.only:
        plusargs = [p for p in plusargs if p.removeprefix("+test=") in args.only]
        if len(plusargs) != len(args.only):
            fail(f"unknown run among {args.only}")
    if not plusargs:
        fail("design.json lists no bench runs")
    period = float(design["clocks"][0]["period_ns"])
    timeout = float(design["bench"].get("seconds", 40))

    exe = build(root, design, work, args.threads)
    results = [run(root, exe, work, plusarg, args.plusarg, period, timeout) for plusarg in plusargs]

    problems = []
    for name, probe in results:
        ages = f"worst {probe.worst} cycles, least {probe.least}" if probe.judged else "no ages"
        print(f"LATENCY {name}: {probe.judged} of {probe.left} triangles uncontended and judged, {ages}"
              f" (bound {probe.bound}); contended ones up to {probe.worst_marked} cycles")
        if probe.left == 0:
            problems.append(f"{name}: the probe saw no triangle leave")
        if probe.late:
            problems.append(f"{name}: {probe.late} judged triangles older than {probe.bound} cycles, worst {probe.worst}")
        if probe.walk_errors:
            problems.append(f"{name}: the probe's record walk left the check's {probe.walk_errors} times")
        if probe.bound == probe.rtl_bound and probe.late_cycles != probe.flagged:
            problems.append(f"{name}: the probe found late triangles in {probe.late_cycles} cycles,"
                            f" the check flagged {probe.flagged}")
    judged = sum(probe.judged for _, probe in results)
    left = sum(probe.left for _, probe in results)
    worst = max(probe.worst for _, probe in results)
    ages = f"worst {worst} cycles" if judged else "no ages"
    print(f"LATENCY all {len(results)} runs: {judged} of {left} triangles judged, {ages};"
          f" {time.monotonic() - start:.1f} s")
    if judged == 0:
        problems.append("the check judged no triangle in any run")
    if problems:
        fail("; ".join(problems))
    print("LATENCY PASS")


if __name__ == "__main__":
    main()
