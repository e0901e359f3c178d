#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_map  # noqa: E402
from spare_map import Failure  # noqa: E402


def check_structure(netlist, library, new_nets, touched, spare_pattern):
    problems = []
    for net in sorted(new_nets):
        if net not in netlist.drivers:
            problems.append(f"new net {net} has no driver")
        if not netlist.sinks.get(net):
            problems.append(f"new net {net} has no sink")
    for name in sorted(touched):
        instance = netlist.instances.get(name)
        if instance is None:
            if netlist.sinks.get(name) and name not in netlist.drivers:
                problems.append(f"net {name} has sinks but no driver")
            continue
        cell = library[instance.cell]
        for pin in cell.inputs:
            if pin in instance.pins and instance.pins[pin] is None:
                problems.append(f"input {name}/{pin} is left open")
        if spare_pattern.match(name) and cell.ff:
            for pin in ("SE", "SI"):
                net = instance.pins.get(pin)
                if net is not None and not net.startswith("spare_"):
                    problems.append(f"{name}/{pin} has left its tie for {net}")
    return problems


def clock_roots(netlist, library, instance):
    # the port and the clock gates that a register's clock passes
    cell = library[instance.cell]
    pins = [pin for pin in cell.clocks if instance.pins.get(pin)]
    if len(pins) != 1:
        return None
    net = instance.pins[pins[0]]
    gates = []
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return (driver[1], tuple(gates))
        source = netlist.instances[driver[0]]
        source_cell = library[source.cell]
        if source_cell.buffer:
            net = source.pins[source_cell.buffer[0]]
        elif source_cell.opaque and source_cell.clocks:
            gates.append(source.name)
            net = source.pins[sorted(source_cell.clocks)[0]]
        else:
            return None
    return None


def read_flop_pairs(path):
    pairs = {}
    if not os.path.exists(path):
        raise Failure(f"no mapping table {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row.get("kind") == "flop":
                pairs[row["gate"]] = row["spare"]
    return pairs


def spoil(edits, netlist):
    # one spare input moved to another existing net
    existing = netlist.nets()
    candidates = [index for index, edit in enumerate(edits)
                  if edit[1] == "connect" and edit[4] in existing and edit[2].startswith("spare_")]
    for index in candidates:
        for other in candidates:
            if edits[other][4] != edits[index][4]:
                number, action, instance, pin, net = edits[index]
                edits[index] = (number, action, instance, pin, edits[other][4])
                return f"line {number}: connect {instance} {pin} {net} made {edits[other][4]}"
    raise Failure("no connection to spoil")


def compare_by_simulation(edited, patched, library, options):
    spare_pattern = re.compile(options.spare_pattern)
    registers, boxes, new, removed = spare_map.pair_instances(edited, patched, library, spare_pattern)
    if new:
        return [f"register {name} of the patched netlist has no counterpart" for name in new]
    patterns = spare_map.Patterns(options.patterns, options.seed)
    ties = {port: int(value) for port, value in options.ties.items()}
    own = {name: name for name in registers.values()}
    own_boxes = {name: name for name in boxes.values()}
    edited_values = spare_map.simulate(edited, library, patterns, own, own_boxes, ties)
    patched_values = spare_map.simulate(patched, library, patterns, registers, boxes, ties)
    edited_points = spare_map.compare_points(edited, library, edited_values, patterns.mask, own, own_boxes,
                                             options.ignore_port)
    patched_points = spare_map.compare_points(patched, library, patched_values, patterns.mask, registers, boxes,
                                              options.ignore_port)
    differences = []
    for key, value in patched_points.items():
        if key not in edited_points:
            differences.append(f"{key} is missing")
        elif edited_points[key] != value:
            differences.append(f"{key} differs in {(edited_points[key] ^ value).bit_count()} of "
                               f"{options.patterns} patterns")
    return differences


def prove_by_miter(edited, patched, library, options):
    # Cells are read by the prover from the kit's Liberty here, not from this
    # script's own reading of it, so that the two stay apart.
    spare_pattern = re.compile(options.spare_pattern)
    registers, boxes, new, removed = spare_map.pair_instances(edited, patched, library, spare_pattern)
    if new:
        return 1, f"registers of the patched netlist without a counterpart: {', '.join(new[:5])}"
    golden = spare_map.core(patched, library, registers, boxes, options.ties, options.ignore_port, instances=True)
    candidate = spare_map.core(edited, library, {name: name for name in registers.values()},
                               {name: name for name in boxes.values()}, options.ties, options.ignore_port,
                               instances=True)
    cells = {instance.cell for netlist in (edited, patched) for instance in netlist.instances.values()
             if not library[instance.cell].ff and not library[instance.cell].opaque}
    liberty = [path for path in options.liberty if liberty_holds(path, cells)]
    work = os.path.join(options.out, "miter")
    status, text, _ = spare_map.prove_cores(golden, candidate, work, options.yosys, options.abc, liberty,
                                            options.budget)
    return status, f"{text}, {len(registers)} registers paired by name, see {work}"


def liberty_holds(path, cells):
    opener = spare_map.gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    return any(re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text) for cell in cells)


