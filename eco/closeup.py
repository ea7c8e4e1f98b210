"""Close-up of release 1.4's ECO region (run with openroad -python).

Usage: closeup.py FINAL.odb ADDED.txt REMOVED_AT.txt OUT.png
Draws the window around every cell that the ECO added (ADDED.txt, one
'name master x y' line a cell, written by eco/edit.tcl) and every cell that
it removed (REMOVED_AT.txt, 'name master x y'): start cells grey, new gates
green, the two new registers red, the removed gates' places as black
frames, the signal wires of the new cells' nets by layer.
"""

from __future__ import annotations

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from check_rules import wire_shapes  # noqa: E402
from layout_pictures import Canvas, LAYER_COLOURS, LAYERS, colour  # noqa: E402

MARGIN_UM = 4.0


def read_cells(path: Path) -> list[tuple[str, str, float, float]]:
    cells = []
    for line in path.read_text().splitlines():
        if line.strip():
            name, master, x, y = line.split()
            cells.append((name, master, float(x), float(y)))
    return cells


def main() -> int:
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        print(f"eco closeup: cannot read {sys.argv[1]}")
        return 1
    block = database.getChip().getBlock()
    dbu = float(block.getDbUnitsPerMicron())
    added = read_cells(Path(sys.argv[2]))
    removed = read_cells(Path(sys.argv[3]))
    if not added:
        print("eco closeup: no added cell")
        return 1
    new_insts = []
    for name, *_ in added:
        inst = block.findInst(name)
        if inst is None:
            print(f"eco closeup: added cell {name} is not in {sys.argv[1]}")
            return 1
        new_insts.append(inst)
    xs = [inst.getBBox().xMin() / dbu for inst in new_insts] + [inst.getBBox().xMax() / dbu for inst in new_insts]
    ys = [inst.getBBox().yMin() / dbu for inst in new_insts] + [inst.getBBox().yMax() / dbu for inst in new_insts]
    xs += [x / dbu for _, _, x, _ in removed]
    ys += [y / dbu for _, _, _, y in removed]
    x1, y1, x2, y2 = min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM
    canvas = Canvas((x1, y1, x2, y2), 1400, footer=40)

    def near(b: tuple[float, float, float, float]) -> bool:
        return b[2] >= x1 and b[0] <= x2 and b[3] >= y1 and b[1] <= y2

    new_names = {inst.getName() for inst in new_insts}
    for inst in block.getInsts():
        if inst.getName() in new_names:
            continue
        bb = inst.getBBox()
        b = (bb.xMin() / dbu, bb.yMin() / dbu, bb.xMax() / dbu, bb.yMax() / dbu)
        if near(b):
            canvas.fill(b, colour("#e4e4e4"), 1.0)
            canvas.frame(b, colour("#b0b0b0"))
    nets = {}
    for inst in new_insts:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets[net.getName()] = net
    for net in nets.values():
        wire = net.getWire()
        if wire is None:
            continue
        for kind, layer, a1, b1, a2, b2 in wire_shapes(wire):
            b = (a1 / dbu, b1 / dbu, a2 / dbu, b2 / dbu)
            if kind == "via" or not near(b):
                continue
            tint = LAYER_COLOURS[LAYERS.index(layer)] if layer in LAYERS else "#000000"
            canvas.fill(b, colour(tint), 0.35)
    for inst in new_insts:
        bb = inst.getBBox()
        b = (bb.xMin() / dbu, bb.yMin() / dbu, bb.xMax() / dbu, bb.yMax() / dbu)
        register = inst.getMaster().getName().startswith("SDF")
        canvas.fill(b, colour("#d02020" if register else "#20a040"), 0.85)
        canvas.frame(b, colour("#000000"))
    for name, master, x, y in removed:
        master_db = database.findMaster(master)
        width = master_db.getWidth() / dbu if master_db else 0.5
        height = master_db.getHeight() / dbu if master_db else 0.27
        canvas.frame((x / dbu, y / dbu, x / dbu + width, y / dbu + height), colour("#000000"), 2)
    canvas.text(14, canvas.height - 36, f"{Path(sys.argv[1]).name} ({x1:.1f}, {y1:.1f})-({x2:.1f}, {y2:.1f}) um: "
                f"{len(added)} cells added, {len(removed)} removed", colour("#000000"))
    canvas.text(14, canvas.height - 22, "green: new gates; red: new registers; black frame: removed gate's place; "
                "grey: start cells; wires of the new cells' nets M2 grey M3 green M4 blue M5 orange M6 purple M7 red",
                colour("#000000"))
    canvas.save(Path(sys.argv[4]))
    print(f"eco closeup: {sys.argv[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
