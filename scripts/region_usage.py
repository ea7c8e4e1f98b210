"""Supply grid in routing tracks and global-route demand at the ring channels and the crossing (openroad -python)."""

from __future__ import annotations

import argparse
import bisect
import collections
import json
import os
import re
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import odb

# the signal layers of flow/grt.tcl
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
STACK_LAYER = "M7"


class Unreadable(Exception):
    """A file, object or region that the measurement needs is missing or malformed."""


@dataclass
class Region:
    """A named box in database units."""

    name: str
    x1: int
    y1: int
    x2: int
    y2: int


@dataclass
class Layer:
    """A routing layer's preferred direction, track centres and the keep-out of a wire on a track."""

    name: str
    horizontal: bool
    tracks: list[int]
    keep_out: int


@dataclass
class Shape:
    """A blocking box on one layer; kind is 'supply', 'stack' (supply on M7) or 'blockage'."""

    kind: str
    x1: int
    y1: int
    x2: int
    y2: int


@dataclass
class Count:
    """Tracks of one layer in one region and what blocks them."""

    tracks: int = 0
    supply: set[int] = field(default_factory=set)
    stack: set[int] = field(default_factory=set)
    blockage: set[int] = field(default_factory=set)
    covered: float = 0.0
    demand: float = 0.0


# database

