#!/usr/bin/env python3
import os
import re
import sys

# poppy's one-line account of each SDF file and of its timing checks
SDF = re.compile(
    r"^\[sdf\] .*: cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, "
    r"(?P<mismatched>\d+) CELLTYPE mismatch\); IOPATH (?P<arcs>\d+) \((?P<arcs_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.* skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<errors>\d+)")
CHECKS = re.compile(r"^\[tchk\] timing checks .*: (?P<violations>\d+) violation")

log = sys.argv[1]
report = sys.argv[2] if len(sys.argv) > 2 else None
start = int(sys.argv[3]) if len(sys.argv) > 3 else 0

violations = None
with open(log, errors="replace") as stream:
    for line in stream:
        match = SDF.match(line)
        if match:
            figures = {key: int(value) for key, value in match.groupdict().items()}
            print(f"sdf cells {figures['matched']} of {figures['cells']}")
            print(f"sdf arcs {figures['arcs_applied']} of {figures['arcs']}")
            print(f"sdf wires {figures['wires_applied']} of {figures['wires']}")
            print(f"sdf checks {figures['checks_applied']} of {figures['checks']}")
            faults = figures["mismatched"] + figures["unresolved"] + figures["skipped"] + figures["errors"]
            print(f"sdf faults {faults}")
        match = CHECKS.match(line)
        if match:
            violations = int(match["violations"])

# The report's rows start with the time in ps, so those ahead of START are
# counted apart. Without the report every violation counts.
if violations is not None:
    early = 0
    if report and os.path.exists(report):
        with open(report) as stream:
            times = [line.split("\t", 1)[0] for line in stream]
        rows = [int(time) for time in times if time.isdigit()]
        early = sum(1 for time in rows if time < start)
        violations = max(violations, len(rows)) - early
    print(f"timing violations {violations}")
    print(f"timing violations early {early}")
