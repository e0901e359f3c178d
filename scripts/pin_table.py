#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

TOLERANCE = Decimal("0.001")
SIDES = ("north", "east", "south", "west")
COLUMNS = ("name", "direction", "use", "layer", "shape", "side", "position", "index")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU", "-")
USES = ("SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET")
SHAPES = ("edge", "straps horizontal", "straps vertical", "inside", "mixed")


class PinError(Exception):
    pass


class Level:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "-"
        self.use = "SIGNAL"
        self.shapes = []


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise PinError(f"{where}: {text!r} is not a number")


def um(value):
    text = format(value.normalize(), "f")
    whole, _, fraction = text.partition(".")
    return whole + "." + fraction.ljust(3, "0")


# lef

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].split():
                    self.items.append((line_number, word))
        self.position = 0

    def where(self):
        line_number = self.items[max(min(self.position, len(self.items)) - 1, 0)][0] if self.items else 0
        return f"{self.path} line {line_number}"

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            raise PinError(f"{self.path}: unexpected end of file")
        word = self.items[self.position][1]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def block(self, name):
        while True:
            word = self.next()
            if word == "END":
                if self.next() == name:
                    return

    def unparsed(self, word):
        raise PinError(f"{self.where()}: unparsed {word!r}")


LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_SKIPPED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK")
PIN_SKIPPED = ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def read_lef(path, macro=None):
    tokens = Tokens(path)
    levels = {}
    while not tokens.done():
        word = tokens.next()
        if word in LEF_SKIPPED:
            tokens.statement()
        elif word == "UNITS":
            tokens.block("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            tokens.block("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            level = read_macro(tokens, tokens.next())
            levels[level.name] = level
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.unparsed("END")
            break
        else:
            tokens.unparsed(word)
    if macro is None:
        if len(levels) != 1:
            raise PinError(f"{path}: {len(levels)} macros, name the one to read")
        return next(iter(levels.values()))
    if macro not in levels:
        raise PinError(f"{path}: no macro {macro}")
    return levels[macro]


def read_macro(tokens, name):
    level = Level(name, tokens.path)
    origin = (Decimal(0), Decimal(0))
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.unparsed("END")
            break
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.unparsed(" ".join(["SIZE"] + words))
            level.width = number(words[0], tokens.where())
            level.height = number(words[2], tokens.where())
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.unparsed(" ".join(["ORIGIN"] + words))
            origin = (number(words[0], tokens.where()), number(words[1], tokens.where()))
        elif word in MACRO_SKIPPED:
            tokens.statement()
        elif word == "PIN":
            pin = read_lef_pin(tokens, tokens.next())
            if pin.name in level.pins:
                raise PinError(f"{tokens.where()}: pin {pin.name} given twice")
            level.pins[pin.name] = pin
        elif word == "OBS":
            while tokens.next() != "END":
                tokens.statement()
        else:
            tokens.unparsed(word)
    if level.width is None:
        raise PinError(f"{tokens.path}: macro {name} has no SIZE")

    # lef geometry is relative to the origin, which sits at the outline's lower left
    for pin in level.pins.values():
        pin.shapes = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                      for layer, x0, y0, x1, y1 in pin.shapes]
    return level


def read_lef_pin(tokens, name):
    pin = Pin(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.unparsed("END")
            break
        if word == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif word == "USE":
            pin.use = tokens.statement()[0]
        elif word in PIN_SKIPPED or word.startswith("ANTENNA"):
            tokens.statement()
        elif word == "PORT":
            read_lef_port(tokens, pin)
        else:
            tokens.unparsed(word)
    if not pin.shapes:
        raise PinError(f"{tokens.where()}: pin {name} has no shape")
    return pin


def read_lef_port(tokens, pin):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        if word == "CLASS":
            tokens.statement()
        elif word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                tokens.unparsed(" ".join(["RECT"] + words))
            x0, y0, x1, y1 = (number(word, tokens.where()) for word in words)
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            tokens.unparsed(word)


# def

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    design = None
    units = None
    die = None
    section = []
    count = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if count is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                section.extend((line_number, word) for word in words)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], f"{path} line {line_number}")
            elif words[0] == "DIEAREA":
                die = [number(word, f"{path} line {line_number}") for word in words[1:] if word not in ("(", ")", ";")]
            elif words[0] == "PINS":
                count = int(words[1])
        else:
            raise PinError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise PinError(f"{path}: DESIGN, UNITS or DIEAREA missing ahead of PINS")

    xs, ys = die[0::2], die[1::2]
    if len(xs) != len(ys) or len(xs) not in (2, 4) or (len(xs) == 4 and (len(set(xs)) != 2 or len(set(ys)) != 2)):
        raise PinError(f"{path}: DIEAREA is not a rectangle")
    left, bottom = min(xs), min(ys)
    level = Level(design, path)
    level.width = (max(xs) - left) / units
    level.height = (max(ys) - bottom) / units

    statements = []
    for line_number, word in section:
        if word == "-" and (not statements or statements[-1][-1][1] == ";"):
            statements.append([])
        if not statements:
            raise PinError(f"{path} line {line_number}: unparsed {word!r}")
        statements[-1].append((line_number, word))
    for statement in statements:
        pin = read_def_pin(path, statement, units, left, bottom)
        if pin.name in level.pins:
            raise PinError(f"{path}: pin {pin.name} given twice")
        level.pins[pin.name] = pin
    if len(level.pins) != count:
        raise PinError(f"{path}: PINS {count} but {len(level.pins)} pins given")
    return level