def read_block(path: str) -> odb.dbBlock:
    """The top block of a database file."""
    if not Path(path).is_file():
        raise Unreadable(f"database {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"database {path} cannot be read")
    return db.getChip().getBlock()


def regions_of(block: odb.dbBlock, geometry: dict) -> list[Region]:
    """Each ring channel and the crossing, from the macro boxes, the core and the die.

    The ring banks are paired west to east, as flow/floorplan.tcl places them:
    the west bank of a pair in the first orientation of the geometry file.
    """
    try:
        ring = geometry["macros"]["ring"]
        master, pairs, orientations = ring["master"], int(ring["pairs"]), list(ring["orientations"])
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"geometry file: no ring master, pairs or orientations ({error})") from error
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != 2 * pairs:
        raise Unreadable(f"{len(banks)} instances of {master}, the geometry file asks for {2 * pairs}")
    core = block.getCoreArea()
    die = block.getDieArea()
    regions = []
    for index in range(pairs):
        west, east = banks[2 * index], banks[2 * index + 1]
        found = [west.getOrient(), east.getOrient()]
        if found != orientations:
            raise Unreadable(f"ring pair {index}: orientations {found}, the geometry file has {orientations}")
        top = max(west.getBBox().yMax(), east.getBBox().yMax())
        regions.append(Region(f"ring_channel_{index}", west.getBBox().xMax(), core.yMin(),
                              east.getBBox().xMin(), top))
    regions.append(Region("crossing", core.xMin(), core.yMin(), banks[0].getBBox().xMin(),
                          (die.yMin() + die.yMax()) // 2))
    for region in regions:
        if region.x2 <= region.x1 or region.y2 <= region.y1:
            raise Unreadable(f"region {region.name} is empty: ({region.x1}, {region.y1})-({region.x2}, {region.y2})")
    return regions


def layers_of(block: odb.dbBlock) -> dict[str, Layer]:
    """Track centres of each signal layer in its preferred direction."""
    tech = block.getDataBase().getTech()
    layers = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise Unreadable(f"no routing layer {name} in the technology")
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise Unreadable(f"no track grid on {name}")
        direction = layer.getDirection()
        if direction not in ("HORIZONTAL", "VERTICAL"):
            raise Unreadable(f"{name} has no preferred direction ({direction})")
        horizontal = direction == "HORIZONTAL"
        tracks = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
        if not tracks:
            raise Unreadable(f"the {name} track grid is empty")
        # as flow/floorplan.tcl's free_tracks: half a wire and one spacing
        layers[name] = Layer(name, horizontal, tracks, layer.getWidth() // 2 + layer.getSpacing())
    return layers


def via_boxes(via: object, x: int, y: int) -> list[tuple[str, int, int, int, int]]:
    """Layer boxes of a technology or block via placed at (x, y)."""
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def shapes_of(block: odb.dbBlock) -> tuple[dict[str, list[Shape]], list[str], dict[str, int]]:
    """Blocking shapes by layer: supply wires and vias, routing obstructions, macro obstructions.

    On M7 a supply shape is a stack piece when it is the M7 box of a via with a
    V6 or V7 cut, or an M7 wire that holds the centre of such a via.
    """
    tech = block.getDataBase().getTech()
    stack_cuts = {tech.findLayer(STACK_LAYER).getLowerLayer().getName(),
                  tech.findLayer(STACK_LAYER).getUpperLayer().getName()}
    shapes: dict[str, list[Shape]] = {name: [] for name in LAYERS}
    counts: dict[str, int] = collections.Counter()
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise Unreadable("no supply net in the database")
    stack_centres: list[tuple[int, int]] = []
    m7_wires: list[tuple[int, int, int, int]] = []
    cache: dict[str, tuple[bool, list]] = {}
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None:
                        raise Unreadable(f"a via of {net.getName()} has no definition")
                    if via.getName() not in cache:
                        relative = via_boxes(via, 0, 0)
                        cache[via.getName()] = (any(layer in stack_cuts for layer, *_ in relative), relative)
                    stacked, relative = cache[via.getName()]
                    x, y = box.getViaXY()
                    if stacked:
                        stack_centres.append((x, y))
                    for layer, x1, y1, x2, y2 in relative:
                        if layer in shapes:
                            kind = "stack" if stacked and layer == STACK_LAYER else "supply"
                            shapes[layer].append(Shape(kind, x + x1, y + y1, x + x2, y + y2))
                            counts[f"supply via {layer}"] += 1
                else:
                    layer = box.getTechLayer().getName()
                    if layer == STACK_LAYER:
                        m7_wires.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    elif layer in shapes:
                        shapes[layer].append(Shape("supply", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    counts[f"supply wire {layer}"] += 1
    stack_centres.sort()
    for x1, y1, x2, y2 in m7_wires:
        first = bisect.bisect_left(stack_centres, (x1, y1))
        last = bisect.bisect_right(stack_centres, (x2, y2))
        stacked = any(y1 <= y <= y2 for _, y in stack_centres[first:last])
        shapes[STACK_LAYER].append(Shape("stack" if stacked else "supply", x1, y1, x2, y2))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in shapes:
            shapes[layer.getName()].append(Shape("blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            label = odb.dbStringProperty.find(obstruction, "moc_blockage")
            counts[f"obstruction {layer.getName()} {label.getValue() if label else 'unnamed'}"] += 1
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in shapes:
                continue
            # corners one by one: this build's Python binding takes no Rect in apply
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            shapes[layer.getName()].append(Shape("blockage", min(xs), min(ys), max(xs), max(ys)))
            counts[f"macro obstruction {layer.getName()}"] += 1
    return shapes, sorted(net.getName() for net in nets), counts


def count_tracks(region: Region, layer: Layer, shapes: list[Shape]) -> Count:
    """Tracks crossing the region and those that a shape blocks anywhere along it.

    A track belongs to the region when its centre lies in [low, high) across
    the preferred direction; a shape blocks it when it comes closer than one
    spacing to the track's wire. Covered is the share of the tracks' length in
    the region under blocking shapes.
    """
    if layer.horizontal:
        low, high, start, end = region.y1, region.y2, region.x1, region.x2
    else:
        low, high, start, end = region.x1, region.x2, region.y1, region.y2
    first = bisect.bisect_left(layer.tracks, low)
    last = bisect.bisect_left(layer.tracks, high)
    count = Count(tracks=last - first)
    if count.tracks <= 0:
        raise Unreadable(f"region {region.name} has no {layer.name} track")
    spans: dict[int, list[tuple[int, int]]] = collections.defaultdict(list)
    for shape in shapes:
        if layer.horizontal:
            across1, across2, along1, along2 = shape.y1, shape.y2, shape.x1, shape.x2
        else:
            across1, across2, along1, along2 = shape.x1, shape.x2, shape.y1, shape.y2
        if along1 >= end or along2 <= start:
            continue
        lower = max(first, bisect.bisect_right(layer.tracks, across1 - layer.keep_out))
        upper = min(last, bisect.bisect_left(layer.tracks, across2 + layer.keep_out))
        if lower >= upper:
            continue
        hit = range(lower, upper)
        if shape.kind == "blockage":
            count.blockage.update(hit)
        else:
            count.supply.update(hit)
            if shape.kind == "stack":
                count.stack.update(hit)
        for index in hit:
            spans[index].append((max(along1, start), min(along2, end)))
    covered = 0
    for pieces in spans.values():
        pieces.sort()
        reach = start
        for piece_start, piece_end in pieces:
            if piece_end > reach:
                covered += piece_end - max(piece_start, reach)
                reach = piece_end
    count.covered = covered / (count.tracks * (end - start))
    return count


# global route

def read_guides(path: str, layer_names: set[str], known: set[str]) -> tuple[list, dict[str, int]]:
    """Guide boxes on the signal layers by net, and the number of boxes by layer."""
    if not Path(path).is_file():
        raise Unreadable(f"guide file {path} does not exist")
    net = None
    opened = False
    boxes: list[tuple[str, int, int, int, int]] = []
    nets: list[tuple[str, list]] = []
    per_layer: collections.Counter = collections.Counter()
    box_line = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            match = box_line.match(line)
            if match and opened:
                x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
                layer = match.group(5)
                if layer not in known or x2 <= x1 or y2 <= y1:
                    raise Unreadable(f"{path}:{number}: bad guide box '{line}'")
                per_layer[layer] += 1
                if layer in layer_names:
                    boxes.append((layer, x1, y1, x2, y2))
            elif line == "(" and net is not None and not opened:
                opened = True
            elif line == ")" and opened:
                nets.append((net, boxes))
                net, opened, boxes = None, False, []
            elif net is None and not opened and " " not in line and line not in ("(", ")"):
                net = line
            else:
                raise Unreadable(f"{path}:{number}: unparsed guide line '{line}'")
    if net is not None or opened:
        raise Unreadable(f"{path}: ends inside the guides of net {net}")
    if not nets:
        raise Unreadable(f"{path}: no guides")
    return nets, per_layer


def wires_of(nets: list, layers: dict[str, Layer]) -> tuple[dict[str, list[tuple[int, int, int]]], int]:
    """Wire intervals (across-centre, start, end) by layer, merged per net, and the gcell size.

    A guide box is one gcell wide across its layer's preferred direction; its
    wire runs from the middle of its first gcell to the middle of its last one,
    so a box of one gcell (a via or pin access) adds no length. The gcell size
    is the most common across extent of the boxes.
    """
    widths: collections.Counter = collections.Counter()
    for _, boxes in nets:
        for layer, x1, y1, x2, y2 in boxes:
            widths[y2 - y1 if layers[layer].horizontal else x2 - x1] += 1
    if not widths:
        raise Unreadable("no guide on the signal layers")
    gcell = widths.most_common(1)[0][0]
    wires: dict[str, list[tuple[int, int, int]]] = {name: [] for name in layers}
    for _, boxes in nets:
        lines: dict[tuple[str, int], list[tuple[int, int]]] = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in boxes:
            if layers[layer].horizontal:
                across, start, end = (y1 + y2) // 2, x1 + gcell // 2, x2 - gcell // 2
            else:
                across, start, end = (x1 + x2) // 2, y1 + gcell // 2, y2 - gcell // 2
            if end > start:
                lines[(layer, across)].append((start, end))
        for (layer, across), pieces in lines.items():
            pieces.sort()
            merged = [list(pieces[0])]
            for start, end in pieces[1:]:
                if start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            wires[layer].extend((across, start, end) for start, end in merged)
    return wires, gcell


def demand_in(region: Region, layer: Layer, wires: list[tuple[int, int, int]]) -> float:
    """Guide wire length in the region, in the preferred direction, over the region's extent."""
    if layer.horizontal:
        low, high, start, end = region.y1, region.y2, region.x1, region.x2
    else:
        low, high, start, end = region.x1, region.x2, region.y1, region.y2
    length = 0
    for across, wire_start, wire_end in wires:
        if low <= across < high:
            length += max(0, min(wire_end, end) - max(wire_start, start))
    return length / (end - start)


def read_congestion(path: str) -> tuple[list[list[str]], int]:
    """Rows of the last 'Final congestion report' in a global-route log, and how many the log holds."""
    if not Path(path).is_file():
        raise Unreadable(f"global-route log {path} does not exist")
    row = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
    reports: list[list[list[str]]] = []
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if "Final congestion report" in line:
                current = []
                reports.append(current)
                continue
            if current is None:
                continue
            match = row.match(line.strip())
            if match:
                current.append(list(match.groups()))
                if match.group(1) == "Total":
                    current = None
            elif line.strip() and not line.startswith("Layer") and not set(line.strip()) <= {"-"}:
                current = None
    if not reports:
        raise Unreadable(f"{path}: no 'Final congestion report'")
    if not reports[-1] or reports[-1][-1][0] != "Total":
        raise Unreadable(f"{path}: the last 'Final congestion report' has no Total row")
    return reports[-1], len(reports)


# report

def um(block: odb.dbBlock, value: float) -> float:
    """Database units to microns."""
    return value / block.getDbUnitsPerMicron()


def main() -> int:
    """Measure, print the table and write it to the output file."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="a routed or globally routed database (5_grt.odb or later)")
    parser.add_argument("guides", help="the grt stage's route.guide")
    parser.add_argument("--log", help="the grt stage's log (default: logs/5_grt.log beside the guides)")
    parser.add_argument("--geometry", default="flow/geometry.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    log = args.log or str(Path(args.guides).resolve().parent / "logs" / "5_grt.log")
    lines = []
    try:
        try:
            geometry = json.loads(Path(args.geometry).read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(f"geometry file {args.geometry}: {error}") from error
        block = read_block(args.database)
        regions = regions_of(block, geometry)
        layers = layers_of(block)
        shapes, supply_nets, shape_counts = shapes_of(block)
        known = {layer.getName() for layer in block.getDataBase().getTech().getLayers()
                 if layer.getType() == "ROUTING"}
        nets, guide_counts = read_guides(args.guides, set(layers), known)
        wires, gcell = wires_of(nets, layers)
        strangers = sum(1 for net, _ in nets if block.findNet(net) is None)
        congestion, reports = read_congestion(log)
        counts = {}
        for region in regions:
            for name, layer in layers.items():
                count = count_tracks(region, layer, shapes[name])
                count.demand = demand_in(region, layer, wires[name])
                counts[(region.name, name)] = count
    except Unreadable as error:
        print(f"region_usage: FAIL: {error}")
        return 1

    lines.append(f"Supply grid in routing tracks and global-route demand, {args.database}, {args.guides}")
    lines.append(f"supply nets {', '.join(supply_nets)}; {len(nets)} nets of guides ({strangers} not in the database),"
                 f" gcell {um(block, gcell):.3f} um")
    lines.append(f"guide boxes by layer: {', '.join(f'{k} {v}' for k, v in sorted(guide_counts.items()))}")
    lines.append("")
    lines.append(f"{'region':<15} {'x um':>17} {'y um':>15} {'w x h um':>15}")
    for region in regions:
        lines.append(f"{region.name:<15} {um(block, region.x1):8.3f}-{um(block, region.x2):<8.3f}"
                     f" {um(block, region.y1):7.3f}-{um(block, region.y2):<7.3f}"
                     f" {um(block, region.x2 - region.x1):7.2f}x{um(block, region.y2 - region.y1):<7.2f}")
    lines.append("")
    lines.append("tracks: the layer's tracks in its preferred direction crossing the region")
    lines.append("supply / blockage / blocked: tracks that a supply shape / a routing blockage (obstruction or")
    lines.append("  macro obstruction) / either comes within one spacing of, anywhere along the region")
    lines.append("stack: M7 columns blocked by M6-M8 stack pieces")
    lines.append("cover: share of the tracks' length in the region under those shapes")
    lines.append("demand: guide wire length in the preferred direction, merged per net, over the region's extent")
    lines.append("  (tracks used); usage: demand / free")
    header = (f"{'region':<15} {'layer':<5} {'dir':<3} {'tracks':>6} {'supply':>6} {'stack':>5} {'blockage':>8}"
              f" {'blocked':>7} {'free':>6} {'blocked%':>8} {'cover%':>6} {'demand':>8} {'usage%':>6}")
    lines.append(header)
    for region in regions:
        for name, layer in layers.items():
            count = counts[(region.name, name)]
            blocked = len(count.supply | count.blockage)
            free = count.tracks - blocked
            stack = str(len(count.stack)) if name == STACK_LAYER else "-"
            usage = f"{100 * count.demand / free:6.1f}" if free else "   inf"
            lines.append(f"{region.name:<15} {name:<5} {'H' if layer.horizontal else 'V':<3} {count.tracks:>6}"
                         f" {len(count.supply):>6} {stack:>5} {len(count.blockage):>8} {blocked:>7} {free:>6}"
                         f" {100 * blocked / count.tracks:>8.1f} {100 * count.covered:>6.1f}"
                         f" {count.demand:>8.1f} {usage}")
    lines.append("")
    reserved = sum(number for kind, number in shape_counts.items() if kind.endswith(" reserved_m7"))
    lines.append(f"M7 columns blocked by stack pieces, of those no routing blockage takes"
                 f" ({reserved} reserved-M7 blockages in this database):")
    for region in regions:
        count = counts[(region.name, STACK_LAYER)]
        open_columns = count.tracks - len(count.blockage)
        lines.append(f"  {region.name:<15} {len(count.stack - count.blockage)} of {open_columns}"
                     f" ({100 * len(count.stack - count.blockage) / max(open_columns, 1):.1f}%)")
    lines.append("")
    lines.append(f"global router, last 'Final congestion report' of {log} ({reports} in the log)")
    lines.append(f"{'layer':<6} {'resource':>9} {'demand':>9} {'usage%':>7} {'overflow H/V/total':>20}")
    for name, resource, demand, usage, over_h, over_v, over in congestion:
        lines.append(f"{name:<6} {resource:>9} {demand:>9} {usage:>7} {over_h + ' / ' + over_v + ' / ' + over:>20}")
    lines.append("")
    lines.append(f"shapes read: {', '.join(f'{k} {v}' for k, v in sorted(shape_counts.items()))}")
    lines.append(f"run time {time.time() - started:.1f} s")
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    try:
        Path(args.out).write_text(text)
    except OSError as error:
        print(f"region_usage: FAIL: cannot write {args.out}: {error}")
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
