"""Spare cells of a placed or later database against the floorplan's (run with openroad -python)."""

from __future__ import annotations

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_rules import Unreadable  # noqa: E402

# A group (Architecture, 16): 22 LVT cells by kind and master, and one tie.
GROUP = {"nand2": ("NAND2xp5", 4), "nor2": ("NOR2xp33", 4), "inv": ("INVx1", 4), "xnor2": ("XNOR2xp5", 2),
         "aoi22": ("AOI22xp5", 2), "ao22": ("AO22x1", 2), "buf": ("BUFx2", 2), "sdfh": ("SDFHx1", 2)}
TIE = ("tielo", "TIELOx1")
FLAVOUR = "_ASAP7_75t_L"
NAME = re.compile(r"^spare_(\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$")
# Largest distance from a placed cell to the nearest group's cells. The grid of
# about 25 um gives 18 um (half its diagonal) in the open; where macros, their
# pin channels and the ring channels break the grid, the groups beside them
# reach further (DR-31).
MAX_DISTANCE_UM = 21.0
# repeaters that a scan enable or a free-running clock may pass through
REPEATER = re.compile(r"^(BUF|INV|HB)")
EXAMPLES = 5


class Checks:
    """Collects the verdict of every check."""

    def __init__(self) -> None:
        self.failed: list[str] = []

    def report(self, name: str, ok: bool, detail: str, examples: list[str] | None = None) -> None:
        """Print one check and remember a miss."""
        print(f"check {name}: {'PASS' if ok else 'FAIL'} ({detail})")
        for example in (examples or [])[:EXAMPLES]:
            print(f"  e.g. {example}")
        if not ok:
            self.failed.append(name)


def read_block(path: str) -> odb.dbBlock:
    """The top block of a database file."""
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        raise Unreadable(f"cannot read the database {path}")
    return db.getChip().getBlock()


def spares_of(block: odb.dbBlock) -> dict[str, dict[str, odb.dbInst]]:
    """Spare cells by group and by name; a spare_ name of another form is its own group '?'."""
    groups: dict[str, dict[str, odb.dbInst]] = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        groups.setdefault(match.group(1) if match else "?", {})[name] = inst
    return groups


def placement_of(inst: odb.dbInst) -> tuple[int, int, str]:
    """Location and orientation."""
    x, y = inst.getLocation()
    return x, y, inst.getOrient()


def signal_iterms(inst: odb.dbInst) -> list[odb.dbITerm]:
    """Pins other than supplies."""
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def reaches_port(net: odb.dbNet | None, port: str) -> bool:
    """Whether a net is the port's, directly or through repeaters only."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not REPEATER.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [iterm for iterm in signal_iterms(drivers[0].getInst()) if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def check_groups(checks: Checks, placed: dict, floorplan: dict) -> None:
    """The floorplan's groups, all present."""
    missing = sorted(set(floorplan) - set(placed))
    extra = sorted(set(placed) - set(floorplan))
    ok = bool(floorplan) and "?" not in floorplan and not missing and not extra
    checks.report("spare_groups", ok, f"{len(placed)} groups placed, {len(floorplan)} in the floorplan,"
                  f" {len(missing)} missing, {len(extra)} not in the floorplan",
                  [f"group {group} missing" for group in missing] + [f"group {group} not in the floorplan" for group in extra])


def check_cells(checks: Checks, placed: dict) -> None:
    """Each group's cells by kind, index and master, and one tie."""
    wrong = []
    for group, cells in sorted(placed.items()):
        expected = {f"spare_{group}_{TIE[0]}": TIE[1] + FLAVOUR}
        for kind, (master, count) in GROUP.items():
            for index in range(count):
                expected[f"spare_{group}_{kind}_{index}"] = master + FLAVOUR
        found = {name: inst.getMaster().getName() for name, inst in cells.items()}
        for name in sorted(set(expected) - set(found)):
            wrong.append(f"{name} ({expected[name]}) missing")
        for name in sorted(set(found) - set(expected)):
            wrong.append(f"{name} ({found[name]}) is not a cell of a group")
        for name in sorted(set(found) & set(expected)):
            if found[name] != expected[name]:
                wrong.append(f"{name} is {found[name]}, not {expected[name]}")
    total = sum(len(cells) for cells in placed.values())
    by_master = Counter(inst.getMaster().getName() for cells in placed.values() for inst in cells.values())
    detail = ", ".join(f"{master.removesuffix(FLAVOUR)} {count}" for master, count in sorted(by_master.items()))
    checks.report("spare_cells", not wrong and total > 0, f"{total} spare cells ({detail}), {len(wrong)} wrong", wrong)


def check_fixed(checks: Checks, placed: dict, floorplan: dict) -> None:
    """Each spare fixed where the floorplan put it."""
    wrong = []
    count = 0
    for group, cells in sorted(placed.items()):
        for name, inst in sorted(cells.items()):
            count += 1
            origin = floorplan.get(group, {}).get(name)
            if inst.getPlacementStatus() != "FIRM":
                wrong.append(f"{name} is {inst.getPlacementStatus()}, not FIXED")
            if origin is not None and placement_of(inst) != placement_of(origin):
                wrong.append(f"{name} at {placement_of(inst)}, the floorplan put it at {placement_of(origin)}")
    checks.report("spare_placement", not wrong and count > 0,
                  f"{count} spare cells, {len(wrong)} unfixed or moved from the floorplan's place", wrong)


