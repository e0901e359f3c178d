#!/usr/bin/env python3
"""Spare flops of a netlist against the level's spare table and the flops that a change uses."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("table", help="spares.tsv of the level")
parser.add_argument("--used", help="mapping.tsv of a change, whose flop rows name the spare flops in use")
parser.add_argument("--named", help="a copy of the netlist in which each spare flop in use takes its register's name")
arguments = parser.parse_args()

with open(arguments.table) as stream:
    rows = [line.rstrip("\n").split("\t") for line in stream][1:]
listed = {row[0] for row in rows if len(row) > 2 and row[2] == "flop"}

expected = {}
if arguments.used:
    with open(arguments.used) as stream:
        for line in list(stream)[1:]:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 3 and fields[3] == "flop":
                expected[fields[2]] = fields[0]

with open(arguments.netlist) as stream:
    text = stream.read()
found = {}
for match in re.finditer(r"^\s*(SDFH\w*)\s+\\?(spare_g\w+)\s*\((.*?)\);", text, re.M | re.S):
    data = re.search(r"\.D\(\\?([^\s)]+)\s*\)", match.group(3))
    found[match.group(2)] = data.group(1) if data else ""

failures = []
if set(found) != listed:
    failures.append(f"the netlist's spare flops differ from the table: {sorted(set(found) ^ listed)[:5]}")
used = {name for name, net in found.items() if not re.fullmatch(r"spare_g\d+_tie", net)}
if used != set(expected):
    failures.append(f"spare flops in use {sorted(used)}, the change lists {sorted(expected)}")

# the equivalence checker pairs registers by name
if arguments.named:
    for spare, register in expected.items():
        text, count = re.subn(r"(^\s*SDFH\w*\s+)\\?%s(\s*\()" % re.escape(spare), lambda match: f"{match.group(1)}\\{register} {match.group(2)}",
                              text, flags=re.M)
        if count != 1:
            failures.append(f"{spare} found {count} times in the netlist")
    with open(arguments.named, "w") as stream:
        stream.write(text)

print(f"{len(found)} spare flops, {len(used)} in use and outside the chains: {' '.join(sorted(used)) or 'none'}")
for failure in failures:
    print(f"FAIL scan: {failure}")
sys.exit(1 if failures else 0)
