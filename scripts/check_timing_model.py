#!/usr/bin/env python3
"""Hold moc's Liberty timing models to flat timing of the routed block.

At each corner the same ports are timed twice, each in an openroad session
with that corner alone: flat, on the views' netlist and that corner's SPEF,
and through the corner's model, instantiated once in a wrapper netlist. Both
read the SDC that the models were written from, with every chosen input
at input delay 0 and every chosen output at output delay 0 and 2.88 fF (a
point of the models' load table). For a rising and a falling edge at each
port, the setup and hold time of each input and the late clock-to-output of
each output must agree within the tolerance. Those agree to 0.5 ps on sound
views, so 2 ps is four times that, and far below the errors the check is for:
a driving cell counted into the arcs (about 25 ps) or the other corner's
model (tens of ps).

A model has one delay table an output arc, the late one, so its early
clock-to-output (which the cluster's hold checks use) is later than flat
timing's. That gap is printed for each output and its largest value named,
but not judged.
"""

from __future__ import annotations

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

INPUTS = ["exp_valid", "exp_cfg", "exp_tri_idx[0]", "exp_tri_idx[95]", "exp_tri_last",
          "exp_vtx_data[0]", "exp_vtx_data[1023]", "exp_vtx_last", "clip_tri_ready", "clip_rec_ready"]
OUTPUTS = ["exp_ready", "clip_tri_valid", "clip_tri_idx[0]", "clip_tri_idx[95]", "clip_tri_last",
           "clip_rec_valid", "clip_rec_data[0]", "clip_rec_data[511]", "clip_rec_slot[7]", "clip_rec_last"]
EDGES = ("rise", "fall")
TOLERANCE_PS = 2.0
TIMEOUT_S = 1800


class Unusable(Exception):
    """A view or a session result that the check cannot use."""


