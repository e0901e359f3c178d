#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys

LIMIT = 0.001
TILES = [f"u_tile{chain}" for chain in range(8)]

LANE = r"g_lane\[\d+\]\.u_lane\."
BUFFER_RULES = [
    ("spare cells", "spare groups", r"spare_g\d+_"),
    ("hold and repair buffers", "hold buffers", r"hold\d+$"),
    ("hold and repair buffers", "repair buffers", r"(rebuffer|load_slew|max_length|split|wire)\d+$"),
    ("port buffers", "port buffers", r"(input|output)\d+$"),
    ("port buffers", "scan-out buffers", r"scan_out_buffer_"),
]

TILE_RULES = [
    ("clock tree buffers", "bank clock trees", r"(clkbuf|clkload)_\w*g_lane_"),
    ("clock tree buffers", "clk_tx tree", r"(clkbuf|clkload|clock)_"),
    *BUFFER_RULES,
    ("input registers and write decode", "input and write registers",
     r"(reset_q|chip_valid_q|chip_pulse_q|chip_negative_q|cfg_\w+_q|offset|write_\w+)(\[|\$)"),
    ("chip window and phase select", "window, slot_select, newest",
     r"(window_positive|window_negative|slot_select|newest)\["),
    ("coefficient banks", "coefficient registers", LANE + r"g_tap\[\d+\]\.g_slot\[\d+\]\.coefficient\["),
    ("coefficient banks", "bank clock gates", LANE + r"u_bank_gate\."),
    ("term registers", "term, negate", LANE + r"(term|negate)\["),
    ("window and selects a cycle later", "the *_late copies",
     r"(window_positive_late|window_negative_late|slot_select_late|newest_late)\["),
    ("partial registers", "partial_sum, partial_carry", LANE + r"partial_(sum|carry)\["),
    ("output registers", "sample", LANE + r"sample\["),
]

# logic takes the unit of the registers that it feeds
TILE_LOGIC = {
    "input registers and write decode": "input registers and write decode",
    "chip window and phase select": "chip window and phase select",
    "coefficient banks": "coefficient banks",
    "term registers": "term select logic",
    "window and selects a cycle later": "window and selects a cycle later",
    "partial registers": "carry-save tree",
    "output registers": "final adder and saturation",
}

TILE_UNITS = [
    "input registers and write decode", "chip window and phase select", "coefficient banks",
    "term select logic", "term registers", "window and selects a cycle later", "carry-save tree", "partial registers",
    "final adder and saturation", "output registers", "clock tree buffers",
    "hold and repair buffers", "port buffers", "spare cells", "others", "unassigned",
]

TOP_RULES = [
    ("SRAMs", "SRAM macros", r"u_sts_ram\d\.u_ram$"),
    ("clock tree and gates", "DAC row trees", r"clock_dac_"),
    ("clock tree and gates", "packet clock tree", r"(clkbuf|clkload)_\w*clock_packet|clock_delay_packet"),
    ("clock tree and gates", "hclk, stream and SRAM trees",
     r"(clkbuf|clkload)_\w*(hclk|clock_sts|clock_ram)|clock_(delay_)?hclk"),
    ("clock tree and gates", "clk_tx spine and direct tree", r"(clkbuf|clkload|clock)_"),
    ("clock tree and gates", "clock gates",
     r"(g_chain\[\d+\]\.u_(tile|dac)_gate|u_packet_gate|u_sts_gate|g_ram_clock\[\d+\]\.u_ram_gate)\.u_cell$"),
    *BUFFER_RULES,
    ("DAC row registers", "dac_data", r"g_chain\[\d+\]\.u_clamp\.dac_data\["),
    ("steering", "u_steer", r"u_steer\."),
    ("packet logic", "u_cfg_cdc", r"u_cfg_cdc\."),
    ("packet logic", "u_sequencer.u_preamble", r"u_sequencer\.u_preamble\."),
    ("packet logic", "u_sequencer.u_sts_assembler", r"u_sequencer\.u_sts_assembler\."),
    ("packet logic", "u_sequencer.u_bpm_mapper", r"u_sequencer\.u_bpm_mapper\."),
    ("packet logic", "u_sequencer", r"u_sequencer\."),
    ("packet logic", "u_sts_buffer", r"u_sts_buffer\."),
    ("packet logic", "u_mac_fifo", r"u_mac_fifo\."),
    ("AHB registers", "u_ahb_regs", r"u_ahb_regs\."),
    ("power controller", "u_power_ctrl", r"u_power_ctrl\."),
    ("others", "reset synchronizers", r"u_(tx_reset_sync|hclk_up_sync|tx_up_sync)\."),
]