def prove_by_checker(edited_path, options):
    work = os.path.join(options.out, "equivalence")
    sources = [os.path.join(options.rtl, "rtl", "tse_pkg.sv")]
    sources += sorted(path for path in glob.glob(os.path.join(options.rtl, "rtl", "*.sv"))
                      if not path.endswith("tse_pkg.sv"))
    nldm = os.path.join(spare_map.PLATFORM, "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")) +
                       glob.glob(os.path.join(nldm, "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*")))
    libraries.append(os.path.join(nldm, "fakeram_256x64.lib"))
    environment = dict(os.environ, CHECK_LIBS=" ".join(libraries), CHECK_CLOCKS=options.clocks,
                       CHECK_RESETS=options.resets, CHECK_BLACKBOXES=options.blackbox,
                       CHECK_SYNTH_STAGES=os.path.abspath(options.stages), CHECK_THREADS=str(options.threads))
    command = ["bash", os.path.join("tools", "check_equivalence.sh"), options.top, os.path.abspath(edited_path),
               os.path.abspath(work), " ".join(os.path.abspath(path) for path in sources)]
    log = os.path.join(options.out, "equivalence.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=spare_map.REPOSITORY, env=environment, stdout=stream,
                                stderr=subprocess.STDOUT)
    with open(log) as stream:
        lines = stream.read().strip().splitlines()
    verdict = [line.strip() for line in lines if "Verdict" in line] or lines[-3:] or ["(no output)"]
    return result.returncode, "; ".join(verdict) + f", see {log}"


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Apply a spare edit table to the base netlist and prove the "
                                     "result equal to the patched design.")
    parser.add_argument("--base", required=True, help="routed netlist of the base, with its spares")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--edits", required=True, help="edit table")
    parser.add_argument("--mapping", help="mapping table, which pairs new registers with spare flops "
                        "(default: mapping.tsv beside the edit table)")
    parser.add_argument("--out", required=True, help="folder for the edited netlist and the proofs")
    parser.add_argument("--top", default="tse_top")
    parser.add_argument("--libs", "--liberty", dest="liberty", nargs="+", action="extend")
    parser.add_argument("--macro-liberty", nargs="+", action="extend")
    parser.add_argument("--tie", action="append", help="PORT=VALUE (default: scan_en=0)")
    parser.add_argument("--ignore-port", action="append", help="outputs left out (default: scan_out*)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=101)
    parser.add_argument("--spare-pattern", default=r"^spare_g\d+_")
    parser.add_argument("--net-prefix", default="eco_ks_")
    parser.add_argument("--yosys", default=spare_map.shutil.which("yosys") or "yosys")
    parser.add_argument("--abc", default=spare_map.shutil.which("yosys-abc") or "yosys-abc")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for the miter's proof")
    parser.add_argument("--rtl", required=True, help="checkout of the patched RTL, for the project's check")
    parser.add_argument("--stages", help="synthesis stages of the patched RTL (default: build/tse_top/synth/stages "
                        "of that checkout)")
    parser.add_argument("--clocks", default="clk_tx hclk")
    parser.add_argument("--resets", default="hresetn tx_resetn")
    parser.add_argument("--blackbox", default="tse_tile")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", action="store_true", help="move one connection first, so that the check "
                        "must fail")
    options = parser.parse_args(argv)
    options.liberty = options.liberty or spare_map.default_liberty()
    options.macro_liberty = options.macro_liberty or spare_map.default_macro_liberty()
    options.ties = dict(item.split("=") for item in (options.tie if options.tie is not None else ["scan_en=0"])
                        if item not in ("", "none"))
    options.ignore_port = options.ignore_port or ["scan_out*"]
    options.mapping = options.mapping or os.path.join(os.path.dirname(options.edits), "mapping.tsv")
    options.stages = options.stages or os.path.join(options.rtl, "build", "tse_top", "synth", "stages")
    return options


