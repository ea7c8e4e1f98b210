"""Placed design against the floorplan and scan targets (run with openroad -python)."""

from __future__ import annotations

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_rules import Unreadable, liberty_files, read_liberty_classes, wire_shapes  # noqa: E402
from l_util import measure  # noqa: E402

# Starting utilization of the L from Requirements, 4 (50%), with a tolerance of
# a few points while the netlist moves; the placed design may grow by the port
# buffers and repair, and must leave room for the tree and hold buffers.
START_UTILIZATION = (0.47, 0.53)
PLACED_UTILIZATION_MAX = 0.60
SCAN_CHAINS = 16
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
CLUSTER_PORTS = ("clk", "rst_n")


class Checks:
    """Collects the verdict of every check."""

    def __init__(self) -> None:
        self.failed: list[str] = []

    def report(self, name: str, ok: bool, detail: str, examples: list[str] | None = None) -> None:
        """Print one check and remember a miss."""
        print(f"check {name}: {'PASS' if ok else 'FAIL'} ({detail})")
        for example in (examples or [])[:5]:
            print(f"  e.g. {example}")
        if not ok:
            self.failed.append(name)


def read_block(path: str) -> odb.dbBlock:
    """The top block of a database file."""
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        raise Unreadable(f"cannot read the database {path}")
    return db.getChip().getBlock()


def box_of(item: object) -> tuple[int, int, int, int]:
    """Corners of an odb box or rectangle."""
    return item.xMin(), item.yMin(), item.xMax(), item.yMax()


def overlaps(a: tuple[int, int, int, int], b: tuple[int, int, int, int]) -> bool:
    """Whether two boxes share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def port_base(name: str) -> str:
    """Port name without its bit index."""
    return re.sub(r"\[\d+\]$", "", name)


def signal_iterms(inst: odb.dbInst) -> list[odb.dbITerm]:
    """Connected signal pins of an instance."""
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


def pins_face(inst: odb.dbInst) -> str:
    """Side of a macro that its signal pins lie on, east or west."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = [(pin.getBBox().xMin() + pin.getBBox().xMax()) / 2 for pin in signal_iterms(inst)]
    if not xs:
        return "unconnected"
    return "east" if sum(xs) / len(xs) > centre else "west"


# outline, notch, keep-outs

