"""Hold buffers of a database by what they drive towards, and by unit (run with openroad -python)."""

from __future__ import annotations

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_rules import Unreadable, liberty_files, read_liberty_classes  # noqa: E402

# repair_timing -hold names its buffers hold<N>, under the hierarchy of the
# pin that it buffers in the later stages
HOLD_NAME = re.compile(r"(?:^|/)hold\d+$")
SCAN_PIN = "SI"
ODB_MAGIC = b"EHTABDAN"


class Tracer:
    """Endpoints reached forward from a net, and input ports reached backward, through combinational cells."""

    def __init__(self, classes: dict[str, str]) -> None:
        self.registers = {name for name, kind in classes.items() if kind in ("sequential", "clock_gate")}
        self.forward: dict[int, frozenset[tuple[str, str, str]]] = {}
        self.backward: dict[int, bool] = {}

    def stops(self, inst: odb.dbInst) -> bool:
        """A register, clock gate or macro ends a path."""
        master = inst.getMaster()
        return master.isBlock() or master.getName() in self.registers

    def endpoints(self, start: odb.dbNet) -> frozenset[tuple[str, str, str]]:
        """(kind, detail, unit) of every endpoint in the fan-out cone of a net.

        kind is macro (detail: master), scan (a scan flop's SI), data (any
        other register or clock-gate input) or port (an output port).
        """
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            key = net.getId()
            if key in self.forward:
                continue
            nexts = []
            found: set[tuple[str, str, str]] = set()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                unit = unit_of(inst.getName())
                if inst.getMaster().isBlock():
                    found.add(("macro", inst.getMaster().getName(), unit))
                elif self.stops(inst):
                    kind = "scan" if iterm.getMTerm().getName() == SCAN_PIN else "data"
                    found.add((kind, "", unit))
                else:
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            nexts.append(output.getNet())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.add(("port", bterm.getName(), "top"))
            pending = [other for other in nexts if other.getId() not in self.forward]
            if pending and not expanded:
                stack.append((net, True))
                stack.extend((other, False) for other in pending)
                continue
            for other in nexts:
                found |= self.forward.get(other.getId(), frozenset())
            self.forward[key] = frozenset(found)
        return self.forward[start.getId()]

    def from_input_port(self, start: odb.dbNet) -> bool:
        """Whether an input port starts a path through this net."""
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            key = net.getId()
            if key in self.backward:
                continue
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                self.backward[key] = True
                continue
            previous = []
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if self.stops(inst):
                    continue
                for driver_input in inst.getITerms():
                    if driver_input.isInputSignal() and driver_input.getNet() is not None:
                        previous.append(driver_input.getNet())
            pending = [other for other in previous if other.getId() not in self.backward]
            if pending and not expanded:
                stack.append((net, True))
                stack.extend((other, False) for other in pending)
                continue
            self.backward[key] = any(self.backward.get(other.getId(), False) for other in previous)
        return self.backward[start.getId()]


def unit_of(name: str) -> str:
    """The first level of an instance name (u_ring, or g_remap_bank for the remap banks), or top."""
    if "/" not in name:
        return "top"
    return re.sub(r"\\?\[\d+\\?\]", "", name.split("/")[0]).split(".")[0]


def classify(tracer: Tracer, inst: odb.dbInst) -> tuple[str, str]:
    """Class and unit of one hold buffer: macro pin, scan shift, port, or other (functional data)."""
    output = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    source = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    if output is None or source is None:
        raise Unreadable(f"hold buffer {inst.getName()} has an unconnected pin")
    reached = tracer.endpoints(output)
    own_unit = unit_of(inst.getName())

    def unit(kinds: tuple[str, ...]) -> str:
        if own_unit != "top":
            return own_unit
        units = sorted(found_unit for kind, _, found_unit in reached if kind in kinds)
        return units[0] if units else "top"

    macros = sorted({detail for kind, detail, _ in reached if kind == "macro"})
    if macros:
        return f"macro {'/'.join(macros)}", unit(("macro",))
    if any(kind == "scan" for kind, _, _ in reached):
        return "scan", unit(("scan",))
    if any(kind == "port" for kind, _, _ in reached) or tracer.from_input_port(source):
        return "port", unit(("data", "port"))
    return "other", unit(("data",))


def main() -> int:
    """Read the database, find the hold buffers, classify them and print the tables."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    args = parser.parse_args()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Unreadable("FLOW_HOME is not set, so the kit's Liberty cannot be found")
        if not Path(args.database).is_file():
            raise Unreadable(f"database {args.database} does not exist")
        # read_db aborts the process on a file that is not a database, so
        # the header is looked at first
        with open(args.database, "rb") as stream:
            if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
                raise Unreadable(f"{args.database} is not an OpenDB database")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.database) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise Unreadable(f"database {args.database} cannot be read")
        block = db.getChip().getBlock()
        buffers = [inst for inst in block.getInsts() if HOLD_NAME.search(inst.getName())]
        if not buffers:
            raise Unreadable(f"database {args.database} has no hold buffer (no instance named hold<N>)")
        suffixes = set()
        for inst in block.getInsts():
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName())
            if match:
                suffixes.add(match.group(1))
        classes, _ = read_liberty_classes(liberty_files(flow_home, suffixes))
        if not any(kind == "sequential" for kind in classes.values()):
            raise Unreadable("the Liberty has no sequential cell")
        tracer = Tracer(classes)
        rows = [classify(tracer, inst) for inst in buffers]
    except Unreadable as error:
        print(f"HOLD BUFFERS FAIL: {error}")
        return 1

    masters = Counter(inst.getMaster().getName() for inst in buffers)
    by_class = Counter(kind for kind, _ in rows)
    by_unit = Counter(unit for _, unit in rows)
    by_both = Counter(rows)
    print(f"{args.database}: {len(buffers)} hold buffers ({', '.join(f'{count} {name}' for name, count in masters.most_common())})")
    print()
    print(f"{'class':<28} {'buffers':>8} {'share':>7}")
    for kind, count in sorted(by_class.items(), key=lambda item: (-item[1], item[0])):
        print(f"{kind:<28} {count:>8} {100 * count / len(rows):>6.1f}%")
    print()
    units = sorted(by_unit, key=lambda name: (-by_unit[name], name))
    kinds = sorted(by_class, key=lambda name: (-by_class[name], name))
    print(f"{'unit':<14} {'buffers':>8}  " + "  ".join(f"{kind:>{max(len(kind), 6)}}" for kind in kinds))
    for unit in units:
        cells = "  ".join(f"{by_both[(kind, unit)]:>{max(len(kind), 6)}}" for kind in kinds)
        print(f"{unit:<14} {by_unit[unit]:>8}  {cells}")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
