"""Record-head select copies of a stage database: one buffer level, no merge, placement (run with openroad -python)."""

from __future__ import annotations

import argparse
import math
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
# Design review DR-30: a select buffer drives at most about 130 pins.
MAX_SELECT_LOADS = 130
# A copy's flops and buffers stay within this distance of their slice's select
# cells' centre (Architecture, 16), after legalization.
MAX_COPY_DISTANCE_UM = 10.0
SLICE_RE = re.compile(r"^u_xbus[./]g_head\\?\[(\d+)\\?\][./]u_select[./](.*)$")
FLOP_RE = re.compile(r"^pointer_n\\?\[(\d+)\\?\]")
BUFFER_RE = re.compile(r"^g_select\\?\[(\d+)\\?\][./]u_buffer$")
# cells that would add a level between the designed buffer and the select gates
LEVEL_PREFIXES = ("BUF", "INV", "HB")


class Unreadable(Exception):
    """An input the check needs is missing or cannot be read."""


def package_value(name: str) -> int:
    """An integer localparam of moc_pkg."""
    text = (ROOT / "rtl" / "moc_pkg.sv").read_text()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    if not match:
        raise Unreadable(f"no {name} in rtl/moc_pkg.sv")
    return int(match.group(1))


def designed_buffer() -> str:
    """The kit buffer that synthesis maps each select buffer to."""
    text = (ROOT / "flow" / "orfs" / "select_buffer_map.v").read_text()
    match = re.search(r"^\s*(\w+_ASAP7_75t_\w+)\s+_TECHMAP_REPLACE_", text, re.M)
    if not match:
        raise Unreadable("no kit buffer in flow/orfs/select_buffer_map.v")
    return match.group(1)


def allowed_masters(mapped: str) -> set[str]:
    """The mapped buffer, and the sizes above it that the ECO stage's slew repair may give a select buffer."""
    match = re.match(r"^BUFx(\w+)_ASAP7_75t_(\w+)$", mapped)
    if not match:
        return {mapped}
    ladder = ["12f", "16f", "24"]
    sizes = ladder[ladder.index(match.group(1)):] if match.group(1) in ladder else [match.group(1)]
    return {f"BUFx{size}_ASAP7_75t_{match.group(2)}" for size in sizes}