TOP_LOGIC = {
    "DAC row registers": "clamps",
    "steering": "steering",
    "packet logic": "packet logic",
    "AHB registers": "AHB registers",
    "power controller": "power controller",
    "clock tree and gates": "clock tree and gates",
    "SRAMs": "packet logic",
    "others": "others",
}

TOP_UNITS = [
    "DAC row registers", "clamps", "steering", "packet logic", "AHB registers", "power controller",
    "clock tree and gates", "hold and repair buffers", "port buffers", "spare cells", "others", "unassigned",
]

CELL_RULES = [
    ("others", "tie cells", r"TIE(HI|LO)"),
    ("others", "fill, decap and tap cells", r"(FILLER|DECAP|TAPCELL)"),
]

KINDS = [
    "clock buffers and gates", "register clock pins (flop internal)",
    "register data (flop output switching)", "combinational logic", "leakage",
]


# liberty: pin directions, clock pins, registers and clock gates
def read_liberty(paths):
    token = re.compile(
        r'\bcell\s*\(\s*"?(?P<cell>[^"\s)]+)"?\s*\)'
        r'|\b(?:pin|bus)\s*\(\s*"?(?P<pin>[^"\s)]+)"?\s*\)'
        r'|\bdirection\s*:\s*"?(?P<direction>\w+)'
        r'|\b(?P<clock>clock)\s*:\s*"?true'
        r'|\b(?P<storage>ff|latch|ff_bank|latch_bank|statetable)\s*\('
        r'|\b(?P<gate>clock_gating_integrated_cell)\s*:'
        r'|\b(?P<memory>memory)\s*\(')
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            if match["cell"]:
                cell = cells.setdefault(match["cell"], {
                    "pins": {}, "clocks": set(), "register": False, "gate": False, "macro": False})
                pin = None
            elif cell is None:
                continue
            elif match["pin"]:
                pin = match["pin"]
            elif match["direction"] and pin:
                cell["pins"].setdefault(pin, match["direction"])
            elif match["clock"] and pin:
                cell["clocks"].add(pin)
            elif match["storage"]:
                cell["register"] = True
            elif match["gate"]:
                cell["gate"] = True
            elif match["memory"]:
                cell["macro"] = True
    return cells


# structural verilog of one module
def read_module(path, name):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(name), text)
    if not start:
        sys.exit(f"FAIL {path} has no module {name}")
    body = text[start.end():text.index("endmodule", start.end())]
    statements = body.split(";")[1:]

    ports = {}
    widths = {}
    instances = {}
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for signal in names.split(","):
                signal = net_name(signal)
                if high is not None:
                    widths[signal] = (int(high), int(low))
                if kind != "wire":
                    ports[signal] = kind
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, instance_name, connections = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.([\w$]+)\s*\(([^()]*)\)", connections):
            nets = []
            for item in connection.group(2).strip().strip("{}").split(","):
                item = net_name(item)
                if not item or re.match(r"\d+'[bhd]", item):
                    continue
                nets.extend(expand(item, widths))
            pins[connection.group(1)] = nets
        instances[net_name(instance_name)] = (cell, pins)

    port_bits = {}
    for port, direction in ports.items():
        for bit in expand(port, widths):
            port_bits[bit] = direction
    return {"ports": port_bits, "port_names": ports, "instances": instances}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(name, widths):
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return [name]


