#!/usr/bin/env python3
"""Enable rates of the macro clock gates on the workload run.

Builds the top-level bench of a tree's design.json (default: this working
tree) with Verilator, the RTL, the macro models and a probe bound into every
moc_clock_gate (moc_rate_probe.sv, with a tag bound into every macro wrapper
that names the wrapper's module), runs one bench run (default workload) and
reads the probes' end-of-run lines. Each gate is classed by the module of its
wrapper and its instance name. The window is every rising clk edge at which
moc's rst_n port is sampled high, to the end of the run (the bench's drain
included). It prints one line per gate, a table per pin class and the
bench's FIGURE lines. It fails on a build failure, a run that does not end in
BENCH PASS, no gate, an unclassed gate, a missing class, a wrapper without
its gates, an empty window, or a gate whose gclk edges differ from the edges
at which en or test_en was high.
"""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_traces import REPO, CheckError, build, read_design, run_bench  # noqa: E402

HERE = Path(__file__).resolve().parent
RATE_PROBE = [HERE / "moc_rate_probe.sv", HERE / "moc_rate_tag.sv", HERE / "moc_rate_bind.sv"]
PROBE_RE = re.compile(r"^RATE_PROBE (?P<scope>\S+) edges=(?P<edges>\d+) en=(?P<en>\d+) test_en=(?P<test_en>\d+)"
                      r" open=(?P<open>\d+) gclk=(?P<gclk>\d+) all_edges=(?P<all_edges>\d+)$")
TAG_RE = re.compile(r"^RATE_TAG (?P<scope>\S+) (?P<kind>\S+)$")
FIGURE_RE = re.compile(r"^FIGURE (?P<name>\S+) (?P<value>\S+)$")
# pin class, wrapper module, gate instance (Architecture, 13)
CLASSES = [
    ("remap write clock", "moc_sram_remap", "u_wclk_gate"),
    ("remap read clock", "moc_sram_remap", "u_rclk_gate"),
    ("staging write clock", "moc_sram_stage", "u_wclk_gate"),
    ("staging read clock", "moc_sram_stage", "u_rclk_gate"),
    ("ring clock", "moc_sram_ring", "u_clk_gate"),
]


def parent(scope: str, levels: int) -> tuple[str, list[str]]:
    """The scope with its last levels removed, and the removed names."""
    parts = scope.split(".")
    return ".".join(parts[:-levels]), parts[-levels:]


