#!/usr/bin/env python3
"""Earliest and latest clock sinks at SS of a database, from clock_report.py's arrivals (usage: clock_extremes.py DATABASE)."""
import argparse
import sys

sys.path.insert(0, "scripts")
import clock_report  # noqa: E402


def main() -> None:
    arguments = argparse.Namespace(database=sys.argv[1], spef=[], clock="core_clk", openroad="openroad",
                                   threads="4", macro_pins=None)
    arrivals = {}
    for line in clock_report.run_openroad(arguments):
        fields = line.split()
        if fields[:1] == ["CLOCK_SINK"] and fields[1] == "ss" and fields[2] == arguments.clock:
            arrivals[fields[3]] = (float(fields[-1]), fields[4], fields[5] if len(fields) == 7 else "-")
    ordered = sorted(arrivals.items(), key=lambda item: item[1][0])
    print("earliest")
    for pin, sink in ordered[:5]:
        print(" ", pin, sink)
    print("latest")
    for pin, sink in ordered[-8:]:
        print(" ", pin, sink)


if __name__ == "__main__":
    main()