class Design:
    """One module's cells, their connections and their units."""

    def __init__(self, module, library, blocks, rules, logic_units):
        self.instances = module["instances"]
        self.library = library
        self.blocks = blocks
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.unknown_cells = set()
        for port_bit, direction in module["ports"].items():
            if direction == "input":
                self.drivers[port_bit] = (None, port_bit)
            else:
                self.loads[port_bit].append((None, port_bit))
        for name, (cell, pins) in self.instances.items():
            info = self.cell(cell)
            if info is None:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in pins.items():
                direction = info["pins"].get(pin)
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))

        self.find_clock_cells()
        self.assign_units(rules, logic_units)

    def cell(self, cell):
        return self.library.get(cell) or self.blocks.get(cell)

    def kind(self, name):
        info = self.cell(self.instances[name][0])
        if info is None:
            return "unknown"
        if self.instances[name][0] in self.blocks:
            return "block"
        if info["macro"]:
            return "macro"
        if info["gate"]:
            return "gate"
        if info["register"]:
            return "register"
        return "logic"

    def inputs(self, name):
        cell, pins = self.instances[name]
        info = self.cell(cell)
        return [(pin, net) for pin, nets in pins.items() if info["pins"].get(pin) == "input" for net in nets]

    def outputs(self, name):
        cell, pins = self.instances[name]
        info = self.cell(cell)
        return [net for pin, nets in pins.items() if info["pins"].get(pin) == "output" for net in nets]

    # Cells that drive a clock pin are followed back from every clock pin,
    # through clock gates by their clock input only.
    def find_clock_cells(self):
        self.clock_cells = set()
        self.clock_logic = set()
        pending = []
        for name, (cell, pins) in self.instances.items():
            info = self.cell(cell)
            if info and self.kind(name) in ("register", "gate", "macro", "block"):
                for pin in info["clocks"]:
                    pending.extend(pins.get(pin, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if not driver or driver[0] is None:
                continue
            name = driver[0]
            kind = self.kind(name)
            if kind == "gate":
                self.clock_cells.add(name)
                clocks = self.cell(self.instances[name][0])["clocks"]
                pending.extend(net for pin, net in self.inputs(name) if pin in clocks)
            elif kind == "logic":
                self.clock_cells.add(name)
                inputs = self.inputs(name)
                if len(inputs) > 1:
                    self.clock_logic.add(name)
                pending.extend(net for pin, net in inputs)

    def assign_units(self, rules, logic_units):
        self.unit = {}
        self.rule = {}
        compiled = [(unit, label, re.compile(pattern)) for unit, label, pattern in rules]
        cell_rules = [(unit, label, re.compile(pattern)) for unit, label, pattern in CELL_RULES]
        logic = []
        for name, (cell, pins) in self.instances.items():
            for unit, label, pattern in cell_rules:
                if pattern.match(cell):
                    self.unit[name], self.rule[name] = unit, (unit, label, "cell " + pattern.pattern)
                    break
            else:
                for unit, label, pattern in compiled:
                    if pattern.match(name):
                        self.unit[name], self.rule[name] = unit, (unit, label, pattern.pattern)
                        break
                else:
                    if self.kind(name) == "logic":
                        logic.append(name)
                    elif self.kind(name) == "block":
                        self.unit[name] = "block"
                        self.rule[name] = ("block", "hierarchical block", cell)
                    else:
                        self.unit[name] = "unassigned"
                        self.rule[name] = ("unassigned", "no rule", f"{self.kind(name)} {cell}")

        self.served = {}
        for name, (unit, label, pattern) in self.rule.items():
            if unit in ("hold and repair buffers", "port buffers"):
                ends = []
                for forward in (False, True):
                    units = collections.Counter(self.nearest(name, forward))
                    ends.append(units.most_common(1)[0][0] if units else "nothing")
                self.served[name] = " to ".join(ends)

        # Logic between registers has no name of its own, so it is placed
        # by the registers that it feeds, or failing that those that drive it.
        self.shared = 0
        for name in logic:
            units = self.nearest(name, forward=True)
            registers = [unit for unit in units if unit not in ("scan", "port", "block")]
            way = "feeding"
            if not registers:
                registers = [unit for unit in self.nearest(name, forward=False) if unit not in ("port", "block")]
                way = "after"
            if registers:
                counted = collections.Counter(registers)
                if len(counted) > 1:
                    self.shared += 1
                register_unit = counted.most_common(1)[0][0]
                if way == "feeding":
                    unit = logic_units.get(register_unit, "unassigned")
                else:
                    unit = logic_units.get(register_unit) if register_unit == "SRAMs" else register_unit
                self.unit[name] = unit
                self.rule[name] = (unit, f"logic {way} {register_unit}", "connection")
            elif units and set(units) == {"scan"}:
                self.unit[name] = "others"
                self.rule[name] = ("others", "scan path logic", "connection")
            else:
                self.unit[name] = "unassigned"
                self.rule[name] = ("unassigned", "logic with no register in reach", "connection")

    # the units of the registers reached first, forward through loads or back through drivers
    def nearest(self, start, forward):
        frontier = [start]
        seen = {start}
        ends = []
        for depth in range(64):
            registers = []
            following = []
            for name in frontier:
                if forward:
                    steps = [load for net in self.outputs(name) for load in self.loads.get(net, [])]
                else:
                    steps = [self.drivers[net] for pin, net in self.inputs(name) if net in self.drivers]
                for step_name, pin in steps:
                    if step_name is None:
                        ends.append("port")
                        continue
                    kind = self.kind(step_name)
                    if kind == "logic":
                        if step_name not in seen:
                            seen.add(step_name)
                            following.append(step_name)
                    elif kind in ("unknown", "block"):
                        ends.append("block")
                    elif forward and pin in ("SE", "SI"):
                        ends.append("scan")
                    elif not (forward and pin in self.cell(self.instances[step_name][0])["clocks"]):
                        registers.append(self.unit.get(step_name, "unassigned"))
            if registers:
                return registers
            if not following:
                break
            frontier = following
        return ends


def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        columns = {name: index for index, name in enumerate(header)}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            rows.append({
                "level": fields[columns["level"]],
                "instance": fields[columns["instance"]],
                "cell": fields[columns["cell"]],
                "power": [float(fields[columns[name]]) for name in ("internal", "switching", "leakage", "total")],
            })
    return rows


# A sign-off table may name its columns internal_w and so on, and may carry
# the tile's name in front of each instance.
def read_signoff(path):
    rows = []
    with open(path) as stream:
        header = re.split(r"\t|\s{2,}", stream.readline().strip())
        lowered = [name.lower() for name in header]

        def column(word):
            for index, name in enumerate(lowered):
                if name.startswith(word):
                    return index
            sys.exit(f"FAIL {path}: no column for {word} in {header}")

        scale = 1e-3 if any("mw" in name for name in lowered) else 1e-6 if any("uw" in name for name in lowered) else 1.0
        name_column = next((i for i, name in enumerate(lowered) if name in ("instance", "name", "inst")), None)
        if name_column is None:
            sys.exit(f"FAIL {path}: no instance column in {header}")
        cell_column = next((i for i, name in enumerate(lowered) if name in ("cell", "ref_name", "master")), None)
        power_columns = [column(word) for word in ("internal", "switching", "leakage", "total")]
        for line in stream:
            fields = line.split()
            if len(fields) < len(header):
                continue
            name = fields[name_column].replace("\\", "")
            name = re.sub(r"^(u_tile\d/|tse_tile/)", "", name)
            rows.append({
                "instance": name,
                "cell": fields[cell_column] if cell_column is not None else "",
                "power": [scale * float(fields[index]) for index in power_columns],
            })
    return rows


def check_figure(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"workload\s+standard-cell power\s+([-+.0-9eE]+) mW", line)
            if match:
                return float(match.group(1)) * 1e-3
    return None


def milliwatts(value):
    return f"{1e3 * value:10.3f}"


def power_table(title, rows, total, out):
    out.append(title)
    out.append(f"{'':40s} {'cells':>7s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s} {'share':>7s}")
    out.append(f"{'':40s} {'':>7s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'':>7s}")
    for label, cells, power in rows:
        share = f"{100 * power[3] / total:6.2f}%" if total else ""
        out.append(f"{label:40s} {cells:7d} " + " ".join(milliwatts(value) for value in power) + f" {share:>7s}")
    out.append("")


def add(target, power):
    for index, value in enumerate(power):
        target[index] += value


def main():
    parser = argparse.ArgumentParser(description="Groups the per-instance power table of the flat design.")
    parser.add_argument("--table", default="build/power_breakdown/instances.tsv")
    parser.add_argument("--groups", default="build/power_breakdown/groups.json")
    parser.add_argument("--netlists", default="build/checks/netlist")
    parser.add_argument("--libs", nargs="+", default=os.environ.get("CHECK_LIBS", "").split())
    parser.add_argument("--power-log", default="build/checks/power/power.log")
    parser.add_argument("--signoff", default="build/power_breakdown/signoff_tile/instances.tsv")
    parser.add_argument("--out", default="build/power_breakdown")
    arguments = parser.parse_args()

    if not arguments.libs:
        sys.exit("FAIL no Liberty files: give --libs or CHECK_LIBS")
    library = read_liberty(arguments.libs)

    tile_module = read_module(os.path.join(arguments.netlists, "tse_tile.v"), "tse_tile")
    top_module = read_module(os.path.join(arguments.netlists, "tse_top.v"), "tse_top")
    tile = Design(tile_module, library, {}, TILE_RULES, TILE_LOGIC)

    # the tiles are blocks of the top, timed by their clk_tx
    tile_block = {
        "pins": {port: direction for port, direction in tile_module["port_names"].items()},
        "clocks": {"clk_tx"}, "register": False, "gate": False, "macro": True,
    }
    top = Design(top_module, library, {"tse_tile": tile_block}, TOP_RULES, TOP_LOGIC)
    for design, level in ((tile, "tse_tile"), (top, "tse_top")):
        if design.unknown_cells:
            sys.exit(f"FAIL {level}: cells without Liberty {sorted(design.unknown_cells)[:5]}")

    rows = read_table(arguments.table)

    # every row to its level, unit, rule and kind
    levels = collections.OrderedDict((level, [0, [0.0] * 4]) for level in TILES + ["top", "SRAMs"])
    tile_units = {unit: [0, [0.0] * 4] for unit in TILE_UNITS}
    top_units = {unit: [0, [0.0] * 4] for unit in TOP_UNITS}
    tile_matrix = {unit: collections.defaultdict(float) for unit in TILE_UNITS}
    kinds = {kind: collections.defaultdict(float) for kind in KINDS}
    families = {family: [0.0] * 4 for family in ("clock", "register", "logic")}
    rules = collections.defaultdict(lambda: [0, 0.0])
    buffers = collections.defaultdict(lambda: [0, 0.0])
    instances = []
    missing = 0
    cells_total = 0
    standard = [0.0] * 4
    for row in rows:
        level = row["level"]
        if level in TILES:
            design, units, side = tile, tile_units, "tiles"
            name = row["instance"][len(level) + 1:]
        else:
            design, units, side = top, top_units, "top"
            name = row["instance"]
        power = row["power"]
        if name not in design.instances:
            missing += 1
            unit, rule, kind = "unassigned", ("unassigned", "not in the netlist", ""), "logic"
        else:
            unit, rule, kind = design.unit[name], design.rule[name], design.kind(name)
            if name in design.clock_cells:
                kind = "clock"
        if unit == "SRAMs" or kind == "macro":
            add(levels["SRAMs"][1], power)
            levels["SRAMs"][0] += 1
            continue
        add(levels[level][1], power)
        levels[level][0] += 1
        add(standard, power)
        cells_total += 1
        units[unit][0] += 1
        add(units[unit][1], power)
        if side == "tiles":
            tile_matrix[unit][level] += power[3]
        counter = rules[(side, rule)]
        if side == "top" or level == "u_tile0":
            counter[0] += 1
        counter[1] += power[3]

        internal, switching, leakage, total = power
        if kind == "clock":
            kinds["clock buffers and gates"][side] += internal + switching
            add(families["clock"], power)
        elif kind == "register" or kind == "gate":
            kinds["register clock pins (flop internal)"][side] += internal
            kinds["register data (flop output switching)"][side] += switching
            add(families["register"], power)
        else:
            kinds["combinational logic"][side] += internal + switching
            add(families["logic"], power)
        kinds["leakage"][side] += leakage
        instances.append((total, row["instance"], row["cell"], unit))
        if name in design.served:
            counter = buffers[(side, unit, design.served[name])]
            if side == "top" or level == "u_tile0":
                counter[0] += 1
            counter[1] += total

    total = standard[3]
    report = {}

    # levels
    out = []
    level_rows = [(level, count, power) for level, (count, power) in levels.items() if level != "SRAMs"]
    power_table("power by level, workload at TT", level_rows + [("standard cells", cells_total, standard)], total, out)
    sram_count, sram_power = levels["SRAMs"]
    all_power = [a + b for a, b in zip(standard, sram_power)]
    power_table("macros, outside the standard-cell figure",
                [("SRAMs (u_sts_ram0..3)", sram_count, sram_power), ("all cells", cells_total + sram_count, all_power)],
                0, out)
    report["levels.txt"] = out

    # units
    out = []
    power_table("tile units, all eight tiles", [(unit, *tile_units[unit]) for unit in TILE_UNITS],
                total, out)
    out.append("tile units by tile, total mW")
    out.append(f"{'':34s}" + "".join(f"{level:>9s}" for level in TILES))
    for unit in TILE_UNITS:
        out.append(f"{unit:34s}" + "".join(f"{1e3 * tile_matrix[unit][level]:9.3f}" for level in TILES))
    out.append(f"{'tile total':34s}" + "".join(f"{1e3 * levels[level][1][3]:9.3f}" for level in TILES))
    out.append("")
    power_table("top units, own cells", [(unit, *top_units[unit]) for unit in TOP_UNITS], total, out)
    out.append(f"logic that feeds registers of several units, placed by the most: "
               f"{tile.shared} cells of each tile, {top.shared} of the top")
    out.append("")
    out.append("buffers by the registers or ports before and after them, cells of one tile, power of all eight")
    out.append(f"{'':6s} {'unit':24s} {'from and to':70s} {'cells':>7s} {'mW':>9s}")
    small = collections.defaultdict(lambda: [0, 0.0])
    for (side, unit, served), (count, power) in sorted(
            buffers.items(), key=lambda item: (item[0][0] != "tiles", item[0][1], -item[1][1])):
        if power < 1e-6:
            add(small[(side, unit)], (count, power))
            continue
        out.append(f"{side:6s} {unit:24s} {served:70s} {count:7d} {1e3 * power:9.3f}")
    for (side, unit), (count, power) in small.items():
        out.append(f"{side:6s} {unit:24s} {'every path under 0.001 mW':70s} {count:7d} {1e3 * power:9.3f}")
    out.append("")
    report["units.txt"] = out

    # rules
    out = ["cells matched by each rule, those of a tile counted in one tile, power of all eight"]
    out.append(f"{'':6s} {'unit':34s} {'rule':46s} {'cells':>7s} {'mW':>9s}  pattern")
    for side, order in (("tiles", TILE_UNITS), ("top", TOP_UNITS)):
        matched = [(rule, counter) for (rule_side, rule), counter in rules.items() if rule_side == side]
        for (unit, label, pattern), (count, power) in sorted(
                matched, key=lambda item: (order.index(item[0][0]), -item[1][1])):
            out.append(f"{side:6s} {unit:34s} {label:46s} {count:7d} {1e3 * power:9.3f}  {pattern}")
    out.append("")
    out.append(f"cells on clock nets with more than one input: tile {len(tile.clock_logic)}, top {len(top.clock_logic)}")
    out.append(f"instances of the table missing from the netlists: {missing}")
    out.append("")
    report["rules.txt"] = out

    # kinds
    out = ["power by kind, mW"]
    out.append(f"{'':40s} {'tiles':>10s} {'top':>10s} {'all':>10s} {'share':>7s}")
    kind_sum = 0.0
    for kind in KINDS:
        both = kinds[kind]["tiles"] + kinds[kind]["top"]
        kind_sum += both
        out.append(f"{kind:40s} {milliwatts(kinds[kind]['tiles'])} {milliwatts(kinds[kind]['top'])} "
                   f"{milliwatts(both)} {100 * both / total:6.2f}%")
    out.append(f"{'standard cells':40s} {'':10s} {'':10s} {milliwatts(kind_sum)}")
    out.append("")
    with open(arguments.groups) as stream:
        groups = json.load(stream)
    out.append("against the tool's groups, leakage included, mW")
    out.append(f"{'':40s} {'table':>10s} {'tool':>10s}")
    for family, group in (("clock", "Clock"), ("register", "Sequential"), ("logic", "Combinational")):
        out.append(f"{family + ' cells':40s} {milliwatts(families[family][3])} {milliwatts(groups[group]['total'])}")
    out.append("")
    report["kinds.txt"] = out

    # largest contributors
    out = ["largest units, mW"]
    ranked = [(power[3], f"tiles: {unit}") for unit, (count, power) in tile_units.items()]
    ranked += [(power[3], f"top: {unit}") for unit, (count, power) in top_units.items()]
    for value, label in sorted(ranked, reverse=True)[:5]:
        out.append(f"{label:48s} {milliwatts(value)} {100 * value / total:6.2f}%")
    out.append("")
    out.append("largest instances, mW")
    for value, name, cell, unit in sorted(instances, reverse=True)[:20]:
        out.append(f"{name:56s} {cell:24s} {unit:32s} {1e3 * value:8.4f}")
    out.append("")
    report["largest.txt"] = out

    # sign-off's own report of the tile, where there is one
    if os.path.exists(arguments.signoff):
        signoff_units = {unit: [0, [0.0] * 4] for unit in TILE_UNITS}
        unknown = fill = 0
        signoff_rules = [(unit, re.compile(pattern)) for unit, label, pattern in TILE_RULES]
        cell_rules = [(unit, re.compile(pattern)) for unit, label, pattern in CELL_RULES]
        for row in read_signoff(arguments.signoff):
            name = row["instance"]
            if name in tile.instances:
                unit = tile.unit[name]
            else:
                unknown += 1
                unit = next((unit for unit, pattern in cell_rules if pattern.match(row["cell"])), None)
                fill += unit is not None
                unit = unit or next((unit for unit, pattern in signoff_rules if pattern.match(name)), "unassigned")
            signoff_units[unit][0] += 1
            add(signoff_units[unit][1], row["power"])
        signoff_total = sum(power[3] for count, power in signoff_units.values())
        out = []
        power_table(f"sign-off's report of one tile ({arguments.signoff})",
                    [(unit, *signoff_units[unit]) for unit in TILE_UNITS], signoff_total, out)
        out.append(f"instances not in this netlist, placed by cell or name alone: {unknown}, "
                   f"fill, decap and tap cells among them: {fill}")
        out.append("")
        out.append("total mW of one tile")
        out.append(f"{'':34s} {'sign-off':>10s} {'mean tile':>10s} {'u_tile0':>10s}")
        for unit in TILE_UNITS:
            mean = tile_units[unit][1][3] / len(TILES)
            out.append(f"{unit:34s} {milliwatts(signoff_units[unit][1][3])} {milliwatts(mean)} "
                       f"{milliwatts(tile_matrix[unit]['u_tile0'])}")
        out.append(f"{'tile':34s} {milliwatts(signoff_total)} {milliwatts(sum(levels[t][1][3] for t in TILES) / 8)} "
                   f"{milliwatts(levels['u_tile0'][1][3])}")
        out.append("")
        report["signoff_units.txt"] = out
    else:
        report["signoff_units.txt"] = [f"no sign-off report of the tile at {arguments.signoff}", ""]

    # against the power check
    out = []
    tool = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    figure = check_figure(arguments.power_log)
    failed = False
    out.append(f"{'table, standard cells':44s} {milliwatts(total)} mW")
    out.append(f"{'report_power groups of this session':44s} {milliwatts(tool)} mW "
               f"difference {100 * (total - tool) / tool:+.4f}%")
    if abs(total - tool) > LIMIT * tool:
        failed = True
    if figure is None:
        out.append(f"FAIL {arguments.power_log} has no workload standard-cell figure")
        failed = True
    else:
        difference = (total - figure) / figure
        out.append(f"{'check_power.tcl workload figure':44s} {milliwatts(figure)} mW difference {100 * difference:+.4f}%")
        if abs(difference) > LIMIT:
            failed = True
    if missing or tile_units["unassigned"][0] or top_units["unassigned"][0]:
        out.append(f"unassigned: {tile_units['unassigned'][0]} tile cells, {top_units['unassigned'][0]} top cells")
    out.append("FAIL the table does not add up to the power check" if failed else "power_breakdown: pass")
    out.append("")
    report["check.txt"] = out

    os.makedirs(arguments.out, exist_ok=True)
    for file_name in ("levels.txt", "units.txt", "kinds.txt", "rules.txt", "largest.txt", "signoff_units.txt", "check.txt"):
        text = "\n".join(report[file_name]) + "\n"
        with open(os.path.join(arguments.out, file_name), "w") as stream:
            stream.write(text)
        sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
