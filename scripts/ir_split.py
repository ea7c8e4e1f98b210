#!/usr/bin/env python3
"""Where the static drop is taken: the grid of scripts/ir_grid_netlist.tcl solved at sign-off's load.

The loads are sign-off's own: each instance's power from its power run (power/instances.tsv) and each
macro's assumed power (Requirements, 6) on top, placed at the nodes of the command's voltage file. The
solution is compared with the command's voltages before it is used. The drop at a node is then split
exactly over the grid's segments by reciprocity: with J the voltages of a unit current drawn at the node
alone, segment e takes g_e * dV_e * dJ_e of it, and the shares add up to the node's drop.
"""
from __future__ import annotations

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

GROUPS = [
    ("M1/M2 rails and V1", {"M1", "M2", "V1"}),
    ("V2 to V4 stacks (M3, M4)", {"V2", "M3", "V3", "M4", "V4"}),
    ("M5 and M6 straps, V5", {"M5", "V5", "M6"}),
    ("M6 to M8 stacks (V6, M7, V7)", {"V6", "M7", "V7"}),
    ("M8 and M9, V8", {"M8", "V8", "M9"}),
    ("inside a macro's own grid (M4, V4, M5)", set()),
]
NODE = re.compile(r"^(?:ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)$")


class SplitError(Exception):
    pass


def read_netlist(path: Path):
    names: dict[str, int] = {}
    a, b, r = [], [], []
    complete = False
    pattern = re.compile(r"^R\d+ (\S+) (\S+) R=(\S+)$")
    with path.open() as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                for name in match.group(1, 2):
                    if name not in names:
                        names[name] = len(names)
                a.append(names[match.group(1)])
                b.append(names[match.group(2)])
                r.append(float(match.group(3)))
            elif line.startswith("* Sinks"):
                complete = True
            elif re.match(r"^[IV]\d+ ", line):
                continue
            elif line.strip() and not line.startswith("*") and not line.startswith("."):
                raise SplitError(f"{path}: unparsed line: {line.strip()}")
    if not complete or not r:
        raise SplitError(f"{path}: the resistor list is incomplete (no sink section follows it)")
    return names, np.array(a), np.array(b), np.array(r)


def node_parts(names: dict[str, int]):
    count = len(names)
    layer = np.zeros(count, dtype=np.int8)
    x = np.zeros(count, dtype=np.int64)
    y = np.zeros(count, dtype=np.int64)
    for name, index in names.items():
        match = NODE.match(name)
        if not match:
            raise SplitError(f"unparsed node name {name}")
        layer[index] = int(match.group(1)[1:])
        x[index] = int(match.group(2))
        y[index] = int(match.group(3))
    return layer, x, y


def merge_links(count: int, a, b, r):
    """Nodes joined by the writer's 1 mOhm links (pin to terminal) become one node."""
    parent = np.arange(count)

    def find(node: int) -> int:
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    link = r <= 1.0001e-3
    for i, j in zip(a[link], b[link]):
        root_i, root_j = find(i), find(j)
        if root_i != root_j:
            parent[max(root_i, root_j)] = min(root_i, root_j)
    return np.array([find(i) for i in range(count)]), ~link


def solve(count, ea, eb, g, fixed, rhs, tolerance=1e-10, limit=100000):
    """Drop formulation: 0 at the feeds, a current drawn at each load node."""
    free = np.ones(count, dtype=bool)
    free[fixed] = False
    used = np.zeros(count, dtype=bool)
    used[ea] = True
    used[eb] = True
    free &= used
    diag = np.bincount(ea, g, count) + np.bincount(eb, g, count)

    def apply(vector):
        difference = g * (vector[ea] - vector[eb])
        result = np.bincount(ea, difference, count) - np.bincount(eb, difference, count)
        result[~free] = 0.0
        return result

    b = np.where(free, rhs, 0.0)
    norm = np.linalg.norm(b)
    x = np.zeros(count)
    residual = b.copy()
    inverse = np.where(free, 1.0 / np.maximum(diag, 1e-30), 0.0)
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    for iteration in range(limit):
        product = apply(direction)
        step = rz / (direction @ product)
        x += step * direction
        residual -= step * product
        if np.linalg.norm(residual) <= tolerance * norm:
            return x, iteration
        z = inverse * residual
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    raise SplitError(f"the solution did not converge in {limit} iterations")