def rates(lines: list[str], name: str) -> int:
    """Class the gates, print the lines and the table; raises CheckError on a failure."""
    probe_lines = [line for line in lines if line.startswith("RATE_PROBE")]
    tag_lines = [line for line in lines if line.startswith("RATE_TAG")]
    probes = [PROBE_RE.match(line) for line in probe_lines]
    tags = [TAG_RE.match(line) for line in tag_lines]
    bad = [line for line, match in zip(probe_lines + tag_lines, probes + tags) if match is None]
    if bad:
        raise CheckError(f"cannot parse the probe line: {bad[0]}")
    if not probes:
        raise CheckError(f"{name}: no moc_clock_gate instance reported (no RATE_PROBE line)")
    wrappers = {}
    for tag in tags:
        scope, _ = parent(tag["scope"], 1)
        wrappers[scope] = tag["kind"]
    members = {label: [] for label, _, _ in CLASSES}
    problems = []
    for probe in probes:
        scope, (gate, _) = parent(probe["scope"], 2)
        kind = wrappers.get(scope)
        label = next((lab for lab, module, inst in CLASSES if module == kind and inst == gate), None)
        gate_scope = f"{scope}.{gate}"
        counts = {key: int(probe[key]) for key in ("edges", "en", "test_en", "open", "gclk", "all_edges")}
        rate = counts["en"] / counts["edges"] if counts["edges"] else 0.0
        print(f"gate {gate_scope}: en high at {counts['en']} of {counts['edges']} edges after release ({rate:.4f}),"
              f" test_en {counts['test_en']}, gclk edges {counts['gclk']}, all edges {counts['all_edges']}"
              f" [{label or 'unclassed'}]")
        if label is None:
            problems.append(f"{gate_scope} is in no pin class (wrapper module {kind or 'untagged'})")
            continue
        if counts["edges"] == 0:
            problems.append(f"{gate_scope}: no edge after reset release")
        if counts["gclk"] != counts["open"]:
            problems.append(f"{gate_scope}: {counts['gclk']} gclk edges, en or test_en high at {counts['open']}")
        members[label].append((scope, counts))

    print()
    print(f"{'pin class':<20} {'instances':>9} {'mean enable rate':>16} {'min':>7} {'max':>7}"
          f" {'edges':>7} {'en edges':>9}")
    for label, module, _ in CLASSES:
        group = members[label]
        want = sorted(scope for scope, kind in wrappers.items() if kind == module)
        have = sorted(scope for scope, _ in group)
        if not group:
            problems.append(f"no instance of class '{label}'")
            print(f"{label:<20} {0:>9} {'-':>16}")
            continue
        if have != want:
            problems.append(f"class '{label}': gates in {len(have)} of the {len(want)} {module} instances")
        each = [c["en"] / c["edges"] if c["edges"] else 0.0 for _, c in group]
        edges = sorted({c["edges"] for _, c in group})
        print(f"{label:<20} {len(group):>9} {sum(each) / len(each):>16.4f} {min(each):>7.4f} {max(each):>7.4f}"
              f" {'/'.join(str(e) for e in edges):>7} {sum(c['en'] for _, c in group):>9}")
    total = sum(len(group) for group in members.values())
    print(f"{'all classes':<20} {total:>9}")
    print("edges: rising clk edges of each gate with moc's rst_n sampled high; en edges: their sum over the class")

    figures = [FIGURE_RE.match(line) for line in lines if line.startswith("FIGURE ")]
    for figure in figures:
        if figure is None:
            problems.append("cannot parse a FIGURE line")
            continue
        print(f"bench FIGURE {figure['name']} {figure['value']} (mean cycles per workgroup of the figure's window)")
        if figure["name"] == "wg_cycles":
            cycles = float(figure["value"])
            for label, _, _ in CLASSES:
                group = members[label]
                if group:
                    each = [c["en"] / c["edges"] for _, c in group if c["edges"]]
                    if each:
                        print(f"  {label}: {sum(each) / len(each) * cycles:.1f} enabled edges per gate"
                              f" per {cycles:g}-cycle workgroup at the whole-run mean rate")
    if not figures:
        print(f"bench printed no FIGURE line in run {name}")
    if problems:
        raise CheckError("; ".join(problems))
    return total


def main() -> int:
    """Build, run once, print the gates and the table, then the verdict."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=REPO,
                        help="tree holding rtl/ and design.json (default: this working tree)")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "trace" / "rates", help="work folder")
    parser.add_argument("--threads", type=int, default=4, help="verilator and compile jobs")
    parser.add_argument("--run", default="workload", help="bench run of design.json (default workload)")
    parser.add_argument("--timeout", type=float, default=0.0,
                        help="seconds the run may take (default: three times design.json's bench seconds)")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        root = args.root.resolve()
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = read_design(root)
        plusarg = f"+test={args.run}"
        if plusarg not in design["bench"]["plusargs"]:
            raise CheckError(f"{args.run} is not a bench run of {root / 'design.json'}")
        timeout = args.timeout or 3 * float(design["bench"].get("seconds", 40))
        exe = build(root, design, work, args.threads, RATE_PROBE)
        lines = run_bench(exe, plusarg, [], float(design["clocks"][0]["period_ns"]), timeout,
                          work / f"run.{args.run}.log")
        print(f"run {args.run} on rtl/ and design.json of {root}: BENCH PASS")
        total = rates(lines, args.run)
    except CheckError as error:
        print(f"RATES FAIL: {error}")
        return 1
    print(f"RATES PASS: {total} gates in {len(CLASSES)} classes; {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
