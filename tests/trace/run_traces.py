#!/usr/bin/env python3
"""Port traces of two RTL trees, compared cycle by cycle.

Builds the top-level bench of design.json with Verilator and a probe bound
into moc (moc_trace_probe.sv) for two RTL trees: a reference commit, whose
rtl/ and design.json are extracted with git archive into the work folder,
and a new tree, by default this working tree's rtl/ and design.json. With
--ref-patch, the reference is a patched copy: the commit's rtl/, design.json,
the patch and every file it names are extracted, and the patch (a path in the
commit) is applied with GNU patch -p1 at fuzz 0, failing on any offset, fuzz,
rejected or already applied hunk. Both
builds use the working tree's bench (tb/) and cases (tests/cases), so only
the RTL differs. Every bench run of the reference's design.json runs on both
builds, at most four at a time (a run that only the new design.json lists
tests a function that the reference lacks, and is left out); each writes one trace line per rising clk edge with
every port of moc, and the traces are compared line by line. The check
passes when every run ends in BENCH PASS on both trees, every trace is
complete, non-empty, holds every port of its tree's moc and was stable from
the falling edge before each rising edge, and every pair of traces is
identical. The runs use Verilator's zero initial values
(+verilator+rand+reset+0), so the state before the first reset edge does
not depend on how many variables a tree has, and are built with --assert,
so that the RTL's assertions are in force; an assertion that fails stops the
run before its verdict.

The self-test shows the compare failing once: it takes a real trace, delays
one output port by one cycle in a copy and passes only when the compare
reports that port at the first cycle where its value changes. The compare
runs it on its own first reference trace before its verdict; it also runs
alone, on a trace of the reference tree or on a given trace file.
"""

import argparse
import io
import json
import re
import shutil
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[1]
TRACE_PROBE = [HERE / "moc_trace_probe.sv", HERE / "moc_trace_bind.sv"]
BUILD_TIMEOUT_S = 900
MAX_JOBS = 4
PROBE_RE = re.compile(r"^TRACE_PROBE (?P<scope>\S+) edges=(?P<edges>\d+) unstable=(?P<unstable>\d+)$")
END_RE = re.compile(r"^# end (\d+) edges$")
PORT_RE = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg|bit)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)")


class CheckError(Exception):
    """A failure of the check, with the reason to print."""


def read_design(root: Path) -> dict:
    """design.json of a tree."""
    design_file = root / "design.json"
    if not design_file.is_file():
        raise CheckError(f"missing {design_file}")
    try:
        design = json.loads(design_file.read_text())
        _ = design["top"], design["files"], design["bench"]["files"], design["bench"]["plusargs"]
        _ = design["bench"]["top"], design["clocks"][0]["period_ns"]
    except (ValueError, KeyError, TypeError, IndexError) as error:
        raise CheckError(f"cannot read {design_file}: {error}") from error
    return design


def top_ports(rtl_root: Path, design: dict) -> dict[str, str]:
    """Port name to direction of the design's top module, read from its ANSI header."""
    top = design["top"]
    for name in design["files"]:
        text = (rtl_root / name).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", text, flags=re.S)
        if match:
            ports = {m.group(2): m.group(1) for m in PORT_RE.finditer(match.group(1))}
            if not ports:
                raise CheckError(f"no ports parsed in module {top} of {rtl_root / name}")
            return ports
    raise CheckError(f"module {top} not found in the files of {rtl_root / 'design.json'}")


def sources(rtl_root: Path, design: dict, probe: list[Path]) -> list[Path]:
    """RTL files and macro models of a tree, the working tree's bench, then the probe and its bind."""
    models = sorted((rtl_root / "rtl" / "macros").glob("*.sv"))
    if not models:
        raise CheckError(f"no macro models in {rtl_root / 'rtl' / 'macros'}")
    paths = [rtl_root / name for name in design["files"]] + models
    paths += [REPO / name for name in design["bench"]["files"]] + probe
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    return paths


