#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown

RUNS = ("zero", "delayed")
SCOPE = "glitch_replay_tb/dut"
SUM_LIMIT = 0.001

# The replays end at the recording's last line, a little ahead of the power
# check's run, so a net may miss the toggles of one clock edge.
TOGGLE_SLACK = 2

REPLAY = re.compile(r"^REPLAY (\d+) cycles to ([.0-9]+) ns, (\d+) unknown up to ([.0-9]+) ns, (\d+) differ$")
NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC (\d+)\)\)$")
COEFFICIENT = re.compile(r"g_lane\[(\d+)\]\.u_lane\.g_tap\[(\d+)\]\.g_slot\[\d+\]\.coefficient\[")


class Failures(list):
    def add(self, text):
        self.append(text)
        print(f"FAIL {text}")


# nets of some scopes of a SAIF file: {scope: {net: (unknown time, toggles)}}
def read_activity(path, scopes):
    found = {scope: {} for scope in scopes}
    duration = None
    stack = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.strip("()").split()[1])
            elif line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                match = NET.match(line)
                if match:
                    scope = "/".join(name for name in stack if name is not None)
                    if scope in found:
                        found[scope][match[1]] = (int(match[2]), int(match[3]))
    return duration, found


def read_fields(path):
    fields = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[-2] == "of":
                fields[" ".join(words[:-3])] = (int(words[-3]), int(words[-1]))
            elif len(words) >= 2:
                fields[" ".join(words[:-1])] = (int(words[-1]), None)
    return fields


# wires of the SDF file that end at a port of the tile, which the simulator leaves to the port
def port_wires(sdf):
    count = 0
    with open(sdf) as stream:
        for line in stream:
            if "(INTERCONNECT " in line and "/" not in line.split()[2]:
                count += 1
    return count


