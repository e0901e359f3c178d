#!/usr/bin/env python3
"""Bump positions of a top as the sign-off's supply sources, from the M9 straps of its DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--row", action="append", required=True, metavar="Y:X:NET,NET",
                    help="a bump row at y um, its first column at x um, whose bumps take the nets in turn from the west")
parser.add_argument("--edge", type=float, default=8.0, help="least distance from a bump's centre to the die's edge, um")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--points", type=float, default=6.0, help="distance of a pad's three points along its strap, um")
parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad, which must cover a strap of its net, um")
parser.add_argument("--header", action="append", default=[], help="a comment line for the output")
arguments = parser.parse_args()

straps = {}
units = None
net = None
with open(arguments.def_file) as stream:
    inside = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and net:
            x1, y1, x2, y2 = map(int, match.groups())
            if x1 == x2:
                straps.setdefault(net, set()).add(x1)
if units is None or not straps:
    sys.exit(f"FAIL bumps: no units or no M9 straps in {arguments.def_file}")

sources = {}
with open(arguments.def_file) as stream:
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stream.read())
width = int(die.group(3)) / units
height = int(die.group(4)) / units
for row in arguments.row:
    y_text, x_text, nets = row.split(":")
    y = float(y_text)
    nets = nets.split(",")
    if not arguments.edge <= y <= height - arguments.edge:
        sys.exit(f"FAIL bumps: the row at y {y:.2f} um is within {arguments.edge} um of the die's edge")
    column = 0
    x = float(x_text)
    if x < arguments.edge:
        sys.exit(f"FAIL bumps: the row at y {y:.2f} um begins within {arguments.edge} um of the die's edge")
    while x <= width - arguments.edge:
        name = nets[column % len(nets)]
        if name not in straps:
            sys.exit(f"FAIL bumps: no M9 strap of {name}")
        strap = min(straps[name], key=lambda position: abs(position / units - x)) / units
        if abs(strap - x) > arguments.pad / 2:
            sys.exit(f"FAIL bumps: the {name} bump at x {x:.1f}, y {y:.2f} um has no {name} strap under its pad "
                     f"(the nearest is at x {strap:.3f} um)")
        for offset in (-arguments.points, 0.0, arguments.points):
            sources.setdefault(name, []).append((strap, y + offset))
        column += 1
        x += arguments.pitch

for line in arguments.header:
    print(f"# {line}")
print("[power]")
for name in sorted(sources):
    points = sources[name]
    print(f"sources.{name} = [")
    for index in range(0, len(points), 3):
        print("  " + " ".join(f'["M9", {x:.3f}, {y:.2f}],' for x, y in points[index:index + 3]))
    print("]")
