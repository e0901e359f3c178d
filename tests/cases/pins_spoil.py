#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

# spoils of a tile abstract that hold for any outline
SPOILS = ("moved_pin", "shifted_pin", "shorter_tile", "unparsed")

spoil, source, target = sys.argv[1:4]
if spoil not in SPOILS:
    sys.exit(f"unknown spoil {spoil}")
lines = open(source).read().split("\n")
size = next(re.match(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;$", line) for line in lines if line.startswith("  SIZE "))
width, height = Decimal(size[1]), Decimal(size[2])
pin = None
changed = 0
output = []

for line in lines:
    opened = re.match(r"^  PIN (\S+)$", line)
    if opened:
        pin = opened[1]
    rect = re.match(r"^( *RECT +)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;$", line)

    # scan_out[3] onto the west edge, tile_rst_n down to M4
    if spoil == "moved_pin" and pin == "scan_out[3]" and rect:
        line = f"{rect[1]}0 40.032 0.384 40.056 ;"
        changed += 1
    elif spoil == "moved_pin" and pin == "tile_rst_n" and line.strip() == "LAYER M5 ;":
        line = line.replace("M5", "M4")
        changed += 1

    # cfg_data[0] a third of a track east
    elif spoil == "shifted_pin" and pin == "cfg_data[0]" and rect:
        x1, x2 = Decimal(rect[2]) + Decimal("0.096"), Decimal(rect[4]) + Decimal("0.096")
        line = f"{rect[1]}{x1} {rect[3]} {x2} {rect[5]} ;"
        changed += 1

    # the tile 2.16 um shorter, its north pins brought down with the edge
    elif spoil == "shorter_tile" and line == size[0]:
        line = f"  SIZE {width} BY {height - Decimal('2.16')} ;"
        changed += 1
    elif spoil == "shorter_tile" and rect and pin and Decimal(rect[5]) == height and Decimal(rect[3]) > height / 2:
        line = f"{rect[1]}{rect[2]} {Decimal(rect[3]) - Decimal('2.16')} {rect[4]} {height - Decimal('2.16')} ;"
        changed += 1

    # a pin shape that the table cannot place
    elif spoil == "unparsed" and pin == "cfg_valid" and rect:
        line = f"{rect[1].replace('RECT', 'POLYGON')}{rect[2]} {rect[3]} {rect[4]} {rect[3]} {rect[4]} {rect[5]} ;"
        changed += 1

    if re.match(r"^  END \S+$", line):
        pin = None
    output.append(line)

if not changed:
    sys.exit(f"{spoil}: nothing to spoil in {source}")
open(target, "w").write("\n".join(output))
