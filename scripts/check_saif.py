#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", open(path).read())
    position = 0

    def node():
        nonlocal position
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(node())
            else:
                items.append(plain(tokens[position]))
                position += 1
        position += 1
        return items

    if not tokens or tokens[0] != "(":
        fail(f"{path} is no activity file")
    try:
        root = node()
    except IndexError:
        fail(f"{path} ends early")
    duration = None
    scopes = {}

    def walk(items, scope):
        for item in items:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], scope + [item[1]])
            elif item[0] == "NET":
                nets = scopes.setdefault("/".join(scope), {})
                for net in item[1:]:
                    nets[net[0]] = {field[0]: int(field[1]) for field in net[1:]}

    for item in root:
        if isinstance(item, list) and item and item[0] == "DURATION":
            duration = int(item[1])
    walk(root, [])
    if duration is None or not scopes:
        fail(f"{path} has no duration or no nets")
    return duration, scopes


def read_models(paths):
    outputs = {}
    for path in paths:
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", open(path).read(), re.S):
            pins = set()
            for text in re.findall(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b)", body, re.S):
                text = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", text)
                pins.update(piece.split()[-1] for piece in text.split(",") if piece.split())
            outputs[name] = pins
    return outputs


def read_netlist(paths):
    modules = {}
    for path in paths:
        for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", open(path).read(), re.S):
            ports = {}
            instances = []
            for statement in body.split(";"):
                statement = statement.strip()
                declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if declaration:
                    direction, high, low, port = declaration.groups()
                    if high is None:
                        ports[plain(port)] = direction
                    for bit in range(min(int(high or 0), int(low or 0)), max(int(high or 0), int(low or 0)) + 1):
                        if high is not None:
                            ports[f"{plain(port)}[{bit}]"] = direction
                    continue
                instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
                if instance and instance.group(1) not in ("wire", "assign"):
                    cell, inst, connections = instance.groups()
                    pins = {}
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|(?:\\\S+\s|[^()\s])*)\s*\)", connections, re.S):
                        if net.startswith("{"):
                            bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")]
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        elif net:
                            pins[pin] = plain(net.strip())
                    instances.append((cell, plain(inst), pins))
            modules[plain(name)] = {"ports": ports, "instances": instances}
    return modules


def drivers(module, modules, outputs):
    found = {}
    for cell, inst, pins in module["instances"]:
        if cell in modules:
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs.get(cell, ()):
                found[net] = (inst, pin, cell)
    return found


def unknowns(arguments):
    duration, scopes = read_saif(arguments.saif)
    top = arguments.scope
    if top not in scopes:
        fail(f"no nets under {top}")
    seen = []
    judged = 0
    if arguments.netlist:
        modules = read_netlist(arguments.netlist)
        outputs = read_models(arguments.models)
        module = modules[arguments.top]
        judged_nets = {net for net, (inst, pin, cell) in drivers(module, modules, outputs).items() if SEQUENTIAL.match(cell)}
        judged_nets |= {port for port, direction in module["ports"].items() if direction == "output"}
        for net in judged_nets:
            if net not in scopes[top]:
                fail(f"{net} is missing from the activity of {top}")
            judged += 1
            if scopes[top][net].get("TX", 0) > 0:
                seen.append(net)
    else:
        exempt = re.compile(arguments.exempt)
        for scope, nets in scopes.items():
            if not (scope == top or scope.startswith(top + "/")):
                continue
            inner = scope[len(top) + 1:]
            if exempt.match(inner.split("/")[0] if inner else ""):
                continue
            for net, figures in nets.items():
                if exempt.match(net):
                    continue
                judged += 1
                if figures.get("TX", 0) > 0:
                    seen.append(f"{inner}/{net}" if inner else net)
    print(f"{judged} signals judged over {duration / 1000:.0f} ns, {len(seen)} of them unknown at some time")
    for net in sorted(seen)[:20]:
        print(f"  unknown: {net}")
    if not judged:
        fail("nothing was judged")
    if seen:
        fail(f"{len(seen)} signals went unknown")
    print("PASS no signal went unknown")


def pins(arguments):
    duration, scopes = read_saif(arguments.saif)
    modules = read_netlist(arguments.netlist)
    outputs = read_models(arguments.models)
    top = modules[arguments.top]
    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
            "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scope_names = arguments.scope.split("/")
    text += [f"(INSTANCE {escaped(name)}" for name in scope_names]
    total = 0
    annotated = 0

    def figures(values):
        return " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))

    def emit(module, scope):
        nonlocal total, annotated
        nets = scopes.get(scope, {})
        by_instance = {}
        for net, (inst, pin, cell) in drivers(module, modules, outputs).items():
            total += 1
            if net in nets:
                by_instance.setdefault(inst, []).append((pin, nets[net]))
                annotated += 1
        for inst, entries in sorted(by_instance.items()):
            text.append(f"(INSTANCE {escaped(inst)}")
            text.append("(NET")
            text.extend(f"({escaped(pin)} {figures(values)})" for pin, values in entries)
            text.append(")")
            text.append(")")

    inputs = [port for port, direction in top["ports"].items() if direction == "input" and port in scopes.get(arguments.scope, {})]
    text.append("(NET")
    text.extend(f"({escaped(port)} {figures(scopes[arguments.scope][port])})" for port in inputs)
    text.append(")")
    emit(top, arguments.scope)
    for cell, inst, _ in top["instances"]:
        if cell in modules:
            text.append(f"(INSTANCE {escaped(inst)}")
            emit(modules[cell], f"{arguments.scope}/{inst}")
            text.append(")")
    text += [")"] * (len(scope_names) + 1)
    open(arguments.output, "w").write("\n".join(text) + "\n")
    share = annotated / total if total else 0.0
    print(f"{annotated} of {total} cell outputs and {len(inputs)} inputs have activity ({100 * share:.1f}%)")
    if share < 0.95:
        fail(f"only {100 * share:.1f}% of the cell outputs have activity")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
judge = commands.add_parser("unknowns")
judge.add_argument("saif")
judge.add_argument("--scope", required=True)
judge.add_argument("--top", default="tse_top")
judge.add_argument("--exempt", default=r"^$")
judge.add_argument("--netlist", nargs="*", default=[])
judge.add_argument("--models", nargs="*", default=[])
convert = commands.add_parser("pins")
convert.add_argument("saif")
convert.add_argument("output")
convert.add_argument("--scope", required=True)
convert.add_argument("--top", default="tse_top")
convert.add_argument("--netlist", nargs="+", required=True)
convert.add_argument("--models", nargs="+", required=True)
arguments = parser.parse_args()
{"unknowns": unknowns, "pins": pins}[arguments.command](arguments)
