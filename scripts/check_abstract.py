"""Hold moc's LEF abstract to its routed database (run with openroad -python).

The abstract must show the L (the bounding box as its size, the notch kept
on the base layers and open on every routing and cut layer), every port of
the database as a pin with the same shapes, the pins on their edges in the
order of the floorplan (west edge north to south and south edge east to west
in the geometry file's order, clip edge west to east in the clip unit's pin
order), obstructions on M1 to M7 that cover every M7 shape of ours, the
reserved M7 tracks open with one spacing either side, and the supply pins
exactly on the grid's M9 straps.
"""

from __future__ import annotations

import argparse
import bisect
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_lef import Malformed, Rect, cut_rect, reserved_tracks, technology_layers  # noqa: E402
from check_rules import via_boxes, wire_shapes  # noqa: E402

BUCKET_DBU = 2000


class Abstract:
    """The parts of a one-macro LEF abstract that the check reads, in database units."""

    def __init__(self, path: Path) -> None:
        """Parse units, size, pins (direction, layer rectangles) and obstructions."""
        try:
            text = path.read_text()
        except OSError as error:
            raise Malformed(f"abstract {path}: {error}") from error
        units = re.search(r"DATABASE MICRONS\s+(\d+)", text)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if units is None or size is None:
            raise Malformed(f"abstract {path}: no DATABASE MICRONS or SIZE")
        self.units = int(units.group(1))
        self.width, self.height = (self.dbu(value) for value in size.groups())
        self.pins: dict[str, dict[str, object]] = {}
        for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", match.group(2))
            use = re.search(r"USE (\w+)", match.group(2))
            self.pins[match.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "shapes": self.shapes(match.group(2)),
            }
        obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
        self.obstructions: dict[str, list[Rect]] = defaultdict(list)
        if obstruction:
            for layer, rect in self.shapes(obstruction.group(1)):
                self.obstructions[layer].append(rect)
        if not self.pins:
            raise Malformed(f"abstract {path}: no pin")

    def dbu(self, value: str) -> int:
        """Microns to database units."""
        return round(float(value) * self.units)

    def shapes(self, body: str) -> list[tuple[str, Rect]]:
        """(layer, rectangle) of every RECT in a PORT or OBS body; a POLYGON is not expected."""
        found: list[tuple[str, Rect]] = []
        layer = ""
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (self.dbu(word) for word in words[1:5])
                found.append((layer, (x1, y1, x2, y2)))
            elif words[0] == "POLYGON":
                raise Malformed("a POLYGON in the abstract")
        return found


def overlaps(a: Rect, b: Rect) -> bool:
    """Whether two rectangles share interior."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(shape: Rect, cover: list[Rect]) -> bool:
    """Whether a union of rectangles covers a rectangle."""
    left = [shape]
    for rect in cover:
        left = [piece for part in left for piece in cut_rect(part, rect)]
        if not left:
            return True
    return not left


def bit_key(name: str) -> tuple[str, int]:
    """Port base name and bit index, for the floorplan's dictionary order."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expand(groups: list[str], names: list[str]) -> list[str]:
    """Every pin of each listed port, group by group, bits in rising order."""
    return [name for group in groups for name in sorted((n for n in names if bit_key(n)[0] == group), key=bit_key)]


