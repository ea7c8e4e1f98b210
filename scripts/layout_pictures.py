"""Pictures of a routed database: units, routing by layer, clock trunk, spare groups (run with openroad -python).

No imaging library is installed, so the pictures are drawn with numpy, written
as PNG with zlib and lettered with a small bitmap font of their own.
"""

from __future__ import annotations

import os
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_rules import Unreadable, liberty_files, read_liberty_classes, trace_clock, wire_shapes  # noqa: E402
from check_spares import farthest_cell, group_boxes, spares_of  # noqa: E402

Colour = tuple[float, float, float]
Box = tuple[float, float, float, float]

UNITS = ("u_rx", "u_tstage", "u_bitmap", "u_psum", "u_rewrite", "u_xbus", "u_pack", "u_ring", "u_wgctl")
UNIT_COLOURS = ("#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948", "#8c5fb0", "#e377c2", "#9c755f")
OTHER_COLOUR = "#b0b0b0"
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LAYER_COLOURS = ("#999999", "#74c476", "#3182bd", "#fd8d3c", "#756bb1", "#d7301f")
MACRO_NAMES = {"fakeram7_64x256": "64x256", "fakeregfile_128x64": "128x64", "fakeregfile_32x46": "32x46"}

UNITS_WIDTH = 900
ROUTING_WIDTH = 1200
CLOCK_WIDTH = 1200
MARGIN = 12
FOOTER = 22

