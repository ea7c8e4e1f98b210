"""Copy of a database with one deliberate fault for the rule, floorplan and head select checks (run with openroad -python)."""

from __future__ import annotations

import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_rules import (liberty_files, read_liberty_classes, routed, signal_mterms,  # noqa: E402
                         trace_clock, wire_shapes)


class Refused(Exception):
    """The database cannot take this fault."""


def padding(block: odb.dbBlock, classes: dict[str, str]) -> str:
    """Move the signal cell right of a padded one against it."""
    rows: dict[int, list[odb.dbInst]] = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE" and inst.isPlaced() and signal_mterms(master):
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for y in sorted(rows):
        cells = sorted(rows[y], key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(cells, cells[1:]):
            if left.getMaster().getName() in classes and right.getMaster().getName() not in classes \
                    and right.getBBox().xMin() > left.getBBox().xMax():
                x, y0 = right.getLocation()
                shift = right.getBBox().xMin() - left.getBBox().xMax()
                right.setLocation(x - shift, y0)
                return f"{right.getName()} moved against padded {left.getName()}"
    raise Refused("no padded cell with a free gap to its right neighbour")


def reserved(block: odb.dbBlock, geometry: dict) -> str:
    """A fill shape and a supply strap on reserved M7 tracks."""
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    xs = sorted(grid.getGridX())
    period = geometry["reserved_m7"]["period_tracks"]
    phase = geometry["reserved_m7"]["phase_tracks"]
    track = [x for index, x in enumerate(xs) if index % period == phase][len(xs) // (2 * period)]
    half = m7.getWidth() // 2
    odb.dbFill_create(block, False, 0, m7, track - half, 10000, track + half, 12000)
    done = f"fill on the reserved M7 track at x = {track}"
    supply = block.findNet("VDD")
    if supply is not None:
        strap = odb.dbSWire_create(supply, "ROUTED")
        odb.dbSBox_create(strap, m7, track - half, 20000, track + half, 24000, "STRIPE")
        done += ", and a VDD strap there"
    return done


def trunk(block: odb.dbBlock, classes: dict[str, str], pins: dict[str, tuple[int, int]]) -> str:
    """An M3 detour, far from any pin, on a routed trunk net."""
    if not routed(block):
        raise Refused("the database is not routed, so it has no trunk wires to break")
    nets, _, cells = trace_clock(block, "clk", classes, pins)
    tech = block.getDataBase().getTech()
    m3 = tech.findLayer("M3")
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        segments = [shape for shape in wire_shapes(wire) if shape[0] == "segment" and shape[1] in ("M6", "M7")]
        long = [shape for shape in segments if max(shape[4] - shape[2], shape[5] - shape[3]) > 8000]
        if not long:
            continue
        _, _, x1, y1, x2, y2 = long[0]
        x, y = (x1 + x2) // 2 // 36 * 36 + 18, (y1 + y2) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(m3, "ROUTED")
        encoder.addPoint(x, y - 2000)
        encoder.addPoint(x, y + 2000)
        encoder.end()
        return f"4 um M3 segment added to trunk net {net.getName()} at ({x}, {y})"
    raise Refused(f"no routed trunk net with a long M6/M7 segment among {len(nets)} ({cells} tree cells)")


def macro(block: odb.dbBlock, geometry: dict) -> str:
    """Turn the first ring bank so that its pins face away from its channel."""
    master = geometry["macros"]["ring"]["master"]
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                   key=lambda inst: inst.getBBox().xMin())
    if not banks:
        raise Refused("no ring bank")
    bank = banks[0]
    x, y = bank.getLocation()
    status = bank.getPlacementStatus()
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R0" if bank.getOrient() != "R0" else "MY")
    bank.setLocation(x, y)
    bank.setPlacementStatus(status)
    return f"{bank.getName()} turned to {bank.getOrient()}"


def pin(block: odb.dbBlock) -> str:
    """Move the first export pin 10 um into the block."""
    for bterm in block.getBTerms():
        if bterm.getName().startswith("exp_"):
            for bpin in bterm.getBPins():
                box = bpin.getBoxes()[0]
                layer = box.getTechLayer()
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, layer, x1 + 10000, y1, x2 + 10000, y2)
                return f"{bterm.getName()} moved 10 um east"
    raise Refused("no export port")