def read_loads(power_table: Path, macro_mw: dict[str, float]):
    watts: dict[str, float] = {}
    with power_table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{power_table}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{power_table}: unparsed line {line.strip()}")
            watts[fields[0]] = float(fields[5]) + macro_mw.get(fields[1], 0.0) * 1e-3
    return watts


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True, help="folder of ir_grid_netlist.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's folder (ir/, power/)")
    parser.add_argument("--geometry", type=Path, default=Path("flow/geometry.json"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--net", choices=("VDD", "VSS"), action="append",
                        help="rails to split (default both)")
    parser.add_argument("--tolerance-pct", type=float, default=0.02,
                        help="largest allowed difference from the command's worst drop, in points")
    args = parser.parse_args()
    import json

    geometry = json.loads(args.geometry.read_text())
    supply = geometry["ir"]["supply_v"]
    macro_mw = geometry["ir"]["macro_power_mw"]
    watts = read_loads(args.signoff / "power" / "instances.tsv", macro_mw)
    ohms = {row["layer"]: float(row["ohms"]) for row in csv.DictReader((args.netlist / "ohms.csv").open())}
    macros = [(row["instance"], [int(row[k]) for k in ("x1", "y1", "x2", "y2")])
              for row in csv.DictReader((args.netlist / "macros.csv").open())]
    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"Sheet and cut resistances loaded (ohm): "
             + ", ".join(f"{layer} {value:g}" for layer, value in ohms.items()), ""]
    for net in args.net or ("VDD", "VSS"):
        names, a, b, r = read_netlist(args.netlist / f"{net}.sp")
        count = len(names)
        layer, x, y = node_parts(names)
        representative, kept = merge_links(count, a, b, r)
        ea, eb, g = representative[a[kept]], representative[b[kept]], 1.0 / r[kept]
        loop = ea != eb
        ea, eb, g = ea[loop], eb[loop], g[loop]
        edge_r = r[kept][loop]
        la, lb = layer[a[kept]][loop], layer[b[kept]][loop]
        xa, ya = x[a[kept]][loop], y[a[kept]][loop]
        xb, yb = x[b[kept]][loop], y[b[kept]][loop]

        feeds = [tuple(int(row[k]) for k in ("x1", "y1", "x2", "y2"))
                 for row in csv.DictReader((args.netlist / f"feeds_{net}.csv").open())]
        fixed = np.zeros(count, dtype=bool)
        for x1, y1, x2, y2 in feeds:
            fixed[representative[(layer == 9) & (x >= x1) & (x <= x2) & (y >= y1) & (y <= y2)]] = True
        if not fixed.any():
            raise SplitError(f"{net}: no node inside a feed box")

        # loads at the command's terminal nodes
        current = np.zeros(count)
        command = {}
        drawn = 0.0
        with (args.signoff / "ir" / f"{net}.voltage.csv").open() as handle:
            if handle.readline().strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
                raise SplitError(f"{net}.voltage.csv: unexpected header")
            for line in handle:
                fields = line.rstrip("\n").split(",")
                if len(fields) < 6:
                    raise SplitError(f"{net}.voltage.csv: unparsed line {line.strip()}")
                instance = ",".join(fields[:-5]).replace("\\", "")
                key = "ITermNode_M1_%d_%d" % (round(float(fields[-3]) * 1000), round(float(fields[-2]) * 1000))
                if key not in names:
                    raise SplitError(f"{net}: terminal node {key} of {instance} is not in the netlist")
                node = representative[names[key]]
                volts = float(fields[-1])
                command[node] = max(command.get(node, 0.0), volts if net == "VSS" else supply - volts)
                power = watts.get(instance, 0.0)
                current[node] += power / supply
                drawn += power
        drop, iterations = solve(count, ea, eb, g, fixed, current)
        nodes = np.array(list(command.keys()))
        theirs = np.array([command[n] for n in nodes])
        ours = drop[nodes]
        worst_node = nodes[np.argmax(ours)]
        worst_command = theirs.max()
        difference = 100.0 * abs(ours.max() - worst_command) / supply
        lines.append(f"{net}: {drawn * 1e3:.1f} mW drawn, solved in {iterations} iterations")
        lines.append(f"  worst drop, this solution {100 * ours.max() / supply:.3f}%, the command's "
                     f"{100 * worst_command / supply:.3f}% (node of the command's worst: "
                     f"{100 * ours[np.argmax(theirs)] / supply:.3f}% here); largest node difference "
                     f"{100 * np.abs(ours - theirs).max() / supply:.3f} points")
        if difference > args.tolerance_pct:
            raise SplitError(f"{net}: the solution differs from the command's worst drop by {difference:.3f} points")

        # split at the worst node
        unit = np.zeros(count)
        unit[worst_node] = 1.0
        response, _ = solve(count, ea, eb, g, fixed, unit)
        share = g * (drop[ea] - drop[eb]) * (response[ea] - response[eb])
        inside = np.zeros(len(share), dtype=bool)
        for _, (x1, y1, x2, y2) in macros:
            inside |= ((xa >= x1) & (xa <= x2) & (ya >= y1) & (ya <= y2) &
                       (xb >= x1) & (xb <= x2) & (yb >= y1) & (yb <= y2) &
                       (np.maximum(la, lb) <= 5) & (np.minimum(la, lb) >= 4))
        kinds = np.where(la == lb, np.char.add("M", la.astype(str)),
                         np.char.add("V", np.minimum(la, lb).astype(str)))
        total = drop[worst_node]
        lines.append(f"  worst node {net} at ({x[worst_node] / 1000:.2f}, {y[worst_node] / 1000:.2f}) um, "
                     f"{1000 * total:.2f} mV ({100 * total / supply:.3f}%); shares of its drop:")
        lines.append(f"    {'where':42s} {'mV':>7s} {'points':>7s} {'share':>6s}")
        accounted = 0.0
        for label, members in GROUPS:
            if members:
                mask = np.isin(kinds, list(members)) & ~inside
            else:
                mask = inside
            part = share[mask].sum()
            accounted += part
            lines.append(f"    {label:42s} {1000 * part:7.2f} {100 * part / supply:7.3f} {100 * part / total:5.1f}%")
        near = np.zeros(len(share), dtype=bool)
        reach = 10000
        for x1, y1, x2, y2 in feeds:
            near |= ((np.minimum(xa, xb) <= x2 + reach) & (np.maximum(xa, xb) >= x1 - reach) &
                     (np.minimum(ya, yb) <= y2 + reach) & (np.maximum(ya, yb) >= y1 - reach))
        for label, mask in (("  of which M8", kinds == "M8"), ("  of which V8", kinds == "V8"),
                            ("  of which M9", kinds == "M9"),
                            ("  of which M8, V8, M9 within 10 um of a feed",
                             np.isin(kinds, ["M8", "V8", "M9"]) & near)):
            part = share[mask].sum()
            lines.append(f"    {label:42s} {1000 * part:7.2f} {100 * part / supply:7.3f} {100 * part / total:5.1f}%")
        rest = share.sum() - accounted
        lines.append(f"    {'sum of shares':42s} {1000 * share.sum():7.2f} {100 * share.sum() / supply:7.3f}"
                     f" (other segments {1000 * rest:.3f} mV)")
        if abs(share.sum() - total) > 1e-3 * total:
            raise SplitError(f"{net}: the shares add up to {share.sum()} V, not the node's {total} V")
        lines.append("")
        np.savez_compressed(args.out / f"drop_{net}.npz", x=x, y=y, layer=layer, drop=drop[representative])
    (args.out / f"split_{'_'.join(args.net or ('VDD', 'VSS'))}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SplitError as error:
        sys.exit(f"ir_split: {error}")