# 5 x 8 bitmap font: eight rows a glyph, bit 4 the left column, row 7 the descender
FONT = {
    " ": "0000000000000000", "_": "000000000000001f", "-": "0000000e00000000", ".": "00000000000c0c00",
    ",": "00000000000c0408", "(": "0204080808040200", ")": "0804020202040800", "/": "0101020408101000",
    ":": "000c0c000c0c0000", ";": "000c0c000c040800", "%": "1819020408130300", "=": "00001f001f000000",
    "+": "0004041f04040000", "[": "0e08080808080e00", "]": "0e02020202020e00", "'": "0404080000000000",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e11111f11111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1e11111111111e00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "11110a0404040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000f100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}


def colour(text: str) -> Colour:
    """A #rrggbb colour as three floats."""
    return tuple(int(text[index:index + 2], 16) / 255.0 for index in (1, 3, 5))


def glyphs(text: str) -> np.ndarray:
    """The text as a boolean bitmap, 8 rows high and 6 columns a character."""
    bitmap = np.zeros((8, 6 * len(text)), dtype=bool)
    for position, character in enumerate(text):
        if character not in FONT:
            raise ValueError(f"no glyph for {character!r} in {text!r}")
        code = FONT[character]
        for row in range(8):
            bits = int(code[2 * row:2 * row + 2], 16)
            for column in range(5):
                bitmap[row, 6 * position + column] = bool(bits & (0x10 >> column))
    return bitmap


class Canvas:
    """An RGB picture of the die at a fixed scale, y pointing north."""

    def __init__(self, die: Box, width: int, footer: int = FOOTER) -> None:
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = (width - 2 * MARGIN) / (self.x1 - self.x0)
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale)) + 2 * MARGIN + footer
        self.pixels = np.ones((self.height, self.width, 3), dtype=np.float32)

    @classmethod
    def from_pixels(cls, pixels: np.ndarray) -> Canvas:
        """A picture put together from others, for text only: it has no die scale."""
        canvas = cls.__new__(cls)
        canvas.x0 = canvas.y0 = canvas.x1 = canvas.y1 = canvas.scale = 0.0
        canvas.height, canvas.width = pixels.shape[:2]
        canvas.pixels = pixels
        return canvas

    def to_px(self, x: np.ndarray | float, y: np.ndarray | float) -> tuple[np.ndarray, np.ndarray]:
        """Microns to pixel column and row (floating point)."""
        return (MARGIN + (np.asarray(x) - self.x0) * self.scale,
                MARGIN + (self.y1 - np.asarray(y)) * self.scale)

    def box_px(self, box: Box) -> tuple[int, int, int, int]:
        """A box in microns as pixel columns c1..c2 and rows r1..r2, at least one pixel, inclusive."""
        column1, row2 = self.to_px(box[0], box[1])
        column2, row1 = self.to_px(box[2], box[3])
        c1, r1 = int(np.floor(column1)), int(np.floor(row1))
        c2, r2 = max(c1, int(np.ceil(column2)) - 1), max(r1, int(np.ceil(row2)) - 1)
        return (min(max(c1, 0), self.width - 1), min(max(r1, 0), self.height - 1),
                min(max(c2, 0), self.width - 1), min(max(r2, 0), self.height - 1))

    def paint(self, c1: int, r1: int, c2: int, r2: int, tint: Colour, alpha: float = 1.0) -> None:
        """Blend a pixel rectangle (inclusive) towards a colour."""
        if c2 < c1 or r2 < r1:
            return
        area = self.pixels[max(r1, 0):r2 + 1, max(c1, 0):c2 + 1]
        area[:] = area * (1 - alpha) + np.asarray(tint, dtype=np.float32) * alpha

    def fill(self, box: Box, tint: Colour, alpha: float = 1.0) -> None:
        """Fill a box given in microns."""
        self.paint(*self.box_px(box), tint, alpha)

    def frame(self, box: Box, tint: Colour, thickness: int = 1) -> None:
        """Outline a box given in microns, inside its edge."""
        c1, r1, c2, r2 = self.box_px(box)
        t = thickness - 1
        self.paint(c1, r1, c2, r1 + t, tint)
        self.paint(c1, r2 - t, c2, r2, tint)
        self.paint(c1, r1, c1 + t, r2, tint)
        self.paint(c2 - t, r1, c2, r2, tint)

    def polygon(self, points: list[tuple[float, float]], tint: Colour, thickness: int = 2) -> None:
        """Outline a rectilinear polygon given in microns."""
        for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
            ca, ra = self.to_px(xa, ya)
            cb, rb = self.to_px(xb, yb)
            c1, c2 = sorted((int(round(float(ca))), int(round(float(cb)))))
            r1, r2 = sorted((int(round(float(ra))), int(round(float(rb)))))
            low = thickness // 2
            self.paint(c1 - low, r1 - low, c2 - low + thickness - 1, r2 - low + thickness - 1, tint)

    def text(self, column: int, row: int, text: str, tint: Colour, size: int = 1,
             vertical: bool = False, backing: Colour | None = None) -> tuple[int, int]:
        """Write text with its top left corner at a pixel; vertical text reads upwards. Returns its size."""
        bitmap = glyphs(text)
        if vertical:
            bitmap = np.rot90(bitmap)
        bitmap = np.kron(bitmap, np.ones((size, size), dtype=bool))
        rows, columns = bitmap.shape
        if backing is not None:
            self.paint(column - 2, row - 2, column + columns + 1, row + rows + 1, backing)
        r1, c1 = max(row, 0), max(column, 0)
        r2, c2 = min(row + rows, self.height), min(column + columns, self.width)
        if r2 > r1 and c2 > c1:
            area = self.pixels[r1:r2, c1:c2]
            mask = bitmap[r1 - row:r2 - row, c1 - column:c2 - column]
            area[mask] = np.asarray(tint, dtype=np.float32)
        return columns, rows

    def lines(self, segments: np.ndarray, thickness: int = 1) -> np.ndarray:
        """Pixels crossed by each segment's centre line, as counts; segments are rows of x1 y1 x2 y2 in microns."""
        counts = np.zeros((self.height + 1, self.width + 1), dtype=np.int32)
        if len(segments) == 0:
            return counts[:-1, :-1]
        c1, r2 = self.to_px(segments[:, 0], segments[:, 1])
        c2, r1 = self.to_px(segments[:, 2], segments[:, 3])
        horizontal = (c2 - c1) >= (r2 - r1)
        centre_c = np.floor((c1 + c2) / 2).astype(int)
        centre_r = np.floor((r1 + r2) / 2).astype(int)
        low = thickness // 2
        for offset in range(-low, thickness - low):
            # horizontal runs as +1/-1 steps along a row, vertical along a column
            row = np.clip(centre_r + offset, 0, self.height - 1)
            column = np.clip(centre_c + offset, 0, self.width - 1)
            start = np.clip(np.floor(c1).astype(int), 0, self.width - 1)
            end = np.clip(np.ceil(c2).astype(int), start + 1, self.width)
            steps_h = np.zeros_like(counts)
            np.add.at(steps_h, (row[horizontal], start[horizontal]), 1)
            np.add.at(steps_h, (row[horizontal], end[horizontal]), -1)
            start = np.clip(np.floor(r1).astype(int), 0, self.height - 1)
            end = np.clip(np.ceil(r2).astype(int), start + 1, self.height)
            steps_v = np.zeros_like(counts)
            np.add.at(steps_v, (start[~horizontal], column[~horizontal]), 1)
            np.add.at(steps_v, (end[~horizontal], column[~horizontal]), -1)
            counts += np.cumsum(steps_h, axis=1) + np.cumsum(steps_v, axis=0)
        return counts[:-1, :-1]

    def blend(self, counts: np.ndarray, tint: Colour, alpha: float, saturation: float = 1.0) -> None:
        """Blend a colour in where counts are nonzero, more strongly where they are high."""
        weight = (alpha * (1 - np.exp(-counts / saturation))).astype(np.float32)[:, :, None]
        self.pixels[:] = self.pixels * (1 - weight) + np.asarray(tint, dtype=np.float32) * weight

    def save(self, path: Path) -> None:
        """Write an 8-bit RGB PNG."""
        data = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        raw = b"".join(b"\x00" + data[row].tobytes() for row in range(self.height))

        def chunk(kind: bytes, body: bytes) -> bytes:
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