def check_ties(checks: Checks, placed: dict) -> None:
    """Gate inputs and flop data inputs on the group's tie; gate outputs open."""
    wrong = []
    for group, cells in sorted(placed.items()):
        tie = cells.get(f"spare_{group}_{TIE[0]}")
        outputs = [iterm for iterm in signal_iterms(tie) if iterm.isOutputSignal()] if tie else []
        net = outputs[0].getNet() if outputs else None
        if net is None:
            wrong.append(f"group {group} has no tie net")
            continue
        expected = set()
        for name, inst in cells.items():
            if inst is tie:
                continue
            flop = inst.getMaster().findMTerm("SI") is not None
            for iterm in signal_iterms(inst):
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal() and (not flop or pin == "D"):
                    expected.add(iterm.getName("/"))
                    if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                        wrong.append(f"{iterm.getName('/')} is not on its group's tie net {net.getName()}")
                elif iterm.isOutputSignal() and not flop and iterm.getNet() is not None \
                        and any(load.isInputSignal() for load in iterm.getNet().getITerms()):
                    wrong.append(f"{iterm.getName('/')} drives a load")
        loads = {iterm.getName("/") for iterm in net.getITerms() if iterm.isInputSignal()}
        for name in sorted(loads - expected):
            wrong.append(f"{name} on spare tie net {net.getName()}")
        if net.getBTerms():
            wrong.append(f"spare tie net {net.getName()} reaches a port")
    checks.report("spare_ties", not wrong and bool(placed),
                  f"{len(placed)} tie nets, {len(wrong)} wrong connections", wrong)


def check_flops(checks: Checks, placed: dict, stitched: bool) -> None:
    """Spare flops clocked free-running from clk, enabled from scan_en, in a chain."""
    wrong = []
    count = 0
    for cells in placed.values():
        for name, inst in sorted(cells.items()):
            if inst.getMaster().findMTerm("SI") is None:
                continue
            count += 1
            if not reaches_port(inst.findITerm("CLK").getNet(), "clk"):
                wrong.append(f"{name}/CLK is not on clk through repeaters only")
            if not reaches_port(inst.findITerm("SE").getNet(), "scan_en"):
                wrong.append(f"{name}/SE is not on scan_en")
            if stitched and (inst.findITerm("SI").getNet() is None or inst.findITerm("QN").getNet() is None):
                wrong.append(f"{name} is not in a scan chain")
    checks.report("spare_flops", not wrong and count > 0,
                  f"{count} spare flops, {len(wrong)} off the free-running clock, scan_en or a chain", wrong)


def group_boxes(placed: dict) -> list[tuple[int, int, int, int]]:
    """Each group's bounding box over its placed cells, in database units."""
    boxes = []
    for cells in placed.values():
        corners = [inst.getBBox() for inst in cells.values() if inst.isPlaced()]
        if corners:
            boxes.append((min(box.xMin() for box in corners), min(box.yMin() for box in corners),
                          max(box.xMax() for box in corners), max(box.yMax() for box in corners)))
    return boxes


def farthest_cell(block: odb.dbBlock, boxes: list[tuple[int, int, int, int]]) -> tuple[tuple[float, str, float, float], int]:
    """The placed standard cell whose centre lies farthest from every group box, as
    (distance um, name, x um, y um), and the number of cells measured."""
    scale = float(block.getDbUnitsPerMicron())
    worst = (0.0, "", 0.0, 0.0)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not inst.isPlaced() or inst.getName().startswith("spare_"):
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        cells += 1
        distance = min((math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2)) for x1, y1, x2, y2 in boxes),
                       default=math.inf) / scale
        if distance > worst[0]:
            worst = (distance, inst.getName(), x / scale, y / scale)
    return worst, cells


def check_reach(checks: Checks, block: odb.dbBlock, placed: dict) -> None:
    """Largest distance from any placed standard cell to the nearest group (DR-31)."""
    boxes = group_boxes(placed)
    worst, cells = farthest_cell(block, boxes)
    ok = bool(boxes) and cells > 0 and worst[0] <= MAX_DISTANCE_UM
    checks.report("spare_reach", ok, f"largest distance from {cells} placed cells to the nearest of {len(boxes)} groups"
                  f" {worst[0]:.1f} um, at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}) um; bound {MAX_DISTANCE_UM} um")


def main() -> int:
    """Run every spare check and print the verdict."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="the placed or a later database")
    parser.add_argument("--floorplan", default=os.path.join(os.environ.get("MOC_BUILD", "build/moc"), "2_floorplan.odb"),
                        help="the floorplan database, where the spares were placed")
    parser.add_argument("--before-stitch", action="store_true", help="the chains are not stitched yet")
    args = parser.parse_args()
    checks = Checks()
    try:
        block = read_block(args.database)
        floorplan = spares_of(read_block(args.floorplan))
    except Unreadable as error:
        print(f"SPARES: FAIL ({error})")
        return 1
    placed = spares_of(block)
    check_groups(checks, placed, floorplan)
    check_cells(checks, placed)
    check_fixed(checks, placed, floorplan)
    check_ties(checks, placed)
    check_flops(checks, placed, not args.before_stitch)
    check_reach(checks, block, placed)
    if checks.failed:
        print(f"SPARES: FAIL ({', '.join(checks.failed)})")
        return 1
    print("SPARES: PASS")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