def judge(folder, run, failures, sdf_ports=None):
    name = f"{os.path.basename(folder)}/{run}"
    log = os.path.join(folder, f"{run}.log")
    result = {}
    if not os.path.exists(log):
        failures.add(f"{name}: no simulation log {log}")
        return result
    with open(log, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream]
    summary = [REPLAY.match(line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        failures.add(f"{name}: the replay wrote no summary in {log}")
        return result
    cycles, end, unknown, settled, differing = summary[-1].groups()
    result.update(cycles=int(cycles), end=float(end), unknown=int(unknown), settled=float(settled))
    if int(cycles) == 0:
        failures.add(f"{name}: the replay compared no cycle")
    if int(differing) or "REPLAY PASS" not in lines:
        failures.add(f"{name}: {differing} outputs differ from the recording, first: "
                     + next((line for line in lines if line.startswith("REPLAY differs")), "none listed"))

    saif = os.path.join(folder, f"{run}.saif")
    if not os.path.exists(saif):
        failures.add(f"{name}: no activity file {saif}")
        return result
    duration, scopes = read_activity(saif, [SCOPE])
    nets = scopes[SCOPE]
    result.update(duration=duration, nets=nets)
    unknown_nets = sorted(net for net, (unknown_time, toggles) in nets.items() if unknown_time)
    if not duration or not nets:
        failures.add(f"{name}: {saif} has no duration or no nets of {SCOPE}")
    elif not any(toggles for unknown_time, toggles in nets.values()):
        failures.add(f"{name}: no net of {saif} toggles")
    if unknown_nets:
        failures.add(f"{name}: {len(unknown_nets)} nets are unknown in the window, such as {unknown_nets[0]}")

    if run == "delayed":
        account = os.path.join(folder, f"{run}.annotation.txt")
        if not os.path.exists(account):
            failures.add(f"{name}: no account of the SDF annotation in {account}")
            return result
        fields = read_fields(account)
        counts = {key: fields.get(f"sdf {key}") for key in ("cells", "arcs", "wires", "checks", "faults")}
        violations = fields.get("timing violations")
        if None in counts.values() or violations is None:
            failures.add(f"{name}: the simulator's account of the SDF file or of its timing checks is missing from {log}")
            return result
        result["annotation"] = counts
        result["early"] = fields.get("timing violations early", (0, None))[0]
        for key in ("cells", "arcs", "checks"):
            applied, total = counts[key]
            if not total or applied != total:
                failures.add(f"{name}: the delays reached {applied} of {total} {key}")
        applied, total = counts["wires"]
        if applied not in (total, total - (sdf_ports or 0)) or not applied:
            failures.add(f"{name}: the delays reached {applied} of {total} wires, "
                         f"{total - (sdf_ports or 0)} of them inside the tile")
        if counts["faults"][0]:
            failures.add(f"{name}: {counts['faults'][0]} faults in annotating the SDF file")
        if violations[0]:
            failures.add(f"{name}: {violations[0]} timing checks failed")
    return result


def read_responses(path):
    with open(path) as stream:
        return [line.split() for line in stream]


# Logic that feeds the partial registers is the carry-save tree's. Logic that
# reaches the coefficients of one tap at most forms a term or its select, and
# the tree starts where terms of two taps meet.
def split_terms(design):
    reach = {}

    def taps(name):
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        found = set()
        for pin, net in design.inputs(name):
            driver = design.drivers.get(net)
            if not driver or driver[0] is None:
                continue
            kind = design.kind(driver[0])
            if kind == "logic":
                found |= taps(driver[0])
            elif kind == "register":
                match = COEFFICIENT.match(driver[0])
                if match:
                    found.add(match.groups())
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(20000)
    for name, unit in list(design.unit.items()):
        if unit == "carry-save tree" and len(taps(name)) <= 1:
            design.unit[name] = "term select logic"


def read_power(folder, run, failures):
    name = f"{os.path.basename(folder)}/{run}"
    table = os.path.join(folder, f"{run}.power.tsv")
    report = os.path.join(folder, f"{run}.power.json")
    if not (os.path.exists(table) and os.path.exists(report)):
        failures.add(f"{name}: no power report in {folder}")
        return None
    power = {}
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        columns = [header.index(key) for key in ("internal", "switching", "leakage", "total")]
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(fields[index]) for index in columns]
    try:
        with open(report) as stream:
            groups = json.load(stream)
        tool = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    except (ValueError, KeyError) as error:
        failures.add(f"{name}: {report} is unparsed ({error})")
        return None
    total = sum(values[3] for values in power.values())
    if total <= 0 or tool <= 0:
        failures.add(f"{name}: the power is zero")
    elif abs(total - tool) > SUM_LIMIT * tool:
        failures.add(f"{name}: the cells add up to {1e3 * total:.3f} mW, the report to {1e3 * tool:.3f} mW")
    return power


def by_unit(power, design):
    units = {unit: 0.0 for unit in breakdown.TILE_UNITS}
    for name, values in power.items():
        units[design.unit.get(name, "unassigned")] += values[3]
    return units


def milliwatts(value):
    return f"{1e3 * value:10.3f}"


def share(glitch, zero):
    return f"{100 * glitch / zero:8.2f}%" if zero else f"{'':9s}"


def power_figure(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"workload\s+standard-cell power\s+([-+.0-9eE]+) mW", line)
            if match:
                return float(match[1]) * 1e-3
    return None


def check_run(arguments):
    failures = Failures()
    ports = port_wires(arguments.sdf) if arguments.sdf and arguments.run == "delayed" else None
    judge(arguments.folder, arguments.run, failures, ports)
    if failures:
        return 1
    print(f"{os.path.basename(arguments.folder)}/{arguments.run}: pass")
    return 0


def report(arguments):
    failures = Failures()
    out = []
    folder = arguments.out
    ports = port_wires(arguments.sdf)

    library = breakdown.read_liberty(arguments.libs)
    module = breakdown.read_module(arguments.netlist, "tse_tile")
    design = breakdown.Design(module, library, {}, breakdown.TILE_RULES, breakdown.TILE_LOGIC)
    split_terms(design)
    cells = {unit: 0 for unit in breakdown.TILE_UNITS}
    for name in design.instances:
        cells[design.unit[name]] += 1
    if cells["unassigned"]:
        failures.add(f"{cells['unassigned']} cells of the tile have no unit")

    tiles = [f"tile{tile}" for tile in arguments.tiles]
    parts = [f"tile{arguments.tiles[0]}_part{part}" for part in arguments.parts]
    results = {}
    units = {}
    for run_folder in tiles + parts:
        for run in RUNS:
            path = os.path.join(folder, run_folder)
            results[(run_folder, run)] = judge(path, run, failures, ports)
            power = read_power(path, run, failures)
            if power is not None:
                units[(run_folder, run)] = by_unit(power, design)
    if failures:
        out.append(f"FAIL {len(failures)} faults in the replays, see above")
        print("\n".join(out))
        return 1

    # The two runs alike at every sample, but for the delayed run's unknown
    # start ahead of the window.
    for tile in tiles:
        with open(os.path.join(folder, "record", f"{tile}.txt")) as stream:
            period = float(stream.readline().split()[1])
        zero = read_responses(os.path.join(folder, tile, "zero.responses.txt"))
        delayed = read_responses(os.path.join(folder, tile, "delayed.responses.txt"))
        if any(len(fields) != 2 for fields in zero + delayed):
            failures.add(f"{tile}: a line of the replays' outputs is unparsed")
            continue
        compared = differing = 0
        first = None
        for a, b in zip(zero, delayed):
            if a == b:
                compared += 1
            elif "x" in b[1].lower() and (int(b[0]) + 0.25) * period < arguments.window_ns:
                continue
            else:
                compared += 1
                differing += 1
                first = first or b[0]
        if len(zero) != len(delayed) or not compared or differing:
            failures.add(f"{tile}: the delayed outputs differ from the zero-delay ones in {differing} of {compared} "
                         f"cycles, first in cycle {first}, lengths {len(zero)} and {len(delayed)}")
        results[(tile, "compared")] = compared

    # the zero-delay replays against the power check's own activity of each tile
    duration, scopes = read_activity(arguments.workload_saif, [f"{arguments.workload_scope}/u_{tile}" for tile in tiles])
    for tile in tiles:
        theirs = scopes[f"{arguments.workload_scope}/u_{tile}"]
        ours = results[(tile, "zero")]["nets"]
        apart = [net for net in theirs if abs(theirs[net][1] - ours.get(net, (0, -10))[1]) > TOGGLE_SLACK]
        exact = sum(1 for net in theirs if net in ours and theirs[net][1] == ours[net][1])
        if not theirs or apart:
            failures.add(f"{tile}: {len(apart)} of {len(theirs)} nets toggle otherwise than in the power check's run, "
                         f"such as {apart[0] if apart else 'none'}")
        results[(tile, "equal")] = (exact, len(theirs))

    window_us = results[(tiles[0], "zero")]["duration"] / 1e6
    window_from = arguments.window_ns
    window_end = results[(tiles[0], "zero")]["end"]

    # units of all tiles
    sums = {run: {unit: sum(units[(tile, run)][unit] for tile in tiles) for unit in breakdown.TILE_UNITS}
            for run in RUNS}
    out.append(f"glitch power of the routed tile at TT, workload window {window_from:.1f} to {window_end:.1f} ns "
               f"({window_us:.2f} us), {len(tiles)} tiles summed")
    out.append(f"{'':36s} {'cells':>6s} {'zero-delay':>10s} {'delayed':>10s} {'glitch':>10s} {'glitch':>9s}")
    out.append(f"{'':36s} {'a tile':>6s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'':9s}")
    for unit in breakdown.TILE_UNITS:
        zero, delayed = sums["zero"][unit], sums["delayed"][unit]
        if not cells[unit] and not zero and not delayed:
            continue
        out.append(f"{unit:36s} {cells[unit]:6d} {milliwatts(zero)} {milliwatts(delayed)} "
                   f"{milliwatts(delayed - zero)} {share(delayed - zero, zero)}")
    zero_total = sum(sums["zero"].values())
    delayed_total = sum(sums["delayed"].values())
    out.append(f"{'all tiles':36s} {len(design.instances):6d} {milliwatts(zero_total)} {milliwatts(delayed_total)} "
               f"{milliwatts(delayed_total - zero_total)} {share(delayed_total - zero_total, zero_total)}")
    out.append(f"{'one tile, mean':36s} {'':6s} {milliwatts(zero_total / len(tiles))} "
               f"{milliwatts(delayed_total / len(tiles))} {milliwatts((delayed_total - zero_total) / len(tiles))} "
               f"{share(delayed_total - zero_total, zero_total)}")
    out.append("")

    # each tile
    out.append("each tile, total")
    out.append(f"{'':8s} {'zero-delay':>10s} {'delayed':>10s} {'glitch':>10s} {'glitch':>9s} "
               f"{'cycles':>8s} {'unknown to':>11s} {'early':>6s} {'nets as the power check':>24s}")
    out.append(f"{'':8s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'':9s} {'alike':>8s} {'ns':>11s} "
               f"{'checks':>6s}")
    for tile in tiles:
        zero = sum(units[(tile, "zero")].values())
        delayed = sum(units[(tile, "delayed")].values())
        exact, nets = results[(tile, "equal")]
        if zero <= 0 or delayed <= 0:
            failures.add(f"{tile}: a figure is zero (zero-delay {1e3 * zero:.3f} mW, delayed {1e3 * delayed:.3f} mW)")
        elif delayed == zero:
            failures.add(f"{tile}: the delays changed no figure")
        out.append(f"{tile:8s} {milliwatts(zero)} {milliwatts(delayed)} {milliwatts(delayed - zero)} "
                   f"{share(delayed - zero, zero)} {results[(tile, 'compared')]:8d} "
                   f"{results[(tile, 'delayed')]['settled']:11.1f} {results[(tile, 'delayed')]['early']:6d} "
                   f"{f'{exact} of {nets}':>24s}")
    counts = results[(tiles[0], "delayed")]["annotation"]
    out.append(f"delays of {tiles[0]}: {counts['cells'][0]} of {counts['cells'][1]} cells, {counts['arcs'][0]} of "
               f"{counts['arcs'][1]} arcs, {counts['wires'][0]} of {counts['wires'][1]} wires ({ports} end at ports), "
               f"{counts['checks'][0]} of {counts['checks'][1]} timing checks")
    out.append("")

    # the figure over shorter windows
    if parts:
        out.append(f"tile{arguments.tiles[0]} over the start of the window")
        out.append(f"{'':16s} {'length':>8s} {'zero-delay':>10s} {'delayed':>10s} {'glitch':>10s} {'glitch':>9s}")
        out.append(f"{'':16s} {'us':>8s} {'mW':>10s} {'mW':>10s} {'mW':>10s}")
        for part_folder, part in sorted(zip(parts + [tiles[0]], arguments.parts + [1]), key=lambda item: -item[1]):
            zero = sum(units[(part_folder, "zero")].values())
            delayed = sum(units[(part_folder, "delayed")].values())
            length = results[(part_folder, "zero")]["duration"] / 1e6
            label = "whole window" if part == 1 else f"first 1/{part}"
            out.append(f"{label:16s} {length:8.2f} {milliwatts(zero)} {milliwatts(delayed)} "
                       f"{milliwatts(delayed - zero)} {share(delayed - zero, zero)}")
        out.append("")

    # the whole design
    figure = power_figure(arguments.power_log)
    if figure is None or figure <= 0:
        failures.add(f"{arguments.power_log} has no workload standard-cell figure")
        figure = 0.0
    glitch = delayed_total - zero_total
    with_glitch = figure + glitch * 8 / len(tiles)
    out.append(f"{'workload standard-cell power, zero-delay':48s} {milliwatts(figure)} mW")
    out.append(f"{'glitch power of the eight tiles':48s} {milliwatts(glitch * 8 / len(tiles))} mW")
    out.append(f"{'workload with the glitch power':48s} {milliwatts(with_glitch)} mW, "
               f"target {arguments.target_mw:.1f} mW, {'within' if 1e3 * with_glitch <= arguments.target_mw else 'above'}")
    if 1e3 * with_glitch > arguments.target_mw:
        failures.add(f"the workload with the glitch power is above {arguments.target_mw:.1f} mW")
    out.append("")
    out.append(f"FAIL {len(failures)} faults, see above" if failures else "check_glitch: pass")

    text = "\n".join(out) + "\n"
    with open(arguments.report or os.path.join(folder, "glitch.txt"), "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the tile's replays and sets their power side by side.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("folder")
    run.add_argument("run", choices=RUNS)
    run.add_argument("--sdf")
    whole = commands.add_parser("report")
    whole.add_argument("--out", required=True)
    whole.add_argument("--tiles", type=int, nargs="+", required=True)
    whole.add_argument("--parts", type=int, nargs="*", default=[])
    whole.add_argument("--sdf", required=True)
    whole.add_argument("--netlist", required=True)
    whole.add_argument("--libs", nargs="+", required=True)
    whole.add_argument("--window-ns", type=float, required=True)
    whole.add_argument("--workload-saif", required=True)
    whole.add_argument("--workload-scope", default="tse_tb/dut")
    whole.add_argument("--power-log", required=True)
    whole.add_argument("--target-mw", type=float, required=True)
    whole.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return check_run(arguments) if arguments.command == "run" else report(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL a file of the replays is missing or unparsed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