def build(rtl_root: Path, design: dict, work: Path, threads: int, probe: list[Path]) -> Path:
    """Verilate and compile the bench with the probe; returns the executable."""
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    obj = work / "obj"
    exe = obj / "bench"
    exe.unlink(missing_ok=True)
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-j", str(threads),
               "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-o", "bench",
               f"-I{rtl_root / 'rtl'}", f"-I{REPO / 'tb'}"] + [str(p) for p in sources(rtl_root, design, probe)]
    log = work / "build.log"
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired as error:
        raise CheckError(f"the build of {rtl_root} ran past {BUILD_TIMEOUT_S} s") from error
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not exe.is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        raise CheckError(f"verilator could not build {rtl_root}: "
                         + (errors[0] if errors else f"exit {result.returncode}; log {log}"))
    return exe


def run_bench(exe: Path, plusarg: str, extra: list[str], period: float, timeout: float,
              log: Path) -> list[str]:
    """One bench run from the repository root; returns its output lines after BENCH PASS and exit 0."""
    name = plusarg.removeprefix("+test=")
    command = [str(exe), "+verilator+seed+1", "+verilator+rand+reset+0", plusarg,
               f"+period_ns={period}"] + extra
    try:
        result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        log.write_text(" ".join(command) + "\n(timed out)\n")
        raise CheckError(f"{name}: the run went past {timeout:g} s; {exe}") from error
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        cause = f": {errors[0].strip()}" if errors else ""
        raise CheckError(f"{name}: the bench printed no verdict (exit {result.returncode}){cause}; log {log}")
    if verdicts != ["BENCH PASS"]:
        raise CheckError(f"{name}: {verdicts[0]}; log {log}")
    if result.returncode != 0:
        raise CheckError(f"{name}: bench exit {result.returncode}; log {log}")
    return lines


def read_header(path: Path) -> list[str]:
    """Port names of a trace, in column order after the edge number."""
    with path.open() as handle:
        for line in handle:
            if line.startswith("# ports "):
                return [field.split(":")[0] for field in line.split()[2:]]
            if not line.startswith("#"):
                break
    raise CheckError(f"{path}: no '# ports' header line")


def check_trace(path: Path, edges: int, ports: dict[str, str]) -> None:
    """The trace is complete: header names the RTL's ports, one line per edge, closed by its end line."""
    if not path.is_file():
        raise CheckError(f"missing trace {path}")
    header = read_header(path)
    if sorted(header) != sorted(ports):
        missing = sorted(set(ports) - set(header))
        extra = sorted(set(header) - set(ports))
        raise CheckError(f"{path}: trace ports differ from moc's ports (missing {missing}, extra {extra})")
    count = 0
    last = ""
    with path.open() as handle:
        for line in handle:
            if line.startswith("#"):
                last = line
                continue
            count += 1
            fields = line.split()
            if len(fields) != len(header) + 1 or fields[0] != str(count):
                raise CheckError(f"{path}: line of edge {count} is malformed")
            last = line
    end = END_RE.match(last.strip())
    if end is None:
        raise CheckError(f"{path}: no end line (trace not closed)")
    if count == 0:
        raise CheckError(f"{path}: empty trace")
    if int(end.group(1)) != count or count != edges:
        raise CheckError(f"{path}: {count} lines, end line says {end.group(1)}, probe counted {edges}")


def trace_run(exe: Path, plusarg: str, period: float, timeout: float, work: Path,
              ports: dict[str, str]) -> Path:
    """One bench run with its trace; returns the checked trace file."""
    name = plusarg.removeprefix("+test=")
    trace = work / f"{name}.trace"
    trace.unlink(missing_ok=True)
    lines = run_bench(exe, plusarg, [f"+trace_file={trace}"], period, timeout, work / f"run.{name}.log")
    errors = [line for line in lines if line.startswith("TRACE_PROBE_ERROR")]
    if errors:
        raise CheckError(f"{name}: {errors[0]}")
    probes = [PROBE_RE.match(line) for line in lines if line.startswith("TRACE_PROBE ")]
    if len(probes) != 1 or probes[0] is None:
        raise CheckError(f"{name}: {len(probes)} probe summary lines, expected one parsed line; log in {work}")
    edges = int(probes[0].group("edges"))
    if int(probes[0].group("unstable")):
        raise CheckError(f"{name}: {probes[0].group('unstable')} edges whose ports moved after the falling edge")
    check_trace(trace, edges, ports)
    return trace


