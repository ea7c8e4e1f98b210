"""Utilization of the L: cells and macros over the L's core area, the notch excluded (run with openroad -python)."""

from __future__ import annotations

import argparse
import os
import sys
from dataclasses import dataclass

import odb


@dataclass
class Utilization:
    """Areas in square microns and the resulting figure."""

    core: float
    cells: float
    taps: float
    macros: float
    excluded: float
    cell_count: int
    macro_count: int
    spare_cells: float = 0.0
    spare_count: int = 0

    @property
    def figure(self) -> float:
        """Cells, taps and macros over the L's core area."""
        return (self.cells + self.taps + self.macros) / self.core


def polygon_area(points: list[tuple[int, int]]) -> float:
    """Area of a simple polygon in square database units (shoelace formula)."""
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def measure(block: odb.dbBlock) -> Utilization:
    """Areas of the L's core and of what stands in it.

    The core is the database's core polygon, so the clip unit's quarter never
    counts. Every standard cell of the netlist counts, placed or not, taps
    included, except fill and decap (LEF class CORE SPACER).
    """
    scale = float(block.getDbUnitsPerMicron()) ** 2
    points = [(point.x(), point.y()) for point in block.getCoreAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    core = polygon_area(points) / scale
    if core <= 0:
        raise ValueError("the database has no core area")
    cells = taps = macros = excluded = spare_cells = 0.0
    cell_count = macro_count = spare_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        kind = master.getType()
        if master.isBlock():
            macros += area
            macro_count += 1
        elif kind == "CORE_SPACER":
            excluded += area
        elif kind == "CORE_WELLTAP":
            taps += area
        else:
            cells += area
            cell_count += 1
            if inst.getName().startswith("spare_"):
                spare_cells += area
                spare_count += 1
    return Utilization(core, cells, taps, macros, excluded, cell_count, macro_count, spare_cells, spare_count)


def read_block(path: str) -> odb.dbBlock:
    """The top block of a database file."""
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        raise ValueError(f"cannot read {path}")
    return db.getChip().getBlock()


def main() -> int:
    """Print the L's utilization of a database."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    args = parser.parse_args()
    try:
        result = measure(read_block(args.database))
    except ValueError as error:
        print(f"l_util: FAIL: {error}")
        return 1
    print(f"L utilization {result.figure:.3f}: cells {result.cells:.1f} um2 ({result.cell_count}),"
          f" taps {result.taps:.1f} um2, macros {result.macros:.1f} um2 ({result.macro_count})"
          f" over the L's core area {result.core:.1f} um2; fill and decap {result.excluded:.1f} um2 not counted;"
          f" spare cells {result.spare_cells:.1f} um2 ({result.spare_count}) of the cells, without them"
          f" {result.figure - result.spare_cells / result.core:.3f} with {result.cell_count - result.spare_count} cells")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