def check_outline(checks: Checks, block: odb.dbBlock, geometry: dict) -> tuple[int, int]:
    """The die is the L of the geometry file; returns its width and height."""
    dbu = block.getDbUnitsPerMicron()
    step = round(geometry["outline"]["height_step_um"] * dbu)
    height = round(geometry["outline"]["height_um"] * dbu / step) * step
    width = round(geometry["outline"]["width_per_height"] * height)
    expected = {(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2), (width // 2, height), (0, height)}
    points = {(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()}
    checks.report("outline", points == expected and geometry["outline"]["width_per_height"] == 2,
                  f"die {width / dbu:.2f} x {height / dbu:.2f} um, {len(points)} corners,"
                  f" north-east quarter cut out: {points == expected}")
    return width, height


def check_notch(checks: Checks, block: odb.dbBlock, width: int, height: int) -> None:
    """Nothing of ours in the clip unit's quarter: no cell, row, pin, wire or strap."""
    notch = (width // 2, height // 2, width, height)
    found: list[str] = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch):
            found.append(f"cell {inst.getName()}")
    for row in block.getRows():
        if overlaps(box_of(row.getBBox()), notch):
            found.append(f"row {row.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(box_of(box), notch):
                    found.append(f"pin of {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box_of(box), notch):
                    found.append(f"supply shape of {net.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and overlaps(box_of(wire.getBBox()), notch):
            for kind, layer, *box in wire_shapes(wire):
                if overlaps(tuple(box), notch):
                    found.append(f"{layer} {kind} of {net.getName()}")
                    break
    checks.report("notch_empty", not found, f"{len(found)} objects in the north-east quarter", found)


def check_keepouts(checks: Checks, block: odb.dbBlock, geometry: dict) -> None:
    """No standard cell inside a macro's halo."""
    halo = round(geometry["macro_halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for inst in macros:
        x1, y1, x2, y2 = box_of(inst.getBBox())
        zones.append((inst.getName(), (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    intruders: list[str] = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    checks.report("macro_halos", not intruders,
                  f"{len(macros)} macros, halo {geometry['macro_halo_um']} um, {len(intruders)} cells inside", intruders)


def check_utilization(checks: Checks, placed: odb.dbBlock, floorplan: odb.dbBlock | None) -> None:
    """Starting utilization of the L near 50%, placed utilization with room left."""
    if floorplan is not None:
        start = measure(floorplan).figure
        low, high = START_UTILIZATION
        checks.report("start_utilization", low <= start <= high,
                      f"L utilization {start:.3f} of the floorplan database, target {low:.2f} to {high:.2f}")
    result = measure(placed)
    checks.report("placed_utilization", result.figure <= PLACED_UTILIZATION_MAX,
                  f"L utilization {result.figure:.3f} placed (cells {result.cells:.0f}, taps {result.taps:.0f},"
                  f" macros {result.macros:.0f} over {result.core:.0f} um2), limit {PLACED_UTILIZATION_MAX:.2f}")


# pins

def check_pins(checks: Checks, block: odb.dbBlock, geometry: dict, width: int, height: int, order_file: Path) -> None:
    """Every port on its edge and layer; the clip edge in the pin file's order."""
    west_layers = set(geometry["pins"]["west"]["layers"])
    clip_layer = geometry["pins"]["clip"]["layer"]
    south_layer = geometry["pins"]["south"]["layer"]
    rings = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == geometry["macros"]["ring"]["master"]),
                   key=lambda inst: inst.getBBox().xMin())
    ring_west = rings[0].getBBox().xMin() if rings else width
    misses: list[str] = []
    clip_x: dict[str, int] = {}
    counts = {"west": 0, "clip": 0, "south": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = port_base(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misses.append(f"{name} has no pin")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if base.startswith("exp_"):
            edge_ok = box.xMin() == 0 and layer in west_layers
            counts["west"] += 1
            if not edge_ok:
                misses.append(f"{name} on {layer} at x = {box.xMin()}, not on the west edge")
        elif base.startswith("clip_"):
            edge_ok = box.yMax() == height // 2 and width // 2 <= box.xMin() and box.xMax() <= width and layer == clip_layer
            counts["clip"] += 1
            clip_x[name] = box.xMin()
            if not edge_ok:
                misses.append(f"{name} on {layer} at ({box.xMin()}, {box.yMax()}), not on the inner north-facing edge")
        elif base in SCAN_PORTS or base in CLUSTER_PORTS:
            edge_ok = box.yMin() == 0 and layer == south_layer and box.xMax() <= ring_west
            counts["south"] += 1
            if not edge_ok:
                misses.append(f"{name} on {layer} at ({box.xMin()}, {box.yMin()}), not on the south edge west of the ring")
        else:
            misses.append(f"{name} has no edge in the floorplan")
    try:
        listed = [line.strip() for line in order_file.read_text().splitlines()
                  if line.strip() and not line.strip().startswith("#") and not line.strip().startswith("[")]
    except OSError as error:
        raise Unreadable(f"pin order file {order_file}: {error}") from error
    if sorted(listed) != sorted(clip_x):
        misses.append(f"pin order file lists {len(listed)} pins, the database has {len(clip_x)} clip pins")
    else:
        xs = [clip_x[name] for name in listed]
        out_of_order = [listed[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
        misses.extend(f"{name} breaks the clip unit's pin order" for name in out_of_order)
    checks.report("pin_sides", not misses,
                  f"west {counts['west']}, clip edge {counts['clip']}, south {counts['south']}; {len(misses)} misses", misses)


# macros

def check_macros(checks: Checks, block: odb.dbBlock, geometry: dict, width: int, height: int) -> None:
    """Macro counts, orientations, regions, fixed status and pins facing their channels."""
    dbu = block.getDbUnitsPerMicron()
    misses: list[str] = []
    groups = {name: sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == spec["master"]),
                           key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
              for name, spec in geometry["macros"].items()}
    expected_counts = {"staging": 2, "remap": 2 * geometry["macros"]["remap"]["pairs"],
                       "ring": 2 * geometry["macros"]["ring"]["pairs"]}
    for name, insts in groups.items():
        if len(insts) != expected_counts.get(name, len(insts)):
            misses.append(f"{len(insts)} {name} macros, expected {expected_counts[name]}")
        for inst in insts:
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                misses.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # staging: north-west quarter near the west edge, pins east
    for inst in groups.get("staging", []):
        x1, y1, x2, y2 = box_of(inst.getBBox())
        if inst.getOrient() != geometry["macros"]["staging"]["orientation"] or pins_face(inst) != "east":
            misses.append(f"{inst.getName()} is {inst.getOrient()} with pins {pins_face(inst)}")
        if not (y1 >= height // 2 and x2 <= width // 4):
            misses.append(f"{inst.getName()} lies outside the west half of the north-west quarter")

    # remap banks: one row along the quarter's south side, mirrored pairs facing each other
    remap = groups.get("remap", [])
    if remap and len({inst.getBBox().yMin() for inst in remap}) != 1:
        misses.append("the remap banks do not stand in one row")
    west_limit = round(geometry["macros"]["remap"]["west_fraction"] * width) - dbu
    for index, inst in enumerate(remap):
        x1, y1, x2, y2 = box_of(inst.getBBox())
        orientation = geometry["macros"]["remap"]["orientations"][index % 2]
        facing = "east" if index % 2 == 0 else "west"
        if inst.getOrient() != orientation or pins_face(inst) != facing:
            misses.append(f"{inst.getName()} is {inst.getOrient()} with pins {pins_face(inst)}, expected {orientation} facing {facing}")
        if not (y1 >= height // 2 and y1 < height // 2 + 10 * dbu and x1 >= west_limit and x2 <= width // 2):
            misses.append(f"{inst.getName()} at ({x1 / dbu:.1f}, {y1 / dbu:.1f}) is off the north-west quarter's south side")

    # ring: south edge at the east end, pairs facing channels of at least channel_um
    ring = groups.get("ring", [])
    channel = round(geometry["macros"]["ring"]["channel_um"] * dbu)
    for index, inst in enumerate(ring):
        x1, y1, x2, y2 = box_of(inst.getBBox())
        orientation = geometry["macros"]["ring"]["orientations"][index % 2]
        facing = "east" if index % 2 == 0 else "west"
        if inst.getOrient() != orientation or pins_face(inst) != facing:
            misses.append(f"{inst.getName()} is {inst.getOrient()} with pins {pins_face(inst)}, expected {orientation} facing {facing}")
        if not (y1 < 5 * dbu and x1 >= width // 4 and y2 <= height // 2):
            misses.append(f"{inst.getName()} at ({x1 / dbu:.1f}, {y1 / dbu:.1f}) is off the south edge's east end")
    for west, east in zip(ring[0::2], ring[1::2]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        if gap < channel:
            misses.append(f"channel between {west.getName()} and {east.getName()} is {gap / dbu:.1f} um")
    checks.report("macros", not misses,
                  ", ".join(f"{len(insts)} {name}" for name, insts in groups.items()) + f"; {len(misses)} misses", misses)


def check_ring_select(checks: Checks, block: odb.dbBlock, geometry: dict, classes: dict[str, str]) -> None:
    """One read select copy per ring bank pair, by its pair's channel, its nets within its pair (DR-17)."""
    dbu = block.getDbUnitsPerMicron()
    misses: list[str] = []
    ring = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == geometry["macros"]["ring"]["master"]),
                  key=lambda inst: inst.getBBox().xMin())
    pairs = geometry["macros"]["ring"]["pairs"]
    if len(ring) != 2 * pairs:
        checks.report("ring_select", False, f"{len(ring)} ring banks, expected {2 * pairs}")
        return
    copies: dict[int, list[odb.dbInst]] = {}
    for inst in block.getInsts():
        match = re.search(r"u_ring[./]g_pair\\?\[(\d+)\\?\][./]u_select[./]", inst.getName())
        if match and classes.get(inst.getMaster().getName()) == "sequential":
            copies.setdefault(int(match.group(1)), []).append(inst)
    if sorted(copies) != list(range(pairs)):
        misses.append(f"select copies for pairs {sorted(copies)}, expected {list(range(pairs))}")
    # a pair's zone: the column over its two banks and their channel, from the
    # south edge up to the clip edge at half height, where the record pins are
    for pair, flops in sorted(copies.items()):
        west, east = ring[2 * pair], ring[2 * pair + 1]
        zone = (west.getBBox().xMin(), 0, east.getBBox().xMax(), block.getDieArea().yMax() // 2)
        if len(flops) != 2:
            misses.append(f"pair {pair}: {len(flops)} select flops, expected 2")
        for flop in flops:
            x, y = flop.getLocation()
            if not (zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3]):
                misses.append(f"pair {pair}: {flop.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) is off its pair's zone")
            # every load of the flop's outputs, through buffers and inverters, in the zone
            pending = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            seen = set()
            while pending:
                net = pending.pop()
                if net.getName() in seen:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    load = iterm.getInst()
                    lx, ly = load.getLocation()
                    if not (zone[0] <= lx <= zone[2] and zone[1] <= ly <= zone[3]):
                        misses.append(f"pair {pair}: {flop.getName()} reaches {load.getName()} at ({lx / dbu:.1f}, {ly / dbu:.1f}), off its pair's zone")
                    name = load.getMaster().getName()
                    if name.startswith(("BUF", "INV", "HB")):
                        pending += [out.getNet() for out in load.getITerms() if out.isOutputSignal() and out.getNet()]
    checks.report("ring_select", not misses,
                  f"{sum(len(flops) for flops in copies.values())} select flops in {len(copies)} pairs; {len(misses)} misses", misses)


# scan

def repeaters_reach(net: odb.dbNet, pins: dict[str, tuple[int, int]],
                    classes: dict[str, str]) -> tuple[list[tuple[odb.dbITerm, int]], list[tuple[odb.dbBTerm, int]]]:
    """Scan inputs (SI pins) and output ports reached from a net through repeaters, each with its inversion parity."""
    found_si: list[tuple[odb.dbITerm, int]] = []
    found_ports: list[tuple[odb.dbBTerm, int]] = []
    pending = [(net, 0)]
    seen = {net.getId()}
    while pending:
        current, parity = pending.pop()
        found_ports.extend((bterm, parity) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI":
                found_si.append((iterm, parity))
                continue
            name = master.getName()
            if name not in classes and pins.get(name, (0, 0)) == (1, 1):
                flip = parity ^ name.startswith("INV")
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and output.getNet().getId() not in seen:
                        seen.add(output.getNet().getId())
                        pending.append((output.getNet(), flip))
    return found_si, found_ports


def driven_from_input(net: odb.dbNet, pins: dict[str, tuple[int, int]], classes: dict[str, str]) -> bool:
    """Whether a net is driven from an input port through repeaters only."""
    for _ in range(16):
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name in classes or pins.get(name, (0, 0)) != (1, 1):
            return False
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return False
        net = inputs[0].getNet()
    return False


def check_scan(checks: Checks, block: odb.dbBlock, classes: dict[str, str], pins: dict[str, tuple[int, int]],
               chains_file: Path | None, before_stitch: bool) -> None:
    """Every flop a scan flop on scan_en; 16 balanced chains from scan_in to scan_out, as the report says."""
    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        raise Unreadable("port scan_en missing or unconnected")
    misses: list[str] = []
    flops: list[odb.dbInst] = []
    gates = 0
    for inst in block.getInsts():
        kind = classes.get(inst.getMaster().getName())
        if kind == "sequential":
            if inst.findITerm("SI") is None:
                misses.append(f"{inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
                continue
            flops.append(inst)
        elif kind == "clock_gate":
            gates += 1
            test = inst.findITerm("SE")
            if test is None or test.getNet() is None or not reaches_port(test.getNet(), "scan_en", pins, classes):
                misses.append(f"clock gate {inst.getName()} test enable is not on scan_en")
    for inst in flops:
        enable = inst.findITerm("SE").getNet()
        if enable is None or not reaches_port(enable, "scan_en", pins, classes):
            misses.append(f"{inst.getName()} SE is not on scan_en")
    checks.report("scan_flops", not misses, f"{len(flops)} scan flops, {gates} clock gates, {len(misses)} misses", misses)

    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        checks.report("scan_chains", before_stitch, "no chain is stitched yet"
                      + ("" if before_stitch else ", but this database should have them"))
        return

    misses = []
    chains: dict[int, list[str]] = {}
    inverting: dict[int, int] = {}
    on_chain: set[str] = set()
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            misses.append(f"scan_in[{chain}] missing")
            continue
        members: list[str] = []
        net = port.getNet()
        inversions = 0
        ended = False
        for _ in range(len(flops) + 1):
            found_si, found_ports = repeaters_reach(net, pins, classes)
            # a flop of an output register drives its port too; only scan_out ends a chain
            scan_outs = [(bterm.getName(), parity) for bterm, parity in found_ports
                         if port_base(bterm.getName()) == "scan_out"]
            if scan_outs and not found_si:
                if [name for name, _ in scan_outs] != [f"scan_out[{chain}]"]:
                    misses.append(f"chain {chain} ends on {[name for name, _ in scan_outs]}")
                inversions += scan_outs[0][1]
                ended = True
                break
            if len(found_si) != 1 or scan_outs:
                misses.append(f"chain {chain} forks after {members[-1] if members else 'its port'}:"
                              f" {len(found_si)} scan inputs, scan outputs {[name for name, _ in scan_outs]}")
                break
            inversions += found_si[0][1]
            inst = found_si[0][0].getInst()
            if inst.getName() in on_chain:
                misses.append(f"{inst.getName()} is on two chains or loops")
                break
            on_chain.add(inst.getName())
            members.append(inst.getName())
            net = inst.findITerm("QN").getNet() if inst.findITerm("QN") is not None else inst.findITerm("Q").getNet()
            inversions += inst.findITerm("QN") is not None
        if not ended:
            misses.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif members and driven_from_input(block.findInst(members[-1]).findITerm("D").getNet(), pins, classes):
            misses.append(f"chain {chain} ends on {members[-1]}, the first stage behind an input port")
        chains[chain] = members
        inverting[chain] = inversions % 2
    off_chain = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    misses.extend(f"{name} is on no chain" for name in off_chain)
    lengths = [len(members) for members in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if chains_file is not None:
        try:
            with chains_file.open() as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            raise Unreadable(f"chain report {chains_file}: {error}") from error
        reported: dict[int, list[str]] = {}
        for row in sorted(rows, key=lambda row: (int(row["chain"]), int(row["position"]))):
            reported.setdefault(int(row["chain"]), []).append(row["instance"])
        for chain, members in chains.items():
            if reported.get(chain) != members:
                misses.append(f"chain {chain} differs from {chains_file.name}")
    checks.report("scan_chains", not misses,
                  f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops,"
                  f" {len(off_chain)} flops off chain, inverting chains {sum(inverting.values())}", misses)


def reaches_port(net: odb.dbNet, port: str, pins: dict[str, tuple[int, int]], classes: dict[str, str]) -> bool:
    """Whether a net is driven, through repeaters only, from the named input port."""
    for _ in range(32):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name in classes or pins.get(name, (0, 0)) != (1, 1):
            return False
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return False
        net = inputs[0].getNet()
    return False


# routing layers

def check_layers(checks: Checks, block: odb.dbBlock, limits: dict) -> None:
    """Signals on M1 to the top layer only; the supply pins on the top supply layer."""
    tech = block.getDataBase().getTech()
    top = tech.findLayer(limits["routing"]["top_layer"])
    supply_top = tech.findLayer(limits["routing"]["top_supply_layer"])
    if top is None or supply_top is None:
        raise Unreadable("routing layers of the limits file are not in the technology")
    top_level = top.getRoutingLevel()
    misses: list[str] = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer.getName() != supply_top.getName():
                        misses.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                elif layer.getRoutingLevel() > top_level:
                    misses.append(f"port {bterm.getName()} on {layer.getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        for kind, layer, x1, y1, x2, y2 in wire_shapes(wire):
            level = tech.findLayer(layer).getRoutingLevel()
            if level > top_level:
                misses.append(f"net {net.getName()} has a {kind} on {layer}")
                break
    setting = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else 0
    if setting and setting > top_level:
        misses.append(f"the database's signal routing reaches level {setting}")
    checks.report("routing_layers", not misses,
                  f"signals up to {top.getName()}, supply pins on {supply_top.getName()}; {wired} routed nets checked", misses)


def check_settings(checks: Checks, geometry: dict, block: odb.dbBlock) -> None:
    """The flow's settings that carry targets: reserved period, channel width, blockages present."""
    misses: list[str] = []
    if geometry["reserved_m7"]["period_tracks"] != 4:
        misses.append("reserved M7 period is not one track in four")
    if geometry["macros"]["ring"]["channel_um"] < 35:
        misses.append("ring channels narrower than 35 um (DR-11)")
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    if grid is None:
        misses.append("no M7 track grid")
    else:
        xs = sorted(grid.getGridX())
        reserved = {x for index, x in enumerate(xs)
                    if index % geometry["reserved_m7"]["period_tracks"] == geometry["reserved_m7"]["phase_tracks"]}
        covered = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                covered.update(x for x in reserved if box.xMin() <= x <= box.xMax())
        if reserved - covered:
            misses.append(f"{len(reserved - covered)} reserved M7 tracks have no routing blockage")
    checks.report("flow_settings", not misses, f"{len(misses)} misses", misses)


def main() -> int:
    """Read the databases and the flow's settings and run every check."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="the placed database")
    parser.add_argument("--floorplan", help="the floorplan database, for the starting utilization")
    parser.add_argument("--chains", help="the stage's chain report, which must match the netlist")
    parser.add_argument("--geometry", default="flow/geometry.json")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--limits", default="signoff/moc.limits.toml")
    parser.add_argument("--before-stitch", action="store_true", help="the chains are not stitched yet")
    args = parser.parse_args()

    checks = Checks()
    try:
        try:
            geometry = json.loads(Path(args.geometry).read_text())
            limits = tomllib.loads(Path(args.limits).read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(str(error)) from error
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unreadable("FLOW_HOME is not set, so the kit's Liberty cannot be found")
        block = read_block(args.database)
        floorplan = read_block(args.floorplan) if args.floorplan else None
        suffixes = {match.group(1) for inst in block.getInsts()
                    if (match := re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName()))}
        classes, pins = read_liberty_classes(liberty_files(flow_home, suffixes))

        width, height = check_outline(checks, block, geometry)
        check_notch(checks, block, width, height)
        check_keepouts(checks, block, geometry)
        check_utilization(checks, block, floorplan)
        check_pins(checks, block, geometry, width, height, Path(args.pin_order))
        check_macros(checks, block, geometry, width, height)
        check_ring_select(checks, block, geometry, classes)
        check_scan(checks, block, classes, pins, Path(args.chains) if args.chains else None, args.before_stitch)
        check_layers(checks, block, limits)
        check_settings(checks, geometry, block)
    except (Unreadable, KeyError) as error:
        print(f"FLOORPLAN FAIL: cannot check: {error}")
        return 1
    print(f"FLOORPLAN {'FAIL: ' + ', '.join(checks.failed) if checks.failed else 'PASS'}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