def compare(ref: Path, new: Path) -> tuple[bool, str, int]:
    """Line-by-line compare; returns identical, a message and the number of edges compared."""
    ports = read_header(ref)
    if read_header(new) != ports:
        return False, "the traces' port headers differ", 0
    edges = 0
    with ref.open() as ref_handle, new.open() as new_handle:
        while True:
            ref_line = ref_handle.readline()
            new_line = new_handle.readline()
            while ref_line.startswith("# ") and not ref_line.startswith("# end"):
                ref_line = ref_handle.readline()
            while new_line.startswith("# ") and not new_line.startswith("# end"):
                new_line = new_handle.readline()
            if ref_line.startswith("# end") and new_line.startswith("# end"):
                return True, f"{edges} cycles, identical", edges
            if ref_line.startswith("# end") or not ref_line:
                return False, f"reference trace ends after {edges} cycles, new trace goes on", edges
            if new_line.startswith("# end") or not new_line:
                return False, f"new trace ends after {edges} cycles, reference trace goes on", edges
            edges += 1
            if ref_line == new_line:
                continue
            ref_fields = ref_line.split()
            new_fields = new_line.split()
            if ref_fields[0] != new_fields[0]:
                return False, f"edge numbers differ at line {edges}: {ref_fields[0]} and {new_fields[0]}", edges
            differ = [i for i, (a, b) in enumerate(zip(ref_fields[1:], new_fields[1:])) if a != b]
            first = differ[0]
            others = f" ({len(differ) - 1} more ports differ there)" if len(differ) > 1 else ""
            return False, (f"first difference at cycle {ref_fields[0]}, port {ports[first]}: reference"
                           f" {ref_fields[first + 1]}, new {new_fields[first + 1]}{others}"), edges


def delayed_copy(trace: Path, out: Path, port: str) -> int:
    """Copy of the trace with one port delayed by one cycle; returns the first cycle where it differs."""
    column = read_header(trace).index(port) + 1
    previous = None
    first = 0
    with trace.open() as src, out.open("w") as dst:
        for line in src:
            if line.startswith("#"):
                dst.write(line)
                continue
            fields = line.split()
            value = fields[column]
            if previous is not None:
                if value != previous and first == 0:
                    first = int(fields[0])
                fields[column] = previous
            previous = value
            dst.write(" ".join(fields) + "\n")
    return first


def self_test(trace: Path, ports: dict[str, str], port: str | None, work: Path) -> tuple[bool, str]:
    """The compare must pass a trace against its copy and catch a one-cycle delay of one output port."""
    header = read_header(trace)
    choices = [port] if port else [name for name in header if ports.get(name) == "output"]
    if port and ports.get(port) != "output":
        return False, f"{port} is not an output port of moc"
    copy = work / f"{trace.stem}.copy.trace"
    shutil.copyfile(trace, copy)
    same, message, _ = compare(trace, copy)
    print(f"self-test: {trace.name} against its copy: {message}")
    if not same:
        return False, f"the compare failed a trace against its own copy: {message}"
    for name in choices:
        delayed = work / f"{trace.stem}.{name}_delayed.trace"
        first = delayed_copy(trace, delayed, name)
        if first == 0:
            delayed.unlink()
            continue
        same, message, _ = compare(trace, delayed)
        print(f"self-test: {trace.name} against a copy with {name} delayed by one cycle"
              f" (first changed value at cycle {first}): {'identical' if same else 'differs'}: {message}")
        if same:
            return False, f"the compare did not catch {name} delayed by one cycle"
        if f"cycle {first}, port {name}:" not in message:
            return False, f"the compare reported the wrong place; expected cycle {first}, port {name}"
        return True, f"the compare caught {name} delayed by one cycle at cycle {first}"
    return False, f"no output port among {choices} changes value in {trace}"


