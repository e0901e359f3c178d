#!/usr/bin/env python3
"""Spare flops of a netlist against the level's spare table; none may be in use."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("table", help="spares.tsv of the level")
arguments = parser.parse_args()

with open(arguments.table) as stream:
    rows = [line.rstrip("\n").split("\t") for line in stream][1:]
listed = {row[0] for row in rows if len(row) > 2 and row[2] == "flop"}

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
if used:
    failures.append(f"spare flops in use {sorted(used)}, where none may be")

print(f"{len(found)} spare flops, {len(used)} in use and outside the chains: {' '.join(sorted(used)) or 'none'}")
for failure in failures:
    print(f"FAIL scan: {failure}")
sys.exit(1 if failures else 0)