def read_def_pin(path, statement, units, left, bottom):
    words = [word for _, word in statement]
    where = f"{path} line {statement[0][0]}"
    if len(words) < 3 or words[-1] != ";":
        raise PinError(f"{where}: unparsed pin {' '.join(words[:2])}")
    pin = Pin(words[1])
    ports = [{"shapes": [], "place": None}]
    started = False
    at = 2

    def take():
        nonlocal at
        if at >= len(words) - 1:
            raise PinError(f"{where}: pin {pin.name} ends early")
        at += 1
        return words[at - 1]

    def point():
        if take() != "(":
            raise PinError(f"{where}: pin {pin.name}: a point is expected")
        x, y = number(take(), where), number(take(), where)
        if take() != ")":
            raise PinError(f"{where}: pin {pin.name}: a point is not closed")
        return x, y

    while at < len(words) - 1:
        if take() != "+":
            raise PinError(f"{where}: pin {pin.name}: unparsed {words[at - 1]!r}")
        keyword = take()
        if keyword == "NET":
            take()
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = take()
        elif keyword == "USE":
            pin.use = take()
        elif keyword == "PORT":
            if started:
                ports.append({"shapes": [], "place": None})
            started = True
        elif keyword == "LAYER":
            layer = take()
            while words[at] != "(":
                take()
            (x0, y0), (x1, y1) = point(), point()
            ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
            started = True
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (point(), take())
            started = True
        elif keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while words[at] not in ("+", ";"):
                take()
        else:
            raise PinError(f"{where}: pin {pin.name}: unparsed + {keyword}")

    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise PinError(f"{where}: pin {pin.name} is not placed")
        (px, py), orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise PinError(f"{where}: pin {pin.name}: unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.shapes.append((layer, (min(ax, bx) + px - left) / units, (min(ay, by) + py - bottom) / units,
                               (max(ax, bx) + px - left) / units, (max(ay, by) + py - bottom) / units))
    if not pin.shapes:
        raise PinError(f"{where}: pin {pin.name} has no shape")
    return pin


# sides and order

def edge_side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    gaps = {"north": height - y1, "east": width - x1, "south": y0, "west": x0}
    touching = [side for side in SIDES if gaps[side] <= TOLERANCE]
    if len(touching) > 1:
        upright = ("north", "south") if y1 - y0 >= x1 - x0 else ("east", "west")
        touching = [side for side in touching if side in upright] or touching
    return touching[0] if len(touching) == 1 else None