def extract(commit: str, dest: Path, extra: list[str] | None = None) -> None:
    """rtl/ and design.json of a commit, and any extra paths, by git archive."""
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)
    try:
        result = subprocess.run(["git", "-C", str(REPO), "archive", commit, "rtl", "design.json",
                                 *sorted(set(extra or []) - {"design.json"})],
                                capture_output=True, timeout=120)
    except subprocess.TimeoutExpired as error:
        raise CheckError(f"git archive {commit} timed out") from error
    if result.returncode != 0:
        raise CheckError(f"git archive {commit}: {result.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(dest, filter="data")


CLEAN_PATCH = re.compile(r"^(patching file \S+|checking file \S+)$")


def patched_paths(commit: str, patch: str) -> list[str]:
    """The files that a patch in a commit names, as paths from the repository root."""
    result = subprocess.run(["git", "-C", str(REPO), "show", f"{commit}:{patch}"], capture_output=True, timeout=120)
    if result.returncode != 0:
        raise CheckError(f"no {patch} in {commit}: {result.stderr.decode().strip()}")
    paths = re.findall(r"^\+\+\+ b/(\S+)", result.stdout.decode(), flags=re.M)
    if not paths:
        raise CheckError(f"{commit}:{patch} names no file")
    # files that the patch creates are not in the commit
    listed = subprocess.run(["git", "-C", str(REPO), "ls-tree", "-r", "--name-only", commit, "--", *paths],
                            capture_output=True, text=True, timeout=120)
    if listed.returncode != 0:
        raise CheckError(f"git ls-tree {commit}: {listed.stderr.strip()}")
    return listed.stdout.split()


def apply_patch(dest: Path, patch: str) -> int:
    """Apply a patch of the extracted tree at fuzz 0; returns the number of files patched."""
    if shutil.which("patch") is None:
        raise CheckError("GNU patch not found")
    for dry in (True, False):
        command = ["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-", "-i", str(dest / patch)]
        if dry:
            command.insert(1, "--dry-run")
        result = subprocess.run(command, cwd=dest, capture_output=True, text=True, timeout=120)
        output = (result.stdout + result.stderr).splitlines()
        unclean = [line for line in output if not CLEAN_PATCH.match(line)]
        if result.returncode != 0 or unclean:
            raise CheckError(f"{patch} does not apply cleanly at fuzz 0 (exit {result.returncode}): "
                             + "; ".join(unclean[:5]))
    return len(output)


def bench_note(commit: str) -> str:
    """Whether the working tree's bench and cases equal the reference commit's."""
    result = subprocess.run(["git", "-C", str(REPO), "diff", "--quiet", commit, "--", "tb", "tests/cases"],
                            capture_output=True)
    state = {0: "equal to", 1: "different from"}.get(result.returncode, "not comparable with")
    return f"bench: tb/ and tests/cases of the working tree for both trees, {state} {commit}'s"


def main() -> int:
    """Build both trees, run and compare, print one line a run and the verdict."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ref", default="5a6ae30", help="reference commit (default 5a6ae30, release 1.1)")
    parser.add_argument("--ref-patch", metavar="PATH",
                        help="a patch in the reference commit (path from its root), applied to its extracted tree")
    parser.add_argument("--new", type=Path, default=REPO,
                        help="tree holding the new rtl/ and design.json (default: this working tree)")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "trace" / "compare", help="work folder")
    parser.add_argument("--threads", type=int, default=4, help="verilator jobs, split over the two builds")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"bench runs at a time (at most {MAX_JOBS})")
    parser.add_argument("--timeout", type=float, default=0.0,
                        help="seconds a run may take (default: three times design.json's bench seconds)")
    parser.add_argument("--only", action="append", default=[], help="only this bench run (repeatable)")
    parser.add_argument("--self-test", action="store_true",
                        help="only the self-test: build the reference and delay one port of one trace")
    parser.add_argument("--trace", type=Path, help="with --self-test: use this trace, build nothing")
    parser.add_argument("--delay-port", help="with --self-test: the output port to delay (default: first that moves)")
    args = parser.parse_args()
    prefix = "SELF-TEST" if args.self_test else "TRACE"
    try:
        return checks(args, prefix)
    except CheckError as error:
        print(f"{prefix} FAIL: {error}")
        return 1


def checks(args: argparse.Namespace, prefix: str) -> int:
    """The compare or the self-test; raises CheckError on a failure."""
    start = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, MAX_JOBS))

    ref_root = work / "ref" / "tree"
    if args.self_test and args.trace:
        ports = top_ports(REPO, read_design(REPO))
        ok, message = self_test(args.trace.resolve(), ports, args.delay_port, work)
        print(f"SELF-TEST {'PASS' if ok else 'FAIL'}: {message}")
        return 0 if ok else 1

    reference = args.ref
    if args.ref_patch:
        extract(args.ref, ref_root, [args.ref_patch] + patched_paths(args.ref, args.ref_patch))
        count = apply_patch(ref_root, args.ref_patch)
        reference = f"{args.ref} with {args.ref_patch}"
        print(f"ref: {args.ref_patch} of {args.ref} applied at fuzz 0 to {count} files")
    else:
        extract(args.ref, ref_root)
    ref_design = read_design(ref_root)
    ref_ports = top_ports(ref_root, ref_design)
    print(bench_note(args.ref))
    trees = {"ref": (ref_root, ref_design, ref_ports)}
    if not args.self_test:
        new_root = args.new.resolve()
        new_design = read_design(new_root)
        trees["new"] = (new_root, new_design, top_ports(new_root, new_design))
    run_design = trees["new"][1] if "new" in trees else ref_design

    plusargs = list(ref_design["bench"]["plusargs"])
    missing = [p for p in plusargs if p not in run_design["bench"]["plusargs"]]
    if missing:
        raise CheckError(f"bench runs of {reference} missing from the new design.json: {missing}")
    left_out = [p for p in run_design["bench"]["plusargs"] if p not in plusargs]
    if left_out:
        print(f"runs not in {reference}'s design.json, left out: {' '.join(left_out)}")
    if args.self_test and not args.only:
        args.only = ["workload"]
    if args.only:
        plusargs = [p for p in plusargs if p.removeprefix("+test=") in args.only]
        if len(plusargs) != len(args.only):
            raise CheckError(f"unknown run among {args.only}")
    if not plusargs:
        raise CheckError("design.json lists no bench runs")
    period = float(run_design["clocks"][0]["period_ns"])
    timeout = args.timeout or 3 * float(run_design["bench"].get("seconds", 40))

    threads = max(1, args.threads // len(trees))
    for tag, (root, _, _) in trees.items():
        (work / tag).mkdir(parents=True, exist_ok=True)
        print(f"{tag}: rtl/ and design.json of {reference if tag == 'ref' else root}")
    with ThreadPoolExecutor(max_workers=len(trees)) as pool:
        futures = {tag: pool.submit(build, root, design, work / tag, threads, TRACE_PROBE)
                   for tag, (root, design, _) in trees.items()}
        exes = {tag: future.result() for tag, future in futures.items()}
    print(f"built {', '.join(trees)} in {time.monotonic() - start:.1f} s")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {(tag, plusarg): pool.submit(trace_run, exes[tag], plusarg, period, timeout, work / tag,
                                               trees[tag][2])
                   for plusarg in plusargs for tag in trees}
        traces, errors = {}, []
        for key, future in futures.items():
            try:
                traces[key] = future.result()
            except CheckError as error:
                errors.append(f"{key[0]} {error}")
    if errors:
        raise CheckError("; ".join(errors))

    first = traces[("ref", plusargs[0])]
    if args.self_test:
        ok, message = self_test(first, ref_ports, args.delay_port, work)
        print(f"SELF-TEST {'PASS' if ok else 'FAIL'}: {message}")
        return 0 if ok else 1

    problems = []
    for plusarg in plusargs:
        name = plusarg.removeprefix("+test=")
        same, message, _ = compare(traces[("ref", plusarg)], traces[("new", plusarg)])
        print(f"run {name}: {message}")
        if not same:
            problems.append(f"{name} differs")
    ok, message = self_test(first, ref_ports, args.delay_port, work / "ref")
    print(f"self-test {'passed' if ok else 'FAILED'}: {message}")
    if not ok:
        problems.append(f"self-test: {message}")
    print(f"{len(plusargs)} runs on two trees in {time.monotonic() - start:.1f} s")
    if problems:
        print(f"TRACE FAIL: {'; '.join(problems)}")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
