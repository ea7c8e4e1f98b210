#!/usr/bin/env python3
"""The macro wrappers' clock-enable assertions, seen firing on a broken copy of the RTL.

Copies the RTL of design.json into a work folder, holds one macro clock gate's
enable low there (the write or read clock of the remap banks, the clock of
the ring banks, the read or write clock of a staging macro), builds the bench with Verilator
and runs the workload. The check passes only when every broken copy stops on
its wrapper's assertion message before BENCH PASS. Where the enable is
connected more than once (the two staging macros), the first is broken.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# (file, text to replace, replacement, message the assertion must print)
BREAKS = [
    ("rtl/moc.sv", ".wclk_en (remap_wen[b]),", ".wclk_en (1'b0),",
     "moc_sram_remap: write enable without the write clock enable"),
    ("rtl/moc_ring.sv", ".clk_en  (write_valid[b] || (issue && next_banks[b])),", ".clk_en  (1'b0),",
     "moc_sram_ring: chip enable without the clock enable"),
    ("rtl/moc.sv", ".rclk_en (remap_rclk_en[b]),", ".rclk_en (1'b0),",
     "moc_sram_remap: read enable without the read clock enable"),
    ("rtl/moc_tstage.sv", ".rclk_en (stg_rd_req),", ".rclk_en (1'b0),",
     "moc_sram_stage: read enable without the read clock enable"),
    ("rtl/moc_tstage.sv", ".wclk_en (write_valid),", ".wclk_en (1'b0),",
     "moc_sram_stage: write enable without the write clock enable"),
]


def fail(message: str) -> None:
    print(f"GATE ASSERT FAIL: {message}")
    sys.exit(1)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gate_assert")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    design = json.loads((ROOT / "design.json").read_text())
    models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not models:
        fail("no macro models")
    for index, (name, old, new, message) in enumerate(BREAKS):
        work = args.work.resolve() / f"break{index}"
        shutil.rmtree(work, ignore_errors=True)
        (work / "rtl").mkdir(parents=True)
        for path in design["files"]:
            shutil.copy(ROOT / path, work / path)
        text = (work / name).read_text()
        if old not in text:
            fail(f"{name}: the enable to break ({old}) is not found")
        (work / name).write_text(text.replace(old, new, 1))
        sources = [str(work / path) for path in design["files"]] + [str(p) for p in models] + \
                  [str(ROOT / path) for path in design["bench"]["files"]]
        command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                   "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench"] + sources
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
        if result.returncode != 0:
            fail(f"break {index}: verilator exit {result.returncode}: {result.stderr[-500:]}")
        run = subprocess.run([str(work / "obj" / "bench"), "+verilator+seed+1", "+test=workload"], cwd=ROOT,
                             capture_output=True, text=True, timeout=900)
        output = run.stdout + run.stderr
        (work / "run.log").write_text(output)
        fired = [line for line in output.splitlines() if message in line]
        passed = any(line.strip() == "BENCH PASS" for line in output.splitlines())
        if not fired or passed:
            fail(f"break {index} ({name}: {new}): assertion {'fired' if fired else 'did not fire'}, "
                 f"bench {'passed' if passed else 'did not pass'}; log {work / 'run.log'}")
        print(f"break {index} ({name}: {old} -> {new}): {fired[0].strip()}")
    print("GATE ASSERT PASS")


if __name__ == "__main__":
    main()
