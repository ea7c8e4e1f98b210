#!/usr/bin/env python3
"""Compare two build folders of one commit, stage output by stage output.

Every database, netlist, DEF, route guide, SPEF, view and stage report is
compared by content (MD5); in the text files a header line that gives the
time the file was written (SPEF *DATE, Liberty date) is left out of the hash.
The GDS files are compared by KLayout's strmcmp, since a GDS header carries
the time it was written too. Prints one line a file and exits 1
when any file differs or is missing in either build.
Usage: scripts/compare_builds.py BUILD_A BUILD_B   (each the folder that holds 1_synth.v)
"""
import hashlib
import re
import subprocess
import sys
from pathlib import Path

FILES = [
    "1_synth.v", "1_synth.sdc", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_grt.odb", "route.guide",
    "6_trunk_1.odb", "6_trunk_2.odb", "6_trunk_3.odb", "6_drt.odb", "6_drt.def", "6_drt.spef",
    "6_eco_placed.odb", "6_eco.odb", "6_final.odb", "6_final.def", "6_final.v", "6_final_pg.v",
    "views/moc.lef", "views/moc_ss.lib", "views/moc_ff.lib",
    "views/moc_func.sdc", "views/moc_capture.sdc", "views/moc_shift.sdc",
    "reports/place/scan_chains.csv", "reports/cts/scan_chains.csv", "reports/cts/timing.txt",
    "reports/cts/clock.txt", "reports/cts/gate_enables.txt", "reports/drt/trunk_groups.txt",
    "reports/grt/timing.txt", "reports/drt/timing.txt", "reports/eco/timing.txt",
    "reports/eco/cut_repair.txt", "reports/eco/cut_check.txt",
    "reports/final/clock.txt", "reports/final/hold_buffers.txt", "reports/final/l_util.txt",
    "reports/final/slvt_share.txt", "reports/final/rules.txt",
    "reports/place/ties.txt", "reports/drt/trunk_rule.txt", "reports/drt/trunk_windows.txt",
    "reports/final/slew_near_limit.txt",
    "reports/floorplan/spares.rpt", "reports/final/spares.txt", "reports/final/head_select_eco.txt",
    "reports/final/head_select.txt",
]
GDS = ["6_final.gds"]
# the line that gives the time a file was written, by the kinds that carry one
DATED = {".spef": re.compile(rb"^\*DATE\b"), ".lib": re.compile(rb"^\s*date\s*:")}


def md5(path: Path) -> str:
    """MD5 of the file; of a SPEF or Liberty file without its date line."""
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        if path.suffix in DATED:
            for line in stream:
                if not DATED[path.suffix].match(line):
                    digest.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main() -> int:
    args = sys.argv[1:]
    files = FILES
    if len(args) != 2:
        sys.exit(__doc__)
    a, b = Path(args[0]), Path(args[1])
    differ = 0
    for name in files:
        fa, fb = a / name, b / name
        if not fa.is_file() or not fb.is_file():
            print(f"MISSING {name} ({'a' if not fa.is_file() else ''}{'b' if not fb.is_file() else ''})")
            differ += 1
            continue
        ha, hb = md5(fa), md5(fb)
        same = ha == hb
        differ += not same
        print(f"{'equal  ' if same else 'DIFFERS'} {name} {ha}" + ("" if same else f" {hb}"))
    for name in GDS:
        fa, fb = a / name, b / name
        if not fa.is_file() or not fb.is_file():
            print(f"MISSING {name}")
            differ += 1
            continue
        result = subprocess.run(["strmcmp", str(fa), str(fb)], capture_output=True, text=True)
        same = result.returncode == 0
        differ += not same
        print(f"{'equal  ' if same else 'DIFFERS'} {name} (strmcmp exit {result.returncode})")
    print(f"compare_builds: {len(files) + len(GDS) - differ} of {len(files) + len(GDS)} equal")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
