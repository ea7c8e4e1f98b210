#!/usr/bin/env python3
"""Clock insertion delay and skew of the core clock over all sinks, at each corner.

Every register clock pin counts, and so does every macro clock pin. The
arrival at a sink is the late rise arrival of the clock with the flow's
constraints and derates. Insertion delay is the latest arrival at a corner
and skew the spread of arrivals at that corner. Parasitics come from SPEF
files (one a corner), from extraction of a routed database, or from the
placement estimate with trunk wires on M6 and M7, as the manufacturability
rules route them. The limits are the specification's: 350 ps of insertion
and 80 ps of skew.
"""

import argparse
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0

TCL = r"""
source flow/setup.tcl
moc_read_db {database}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set spefs [list {spefs}]
set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getWire] ne "NULL"}} {{
    set routed 1
    break
  }}
}}
if {{[llength $spefs]}} {{
  foreach {{corner file}} $spefs {{
    read_spef -corner $corner $file
  }}
  puts "CLOCK_PARASITICS spef"
}} elseif {{$routed}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef {scratch}
  foreach corner [sta::scenes] {{
    read_spef -corner $corner {scratch}
  }}
  puts "CLOCK_PARASITICS extracted"
}} else {{
  set_wire_rc -clock -layers {{M6 M7}}
  estimate_parasitics -placement
  puts "CLOCK_PARASITICS placement"
}}
sta::worst_slack_cmd max
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{![[$inst getMaster] isBlock]}} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {{
    if {{[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0}} {{
      lappend sinks $pin
    }}
  }}
}}
puts "CLOCK_SINKS [llength $sinks]"
foreach pin $sinks {{
  set instance [get_full_name [$pin instance]]
  set driver ""
  foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {{
    set driver [get_property [get_cells -of_objects $net_pin] ref_name]
  }}
  set cell [get_property [$pin instance] ref_name]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {{[$paths has_next]}} {{
    set path [$paths next]
    if {{![regexp {{^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)}} [$path tag] -> corner clock]}} continue
    puts "CLOCK_SINK $corner $clock [get_full_name $pin] $cell $driver [expr {{[$path arrival] * 1e12}}]"
  }}
  $paths finish
}}
"""


def parse_arguments() -> argparse.Namespace:
    """Read the database and optional SPEF files from the command line."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="OpenROAD database with a built clock tree")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of one corner (ss, ff); repeat for each corner")
    parser.add_argument("--clock", default="core_clk", help="SDC clock to measure")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", default=os.environ.get("MOC_THREADS", "4"))
    parser.add_argument("--macro-pins", type=int, default=None, metavar="N",
                        help="list every macro clock pin's arrival, and fail unless there are N")
    return parser.parse_args()


def run_openroad(arguments: argparse.Namespace) -> list[str]:
    """Time the database in OpenROAD and return the lines of its output."""
    database = Path(arguments.database)
    if not database.is_file():
        sys.exit(f"clock_report: cannot read {database}")
    spefs = []
    for entry in arguments.spef:
        corner, _, file = entry.partition("=")
        if not corner or not Path(file).is_file():
            sys.exit(f"clock_report: cannot read SPEF entry {entry}")
        spefs += [corner, file]
    with tempfile.TemporaryDirectory() as scratch:
        # extraction reaches the timer through a SPEF read at each corner
        script_file = Path(scratch) / "clock_report.tcl"
        script_file.write_text(TCL.format(database=database, spefs=" ".join(spefs),
                                          scratch=Path(scratch) / "extracted.spef"))
        result = subprocess.run(
            [arguments.openroad, "-no_init", "-threads", arguments.threads, "-exit", str(script_file)],
            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"clock_report: openroad stopped with code {result.returncode}")
    return result.stdout.splitlines()


def main() -> int:
    """Measure, print a table per corner and return non-zero on a miss."""
    arguments = parse_arguments()
    lines = run_openroad(arguments)
    source = next((line.split()[1] for line in lines if line.startswith("CLOCK_PARASITICS")), None)
    expected = next((int(line.split()[1]) for line in lines if line.startswith("CLOCK_SINKS")), 0)
    arrivals: dict[str, dict[str, float]] = defaultdict(dict)
    kinds: dict[str, str] = {}
    drivers: dict[str, str] = {}
    for line in lines:
        fields = line.split()
        if fields[:1] != ["CLOCK_SINK"] or len(fields) < 6 or fields[2] != arguments.clock:
            continue
        corner, pin, cell = fields[1], fields[3], fields[4]
        driver = fields[5] if len(fields) == 7 else "-"
        arrival = float(fields[-1])
        arrivals[corner][pin] = max(arrival, arrivals[corner].get(pin, arrival))
        kinds[pin] = cell
        drivers[pin] = driver
    if source is None or not arrivals:
        sys.exit(f"clock_report: no propagated arrival of {arguments.clock} in {arguments.database}")

    for corner, pins in arrivals.items():
        if len(pins) != expected:
            sys.exit(f"clock_report: {arguments.clock} rises at {len(pins)} of {expected} sinks at {corner}")

    print(f"Clock {arguments.clock} of {arguments.database}, parasitics from {source}")
    print(f"{'corner':8}{'sinks':>7}{'macro pins':>12}{'spare flops':>13}{'earliest ps':>13}{'latest ps':>11}{'skew ps':>9}")
    missed = []
    for corner in sorted(arrivals):
        pins = arrivals[corner]
        earliest = min(pins, key=pins.get)
        latest = max(pins, key=pins.get)
        skew = pins[latest] - pins[earliest]
        macros = sum(1 for pin in pins if kinds[pin].startswith("fake"))
        # spare flops (Architecture, 16) are sinks like any other and counted apart
        spares = sum(1 for pin in pins if pin.startswith("spare_"))
        print(f"{corner:8}{len(pins):>7}{macros:>12}{spares:>13}{pins[earliest]:>13.1f}{pins[latest]:>11.1f}{skew:>9.1f}")
        if pins[latest] > INSERTION_LIMIT_PS:
            missed.append(f"{corner}: insertion {pins[latest]:.1f} ps at {latest} over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            missed.append(f"{corner}: skew {skew:.1f} ps from {earliest} to {latest} over {SKEW_LIMIT_PS:.0f}")

    print()
    print(f"{'corner':8}{'leaf driver':24}{'sinks':>7}{'earliest ps':>13}{'latest ps':>11}")
    for corner in sorted(arrivals):
        groups: dict[str, list[float]] = defaultdict(list)
        for pin, arrival in arrivals[corner].items():
            groups[drivers[pin]].append(arrival)
        for driver in sorted(groups):
            times = groups[driver]
            print(f"{corner:8}{driver:24}{len(times):>7}{min(times):>13.1f}{max(times):>11.1f}")

    if arguments.macro_pins is not None:
        macro_pins = sorted(pin for pin in kinds if kinds[pin].startswith("fake"))
        corners = sorted(arrivals)
        print()
        print(f"macro clock pins: {len(macro_pins)}, arrival in ps")
        print(f"{'pin':56}{'driver':24}" + "".join(f"{corner:>9}" for corner in corners))
        for pin in macro_pins:
            print(f"{pin:56}{drivers[pin]:24}" + "".join(f"{arrivals[corner][pin]:>9.1f}" for corner in corners))
        if len(macro_pins) != arguments.macro_pins:
            missed.append(f"{len(macro_pins)} macro clock pins, expected {arguments.macro_pins}")

    print()
    for miss in missed:
        print(f"MISS {miss}")
    print("CLOCK FAIL" if missed else "CLOCK PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