def is_strap(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x1 - x0 >= y1 - y0:
        return "horizontal", 2 * (x1 - x0) >= width
    return "vertical", 2 * (y1 - y0) >= height


def classify(pin, width, height):
    if pin.use in ("POWER", "GROUND"):
        kinds = {is_strap(shape, width, height) for shape in pin.shapes}
        if len(kinds) == 1 and next(iter(kinds))[1]:
            orientation = next(iter(kinds))[0]
            axis = 2 if orientation == "horizontal" else 1
            centres = sorted({(shape[axis] + shape[axis + 2]) / 2 for shape in pin.shapes})
            return f"straps {orientation}", "-", ",".join(um(centre) for centre in centres)

    sides = {edge_side(shape, width, height) for shape in pin.shapes}
    x0 = min(shape[1] for shape in pin.shapes)
    y0 = min(shape[2] for shape in pin.shapes)
    x1 = max(shape[3] for shape in pin.shapes)
    y1 = max(shape[4] for shape in pin.shapes)
    if sides == {None}:
        return "inside", "-", f"{um((x0 + x1) / 2)},{um((y0 + y1) / 2)}"
    if len(sides) > 1:
        return "mixed", "+".join(sorted(side or "inside" for side in sides)), "-"
    side = sides.pop()
    centre = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    return "edge", side, um(centre)


def pin_rows(level):
    rows = []
    for pin in level.pins.values():
        shape, side, position = classify(pin, level.width, level.height)
        rows.append({"name": pin.name, "direction": pin.direction, "use": pin.use,
                     "layer": ",".join(sorted({item[0] for item in pin.shapes})),
                     "shape": shape, "side": side, "position": position, "index": "-"})
    for side in SIDES:
        along = sorted((row for row in rows if row["shape"] == "edge" and row["side"] == side),
                       key=lambda row: (Decimal(row["position"]), row["name"]))
        for index, row in enumerate(along):
            row["index"] = str(index)
    return sorted(rows, key=row_order)


def row_order(row):
    if row["shape"] == "edge":
        return (0, SIDES.index(row["side"]), int(row["index"]), row["name"])
    return (1, 0, 0, row["name"])


def outside(level):
    return sorted(pin.name for pin in level.pins.values()
                  if any(x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > level.width + TOLERANCE
                         or y1 > level.height + TOLERANCE for _, x0, y0, x1, y1 in pin.shapes))


# table

class Table:
    def __init__(self, name, width, height, rows, source):
        self.name = name
        self.width = width
        self.height = height
        self.rows = rows
        self.source = source


def from_level(level):
    return Table(level.name, level.width, level.height, pin_rows(level), level.source)


def read_table(path):
    name = width = None
    rows = []
    header = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path} line {line_number}"
            if line.startswith("#"):
                outline = re.fullmatch(r"# (\S+) outline (\S+) x (\S+) um", line)
                if outline:
                    name = outline.group(1)
                    width, height = number(outline.group(2), where), number(outline.group(3), where)
                continue
            fields = line.split("\t")
            if not header:
                if tuple(fields) != COLUMNS:
                    raise PinError(f"{where}: unparsed, the column names are expected")
                header = True
                continue
            if len(fields) != len(COLUMNS):
                raise PinError(f"{where}: unparsed, {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            check_row(row, where)
            rows.append(row)
    if name is None:
        raise PinError(f"{path}: no outline line")
    if not rows:
        raise PinError(f"{path}: no pins")
    names = [row["name"] for row in rows]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin is listed twice")
    return Table(name, width, height, rows, path)


def check_row(row, where):
    good = (row["name"] and row["direction"] in DIRECTIONS and row["use"] in USES and row["layer"]
            and row["shape"] in SHAPES)
    try:
        if row["shape"] == "edge":
            good = good and row["side"] in SIDES and int(row["index"]) >= 0
            Decimal(row["position"])
        elif row["shape"] == "mixed":
            good = good and row["position"] == "-" and row["index"] == "-"
        else:
            good = good and row["side"] == "-" and row["index"] == "-"
            [Decimal(value) for value in row["position"].split(",")]
    except (ValueError, InvalidOperation):
        good = False
    if not good:
        raise PinError(f"{where}: unparsed, {row['name']} has an unknown field")


def write_table(table, sources, command):
    lines = [f"# {table.name} outline {um(table.width)} x {um(table.height)} um",
             "# generated by scripts/pin_table.py, not to be edited by hand",
             f"# command: {command}"]
    for source in sources:
        with open(source, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"# from: {source} sha256 {digest}")
    lines.append("# index counts from the west end of north and south, and from the south end of east and west")
    lines.append("\t".join(COLUMNS))
    lines.extend("\t".join(row[column] for column in COLUMNS) for row in table.rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of one level from its LEF abstract and/or DEF")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.def_file:
        parser.error("give --lef, --def or both")

    try:
        levels = []
        if arguments.lef:
            levels.append(read_lef(arguments.lef, arguments.macro))
        if arguments.def_file:
            levels.append(read_def(arguments.def_file))
    except (OSError, PinError) as error:
        sys.exit(f"pin_table: {error}")

    tables = []
    for level in levels:
        if beyond := outside(level):
            sys.exit(f"pin_table: {level.source}: pins outside the outline: {' '.join(beyond[:10])}")
        tables.append(from_level(level))
        if mixed := [row["name"] for row in tables[-1].rows if row["shape"] == "mixed"]:
            sys.exit(f"pin_table: {level.source}: pins on more than one side: {' '.join(mixed[:10])}")

    # the abstract and the database must agree before either is written down
    if len(tables) == 2:
        first, second = tables
        if (first.name, first.width, first.height, first.rows) != (second.name, second.width, second.height,
                                                                   second.rows):
            different = [row["name"] for row in first.rows if row not in second.rows]
            different += [row["name"] for row in second.rows if row not in first.rows]
            sys.exit(f"pin_table: {first.source} and {second.source} differ "
                     f"(outline or pins {' '.join(sorted(set(different))[:10]) or 'none'})")

    command = " ".join(shlex.quote(word) for word in ["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])
    text = write_table(tables[0], [path for path in (arguments.lef, arguments.def_file) if path], command)
    if arguments.out:
        with open(arguments.out + ".new", "w") as handle:
            handle.write(text)
        os.replace(arguments.out + ".new", arguments.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
