#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 0.25
MACROS = {"tse_tile", "fakeram_256x64"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    flavours = Counter()
    for cell in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if cell in MACROS or cell in ("module", "input", "output", "wire") or PHYSICAL.match(cell):
            continue
        flavour = re.match(r".*_ASAP7_75t_(SL|L|R|SRAM)$", cell)
        if not flavour:
            print(f"FAIL {path}: no threshold flavour in the cell name {cell}")
            sys.exit(1)
        flavours[flavour.group(1)] += 1
    return flavours


tile_path, top_path = sys.argv[1:3]
tile = count(tile_path)
top = count(top_path)
together = Counter({flavour: 8 * number for flavour, number in tile.items()}) + top
failures = 0
for name, flavours in (("tse_tile", tile), ("tse_top alone", top), ("top with eight tiles", together)):
    total = sum(flavours.values())
    if not total:
        print(f"FAIL {name}: no cells counted")
        sys.exit(1)
    share = flavours["SL"] / total
    print(f"{name:21s} {total:7d} cells, {flavours['SL']:6d} SLVT ({100 * share:.1f}%), "
          f"{flavours['L']:6d} LVT, {flavours['R'] + flavours['SRAM']:d} other")
    if share > LIMIT:
        print(f"FAIL {name}: SLVT share {100 * share:.1f}% above {100 * LIMIT:.0f}%")
        failures += 1
if failures:
    sys.exit(1)
print("check_vt: pass")
