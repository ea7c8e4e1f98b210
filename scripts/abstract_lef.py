#!/usr/bin/env python3
"""Open the reserved M7 tracks and the notch in moc's LEF abstract.

write_abstract_lef bloats every obstruction, so the M7 obstruction covers the
reserved tracks between our own M7 shapes, and it fills the notch of the L on
every layer. The reserved tracks are for the cluster's own nets and the notch
is the clip unit's, so each reserved track is cut out of the M7 obstruction
with one spacing either side, and the notch is cut out of every routing and
cut layer. The base layers keep the notch, which records the L in the abstract.
Threshold-voltage implants follow the cells and say nothing to the cluster,
so their obstructions (over 80,000 rectangles) are left out.
"""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

Rect = tuple[int, int, int, int]

HEADER = "# moc LEF abstract: written by make views (flow/views.tcl, scripts/abstract_lef.py), committed by make views-commit"


class Malformed(Exception):
    """A file that cannot be read as expected."""


def technology_layers(path: Path) -> dict[str, dict[str, float | str]]:
    """Type of every layer of the technology LEF, with width and spacing of routing layers."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Malformed(f"technology LEF {path}: {error}") from error
    layers: dict[str, dict[str, float | str]] = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if kind is None:
            raise Malformed(f"technology LEF {path}: layer {match.group(1)} has no type")
        entry: dict[str, float | str] = {"type": kind.group(1)}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if width:
            entry["width"] = float(width.group(1))
        if spacing:
            entry["spacing"] = float(spacing.group(1))
        layers[match.group(1)] = entry
    if "M7" not in layers or "width" not in layers["M7"] or "spacing" not in layers["M7"]:
        raise Malformed(f"technology LEF {path}: no width and spacing for M7")
    return layers


def reserved_tracks(path: Path) -> list[float]:
    """Centres of the reserved M7 tracks in microns, one a line after the comment lines."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Malformed(f"reserved track list {path}: {error}") from error
    centres = [float(line) for line in lines if line.strip() and not line.startswith("#")]
    if not centres:
        raise Malformed(f"reserved track list {path}: no track")
    return centres


def to_dbu(value: str, units: int) -> int:
    """A LEF coordinate in database units."""
    return round(float(value) * units)


def parse_obstructions(text: str, units: int) -> tuple[int, int, list[tuple[str, list[Rect]]]]:
    """Start and end offsets of the OBS block and its rectangles, layer by layer in file order."""
    start = text.find("\n  OBS\n")
    if start < 0:
        raise Malformed("the abstract has no OBS block")
    end = text.find("\n  END\n", start)
    if end < 0:
        raise Malformed("the OBS block has no END")
    groups: list[tuple[str, list[Rect]]] = []
    for line in text[start + 7:end].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            groups.append((words[1], []))
        elif words[0] == "RECT" and len(words) == 6 and groups:
            x1, y1, x2, y2 = (to_dbu(word, units) for word in words[1:5])
            groups[-1][1].append((x1, y1, x2, y2))
        else:
            raise Malformed(f"unexpected line in OBS: {line.strip()}")
    return start, end, groups


def cut_bands(rect: Rect, bands: list[tuple[int, int]]) -> list[Rect]:
    """The parts of a rectangle outside the sorted vertical bands (x intervals)."""
    x1, y1, x2, y2 = rect
    pieces = []
    left = x1
    for band_left, band_right in bands:
        if band_right <= left:
            continue
        if band_left >= x2:
            break
        if band_left > left:
            pieces.append((left, y1, band_left, y2))
        left = max(left, band_right)
    if left < x2:
        pieces.append((left, y1, x2, y2))
    return pieces


def cut_rect(rect: Rect, hole: Rect) -> list[Rect]:
    """The parts of a rectangle outside a hole: up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if y1 < hy1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    top, bottom = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        pieces.append((x1, top, hx1, bottom))
    if hx2 < x2:
        pieces.append((hx2, top, x2, bottom))
    return pieces


def main() -> int:
    """Rewrite the abstract's OBS block and write the result with a header line."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("written", type=Path, help="the abstract as write_abstract_lef wrote it")
    parser.add_argument("output", type=Path)
    parser.add_argument("--reserved", type=Path, required=True, help="reserved M7 track list of make views")
    parser.add_argument("--technology", type=Path, required=True, help="the kit's technology LEF")
    args = parser.parse_args()
    try:
        layers = technology_layers(args.technology)
        centres = reserved_tracks(args.reserved)
        text = args.written.read_text()
        units_match = re.search(r"DATABASE MICRONS\s+(\d+)", text)
        size_match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if units_match is None or size_match is None:
            raise Malformed(f"{args.written}: no DATABASE MICRONS or SIZE")
        units = int(units_match.group(1))
        width, height = (to_dbu(value, units) for value in size_match.groups())
        start, end, groups = parse_obstructions(text, units)
    except (Malformed, OSError, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    reach = round((float(layers["M7"]["width"]) / 2 + float(layers["M7"]["spacing"])) * units)
    bands = sorted((round(x * units) - reach, round(x * units) + reach) for x in centres)
    notch = (width // 2, height // 2, width, height)
    lines = []
    removed = {"M7": 0, "notch": 0}
    for layer, rects in groups:
        kind = layers.get(layer, {}).get("type")
        if kind is None:
            print(f"abstract_lef: layer {layer} is not in the technology LEF", file=sys.stderr)
            return 1
        if kind == "IMPLANT":
            continue
        kept = rects
        if kind in ("ROUTING", "CUT"):
            kept = [piece for rect in kept for piece in cut_rect(rect, notch)]
            removed["notch"] += kept != rects
        if layer == "M7":
            before = kept
            kept = [piece for rect in kept for piece in cut_bands(rect, bands)]
            removed["M7"] = sum(1 for rect in before if cut_bands(rect, bands) != [rect])
        if not kept:
            continue
        lines.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in kept:
            lines.append(f"     RECT  {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f} ;")
    body = text[:start] + "\n  OBS\n" + "\n".join(lines) + text[end:]
    args.output.write_text(HEADER + "\n" + body)
    print(f"abstract_lef: {len(centres)} reserved M7 tracks opened ({removed['M7']} M7 obstructions cut),"
          f" notch opened on {removed['notch']} routing and cut layers; {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