def run(options):
    os.makedirs(options.out, exist_ok=True)
    base = spare_map.read_netlist(options.base, options.top)
    patched = spare_map.read_netlist(options.patched, options.top)
    wanted = {instance.cell for netlist in (base, patched) for instance in netlist.instances.values()}
    library = spare_map.read_liberty(options.liberty + options.macro_liberty, wanted)
    missing = sorted(wanted - set(library))
    if missing:
        raise Failure("cells without a Liberty view: " + ", ".join(missing[:10]))
    spare_pattern = re.compile(options.spare_pattern)
    edits = spare_map.read_edits(options.edits)
    if options.spoil:
        print("spoiled " + spoil(edits, base))
    new_nets, touched = spare_map.apply_edits(base, library, edits, options.net_prefix)
    flops = read_flop_pairs(options.mapping)
    spare_map.rename_flops(base, flops)
    base.connect(library)
    patched.connect(library)
    failed = False

    print(f"edits: {len(edits)} applied, {sum(1 for edit in edits if edit[1] == 'disconnect')} pins freed, "
          f"{len(new_nets)} new nets, {len(flops)} spare flops named after their registers")
    problems = check_structure(base, library, new_nets, touched, spare_pattern)
    for register in flops:
        edited_root = clock_roots(base, library, base.instances[register])
        patched_root = clock_roots(patched, library, patched.instances[register])
        if edited_root is None or patched_root is None or edited_root[0] != patched_root[0] or edited_root[1]:
            problems.append(f"{register} is clocked by {edited_root}, its register in the patched netlist by "
                            f"{patched_root}")
    for problem in problems:
        print("FAIL structure: " + problem)
    failed |= bool(problems)

    edited_path = os.path.join(options.out, f"{options.top}_edited.v")
    spare_map.write_netlist(base, edited_path)
    edited = spare_map.read_netlist(edited_path, options.top)
    edited.connect(library)
    print(f"edited netlist: {edited_path}")

    differences = compare_by_simulation(edited, patched, library, options)
    for difference in differences[:20]:
        print("FAIL simulation: " + difference)
    if differences:
        print(f"FAIL simulation: {len(differences)} compare points differ from the patched netlist")
    else:
        print(f"simulation: every compare point equals the patched netlist in {options.patterns} patterns")
    failed |= bool(differences)

    status, text = prove_by_miter(edited, patched, library, options)
    print(("miter: equivalent, " if status == 0 else f"FAIL miter (status {status}): ") + text)
    failed |= status != 0

    status, text = prove_by_checker(edited_path, options)
    print(("checker: " if status == 0 else f"FAIL checker (exit {status}): ") + text)
    failed |= status != 0
    return not failed


def main(argv=None):
    options = arguments(argv)
    try:
        passed = run(options)
    except Failure as error:
        print(f"FAIL spare_check: {error}")
        return 1
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
