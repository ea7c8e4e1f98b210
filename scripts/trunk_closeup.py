"""Close-up of a layout spot, all layers: cells, pins, supply shapes and trunk wires (run with openroad -python).

Usage: trunk_closeup.py DB OUT.png X1 Y1 X2 Y2 NET [NET ...]
Draws the window X1..X2, Y1..Y2 (um): cell outlines (grey), supply shapes on
M1 to M9 (pale, VDD red, VSS blue), the named nets' pins (black frames) and
wires by layer, each pin's open window of the trunk rounds at 0.3 um (dotted
frame), and the wire segments that the clock-trunk rule fails (thick magenta).
"""

from __future__ import annotations

import sys
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_rules import PIN_ACCESS_UM, wire_shapes  # noqa: E402
from layout_pictures import Canvas, LAYER_COLOURS, LAYERS, colour, footer  # noqa: E402

SUPPLY_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


class Spot:
    """Minimal stand-in for the pictures' layout: a window and a source name."""

    def __init__(self, source: str) -> None:
        self.source = source


def main() -> int:
    if len(sys.argv) < 8:
        print(__doc__)
        return 2
    path, out = sys.argv[1], Path(sys.argv[2])
    x1, y1, x2, y2 = (float(v) for v in sys.argv[3:7])
    names = sys.argv[7:]
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"trunk_closeup: cannot read {path}")
        return 1
    block = database.getChip().getBlock()
    dbu = float(block.getDbUnitsPerMicron())
    canvas = Canvas((x1, y1, x2, y2), 1000, footer=40)

    def near(b: tuple[float, float, float, float]) -> bool:
        return b[2] >= x1 and b[0] <= x2 and b[3] >= y1 and b[1] <= y2

    for inst in block.getInsts():
        bb = inst.getBBox()
        b = (bb.xMin() / dbu, bb.yMin() / dbu, bb.xMax() / dbu, bb.yMax() / dbu)
        if near(b):
            canvas.frame(b, colour("#c8c8c8"))
    for name, tint in (("VDD", "#e06060"), ("VSS", "#6080e0")):
        net = block.findNet(name)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer not in SUPPLY_LAYERS:
                    continue
                b = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                if near(b):
                    # upper layers fainter so that the cells' rails stay readable
                    canvas.fill(b, colour(tint), 0.10 if layer in ("M8", "M9") else 0.25)
    reach = 0.3
    rule = PIN_ACCESS_UM
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"trunk_closeup: no net {name}")
            return 1
        windows = []
        for iterm in net.getITerms():
            bb = iterm.getBBox()
            b = (bb.xMin() / dbu, bb.yMin() / dbu, bb.xMax() / dbu, bb.yMax() / dbu)
            windows.append((b[0] - rule, b[1] - rule, b[2] + rule, b[3] + rule))
            canvas.frame((b[0] - reach, b[1] - reach, b[2] + reach, b[3] + reach), colour("#909090"))
            canvas.fill(b, colour("#000000"), 0.6)
        wire = net.getWire()
        if wire is None:
            continue
        for kind, layer, a1, b1, a2, b2 in wire_shapes(wire):
            b = (a1 / dbu, b1 / dbu, a2 / dbu, b2 / dbu)
            if not near(b) or kind == "via":
                continue
            tint = LAYER_COLOURS[LAYERS.index(layer)] if layer in LAYERS else "#000000"
            canvas.fill(b, colour(tint), 0.9)
            inside = any(w[0] <= b[0] and w[1] <= b[1] and b[2] <= w[2] and b[3] <= w[3] for w in windows)
            if layer not in ("M6", "M7") and not inside:
                canvas.frame((b[0] - 0.03, b[1] - 0.03, b[2] + 0.03, b[3] + 0.03), colour("#ff00ff"), 3)
    rows = [f"{l} {c}" for l, c in zip(LAYERS, LAYER_COLOURS)]
    canvas.text(14, canvas.height - 36, f"{Path(path).name} ({x1}, {y1})-({x2}, {y2}) um: {', '.join(names)}",
                colour("#000000"))
    canvas.text(14, canvas.height - 22, "wires M2 grey M3 green M4 blue M5 orange M6 purple M7 red; magenta frame:"
                " off M6/M7 outside 1 um of own pins; grey frame: pin window 0.3 um; pale red/blue: VDD/VSS",
                colour("#000000"))
    canvas.save(out)
    print(f"trunk_closeup: {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