def check(abstract: Abstract, block: odb.dbBlock, layers: dict[str, dict[str, float | str]],
          geometry: dict, pin_order: list[str], centres: list[float]) -> list[tuple[str, bool, str]]:
    """Every item of the abstract check: (name, passed, detail)."""
    results: list[tuple[str, bool, str]] = []
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    notch = (width // 2, height // 2, width, height)
    base = [name for name, entry in layers.items() if entry["type"] == "MASTERSLICE"]
    wiring = [name for name, entry in layers.items() if entry["type"] in ("ROUTING", "CUT")]

    # outline
    size_ok = (abstract.width, abstract.height) == (width, height)
    notch_base = [layer for layer in base if notch in abstract.obstructions.get(layer, [])]
    in_notch = [(layer, rect) for layer in wiring for rect in abstract.obstructions.get(layer, []) if overlaps(rect, notch)]
    in_notch += [(name, rect) for name, pin in abstract.pins.items() for _, rect in pin["shapes"] if overlaps(rect, notch)]
    results.append(("outline", size_ok and len(notch_base) == len(base) and not in_notch,
                    f"size {abstract.width / abstract.units} x {abstract.height / abstract.units} um"
                    f" (database {width / abstract.units} x {height / abstract.units});"
                    f" notch obstructed on {len(notch_base)} of {len(base)} base layers;"
                    f" {len(in_notch)} routing or cut obstructions and pins in the notch"
                    + (f", e.g. {in_notch[0]}" if in_notch else "")))

    # signal pins against the database's ports
    ports: dict[str, tuple[str, set[tuple[str, Rect]]]] = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        ports[bterm.getName()] = (bterm.getIoType(), shapes)
    signal = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    moved = [name for name in sorted(set(ports) & set(signal))
             if set(signal[name]["shapes"]) != ports[name][1] or signal[name]["direction"] != ports[name][0]]
    results.append(("pins", not (missing or extra or moved),
                    f"{len(signal)} signal pins, {len(ports)} ports; missing {missing[:3]}, extra {extra[:3]},"
                    f" other shape or direction {moved[:3]}"))

    # sides and order
    def first(name: str) -> Rect:
        """The first shape of a signal pin, or a box off every edge."""
        return signal[name]["shapes"][0][1] if name in signal and signal[name]["shapes"] else (-1, -1, -1, -1)

    names = sorted(signal)
    west = expand(geometry["pins"]["west"]["order"], names)
    south = expand(geometry["pins"]["south"]["order"], names)
    on_west = sorted((n for n in names if first(n)[0] == 0), key=lambda n: -first(n)[1])
    on_south = sorted((n for n in names if first(n)[1] == 0), key=lambda n: -first(n)[0])
    on_clip = sorted((n for n in names if first(n)[3] == height // 2 and first(n)[0] >= width // 2),
                     key=lambda n: first(n)[0])
    clip_layer = {signal[n]["shapes"][0][0] for n in on_clip}
    sides = [("west, north to south", west, on_west), ("south, east to west", south, on_south),
             ("clip edge, west to east", pin_order, on_clip)]
    for label, wanted, found in sides:
        results.append((f"pin order {label}", wanted == found and bool(wanted),
                        f"{len(found)} pins on the edge, {len(wanted)} expected"
                        + ("" if wanted == found else f"; first difference at {next((i for i, (a, b) in enumerate(zip(wanted, found)) if a != b), min(len(wanted), len(found)))}")))
    results.append(("clip pin layer", clip_layer == {geometry["pins"]["clip"]["layer"]}, f"layers {sorted(clip_layer)}"))

    # obstructions on the signal layers
    l_area = width * height * 3 // 4
    shares = []
    for layer in [f"M{index}" for index in range(1, 8)]:
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in abstract.obstructions.get(layer, []))
        shares.append((layer, area / l_area))
    results.append(("obstructions M1 to M7", all(share > 0 for _, share in shares),
                    ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in shares) + " of the L"))

    # reserved M7 tracks open, one spacing either side
    units = abstract.units
    reach = round((float(layers["M7"]["width"]) / 2 + float(layers["M7"]["spacing"])) * units)
    bands = [(round(x * units) - reach, round(x * units) + reach) for x in centres]
    grid = block.findTrackGrid(block.getTech().findLayer("M7"))
    xs = sorted(grid.getGridX())
    period, phase = geometry["reserved_m7"]["period_tracks"], geometry["reserved_m7"]["phase_tracks"]
    expected = [x for index, x in enumerate(xs) if index % period == phase]
    list_ok = expected == [round(x * units) for x in centres]
    m7 = abstract.obstructions.get("M7", []) + [rect for pin in abstract.pins.values()
                                                for layer, rect in pin["shapes"] if layer == "M7"]
    starts = sorted(bands)
    lefts = [band[0] for band in starts]
    blocked = 0
    for rect in m7:
        index = bisect.bisect_left(lefts, rect[2])
        if index and starts[index - 1][1] > rect[0]:
            blocked += 1
    results.append(("reserved M7 tracks open", list_ok and blocked == 0,
                    f"{len(centres)} tracks listed ({'equal to' if list_ok else 'NOT equal to'} every {period}th of the"
                    f" database's M7 grid), {blocked} M7 obstructions or pins within one spacing of one"))

    # every M7 shape of ours under the M7 obstructions or pins
    buckets: dict[int, list[Rect]] = defaultdict(list)
    for rect in m7:
        for key in range(rect[0] // BUCKET_DBU, rect[2] // BUCKET_DBU + 1):
            buckets[key].append(rect)
    shapes: list[Rect] = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            shapes += [tuple(s[2:]) for s in wire_shapes(wire) if s[1] == "M7"]
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    shapes += [tuple(b[1:]) for b in via_boxes(box.getTechVia() or box.getBlockVia(), x, y) if b[0] == "M7"]
                elif box.getTechLayer().getName() == "M7":
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    bare = [shape for shape in shapes
            if not covered(shape, [r for key in range(shape[0] // BUCKET_DBU, shape[2] // BUCKET_DBU + 1)
                                   for r in buckets[key] if overlaps(r, shape)])]
    results.append(("M7 shapes covered", bool(shapes) and not bare,
                    f"{len(shapes)} M7 shapes of the database, {len(bare)} not under an M7 obstruction or pin"
                    + (f", e.g. {bare[0]}" if bare else "")))

    # supply pins on the grid's M9 straps
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        straps = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for swire in (net.getSWires() if net else []) for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "M9"}
        pin = abstract.pins.get(net_name, {"shapes": []})
        lef = set(pin["shapes"])
        layers_used = sorted({layer for layer, _ in lef})
        results.append((f"supply pin {net_name}", bool(straps) and lef == straps,
                        f"{len(lef)} pin shapes on {layers_used}, {len(straps)} M9 straps in the grid,"
                        f" {len(lef - straps)} pin shapes off a strap, {len(straps - lef)} straps without a pin;"
                        f" M8 obstructed over {sum((r[2] - r[0]) * (r[3] - r[1]) for r in abstract.obstructions.get('M8', [])) * 100 // l_area}% of the L"))
    return results


def main() -> int:
    """Read the abstract, the database and the project's files, check, print and exit."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract", type=Path)
    parser.add_argument("database", type=Path)
    parser.add_argument("--reserved", type=Path, required=True, help="reserved M7 track list of make views")
    parser.add_argument("--geometry", type=Path, default=Path("flow/geometry.json"))
    parser.add_argument("--pin-order", type=Path, default=Path("flow/pin_order.txt"))
    args = parser.parse_args()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Malformed("FLOW_HOME is not set")
        layers = technology_layers(Path(flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef")
        geometry = json.loads(args.geometry.read_text())
        pin_order = [line.strip() for line in args.pin_order.read_text().splitlines()
                     if line.strip() and not line.startswith("#") and not line.startswith("[")]
        centres = reserved_tracks(args.reserved)
        abstract = Abstract(args.abstract)
        if not args.database.is_file():
            raise Malformed(f"database {args.database} does not exist")
        db = odb.dbDatabase.create()
        if odb.read_db(db, str(args.database)) is None or db.getChip() is None:
            raise Malformed(f"database {args.database} cannot be read")
        results = check(abstract, db.getChip().getBlock(), layers, geometry, pin_order, centres)
    except (Malformed, OSError, ValueError, KeyError) as error:
        print(f"ABSTRACT FAIL: cannot check: {error}")
        return 1
    for name, passed, detail in results:
        print(f"abstract {name}: {'PASS' if passed else 'FAIL'} ({detail})")
    failed = [name for name, passed, _ in results if not passed]
    print(f"ABSTRACT {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