class Layout:
    """What the pictures need from the database, in microns."""

    def __init__(self, path: str) -> None:
        if not Path(path).is_file():
            raise Unreadable(f"database {path} does not exist")
        self.database = odb.dbDatabase.create()
        if odb.read_db(self.database, path) is None or self.database.getChip() is None \
                or self.database.getChip().getBlock() is None:
            raise Unreadable(f"database {path} cannot be read")
        self.source = path
        self.block = self.database.getChip().getBlock()
        if len(self.block.getInsts()) == 0:
            raise Unreadable(f"database {path} has no instances")
        self.dbu = float(self.block.getDbUnitsPerMicron())
        points = [(point.x() / self.dbu, point.y() / self.dbu) for point in self.block.getDieAreaPolygon().getPoints()]
        if len(points) > 1 and points[0] == points[-1]:
            points = points[:-1]
        if len(points) < 4:
            raise Unreadable(f"database {path} has no die outline")
        self.outline = points
        die = self.block.getDieArea()
        self.die = (die.xMin() / self.dbu, die.yMin() / self.dbu, die.xMax() / self.dbu, die.yMax() / self.dbu)
        self.notch = self.find_notch()
        self.macros = [(self.box(inst.getBBox()), inst.getMaster().getName())
                       for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def box(self, rect: odb.Rect) -> Box:
        """A database rectangle in microns."""
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu, rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def find_notch(self) -> Box:
        """The bounding box's corner area outside the outline, where the legend goes."""
        xs = sorted({x for x, _ in self.outline})
        ys = sorted({y for _, y in self.outline})
        if len(xs) != 3 or len(ys) != 3:
            raise Unreadable(f"die outline {self.outline} is not an L")
        for x1, x2 in ((xs[0], xs[1]), (xs[1], xs[2])):
            for y1, y2 in ((ys[0], ys[1]), (ys[1], ys[2])):
                if not inside(self.outline, (x1 + x2) / 2, (y1 + y2) / 2):
                    return (x1, y1, x2, y2)
        raise Unreadable(f"die outline {self.outline} has no corner cut out")

    def segments(self, nets: list[odb.dbNet] | None = None) -> dict[str, np.ndarray]:
        """Routed wire segments by layer, x1 y1 x2 y2 in microns; every signal and clock net by default."""
        if nets is None:
            nets = [net for net in self.block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
        found: dict[str, list[tuple[int, int, int, int]]] = {}
        for net in nets:
            wire = net.getWire()
            if wire is None:
                continue
            for kind, layer, x1, y1, x2, y2 in wire_shapes(wire):
                if kind == "segment":
                    found.setdefault(layer, []).append((x1, y1, x2, y2))
        return {layer: np.asarray(boxes, dtype=np.float64) / self.dbu for layer, boxes in found.items()}


def inside(points: list[tuple[float, float]], x: float, y: float) -> bool:
    """Whether a point lies inside a polygon (even-odd rule)."""
    result = False
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            result = not result
    return result


def unit_of(name: str) -> int:
    """Index of the unit an instance belongs to, or len(UNITS) for anything else."""
    top = name.split("/", 1)[0]
    return UNITS.index(top) if top in UNITS else len(UNITS)


def draw_macros(canvas: Canvas, layout: Layout, fill: Colour, edge: Colour, thickness: int,
                label: Colour | None) -> None:
    """Macros as outlined boxes, with their size written in when asked."""
    for box, master in layout.macros:
        canvas.fill(box, fill)
        canvas.frame(box, edge, thickness)
        if label is None:
            continue
        text = MACRO_NAMES.get(master, master)
        c1, r1, c2, r2 = canvas.box_px(box)
        columns, rows = 6 * len(text) - 1, 8
        if columns + 4 <= c2 - c1:
            canvas.text((c1 + c2 - columns) // 2, (r1 + r2 - rows) // 2, text, label)
        elif columns + 4 <= r2 - r1:
            canvas.text((c1 + c2 - rows) // 2, (r1 + r2 - columns) // 2, text, label, vertical=True)


def legend(canvas: Canvas, layout: Layout, title: str, rows: list[tuple[str, Colour, str]], size: int = 1) -> None:
    """A title and keys in the notch, which holds nothing of ours.

    A key is drawn as a colour box, a thick or thin line, or the marker of a
    tile buffer or a trunk buffer, as its style says.
    """
    c1, r1, c2, r2 = canvas.box_px(layout.notch)
    line = 12 * size
    column, row = c1 + 14, r1 + 12
    canvas.text(column, row, title, colour("#000000"), size)
    row += line + 6 * size
    note = "north-east quarter: clip unit"
    canvas.text(c2 - 6 * len(note) - 6, r2 - 14, note, colour("#808080"))
    per_column = max(1, (r2 - row - 24) // line)
    width = (c2 - c1 - 14) // max(1, -(-len(rows) // per_column))
    for index, (style, tint, text) in enumerate(rows):
        x = column + (index // per_column) * width
        y = row + (index % per_column) * line
        middle = y + 3 * size
        if style == "box":
            canvas.paint(x, y, x + 9 * size, y + 7 * size, tint)
        elif style == "line":
            canvas.paint(x, middle - 1, x + 11 * size, middle + 1, tint)
        elif style == "thin":
            canvas.paint(x, middle, x + 11 * size, middle, tint)
        elif style == "tile":
            canvas.paint(x + 3, middle - 2, x + 7, middle + 2, tint)
        elif style == "buffer":
            canvas.paint(x + 2, middle - 3, x + 8, middle + 3, tint)
            canvas.paint(x + 4, middle - 1, x + 6, middle + 1, colour("#ffffff"))
        canvas.text(x + 16 * size, y, text, colour("#000000"), size)


def footer(canvas: Canvas, layout: Layout, text: str) -> None:
    """The source database and what the picture shows, under the die."""
    canvas.text(MARGIN, canvas.height - FOOTER + 4, f"{text}, from {layout.source}", colour("#404040"))


def units_picture(layout: Layout, path: Path) -> str:
    """Standard cells coloured by unit, macros and the outline."""
    canvas = Canvas(layout.die, UNITS_WIDTH)
    # Cells are painted on a finer grid and averaged down, so each pixel
    # shows the mix of units that share it.
    fine = 4
    rows, columns = canvas.height * fine, canvas.width * fine
    labels = np.full((rows, columns), -1, dtype=np.int8)
    counted = [0] * (len(UNITS) + 1)
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced():
            continue
        unit = unit_of(inst.getName())
        counted[unit] += 1
        x1, y1, x2, y2 = layout.box(inst.getBBox())
        column1, row2 = canvas.to_px(x1, y1)
        column2, row1 = canvas.to_px(x2, y2)
        labels[int(row1 * fine):max(int(row1 * fine) + 1, int(row2 * fine)),
               int(column1 * fine):max(int(column1 * fine) + 1, int(column2 * fine))] = unit
    missing = [unit for unit, count in zip(UNITS, counted) if count == 0]
    if missing:
        raise Unreadable(f"no placed cell of {', '.join(missing)}, so the unit names no longer match")
    tints = np.asarray([colour(name) for name in UNIT_COLOURS + (OTHER_COLOUR,)], dtype=np.float32)
    shares = np.zeros((canvas.height, canvas.width, len(tints)), dtype=np.float32)
    for unit in range(len(tints)):
        shares[:, :, unit] = (labels == unit).reshape(canvas.height, fine, canvas.width, fine).mean(axis=(1, 3))
    # mix over a 5 x 5 neighbourhood, so interleaved rows read as one patch
    padded = np.pad(shares, ((2, 2), (2, 2), (0, 0)))
    shares = sum(padded[dr:dr + canvas.height, dc:dc + canvas.width] for dr in range(5) for dc in range(5)) / 25.0
    covered = shares.sum(axis=2, keepdims=True)
    mix = np.where(covered > 0, shares @ tints / np.maximum(covered, 1e-6), 1.0)
    # full colour from 35% cover, a little under the placed density
    strength = np.clip(covered / 0.35, 0, 1) * 0.9
    canvas.pixels[:] = canvas.pixels * (1 - strength) + mix * strength

    draw_macros(canvas, layout, colour("#e8e8e8"), colour("#000000"), 2, colour("#000000"))
    canvas.polygon(layout.outline, colour("#000000"), 2)
    keys = [("box", colour(tint), f"{unit} ({count:,})") for unit, tint, count in zip(UNITS, UNIT_COLOURS, counted)]
    keys.append(("box", colour(OTHER_COLOUR), f"other ({counted[-1]:,})"))
    legend(canvas, layout, "Standard cells by unit, with cell counts", keys)
    footer(canvas, layout, "Fill and taps left out. Grey: clock tree, top-level logic and repair buffers")
    canvas.save(path)
    return f"{sum(counted)} cells, {counted[-1]} other"


def routing_panel(layout: Layout, segments: dict[str, np.ndarray], layers: tuple[str, ...], width: int,
                  strength: float) -> tuple[Canvas, list[str]]:
    """One picture of the given layers' wires, each in its colour, with the macros outlined; and their lengths."""
    canvas = Canvas(layout.die, width, footer=0)
    draw_macros(canvas, layout, colour("#f0f0f0"), colour("#f0f0f0"), 1, None)
    lengths = []
    for layer in layers:
        boxes = segments.get(layer, np.zeros((0, 4)))
        tint = colour(LAYER_COLOURS[LAYERS.index(layer)])
        canvas.blend(canvas.lines(boxes), tint, strength if layer in ("M2", "M3", "M4") else 0.9, 1.5)
        length = float(np.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]).sum()) / 1000
        lengths.append(f"{layer} {length:.1f} mm")
    for box, _ in layout.macros:
        canvas.frame(box, colour("#000000"), 1)
    canvas.polygon(layout.outline, colour("#000000"), 2)
    return canvas, lengths


def routing_picture(layout: Layout, path: Path) -> str:
    """Signal and clock wires: every layer over one another, then each layer alone."""
    segments = layout.segments()
    if not any(layer in segments for layer in LAYERS):
        raise Unreadable(f"no routed wire on {', '.join(LAYERS)}")
    whole, lengths = routing_panel(layout, segments, LAYERS, ROUTING_WIDTH, 0.6)
    keys = [("box", colour(tint), text) for tint, text in zip(LAYER_COLOURS, lengths)]
    legend(whole, layout, "Routing by layer, wire length", keys, size=2)
    rows = [whole.pixels]
    per_row = 3
    for first in range(0, len(LAYERS), per_row):
        panels = []
        for layer in LAYERS[first:first + per_row]:
            panel, length = routing_panel(layout, segments, (layer,), ROUTING_WIDTH // per_row, 0.9)
            c1, r1, _, _ = panel.box_px(layout.notch)
            panel.text(c1 + 14, r1 + 12, length[0], colour("#000000"), 2)
            panels.append(panel.pixels)
        rows.append(np.concatenate(panels, axis=1))
    picture = Canvas.from_pixels(np.concatenate(rows + [np.ones((FOOTER, ROUTING_WIDTH, 3), dtype=np.float32)]))
    footer(picture, layout, "Wire centre lines, one pixel wide. All layers above, each layer alone below")
    picture.save(path)
    return ", ".join(lengths)


def clock_picture(layout: Layout, path: Path, clock_port: str = "clk") -> str:
    """The clock trunk on M6 and M7, its root and tile buffers, over a faint outline and macros."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    suffixes = {inst.getMaster().getName().rsplit("_", 1)[-1] for inst in layout.block.getInsts()
                if inst.getMaster().getName().count("_ASAP7_75t_")}
    classes, pins = read_liberty_classes(liberty_files(flow_home, suffixes))
    trunk, leaves, _ = trace_clock(layout.block, clock_port, classes, pins)
    if not trunk:
        raise Unreadable(f"{clock_port} drives no buffer or clock gate, so there is no trunk to draw")
    clock_ids = {net.getId() for net in trunk + leaves}

    # Tree cells by the names the tree stage gives them: the root, repeaters
    # and H-tree buffers above the tile buffers. A net from a tile buffer, or
    # from a port leaf's delay buffer behind one, feeds leaf drivers.
    def driver_name(net: odb.dbNet) -> str:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst().getName()
        return ""

    upper_names = ("clock_root", "clock_repeater_", "clock_trunk_")
    tiles = [inst for inst in layout.block.getInsts() if inst.getName().startswith("clock_tile_")]
    buffers = [inst for inst in layout.block.getInsts() if inst.getName().startswith(upper_names)]
    if not tiles or not buffers:
        raise Unreadable("no clock_tile_* or clock_root/repeater/trunk cells, so the tree's levels cannot be told")
    upper = [net for net in trunk if driver_name(net) == "" or driver_name(net).startswith(upper_names)]
    tile_nets = [net for net in trunk if net not in upper]
    roots = [inst for inst in buffers if inst.getName() == "clock_root"]
    canvas = Canvas(layout.die, CLOCK_WIDTH)
    draw_macros(canvas, layout, colour("#f2f2f2"), colour("#b8b8b8"), 1, None)
    canvas.polygon(layout.outline, colour("#b8b8b8"), 2)
    upper_segments = layout.segments(upper)
    tile_segments = layout.segments(tile_nets)
    off = colour("#808080")
    for layers, thickness, alpha in ((tile_segments, 1, 0.8), (upper_segments, 3, 1.0)):
        for layer, boxes in layers.items():
            tint = colour(LAYER_COLOURS[LAYERS.index(layer)]) if layer in ("M6", "M7") else off
            canvas.blend(canvas.lines(boxes, thickness), tint, alpha, 0.3)
    for inst in tiles:
        x, y = inst.getLocation()
        column, row = (int(value) for value in canvas.to_px(x / layout.dbu, y / layout.dbu))
        canvas.paint(column - 2, row - 2, column + 2, row + 2, colour("#000000"))
    for inst in buffers:
        x, y = inst.getLocation()
        column, row = (int(value) for value in canvas.to_px(x / layout.dbu, y / layout.dbu))
        canvas.paint(column - 3, row - 3, column + 3, row + 3, colour("#000000"))
        canvas.paint(column - 1, row - 1, column + 1, row + 1, colour("#ffffff"))
    for inst in roots:
        x, y = inst.getLocation()
        column, row = (int(value) for value in canvas.to_px(x / layout.dbu, y / layout.dbu))
        canvas.paint(column - 5, row - 5, column + 5, row + 5, colour("#000000"))
        canvas.text(column + 8, row - 4, "root", colour("#000000"), backing=colour("#ffffff"))
    keys = [("line", colour(LAYER_COLOURS[4]), f"M6, port to tile buffers ({len(upper)} nets)"),
            ("line", colour(LAYER_COLOURS[5]), "M7, port to tile buffers"),
            ("thin", colour(LAYER_COLOURS[4]), f"M6, tile buffers to leaf drivers ({len(tile_nets)} nets)"),
            ("thin", colour(LAYER_COLOURS[5]), "M7, tile buffers to leaf drivers"),
            ("line", off, "other layers, at pins"),
            ("tile", colour("#000000"), f"tile buffer ({len(tiles)})"),
            ("buffer", colour("#000000"), f"root, trunk buffer or repeater ({len(buffers)})")]
    legend(canvas, layout, f"Clock trunk, {len(trunk)} nets", keys)
    footer(canvas, layout, "Trunk nets: every clock net that drives a buffer or clock gate, as the rule script finds"
           " them")
    canvas.save(path)
    return (f"{len(trunk)} trunk nets, {len(upper)} from the port to the tile buffers, {len(tile_nets)} from them"
            f" to the leaf drivers; {len(buffers)} buffers above {len(tiles)} tile buffers")



def spares_picture(layout: Layout, path: Path) -> str:
    """Standard cells in grey, the spare groups framed in red with their numbers, the
    record-head select copies in blue, and the cell that the spare check finds farthest from any group."""
    canvas = Canvas(layout.die, UNITS_WIDTH)
    groups = {name: cells for name, cells in spares_of(layout.block).items() if name != "?"}
    if not groups:
        raise Unreadable("no spare cell (spare_<group>_...) in the database")
    copies: list[Box] = []
    others = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced() \
                or inst.getName().startswith("spare_"):
            continue
        box = layout.box(inst.getBBox())
        if inst.getName().startswith("u_xbus/g_head") and ".u_select/" in inst.getName() and \
                ("pointer_n" in inst.getName() or "u_buffer" in inst.getName() or "u_gate" in inst.getName()):
            copies.append(box)
        others += 1
        canvas.fill(box, colour("#d0d0d0"))
    if not copies:
        raise Unreadable("no record-head select copy cell (u_xbus/g_head[s].u_select/...) in the database")
    draw_macros(canvas, layout, colour("#f0f0f0"), colour("#000000"), 2, None)
    canvas.polygon(layout.outline, colour("#000000"), 2)
    boxes = group_boxes(groups)
    for name, box in zip(groups, boxes):
        x1, y1, x2, y2 = (value / layout.dbu for value in box)
        frame = (x1 - 1.5, y1 - 1.5, x2 + 1.5, y2 + 1.5)
        canvas.fill(frame, colour("#e15759"))
        c1, r1, _, _ = canvas.box_px(frame)
        canvas.text(c1, r1 - 10, name, colour("#a00000"))
    for box in copies:
        canvas.fill((box[0] - 0.8, box[1] - 0.8, box[2] + 0.8, box[3] + 0.8), colour("#1f4fb4"))
    (distance, far, fx, fy), _ = farthest_cell(layout.block, boxes)
    canvas.frame((fx - 2.5, fy - 2.5, fx + 2.5, fy + 2.5), colour("#000000"), 2)
    spares = sum(len(cells) for cells in groups.values())
    keys = [("box", colour("#e15759"), f"spare group, numbered ({len(groups)} groups, {spares:,} cells)"),
            ("box", colour("#1f4fb4"), f"record-head select copies ({len(copies)} cells)"),
            ("box", colour("#d0d0d0"), f"other standard cells ({others:,})"),
            ("tile", colour("#000000"), f"cell centre farthest from a group: {distance:.1f} um")]
    legend(canvas, layout, "Spare groups and select copies", keys)
    footer(canvas, layout, "Fill and taps left out")
    canvas.save(path)
    return (f"{len(groups)} groups, {spares} spare cells, {len(copies)} copy cells, "
            f"farthest cell {distance:.1f} um from a group, {far} at ({fx:.1f}, {fy:.1f}) um")


def main() -> int:
    """Read the database and write the four pictures."""
    if len(sys.argv) != 3:
        print("usage: layout_pictures.py DATABASE OUTDIR")
        return 2
    database, folder = sys.argv[1:3]
    try:
        layout = Layout(database)
        out = Path(folder)
        out.mkdir(parents=True, exist_ok=True)
        pictures = (("units.png", units_picture), ("routing.png", routing_picture), ("clock.png", clock_picture),
                    ("spares.png", spares_picture))
        for name, draw in pictures:
            summary = draw(layout, out / name)
            print(f"layout_pictures: {out / name}: {summary}")
    except Unreadable as error:
        print(f"layout_pictures: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
