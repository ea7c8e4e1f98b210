#!/usr/bin/env python3
"""Checks inside the RTL that the port bench cannot see, on the RTL and on broken copies.

The macro clock gates and their enables change power only, the kept flag of a remap entry is
read by nothing but moc_rewrite's assertion, and an extra bank write of the
packer lands in a free slot, so no port shows a fault in them. This script
builds the bench of design.json with moc_gate_monitor bound into every
moc_clock_gate (an $error when gclk rises after a low phase of clk that ended
with en and test_en low, or while clk is low) and moc_pack_monitor into
moc_pack (an $error when a write group loads more or fewer bank write
registers than it keeps records) and moc_remap_read_monitor into moc_rewrite
(an $error when a remap bank's read clock enable is high without an
unanswered lookup of that bank in the request registers), and runs every
bench run on the RTL: each must end in BENCH PASS, every gate must have had
rising gclk edges judged, and the packer write groups and the read clock
enables too. It then builds copies of the RTL, each with one
fault, and runs the workload on each:

* the latched enable of the staging write clock gates held high at the AND;
* the latched enable of the remap read clock gates held high;
* the latch input of the staging read clock gates held high;
* bit 17 of remap bank 1's write data inverted (the kept flag of entry 1);
* clk inverted at the AND of the remap write clock gates;
* bit 17 of remap bank 7's write data held at 0;
* bit 1 of bank 3's rank held at 0 in the packer's bank-valid compare;
* q_valid held high in rewrite's remap read clock enables;
* the done flag of each lookup held low in those enables.
* the record-head select copy of slice 4 missing the pop that leaves entry 2
  (moc_xbus's assertion that every copy is the one-hot of the read pointer).

A copy passes only when the workload stops on the expected message, from the
expected instance, before BENCH PASS.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MONITOR = [HERE / "moc_gate_monitor.sv", HERE / "moc_gate_monitor_bind.sv",
           HERE / "moc_pack_monitor.sv", HERE / "moc_pack_monitor_bind.sv",
           HERE / "moc_remap_read_monitor.sv", HERE / "moc_remap_read_monitor_bind.sv"]
BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 120
# the 24 macro clock gates and one gate per record-head select copy (moc_pkg's HEAD_SLICES)
HEAD_SLICES = re.search(r"localparam int HEAD_SLICES = (\d+);", (ROOT / "rtl" / "moc_pkg.sv").read_text())
GATE_COUNT = 24 + int(HEAD_SLICES.group(1)) if HEAD_SLICES else None
MONITOR_RE = re.compile(r"^GATE_MONITOR (?P<scope>\S+) judged=(?P<judged>\d+)$")
PACK_RE = re.compile(r"^PACK_MONITOR (?P<scope>\S+) judged=(?P<judged>\d+)$")
REMAP_READ_RE = re.compile(r"^REMAP_READ_MONITOR (?P<scope>\S+) judged=(?P<judged>\d+)$")
GATE_MESSAGE = "moc_gate_monitor: gclk rose after a low phase with en and test_en low"
GATE_LOW_MESSAGE = "moc_gate_monitor: gclk rose while clk is low"
PACK_MESSAGE = "moc_pack_monitor: a write group loads"
REMAP_READ_MESSAGE = "moc_remap_read_monitor: remap read clock enable"
KEPT_MESSAGE = "moc_rewrite: a looked-up vertex is not marked kept in the remap"
COPY_MESSAGE = "moc_xbus: head select copy 4 differs from the read pointer"

# the gate copy takes a fault by parameter: 1 holds the latched enable high, 2 the latch input, 3 inverts clk
# at the AND
GATE_FAULT = [
    ("rtl/moc_clock_gate.sv", "module moc_clock_gate (", "module moc_clock_gate #(parameter int FAULT = 0) ("),
    ("rtl/moc_clock_gate.sv", "en_latched = en || test_en;", "en_latched = (FAULT == 2) || en || test_en;"),
    ("rtl/moc_clock_gate.sv", "assign gclk = clk && en_latched;",
     "assign gclk = ((FAULT == 3) ? !clk : clk) && ((FAULT == 1) || en_latched);"),
]

# (name, edits, message, pattern of the instance that must print it first)
BREAKS = [
    ("staging write clock, latched enable high",
     GATE_FAULT + [("rtl/moc_sram_stage.sv", "moc_clock_gate u_wclk_gate", "moc_clock_gate #(.FAULT(1)) u_wclk_gate")],
     GATE_MESSAGE, r"\.u_tstage\.u_stage_(low|high)\.u_wclk_gate\.u_gate_monitor"),
    ("remap read clock, latched enable high",
     GATE_FAULT + [("rtl/moc_sram_remap.sv", "moc_clock_gate u_rclk_gate", "moc_clock_gate #(.FAULT(1)) u_rclk_gate")],
     GATE_MESSAGE, r"\.g_remap_bank\[\d\]\.u_bank\.u_rclk_gate\.u_gate_monitor"),
    ("staging read clock, latch input high",
     GATE_FAULT + [("rtl/moc_sram_stage.sv", "moc_clock_gate u_rclk_gate", "moc_clock_gate #(.FAULT(2)) u_rclk_gate")],
     GATE_MESSAGE, r"\.u_tstage\.u_stage_(low|high)\.u_rclk_gate\.u_gate_monitor"),
    ("remap bank 1 write data bit 17 inverted",
     [("rtl/moc.sv", ".wdata   (remap_wdata[b])", ".wdata   (remap_wdata[b] ^ ((b == 1) ? (46'(1) << 17) : 46'(0)))")],
     KEPT_MESSAGE, r"\.u_rewrite\b"),
    ("remap write clock, clk inverted at the AND",
     GATE_FAULT + [("rtl/moc_sram_remap.sv", "moc_clock_gate u_wclk_gate", "moc_clock_gate #(.FAULT(3)) u_wclk_gate")],
     GATE_LOW_MESSAGE, r"\.g_remap_bank\[\d\]\.u_bank\.u_wclk_gate\.u_gate_monitor"),
    ("remap bank 7 write data bit 17 held at 0",
     [("rtl/moc.sv", ".wdata   (remap_wdata[b])", ".wdata   (remap_wdata[b] & ~((b == 7) ? (46'(1) << 17) : 46'(0)))")],
     KEPT_MESSAGE, r"\.u_rewrite\b"),
    ("packer bank 3 rank bit 1 held at 0 in the bank-valid compare",
     [("rtl/moc_pack.sv", "group_bank_valid[b] = (3'(bank_rank[b]) < kept_count);",
       "group_bank_valid[b] = (3'(bank_rank[b] & ((b == 3) ? 2'b01 : 2'b11)) < kept_count);")],
     PACK_MESSAGE, r"\.u_pack\.u_pack_monitor"),
    ("remap read clock enables with q_valid held high",
     [("rtl/moc_rewrite.sv", "(q_valid && !q_done[i] && (int'(q_bank[i]) == b))",
       "(1'b1 && !q_done[i] && (int'(q_bank[i]) == b))")],
     REMAP_READ_MESSAGE, r"\.u_rewrite\.u_remap_read_monitor"),
    ("remap read clock enables with each lookup's done flag held low",
     [("rtl/moc_rewrite.sv", "(q_valid && !q_done[i] && (int'(q_bank[i]) == b))",
       "(q_valid && 1'b1 && (int'(q_bank[i]) == b))")],
     REMAP_READ_MESSAGE, r"\.u_rewrite\.u_remap_read_monitor"),
    ("record-head select copy 4 missing the pop that leaves entry 2",
     [("rtl/moc_xbus.sv", ".load       (head_load),", ".load       (head_load && !(s == 4 && store_read == 3'd2)),")],
     COPY_MESSAGE, r"\.u_xbus\b"),
]


def fail(message: str) -> None:
    print(f"RTL MONITORS FAIL: {message}")
    sys.exit(1)


def build(design: dict, rtl: Path, work: Path, threads: int) -> Path:
    """The bench on the RTL under rtl (a tree holding design.json's files), with the monitor bound in."""
    models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not models:
        fail("no macro models")
    sources = [rtl / path for path in design["files"]] + models
    sources += [ROOT / path for path in design["bench"]["files"]] + MONITOR
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    if shutil.which("verilator") is None:
        fail("verilator not found")
    exe = work / "obj" / "bench"
    exe.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in sources]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{work.name}: the build ran past {BUILD_TIMEOUT_S} s")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not exe.is_file():
        fail(f"{work.name}: verilator exit {result.returncode}; log {work / 'build.log'}")
    return exe


