#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal

from pin_table import SIDES, TOLERANCE, PinError, from_level, outside, read_def, read_lef, read_table, um

KINDS = ("outline", "positions")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"PINS FAIL: {message}")
        sys.exit(1)


def read_stated(path, level, failures):
    stated = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            where = f"{path} line {line_number}"
            if len(fields) < 3 or len(fields[2].split()) < 3:
                failures.append(f"{where}: a stated change is a level, a kind and a reason of three words or more")
            elif fields[1] not in KINDS:
                failures.append(f"{where}: {fields[1]} cannot be stated, only {' and '.join(KINDS)}")
            elif fields[0] == level:
                if fields[1] in stated:
                    failures.append(f"{where}: {level} {fields[1]} is stated twice")
                stated[fields[1]] = fields[2]
    return stated


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def positions(row):
    if row["position"] == "-":
        return []
    return [Decimal(value) for value in row["position"].split(",")]


def order(rows):
    along = {}
    for row in rows:
        if row["shape"] == "edge":
            along.setdefault(row["side"], []).append((int(row["index"]), row["name"]))
    return {side: [name for _, name in sorted(entries)] for side, entries in along.items()}


def compare(old, new, label, stated, failures, moves):
    if abs(new.width - old.width) > TOLERANCE or abs(new.height - old.height) > TOLERANCE:
        text = (f"outline {um(new.width)} x {um(new.height)} um in {label}, "
                f"{um(old.width)} x {um(old.height)} um in {old.source}")
        if "outline" in stated:
            print(f"stated {new.name}: {text} ({stated['outline']})")
        else:
            failures.append(text)

    moved = []
    old_rows = {row["name"]: row for row in old.rows}
    new_rows = {row["name"]: row for row in new.rows}
    for name in sorted(old_rows.keys() - new_rows.keys()):
        failures.append(f"{name} is in {old.source} but not in {label}")
    for name in sorted(new_rows.keys() - old_rows.keys()):
        failures.append(f"{name} is in {label} but not in {old.source}")

    for name in sorted(old_rows.keys() & new_rows.keys()):
        was, now = old_rows[name], new_rows[name]
        fixed = [column for column in ("direction", "use", "layer", "shape", "side") if was[column] != now[column]]
        for column in fixed:
            failures.append(f"{name} {column} {now[column]} in {label}, {was[column]} in {old.source}")
        if fixed:
            continue
        before, after = positions(was), positions(now)
        if len(before) != len(after):
            text = f"{name} has {len(after)} straps in {label}, {len(before)} in {old.source}"
            if "positions" not in stated:
                failures.append(text)
            else:
                print(f"stated {new.name}: {text}")
            continue
        shift, a, b = max(((abs(a - b), a, b) for a, b in zip(after, before)), default=(Decimal(0), 0, 0))
        if shift <= TOLERANCE:
            continue
        where = f"along {now['side']}" if now["shape"] == "edge" else f"({now['shape']})"
        if "positions" in stated:
            moved.append((shift, name, where))
        else:
            failures.append(f"{name} moved {um(shift)} um {where} in {label}, {um(a)} against {um(b)}")

    if moved:
        print(f"stated {new.name}: {count(len(moved), 'pin')} moved in {label} ({stated['positions']})")
        moves.extend(moved)

    old_order, new_order = order(old.rows), order(new.rows)
    for side in SIDES:
        common = set(old_order.get(side, [])) & set(new_order.get(side, []))
        was = [name for name in old_order.get(side, []) if name in common]
        now = [name for name in new_order.get(side, []) if name in common]
        if was != now:
            first = next(index for index, (a, b) in enumerate(zip(was, now)) if a != b)
            displaced = sum(a != b for a, b in zip(was, now))
            failures.append(f"order along {side} in {label} departs from {old.source} at {now[first]} "
                            f"where {was[first]} stood, {displaced} pins out of order")


def summary(table):
    counts = {}
    for row in table.rows:
        key = row["side"] if row["shape"] == "edge" else row["shape"].split()[0]
        counts[key] = counts.get(key, 0) + 1
    keys = [side for side in SIDES if side in counts] + sorted(key for key in counts if key not in SIDES)
    return ", ".join(f"{key} {counts[key]}" for key in keys)


def main():
    parser = Parser(description="a level's pins against its committed table")
    parser.add_argument("level")
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--stated")
    arguments = parser.parse_args()
    level = arguments.level

    failures = []
    moves = []
    stated = {}
    table = None
    news = []
    try:
        table = read_table(arguments.table)
        if table.name != level:
            raise PinError(f"{arguments.table} is the table of {table.name}")
        if arguments.stated:
            stated = read_stated(arguments.stated, level, failures)
        levels = [read_lef(arguments.lef, level)]
        if arguments.def_file:
            levels.append(read_def(arguments.def_file))
            if levels[-1].name != level:
                failures.append(f"{arguments.def_file} is the design {levels[-1].name}")
    except OSError as error:
        failures.append(f"cannot read {error.filename}: {error.strerror}")
        levels = []
    except PinError as error:
        failures.append(str(error))
        levels = []

    for new in levels:
        for name in outside(new):
            failures.append(f"{name} lies outside the outline in {new.source}")
        news.append(from_level(new))
        compare(table, news[-1], new.source, stated, failures, moves)

    # the abstract and the database of one layout must agree whatever is stated
    if len(news) == 2:
        compare(news[0], news[1], news[1].source, {}, failures, [])

    for failure in failures:
        print(f"FAIL {level}: {failure}")
    sources = " and ".join(new.source for new in news) or arguments.lef
    if failures:
        print(f"PINS FAIL {level}: {count(len(failures), 'failure')} against {arguments.table} in {sources}")
        sys.exit(1)

    note = ""
    if moves:
        shift, name, where = max(moves)
        note = f", positions moved as stated (largest move {um(shift)} um, {name} {where})"
    outline = f"outline {um(news[0].width)} x {um(news[0].height)} um"
    print(f"PINS PASS {level}: {len(table.rows)} pins as in {arguments.table} ({summary(table)}), "
          f"{outline}, in {sources}{note}")


if __name__ == "__main__":
    main()