def driver(net: odb.dbNet | None) -> odb.dbITerm | None:
    """The instance pin that drives a net."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst: odb.dbInst) -> odb.dbNet | None:
    """The net on an instance's signal output."""
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def centre(inst: odb.dbInst) -> tuple[float, float]:
    """Centre of an instance's box."""
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main() -> int:
    """Read the database and judge every copy."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--before-place", action="store_true",
                        help="a database before the placement stage: judge the netlist, not the places "
                             "nor the repair marks that the placement stage sets")
    args = parser.parse_args()
    failed: list[str] = []

    def report(name: str, misses: list[str], detail: str) -> None:
        print(f"check {name}: {'FAIL' if misses else 'PASS'} ({detail})")
        for miss in misses[:8]:
            print(f"  e.g. {miss}")
        if misses:
            failed.append(name)

    try:
        slices_expected = package_value("HEAD_SLICES")
        entries = package_value("RQ_BEATS") - 2
        buffer_master = designed_buffer()
        db = odb.dbDatabase.create()
        if not os.path.isfile(args.database) or odb.read_db(db, args.database) is None or db.getChip() is None:
            raise Unreadable(f"cannot read the database {args.database}")
        block = db.getChip().getBlock()
    except (OSError, Unreadable) as error:
        print(f"HEAD SELECT FAIL: cannot check: {error}")
        return 1
    dbu = block.getDbUnitsPerMicron()

    # the cells of each slice, by kind
    slices: dict[int, dict[str, dict]] = {}
    for inst in block.getInsts():
        match = SLICE_RE.match(inst.getName())
        if not match:
            continue
        cells = slices.setdefault(int(match.group(1)), {"flop": {}, "buffer": {}, "gate": [], "select": []})
        rest = match.group(2)
        if (flop := FLOP_RE.match(rest)):
            cells["flop"].setdefault(int(flop.group(1)), []).append(inst)
        elif (buffer := BUFFER_RE.match(rest)):
            cells["buffer"][int(buffer.group(1))] = inst
        elif rest == "u_gate" or rest.startswith("u_gate_clone"):
            cells["gate"].append(inst)
        else:
            cells["select"].append(inst)

    # every copy whole: a flop and a buffer a pointer bit, one clock gate
    misses: list[str] = []
    if sorted(slices) != list(range(slices_expected)):
        misses.append(f"slices {sorted(slices)}, expected 0 to {slices_expected - 1}")
    for slice_index, cells in sorted(slices.items()):
        for kind in ("flop", "buffer"):
            if sorted(cells[kind]) != list(range(entries)):
                misses.append(f"slice {slice_index}: {kind}s for bits {sorted(cells[kind])}, expected 0 to {entries - 1}")
        for bit, flops in sorted(cells["flop"].items()):
            if len(flops) != 1:
                misses.append(f"slice {slice_index}: {len(flops)} flops for bit {bit}")
        if len(cells["gate"]) != 1:
            misses.append(f"slice {slice_index}: {len(cells['gate'])} clock gates, one expected")
    report("select_copies", misses, f"{len(slices)} copies of {entries} flops, {entries} buffers and a gate each")

    # one buffer level: flop, designed buffer, select gates of the same slice only
    misses = []
    loads_seen: list[int] = []
    for slice_index, cells in sorted(slices.items()):
        gates = cells["gate"]
        for bit, buffer in sorted(cells["buffer"].items()):
            name = buffer.getName()
            if buffer.getMaster().getName() not in allowed_masters(buffer_master):
                misses.append(f"{name} is {buffer.getMaster().getName()}, not {buffer_master} or a size above it")
            if not args.before_place and not buffer.isDoNotTouch():
                misses.append(f"{name} is not kept from repair (dont_touch)")
            inputs = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()]
            source = driver(inputs[0].getNet()) if inputs else None
            flop = cells["flop"].get(bit, [None])[0]
            if source is None or flop is None or source.getInst().getName() != flop.getName():
                found = "nothing" if source is None else source.getInst().getName()
                misses.append(f"{name} is driven by {found}, not by its copy's flop")
            elif gates:
                clock = [iterm for iterm in flop.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"
                         or iterm.getMTerm().getName() == "CLK"]
                gate = driver(clock[0].getNet()) if clock else None
                if gate is None or gate.getInst().getName() != gates[0].getName():
                    misses.append(f"{flop.getName()} is not clocked by its copy's gate {gates[0].getName()}")
            net = output_net(buffer)
            if net is None:
                misses.append(f"{name} drives no net")
                continue
            if not args.before_place and not net.isDoNotTouch():
                misses.append(f"select net {net.getName()} is not kept from repair (dont_touch)")
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            loads_seen.append(len(loads))
            if not loads or len(loads) > MAX_SELECT_LOADS:
                misses.append(f"select net {net.getName()} has {len(loads)} loads, 1 to {MAX_SELECT_LOADS} expected")
            for load in loads:
                inst = load.getInst()
                if inst.getMaster().getName().startswith(LEVEL_PREFIXES):
                    misses.append(f"select net {net.getName()} drives {inst.getName()} ({inst.getMaster().getName()}), "
                                  "a second level")
                match = SLICE_RE.match(inst.getName())
                if not match or int(match.group(1)) != slice_index:
                    misses.append(f"select net {net.getName()} of slice {slice_index} reaches {inst.getName()}, "
                                  "outside its slice")
    detail = (f"{len(loads_seen)} select nets, loads {min(loads_seen)} to {max(loads_seen)} (at most {MAX_SELECT_LOADS}), "
              f"buffer {buffer_master}" if loads_seen else "no select net")
    report("select_levels", misses or ([] if loads_seen else ["no select net"]), detail)

    # places: each copy's flops and buffers by the centre of its slice's select cells
    if args.before_place:
        print("check select_place: not judged (--before-place)")
    else:
        misses = []
        farthest = 0.0
        for slice_index, cells in sorted(slices.items()):
            select = [inst for inst in cells["select"] if inst.isPlaced()]
            if not select:
                misses.append(f"slice {slice_index}: no placed select cell")
                continue
            points = [centre(inst) for inst in select]
            cx = sum(x for x, _ in points) / len(points)
            cy = sum(y for _, y in points) / len(points)
            copy = [flops[0] for flops in cells["flop"].values()] + list(cells["buffer"].values())
            for inst in copy:
                if not inst.isPlaced():
                    misses.append(f"{inst.getName()} is not placed")
                    continue
                x, y = centre(inst)
                distance = math.hypot(x - cx, y - cy) / dbu
                farthest = max(farthest, distance)
                if distance > MAX_COPY_DISTANCE_UM:
                    misses.append(f"{inst.getName()} is {distance:.1f} um from its slice's select centre "
                                  f"({cx / dbu:.1f}, {cy / dbu:.1f})")
        report("select_place", misses,
               f"farthest copy cell {farthest:.1f} um from its slice's select centre, at most {MAX_COPY_DISTANCE_UM} um")

    print(f"HEAD SELECT {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