def run(exe: Path, work: Path, plusarg: str) -> list[str]:
    """One bench run from the project root; returns its output lines."""
    name = plusarg.removeprefix("+test=")
    command = [str(exe), "+verilator+seed+1", plusarg]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{work.name} {name}: the run went past {RUN_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    (work / f"run.{name}.log").write_text(" ".join(command) + "\n" + output)
    return output.splitlines()


def check_rtl(design: dict, work: Path, threads: int) -> None:
    """Every bench run passes on the RTL with the monitor, and every gate had edges judged."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    exe = build(design, ROOT, work, threads)
    judged: dict[str, int] = {}
    groups = 0
    read_cycles = 0
    for plusarg in design["bench"]["plusargs"]:
        name = plusarg.removeprefix("+test=")
        lines = run(exe, work, plusarg)
        errors = [line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")]
        if errors:
            fail(f"RTL {name}: {errors[0].strip()}")
        if [line for line in lines if line.startswith("BENCH ")] != ["BENCH PASS"]:
            fail(f"RTL {name}: no BENCH PASS; log {work / f'run.{name}.log'}")
        run_judged: dict[str, int] = {}
        for line in lines:
            match = MONITOR_RE.match(line)
            if match:
                run_judged[match["scope"]] = int(match["judged"])
            match = PACK_RE.match(line)
            if match:
                groups += int(match["judged"])
            match = REMAP_READ_RE.match(line)
            if match:
                read_cycles += int(match["judged"])
        if len(run_judged) != GATE_COUNT:
            fail(f"RTL {name}: {len(run_judged)} gate monitors reported, {GATE_COUNT} expected")
        for scope, count in run_judged.items():
            judged[scope] = judged.get(scope, 0) + count
        print(f"RTL {name}: BENCH PASS, {sum(run_judged.values())} gclk edges judged, "
              f"fewest at one gate {min(run_judged.values())}")
    idle = [scope for scope, count in judged.items() if count == 0]
    if idle:
        fail(f"no gclk edge judged at {idle[0]} in any run")
    if groups == 0:
        fail("the packer monitor judged no write group in any run")
    if read_cycles == 0:
        fail("the remap read clock monitor judged no cycle with an enable high in any run")
    print(f"RTL: {groups} packer write groups judged, {read_cycles} cycles with a remap read clock enable high")


def check_break(design: dict, index: int, work: Path, threads: int) -> None:
    """A copy of the RTL with one fault stops on its message in the workload."""
    name, edits, message, scope = BREAKS[index]
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for path in design["files"]:
        shutil.copy(ROOT / path, work / path)
    for path, old, new in edits:
        text = (work / path).read_text()
        if text.count(old) != 1:
            fail(f"break {index} ({name}): '{old}' is found {text.count(old)} times in {path}, once expected")
        (work / path).write_text(text.replace(old, new))
    exe = build(design, work, work, threads)
    lines = run(exe, work, "+test=workload")
    fired = [line for line in lines if message in line]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if not fired or passed:
        fail(f"break {index} ({name}): message {'seen' if fired else 'not seen'}, "
             f"bench {'passed' if passed else 'did not pass'}; log {work / 'run.workload.log'}")
    if not re.search(scope, fired[0]):
        fail(f"break {index} ({name}): the first message comes from elsewhere: {fired[0].strip()}")
    print(f"break {index} ({name}): {fired[0].strip()}")


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "rtl_monitors")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    if GATE_COUNT is None:
        fail("no HEAD_SLICES in rtl/moc_pkg.sv")
    work = args.work.resolve()
    check_rtl(design, work / "rtl", args.threads)
    for index in range(len(BREAKS)):
        check_break(design, index, work / f"break{index}", args.threads)
    print(f"RTL MONITORS PASS ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