def notch(block: odb.dbBlock) -> str:
    """Move one placed standard cell into the clip unit's quarter."""
    die = block.getDieArea()
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE" and inst.isPlaced() and signal_mterms(inst.getMaster()):
            inst.setLocation(die.xMax() * 3 // 4, die.yMax() * 3 // 4)
            return f"{inst.getName()} moved into the north-east quarter"
    raise Refused("no placed standard cell")


def chain(block: odb.dbBlock) -> str:
    """Cut the scan link into one flop in the middle of a chain."""
    linked = [inst for inst in block.getInsts()
              if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None
              and not inst.findITerm("SI").getNet().getBTerms()]
    if not linked:
        raise Refused("no stitched scan flop")
    target = linked[len(linked) // 2]
    target.findITerm("SI").disconnect()
    return f"scan input of {target.getName()} disconnected"


def spare_groups(block: odb.dbBlock) -> dict[str, list[odb.dbInst]]:
    """Spare cells by group number."""
    groups: dict[str, list[odb.dbInst]] = {}
    for inst in block.getInsts():
        parts = inst.getName().split("_")
        if parts[0] == "spare" and len(parts) > 2:
            groups.setdefault(parts[1], []).append(inst)
    if not groups:
        raise Refused("no spare cell")
    return groups


def spare_group(block: odb.dbBlock) -> str:
    """Remove the middle spare group, its tie net with it."""
    groups = spare_groups(block)
    group = sorted(groups)[len(groups) // 2]
    nets = {iterm.getNet().getName() for inst in groups[group] for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getName().startswith(f"spare_{group}_")}
    for inst in groups[group]:
        odb.dbInst_destroy(inst)
    for name in nets:
        odb.dbNet_destroy(block.findNet(name))
    return f"spare group {group} removed ({len(groups[group])} cells)"


def spare_cell(block: odb.dbBlock) -> str:
    """Delete one gate of the first spare group."""
    groups = spare_groups(block)
    inst = sorted((inst for inst in groups[sorted(groups)[0]] if "_nand2_" in inst.getName()),
                  key=lambda inst: inst.getName())[-1]
    name = inst.getName()
    odb.dbInst_destroy(inst)
    return f"spare cell {name} deleted"


def spare_unfixed(block: odb.dbBlock) -> str:
    """Let one spare flop be moved by legalization."""
    groups = spare_groups(block)
    inst = next(inst for inst in groups[sorted(groups)[-1]] if "_sdfh_" in inst.getName())
    inst.setPlacementStatus("PLACED")
    return f"spare cell {inst.getName()} unfixed (PLACED)"


def spare_tie(block: odb.dbBlock) -> str:
    """Move the tie of the first spare group 5 um east, still fixed, as the tie split did (DR-33)."""
    groups = spare_groups(block)
    tie = next(inst for inst in groups[sorted(groups)[0]] if inst.getName().endswith("_tielo"))
    x, y = tie.getLocation()
    tie.setPlacementStatus("PLACED")
    tie.setLocation(x + 5000, y)
    tie.setPlacementStatus("FIRM")
    return f"spare tie {tie.getName()} moved 5 um east"
SELECT_BUFFER = re.compile(r"^u_xbus[./]g_head\\?\[(\d+)\\?\][./]u_select[./]g_select\\?\[(\d+)\\?\][./]u_buffer$")


def select_buffers(block: odb.dbBlock) -> dict[tuple[int, int], odb.dbInst]:
    """The record-head select buffers by slice and pointer bit."""
    found = {}
    for inst in block.getInsts():
        match = SELECT_BUFFER.match(inst.getName())
        if match:
            found[(int(match.group(1)), int(match.group(2)))] = inst
    if (0, 0) not in found or (1, 0) not in found:
        raise Refused("no record-head select buffers of slices 0 and 1")
    return found


def buffer_output(inst: odb.dbInst) -> odb.dbNet:
    """The net a buffer drives."""
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    raise Refused(f"{inst.getName()} drives no net")


def select_level(block: odb.dbBlock) -> str:
    """A second buffer on one select net: half its loads moved behind a new buffer."""
    buffer = select_buffers(block)[(0, 0)]
    net = buffer_output(buffer)
    net.setDoNotTouch(False)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    extra = odb.dbInst_create(block, buffer.getMaster(), "select_level_fault")
    extra.setLocation(*buffer.getLocation())
    extra.setPlacementStatus("PLACED")
    tail = odb.dbNet_create(block, "select_level_fault_net")
    extra.findITerm("A").connect(net)
    extra.findITerm("Y").connect(tail)
    for load in loads[len(loads) // 2:]:
        load.disconnect()
        load.connect(tail)
    net.setDoNotTouch(True)
    return f"{len(loads) - len(loads) // 2} loads of {net.getName()} moved behind a second buffer"


def select_merge(block: odb.dbBlock) -> str:
    """The loads of one copy's select net reconnected to another copy's buffer, as a merge would."""
    buffers = select_buffers(block)
    kept, merged = buffer_output(buffers[(0, 0)]), buffer_output(buffers[(1, 0)])
    kept.setDoNotTouch(False)
    merged.setDoNotTouch(False)
    loads = [iterm for iterm in merged.getITerms() if iterm.isInputSignal()]
    for load in loads:
        load.disconnect()
        load.connect(kept)
    kept.setDoNotTouch(True)
    merged.setDoNotTouch(True)
    return f"{len(loads)} loads of {merged.getName()} moved to {kept.getName()}"


def select_away(block: odb.dbBlock) -> str:
    """One copy's cells 40 um from where placement put them, as without the pull."""
    prefix = select_buffers(block)[(3, 0)].getName().split("g_select")[0]
    moved = 0
    for inst in block.getInsts():
        rest = inst.getName()[len(prefix):] if inst.getName().startswith(prefix) else ""
        if rest.startswith(("pointer_n", "g_select", "u_gate")):
            x, y = inst.getLocation()
            inst.setLocation(x + 40000 if x < block.getDieArea().xMax() // 2 else x - 40000, y)
            moved += 1
    if not moved:
        raise Refused("no copy cell of slice 3")
    return f"{moved} copy cells of {prefix} moved 40 um"


def main() -> int:
    """Read, break, write."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=["padding", "reserved", "trunk", "macro", "pin", "notch", "chain",
                                          "spare_group", "spare_cell", "spare_unfixed", "spare_tie",
                                          "select_level", "select_merge", "select_away"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--geometry", default="flow/geometry.json")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.source) is None or db.getChip() is None:
        print(f"break: cannot read {args.source}")
        return 1
    block = db.getChip().getBlock()
    geometry = json.loads(Path(args.geometry).read_text())
    suffixes = {inst.getMaster().getName().rsplit("_", 1)[-1] for inst in block.getInsts()
                if "_ASAP7_75t_" in inst.getMaster().getName()}
    classes, pins = read_liberty_classes(liberty_files(os.environ["FLOW_HOME"], suffixes))
    try:
        if args.fault == "padding":
            done = padding(block, classes)
        elif args.fault == "reserved":
            done = reserved(block, geometry)
        elif args.fault == "trunk":
            done = trunk(block, classes, pins)
        elif args.fault == "macro":
            done = macro(block, geometry)
        elif args.fault == "pin":
            done = pin(block)
        elif args.fault == "notch":
            done = notch(block)
        elif args.fault == "spare_group":
            done = spare_group(block)
        elif args.fault == "spare_cell":
            done = spare_cell(block)
        elif args.fault == "spare_unfixed":
            done = spare_unfixed(block)
        elif args.fault == "spare_tie":
            done = spare_tie(block)
        elif args.fault == "select_level":
            done = select_level(block)
        elif args.fault == "select_merge":
            done = select_merge(block)
        elif args.fault == "select_away":
            done = select_away(block)
        else:
            done = chain(block)
    except Refused as error:
        print(f"break {args.fault}: refused: {error}")
        return 2
    odb.write_db(db, args.target)
    print(f"break {args.fault}: {done}; written to {args.target}")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
