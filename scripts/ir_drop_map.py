"""Drop map of both rails from sign-off's voltage files, one panel a rail.

Run as: openroad -python -no_init -no_splash scripts/ir_drop_map.py FINAL.odb IR_FOLDER OUT.png TITLE
Each pixel shows the worst drop of the cell terminals in it, as a share of the supply, on a scale
from 0 to 2.5% with the 2% limit in red; the feed points of signoff/moc.power.toml are marked.
"""
import sys
import tomllib
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_pictures import Canvas, colour  # noqa: E402

database_path, folder, out_path, title = sys.argv[1:5]
supply = 0.63
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
box = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
sources = tomllib.loads((Path(__file__).resolve().parent.parent / "signoff" / "moc.power.toml").read_text())["power"]["sources"]

# scale: white to yellow to orange up to the limit, red above it
stops = [(0.0, colour("#ffffff")), (1.0, colour("#ffe08a")), (1.6, colour("#f59e42")), (2.0, colour("#d9480f")),
         (2.0001, colour("#c00000")), (2.5, colour("#600000"))]


def tint(percent: float):
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if percent <= high:
            share = 0.0 if high == low else (percent - low) / (high - low)
            return tuple(a[i] + (b[i] - a[i]) * share for i in range(3))
    return stops[-1][1]


panels = []
for net in ("VDD", "VSS"):
    path = Path(folder) / f"{net}.voltage.csv"
    with path.open() as handle:
        if handle.readline().strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
            sys.exit(f"ir_drop_map: unexpected header in {path}")
        rows = []
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                sys.exit(f"ir_drop_map: unparsed line in {path}: {line.strip()}")
            volts = float(fields[-1])
            drop = volts if net == "VSS" else supply - volts
            rows.append((float(fields[-3]), float(fields[-2]), 100.0 * drop / supply))
    points = np.array(rows)
    canvas = Canvas(box, 900, footer=30)
    columns, rows_px = canvas.to_px(points[:, 0], points[:, 1])
    worst = np.full((canvas.height, canvas.width), -1.0)
    np.maximum.at(worst, (np.clip(rows_px.astype(int), 0, canvas.height - 1),
                          np.clip(columns.astype(int), 0, canvas.width - 1)), points[:, 2])
    for row, column in zip(*np.nonzero(worst >= 0)):
        canvas.paint(column - 1, row - 1, column + 1, row + 1, tint(worst[row, column]))
    for macro in macros:
        canvas.frame((macro.xMin() / dbu, macro.yMin() / dbu, macro.xMax() / dbu, macro.yMax() / dbu), colour("#303030"))
    for layer, x, y in sources[net]:
        c, r = canvas.to_px(x, y)
        canvas.paint(int(c) - 3, int(r) - 3, int(c) + 3, int(r) + 3, colour("#1f4fd8"))
    top = int(np.argmax(points[:, 2]))
    c, r = canvas.to_px(points[top, 0], points[top, 1])
    canvas.frame((points[top, 0] - 3, points[top, 1] - 3, points[top, 0] + 3, points[top, 1] + 3), colour("#000000"), 2)
    canvas.text(10, canvas.height - 22, f"{net}: worst {points[top, 2]:.2f}% at ({points[top, 0]:.1f}, {points[top, 1]:.1f}) um; "
                f"blue: feed points; scale 0 white, 1.6 orange, 2.0 red", colour("#000000"))
    panels.append(canvas.pixels)

heading = Canvas.from_pixels(np.ones((24, 900, 3), dtype=np.float32))
heading.text(10, 8, title, colour("#000000"))
picture = Canvas.from_pixels(np.concatenate([heading.pixels] + panels, axis=0))
picture.save(Path(out_path))
print(f"ir_drop_map: {out_path}")
