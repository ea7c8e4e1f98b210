"""SLVT share of the standard cells in a database, at most 25% (run with openroad -python)."""

from __future__ import annotations

import argparse
import os
import re
import sys
from collections import Counter

import odb

LIMIT = 0.25
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main() -> int:
    """Count the flavours and hold SLVT to its limit.

    Every standard cell with a signal pin counts, repair and tree buffers
    included; taps, fill and decap do not. The flavour is the kit's suffix.
    Spare cells (Architecture, 16) count in the share and are also shown apart.
    """
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    if not os.path.isfile(args.database) or odb.read_db(db, args.database) is None or db.getChip() is None:
        print(f"slvt_share: FAIL: cannot read {args.database}")
        return 1
    counts: Counter[str] = Counter()
    spares: Counter[str] = Counter()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or not any(m.getSigType() not in ("POWER", "GROUND") for m in master.getMTerms()):
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        flavour = FLAVOURS.get(match.group(1), "other") if match else "other"
        counts[flavour] += 1
        spares[flavour] += inst.getName().startswith("spare_")
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: FAIL: no standard cell")
        return 1
    share = counts["SLVT"] / total
    detail = ", ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f}%)" for name in ("SLVT", "LVT", "RVT", "other"))
    print(f"slvt_share: {'PASS' if share <= LIMIT else 'FAIL'}: SLVT {100.0 * share:.1f}% of {total} cells,"
          f" limit {100.0 * LIMIT:.0f}% ({detail});"
          f" without the {sum(spares.values())} spare cells SLVT {100.0 * (counts['SLVT'] - spares['SLVT']) / max(1, total - sum(spares.values())):.1f}%"
          f" of {total - sum(spares.values())}")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