def model_constraints(path: Path) -> tuple[float, float, float]:
    """Period and setup and hold uncertainty of the models' SDC, which must set no driving cell."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unusable(f"model SDC {path}: {error}") from error
    if "set_driving_cell" in text:
        raise Unusable(f"model SDC {path} sets a driving cell, which write_timing_model counts into every arc")
    period = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
    setup = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    hold = re.search(r"set_clock_uncertainty -hold ([\d.]+)", text)
    if not (period and setup and hold):
        raise Unusable(f"model SDC {path}: no core_clk period or uncertainty")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def write_wrapper(netlist: Path, wrapper: Path) -> None:
    """A netlist moc_wrapper with moc's ports and one instance of moc, from the header of moc's netlist."""
    declarations: list[str] = []
    names: list[str] = []
    try:
        with netlist.open() as stream:
            inside = False
            for line in stream:
                if line.startswith("module moc "):
                    inside = True
                    continue
                if not inside:
                    continue
                match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
                if match:
                    declarations.append(line.strip())
                    names.append(match.group(3))
                elif declarations and line.strip() and not line.strip().startswith(("input", "output")):
                    break
    except OSError as error:
        raise Unusable(f"netlist {netlist}: {error}") from error
    if "clk" not in names:
        raise Unusable(f"netlist {netlist}: no port declarations of moc found")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    wrapper.write_text(f"module moc_wrapper ({', '.join(names)});\n" + "".join(f"  {d}\n" for d in declarations)
                       + f"  moc u_moc (\n    {connections});\nendmodule\n")


def time_ports(view: str, corner: str, views: Path, liberty: Path, wrapper: Path,
               work: Path) -> dict[tuple[str, str, str], float]:
    """Run one session of port_timing.tcl and read its slacks in ps, by (port, edge at the port, check)."""
    table = work / f"{view}_{corner}.csv"
    log = work / f"{view}_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, MOC_PORT_VIEW=view, MOC_PORT_CORNER=corner, MOC_PORT_VIEWS=str(views),
                       MOC_PORT_LIBERTY=str(liberty), MOC_PORT_WRAPPER=str(wrapper),
                       MOC_PORT_INPUTS=" ".join(INPUTS), MOC_PORT_OUTPUTS=" ".join(OUTPUTS),
                       MOC_PORT_CSV=str(table), MOC_THREADS="2")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/port_timing.tcl"]
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False)
    except subprocess.TimeoutExpired as error:
        raise Unusable(f"{view} timing at {corner} timed out after {TIMEOUT_S} s, see {log}") from error
    if result.returncode != 0 or not table.exists():
        raise Unusable(f"{view} timing at {corner} failed (exit {result.returncode}), see {log}")
    slacks: dict[tuple[str, str, str], float] = {}
    with table.open() as stream:
        for row in csv.DictReader(stream):
            slacks[(row["port"], row["edge"], row["check"])] = float(row["slack_ps"])
    wanted = {(port, edge, check) for port in INPUTS + OUTPUTS for edge in EDGES for check in ("setup", "hold")}
    if set(slacks) != wanted:
        raise Unusable(f"{view} timing at {corner}: {len(wanted - set(slacks))} ports or checks missing, see {log}")
    return slacks


def main() -> int:
    """Time the ports flat and through the models at each corner, compare, print and exit."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, default=Path(os.environ.get("MOC_BUILD", "build/moc")) / "views")
    parser.add_argument("--work", type=Path, default=Path("build/check_views"))
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="time this Liberty as the corner's model instead of views/moc_CORNER.lib")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()
    models = {corner: args.views / f"moc_{corner}.lib" for corner in args.corners}
    for item in args.model:
        corner, _, path = item.partition("=")
        models[corner] = Path(path)

    failures = 0
    early_gaps: dict[str, float] = {}
    try:
        period, setup_margin, hold_margin = model_constraints(args.views / "moc_model.sdc")
        args.work.mkdir(parents=True, exist_ok=True)
        wrapper = args.work / "moc_wrapper.v"
        write_wrapper(args.views / "moc.v", wrapper)
        for corner in args.corners:
            model = models[corner]
            if not model.is_file():
                raise Unusable(f"model {model} does not exist")
            name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", model.read_text(errors="replace"), re.M)
            if name is None or name.group(1) != f"moc_{corner}":
                failures += 1
                print(f"model {corner}: FAIL ({model} is library {name.group(1) if name else 'unknown'}, not moc_{corner})")
            flat = time_ports("flat", corner, args.views, model, wrapper, args.work)
            timed = time_ports("model", corner, args.views, model, wrapper, args.work)
            print(f"corner {corner}: {model} against flat timing of moc.v with moc_{corner}.spef (ps)")
            print(f"  {'port':20} {'edge':5} {'figure':16} {'flat':>8} {'model':>8} {'diff':>7}")
            for port in INPUTS + OUTPUTS:
                is_input = port in INPUTS
                for edge, check in ((edge, check) for check in ("setup", "hold") for edge in EDGES):
                    key = (port, edge, check)
                    difference = timed[key] - flat[key]
                    # slacks to figures: setup and hold time at an input, clock-to-output at an output
                    if check == "setup":
                        figure = "setup" if is_input else "clock-to-out max"
                        values = [period - setup_margin - s for s in (flat[key], timed[key])]
                    else:
                        figure = "hold" if is_input else "clock-to-out min"
                        values = [(-s - hold_margin) if is_input else (s + hold_margin)
                                  for s in (flat[key], timed[key])]
                    judged = is_input or check == "setup"
                    bad = judged and abs(difference) > args.tolerance_ps
                    failures += bad
                    if not judged:
                        early_gaps[corner] = max(early_gaps.get(corner, 0.0), values[1] - values[0])
                    print(f"  {port:20} {edge:5} {figure:16} {values[0]:8.1f} {values[1]:8.1f} {difference:+7.1f}"
                          + ("  over tolerance" if bad else "" if judged else "  not judged"))
    except Unusable as error:
        print(f"MODEL FAIL: cannot check: {error}")
        return 1
    for corner, gap in early_gaps.items():
        print(f"early clock-to-output at {corner}: the model is up to {gap:.1f} ps later than flat timing"
              " (one table an arc), so hold at the cluster on moc's outputs is that much optimistic")
    verdict = f"FAIL: {failures} figures off by more than {args.tolerance_ps} ps" if failures else "PASS"
    print(f"MODEL {verdict} (tolerance {args.tolerance_ps} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
