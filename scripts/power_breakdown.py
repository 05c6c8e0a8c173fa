#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : sign-off power by group, unit and cell kind
# ==============================================================================
# Flops count as gated when a clock gate lies on their clock path, as traced
# through the final netlist from the flop's clock pin to a clock port.
#   power_breakdown.py --signoff DIR --netlist 6_final.v --out OUT [--before OLD.json]
import argparse
import gzip
import json
import math
import pathlib
import re
import sys

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
CELL_GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
KIND_NAMES = {
    "tree": "clock tree buffers and inverters",
    "gate": "clock gates",
    "clock_load": "dummy clock loads",
    "buffer": "other buffers and inverters",
    "logic": "other combinational",
    "macro": "macros, Liberty views",
    "macro_figure": "macros, fixed figures",
    "physical": "fillers and taps (layout only)",
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    values = {}
    for name in GROUPS:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = {}
    with path.open() as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in power):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *power)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    # Names are Tcl words in quotes, so brackets come escaped.
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = entry.match(line)
            try:
                if not match:
                    raise ValueError
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line!r}")
        else:
            fail(f"{path}: no annotation loop after the activity entries")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        fail(f"no activity for {name}")
    return activity[name]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Only what the classification needs is kept: pin directions, clock pins, the
# output function, the kind of state, and the clock pin energy of memories.
def liberty_files(folder, given):
    if given:
        return [need(path) for path in given]
    script = need(folder / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        fail(f"{script}: no library list")
    return [need(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(paths):
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        scale = {"cap": None, "volt": 1.0}
        stack = []
        cell = pin = power = None
        with opener(path, "rt") as source:
            for line in source:
                if "{" not in line and "}" not in line and ":" not in line and "(" not in line:
                    continue
                unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                if unit:
                    scale["cap"] = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
                for match in token.finditer(line):
                    group, argument, key, value = match.groups()
                    text = match.group(0)
                    if group:
                        stack.append(group)
                        argument = argument.strip().strip('"')
                        if group == "cell" and len(stack) == 2:
                            cell = cells.setdefault(argument, {"pins": {}, "state": None, "memory": False,
                                                               "clock_energy": {}, "scale": scale})
                        elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                            pin = cell["pins"].setdefault(argument, {"direction": None, "clock": False,
                                                                      "function": None, "role": None})
                            pin["name"] = argument
                        elif group in ("ff", "latch") and len(stack) == 3 and cell is not None:
                            cell["state"] = cell["state"] or group
                        elif group == "memory" and len(stack) == 3 and cell is not None:
                            cell["memory"] = True
                        elif (group in ("rise_power", "fall_power") and len(stack) == 5 and pin is not None
                              and cell["memory"] and pin["clock"]):
                            power = cell["clock_energy"].setdefault(pin["name"], {}).setdefault(group, [])
                    elif text == "{":
                        stack.append("")
                    elif text == "}":
                        if not stack:
                            fail(f"{path}: unbalanced braces")
                        closed = stack.pop()
                        if closed == "cell" and len(stack) == 1:
                            cell = None
                        elif closed in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        elif closed in ("rise_power", "fall_power"):
                            power = None
                    elif key:
                        value = value.strip().strip('"')
                        if key == "voltage_unit" and len(stack) == 1:
                            scale["volt"] = {"1V": 1.0, "1mV": 1e-3}[value]
                        elif cell is None:
                            continue
                        elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                            cell["state"] = "gate"
                        elif pin is not None and len(stack) == 3:
                            if key == "direction":
                                pin["direction"] = value
                            elif key == "clock":
                                pin["clock"] = value == "true"
                            elif key == "function":
                                pin["function"] = value
                            elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
                                pin["role"] = key
                # Table values follow a line break after "values (" in some views.
                if power is not None and "values" in line:
                    power.extend(float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                        line.split("values", 1)[1]))
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


def cell_kind(name, cell):
    signal = {pin: data for pin, data in cell["pins"].items() if data["direction"] in ("input", "output", "inout")}
    outputs = [pin for pin, data in signal.items() if data["direction"] != "input"]
    inputs = [pin for pin, data in signal.items() if data["direction"] == "input"]
    if cell["memory"]:
        return "macro"
    if cell["state"] == "gate":
        return "gate"
    if cell["state"]:
        return "flop"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (signal[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
        if function in (inputs[0], "!" + inputs[0]):
            return "buffer"
    if not outputs:
        fail(f"Liberty cell {name} has no output")
    return "logic"


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*[\s\S]*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path):
    text = need(path).read_text()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][1]
        return f"{path} line {text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        word = peek()
        if word is None or (expected is not None and word != expected):
            fail(f"{where()}: cannot parse, expected {expected or 'more'} and found {word!r}")
        position += 1
        return word

    def name(word):
        return word[1:] if word.startswith("\\") else word

    def expression():
        word = peek()
        if word == ")":
            return []
        if word == "{":
            take("{")
            parts = expression()
            while peek() == ",":
                take(",")
                parts += expression()
            take("}")
            return parts
        word = take()
        if re.fullmatch(r"\d+'.*", word):
            return [None]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            fail(f"{where()}: cannot parse net {word!r}")
        net = name(word)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                fail(f"{where()}: part select on {net} is not handled")
            take("]")
            net = f"{net}[{index}]"
        return [net]

    instances = {}
    ports = {}
    take("module")
    take()
    while take() != ";":
        pass
    while peek() != "endmodule":
        word = take()
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                signal = name(take())
                if word != "wire":
                    for bit in ([f"{signal}[{index}]" for index in width] if width else [signal]):
                        ports[bit] = word
                if take() == ";":
                    break
        elif re.fullmatch(r"[A-Za-z_][\w$]*", word) and word not in ("assign", "module"):
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in instances:
                fail(f"{where()}: instance {instance} declared twice")
            instances[instance] = (word, pins)
        else:
            fail(f"{where()}: cannot parse statement starting {word!r}")
    return instances, ports


# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------
def connectivity(instances, ports, cells):
    drivers = {port: ("port", port) for port, direction in ports.items() if direction == "input"}
    loads = {}
    for instance, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"no Liberty cell {cell_name} (instance {instance})")
        for pin, nets in pins.items():
            data = cell["pins"].get(pin)
            if data is None:
                fail(f"Liberty cell {cell_name} has no pin {pin} (instance {instance})")
            for net in nets:
                if net is None:
                    continue
                if data["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers: {drivers[net]} and {instance}.{pin}")
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def role_pin(cell, role):
    found = [pin for pin, data in cell["pins"].items() if data["role"] == role]
    if len(found) != 1:
        fail(f"clock gate cell has {len(found)} pins of role {role}")
    return found[0]


def clock_pin(cell_name, cell):
    found = [pin for pin, data in cell["pins"].items() if data["clock"] and data["direction"] == "input"]
    if len(found) != 1:
        fail(f"cell {cell_name} has {len(found)} clock pins")
    return found[0]


def trace(start, instance, instances, cells, kinds, drivers, clocks):
    """Gates from the nearest outward, and the clock port, behind a clock pin."""
    cell_name, pins = instances[instance]
    nets = pins.get(start) or [None]
    net = nets[0]
    gates = []
    seen = set()
    while True:
        if net is None:
            fail(f"clock pin {instance}.{start} is not connected")
        if net in seen:
            fail(f"clock path of {instance}.{start} loops at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock of {instance}.{start}: net {net} has no driver")
        source, pin = driver
        if source == "port":
            if net not in clocks:
                fail(f"clock of {instance}.{start} comes from port {net}, which is not a clock")
            return gates, net
        kind = kinds[source]
        source_cell = cells[instances[source][0]]
        if kind == "buffer":
            input_pin = next(name for name, data in source_cell["pins"].items() if data["direction"] == "input")
        elif kind == "gate":
            gates.append(source)
            input_pin = role_pin(source_cell, "clock_gate_clock_pin")
        else:
            fail(f"clock of {instance}.{start}: net {net} is driven by {source}.{pin} "
                 f"({instances[source][0]}), neither a buffer, an inverter nor a clock gate")
        net = (instances[source][1].get(input_pin) or [None])[0]


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------
def unit_of(instance, depth=2):
    parts = []
    for part in instance.split("."):
        if not part.startswith("u_") or len(parts) == depth:
            break
        parts.append(part)
    if len(parts) == len(instance.split(".")):
        parts = parts[:-1]
    return ".".join(parts) or "top"


def breakdown(args):
    folder = pathlib.Path(args.signoff)
    figures = read_figures(folder)
    power = read_instances(folder)
    activity = read_activity(folder)
    netlist = pathlib.Path(args.netlist)
    instances, ports = read_netlist(netlist)
    cells = read_liberty(liberty_files(folder, args.liberty))
    clocks = args.clocks.split(",")
    for clock in clocks:
        if ports.get(clock) != "input":
            fail(f"{netlist} has no input port {clock}")
    kinds = {instance: cell_kind(cell_name, cells.get(cell_name) or fail(f"no Liberty cell {cell_name}"))
             for instance, (cell_name, _) in instances.items()}
    drivers, loads = connectivity(instances, ports, cells)

    # Netlist against the power report
    missing = [instance for instance in instances if instance not in power]
    if missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv, e.g. {missing[0]}: wrong netlist?")
    for instance, (cell_name, *_) in power.items():
        if instance in instances and instances[instance][0] != cell_name:
            fail(f"{instance} is {instances[instance][0]} in the netlist and {cell_name} in instances.tsv")
        if instance not in instances and power[instance][4] != 0.0:
            fail(f"{instance} ({cell_name}) draws power in instances.tsv and is not in the netlist")

    # Clock nets from the ports
    clock_nets = set()
    pending = list(clocks)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in loads.get(net, []):
            cell_name, pins = instances[instance]
            cell = cells[cell_name]
            if kinds[instance] == "buffer":
                pending += [output for name, nets in pins.items() for output in nets
                            if cell["pins"][name]["direction"] == "output" and output is not None]
            elif kinds[instance] == "gate" and pin == role_pin(cell, "clock_gate_clock_pin"):
                pending += [output for output in pins.get(role_pin(cell, "clock_gate_out_pin"), []) if output]

    # Kinds of every instance
    rows = []
    flops = []
    gate_loads = {}
    for instance, (cell_name, internal, switching, leakage, total) in power.items():
        record = {"instance": instance, "cell": cell_name, "unit": unit_of(instance), "mw": total * 1e3,
                  "leakage_mw": leakage * 1e3, "domain": "", "gated": None}
        if instance not in instances:
            record["kind"] = "physical"
        else:
            kind = kinds[instance]
            cell = cells[cell_name]
            pins = instances[instance][1]
            if kind in ("flop", "gate", "macro"):
                start = role_pin(cell, "clock_gate_clock_pin") if kind == "gate" else clock_pin(cell_name, cell)
                gates, record["domain"] = trace(start, instance, instances, cells, kinds, drivers, clocks)
                record["gated"] = gates[0] if gates else ""
                if gates:
                    gate_loads.setdefault(gates[0], []).append((kind, instance))
            if kind == "flop":
                flops.append(record)
            elif kind == "buffer":
                inputs = [net for name, nets in pins.items() for net in nets
                          if cell["pins"][name]["direction"] == "input"]
                outputs = [net for name, nets in pins.items() for net in nets
                           if cell["pins"][name]["direction"] == "output" and net is not None]
                if inputs and inputs[0] in clock_nets:
                    kind = "tree" if any(loads.get(net) for net in outputs) else "clock_load"
            record["kind"] = kind
        rows.append(record)

    # Sums
    def total(selected):
        return {"count": len(selected), "mw": sum(row["mw"] for row in selected)}

    macro_rows = [row for row in rows if row["kind"] == "macro"]
    macro_figure = figures["macro_power_mw"] - sum(row["mw"] for row in macro_rows)
    instance_sum = sum(row["mw"] for row in rows)
    if abs(instance_sum + macro_figure - figures["power_mw"]) > 1e-3:
        fail(f"instances.tsv adds up to {instance_sum:.4f} mW, which with the macros' fixed "
             f"{macro_figure:.4f} mW is not power_mw {figures['power_mw']:.4f}")

    kind_table = []
    for domain in clocks:
        for gated in (True, False):
            selected = [row for row in flops if row["domain"] == domain and bool(row["gated"]) == gated]
            kind_table.append({"kind": f"flops on {domain}, {'gated' if gated else 'ungated'}", **total(selected)})
    for kind in ("tree", "gate", "clock_load", "buffer", "logic", "macro"):
        kind_table.append({"kind": KIND_NAMES[kind], **total([row for row in rows if row["kind"] == kind])})
    kind_table.append({"kind": KIND_NAMES["macro_figure"], "count": len(macro_rows), "mw": macro_figure})
    kind_table.append({"kind": KIND_NAMES["physical"], **total([row for row in rows if row["kind"] == "physical"])})

    units = {}
    for row in rows:
        if row["kind"] == "physical":
            continue
        unit = units.setdefault(row["unit"], {"unit": row["unit"], "count": 0, "flops": 0, "gated": 0,
                                              "flop_mw": 0.0, "ungated_mw": 0.0, "mw": 0.0})
        unit["count"] += 1
        unit["mw"] += row["mw"]
        if row["kind"] == "flop":
            unit["flops"] += 1
            unit["gated"] += bool(row["gated"])
            unit["flop_mw"] += row["mw"]
            unit["ungated_mw"] += 0.0 if row["gated"] else row["mw"]

    clock_density = {clock: pin_activity(activity, clock)[0] for clock in clocks}
    gates = []
    for row in rows:
        if row["kind"] != "gate":
            continue
        cell = cells[row["cell"]]
        enable = pin_activity(activity, f"{row['instance']}.{role_pin(cell, 'clock_gate_enable_pin')}")
        gated_clock = pin_activity(activity, f"{row['instance']}.{role_pin(cell, 'clock_gate_out_pin')}")
        behind = gate_loads.get(row["instance"], [])
        gates.append({"gate": row["instance"], "domain": row["domain"], "enable_duty": enable[1],
                      "edges_passed": gated_clock[0] / clock_density[row["domain"]],
                      "flops": sum(kind == "flop" for kind, _ in behind),
                      "macros": sum(kind == "macro" for kind, _ in behind),
                      "gates_behind": sum(kind == "gate" for kind, _ in behind),
                      "mw": row["mw"]})

    macros = []
    for row in macro_rows:
        cell = cells[row["cell"]]
        pin = clock_pin(row["cell"], cell)
        energy = cell["clock_energy"].get(pin, {})
        if sorted(energy) != ["fall_power", "rise_power"] or not all(energy.values()):
            fail(f"Liberty cell {row['cell']} gives no rise and fall energy on {pin}")
        for table in energy.values():
            if max(table) != min(table):
                fail(f"Liberty cell {row['cell']}: {pin} energy varies with slew ({table}), not handled")
        scale = cell["scale"]["cap"] * cell["scale"]["volt"] ** 2
        if not cell["scale"]["cap"]:
            fail(f"Liberty cell {row['cell']}: no capacitive_load_unit")
        joules = (energy["rise_power"][0] + energy["fall_power"][0]) / 2 * scale
        density = pin_activity(activity, f"{row['instance']}.{pin}")[0]
        duty = pin_activity(activity, f"{row['instance']}.{args.enable_pin}")[1]
        root = clock_density[row["domain"]]
        macros.append({"macro": row["instance"], "cell": row["cell"], "gated": row["gated"], "enable_duty": duty,
                       "clock_edges": density / root, "clock_energy_pj": joules * 1e12,
                       "clock_pin_mw": density * joules * 1e3, "internal_mw": power[row["instance"]][1] * 1e3,
                       "saving_mw": max(0.0, (density - duty * root) * joules * 1e3)})

    # Report groups against the kinds
    sums = {kind["kind"]: kind["mw"] for kind in kind_table}
    flop_mw = sum(value for kind, value in sums.items() if kind.startswith("flops"))
    checks = [("clock_power_mw", sum(sums[KIND_NAMES[kind]] for kind in ("tree", "gate", "clock_load"))),
              ("sequential_power_mw", flop_mw),
              ("combinational_power_mw", sums[KIND_NAMES["buffer"]] + sums[KIND_NAMES["logic"]]),
              ("macro_power_mw", sums[KIND_NAMES["macro"]] + sums[KIND_NAMES["macro_figure"]])]

    offered = {port: pin_activity(activity, port)[1] for port in args.offered.split(",")}
    groups = dict(figures)
    groups["cell_power_mw"] = sum(figures[name] for name in CELL_GROUPS)
    groups["macro_leakage_mw"] = sum(row["leakage_mw"] for row in macro_rows)
    groups["cell_leakage_mw"] = sum(row["leakage_mw"] for row in rows if row["kind"] != "macro")
    return {"signoff": str(folder), "netlist": str(netlist), "clocks": clock_density, "groups": groups,
            "kinds": kind_table, "units": sorted(units.values(), key=lambda unit: unit["unit"]),
            "gates": gates, "macros": macros, "offered": offered,
            "reconciliation": [{"group": name, "report_mw": figures[name], "kinds_mw": value} for name, value in checks]}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def mw(value):
    return "" if value is None else f"{value:.3f}"


def count(value):
    return "" if value is None else f"{value:,}"


def percent(value):
    return "" if value is None else f"{100 * value:.2f}%"


def change(before, after):
    if before is None or after is None:
        return ""
    text = f"{after - before:+.3f}"
    return text + (f" ({100 * (after - before) / before:+.1f}%)" if before else "")


def keyed(items, key):
    return {item[key]: item for item in items}


def report(result, before):
    groups = result["groups"]
    out = []
    names = [("power_mw", "power on the workload"), ("clock_power_mw", "clock network"),
             ("sequential_power_mw", "registers"), ("combinational_power_mw", "combinational"),
             ("cell_power_mw", "standard cells (clock + registers + combinational)"),
             ("macro_power_mw", "macros"), ("leakage_power_mw", "leakage"),
             ("macro_leakage_mw", "leakage of the macros"), ("cell_leakage_mw", "leakage of the standard cells")]
    out.append("Power groups of the sign-off report, in mW.\n")
    if before:
        rows = [(f"{label} (``{key}``)", mw(before["groups"][key]), mw(groups[key]),
                 change(before["groups"][key], groups[key])) for key, label in names]
        out.append(table(["group", "before", "after", "change"], rows))
    else:
        rows = [(f"{label} (``{key}``)", mw(groups[key]), percent(groups[key] / groups["power_mw"]))
                for key, label in names]
        out.append(table(["group", "mW", "share"], rows))

    out.append("Power by cell kind, summed from power/instances.tsv, in mW.\n")
    if before:
        old = keyed(before["kinds"], "kind")
        rows = []
        for kind in result["kinds"]:
            previous = old.get(kind["kind"], {})
            rows.append((kind["kind"], count(previous.get("count")), count(kind["count"]),
                         mw(previous.get("mw")), mw(kind["mw"]), change(previous.get("mw"), kind["mw"])))
        out.append(table(["kind", "cells before", "cells after", "mW before", "mW after", "change"], rows))
    else:
        rows = [(kind["kind"], count(kind["count"]), mw(kind["mw"]), percent(kind["mw"] / groups["power_mw"]))
                for kind in result["kinds"]]
        out.append(table(["kind", "cells", "mW", "share"], rows))

    out.append("Report groups against the cell kinds: the clock network holds the tree, its gates and dummy "
               "loads, the registers are the flops, and the macros add the fixed figures.\n")
    rows = [(f"``{check['group']}``", mw(check["report_mw"]), mw(check["kinds_mw"]),
             f"{round(check['kinds_mw'] - check['report_mw'], 4) + 0.0:+.4f}") for check in result["reconciliation"]]
    out.append(table(["group", "report", "kinds", "difference"], rows))

    out.append("Power by unit, in mW. Cells that synthesis and the layout named afresh carry no unit and "
               "stand under top.\n")
    if before:
        old = keyed(before["units"], "unit")
        names = sorted(set(old) | {unit["unit"] for unit in result["units"]})
        new = keyed(result["units"], "unit")
        rows = []
        for name in names:
            first, second = old.get(name, {}), new.get(name, {})
            rows.append((name, count(first.get("flops")), count(second.get("flops")), count(first.get("gated")),
                         count(second.get("gated")), mw(first.get("mw")), mw(second.get("mw")),
                         change(first.get("mw"), second.get("mw"))))
        out.append(table(["unit", "flops before", "flops after", "gated before", "gated after",
                          "mW before", "mW after", "change"], rows))
    else:
        rows = [(unit["unit"], count(unit["count"]), count(unit["flops"]), count(unit["gated"]),
                 mw(unit["flop_mw"]), mw(unit["ungated_mw"]), mw(unit["mw"])) for unit in result["units"]]
        out.append(table(["unit", "cells", "flops", "gated flops", "flops mW", "ungated flops mW", "mW"], rows))

    out.append("Clock gates by wrapper instance (an index in brackets stands as ``*``). The enable duty is "
               "that of the ENA pin, and edges passed is the gated clock's rate against its root.\n")
    families = {}
    for gate in result["gates"]:
        family = families.setdefault(re.sub(r"\[\d+\]", "[*]", gate["gate"]), [])
        family.append(gate)
    rows = []
    for family, members in sorted(families.items()):
        duties = [gate["enable_duty"] for gate in members]
        passed = [gate["edges_passed"] for gate in members]
        span = percent(min(duties)) + ("" if min(duties) == max(duties) else f" to {percent(max(duties))}")
        edges = percent(min(passed)) + ("" if min(passed) == max(passed) else f" to {percent(max(passed))}")
        rows.append((f"``{family}``", len(members), members[0]["domain"], span, edges,
                     sum(gate["flops"] for gate in members), sum(gate["macros"] for gate in members)))
    out.append(table(["gate", "gates", "clock", "enable duty", "edges passed", "flops behind", "macros behind"],
                     rows))

    out.append("Macro clocks. The clock pin power is the Liberty view's clock pin energy at the pin's "
               "annotated rate. The saving is an estimate for a clock gated by ``ce_in``, which the view "
               "charges on every edge whatever ``ce_in`` is.\n")
    if before:
        old = keyed(before["macros"], "macro")
        rows = []
        for macro in result["macros"]:
            previous = old.get(macro["macro"], {})
            rows.append((f"``{macro['macro']}``", percent(previous.get("enable_duty")), percent(macro["enable_duty"]),
                         mw(previous.get("clock_pin_mw")), mw(macro["clock_pin_mw"]),
                         mw(previous.get("saving_mw")), mw(macro["saving_mw"])))
        out.append(table(["macro", "ce_in before", "ce_in after", "clock pin mW before", "clock pin mW after",
                          "saving before (estimate)", "saving after (estimate)"], rows))
    else:
        rows = [(f"``{macro['macro']}``", macro["gated"] or "none", percent(macro["enable_duty"]),
                 percent(macro["clock_edges"]), f"{macro['clock_energy_pj']:.3f}", mw(macro["clock_pin_mw"]),
                 mw(macro["internal_mw"]), mw(macro["saving_mw"])) for macro in result["macros"]]
        rows.append(("total", "", "", "", "", mw(sum(macro["clock_pin_mw"] for macro in result["macros"])),
                     mw(sum(macro["internal_mw"] for macro in result["macros"])),
                     mw(sum(macro["saving_mw"] for macro in result["macros"]))))
        out.append(table(["macro", "clock gate", "ce_in duty", "clock edges", "pJ per edge", "clock pin mW",
                          "internal mW", "estimated saving mW"], rows))

    out.append("Offered beats: the duty of each captured stream's TVALID on the workload.\n")
    rows = [(f"``{port}``", percent(before["offered"].get(port)) if before else None, percent(duty))
            for port, duty in result["offered"].items()]
    out.append(table(["port", "before", "after"] if before else ["port", "duty"],
                     [row if before else (row[0], row[2]) for row in rows]))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", required=True, help="final netlist of the signed-off layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--before", help="power_breakdown.json of an earlier run")
    parser.add_argument("--liberty", nargs="*", help="default: the libraries of the sign-off's power run")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--offered", default="s_capt0_tvalid,s_capt1_tvalid")
    args = parser.parse_args()
    try:
        before = None
        if args.before:
            try:
                before = json.loads(need(args.before).read_text())
            except ValueError as error:
                fail(f"{args.before}: cannot parse ({error})")
            absent = [key for key in ("groups", "kinds", "units", "macros", "offered") if key not in before]
            if absent:
                fail(f"{args.before} is not an output of this script (no {', '.join(absent)})")
        result = breakdown(args)
    except Failure as error:
        sys.exit(f"power_breakdown: FAIL {error}")
    result["before"] = args.before
    text = report(result, before)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    heading = f".. Written by scripts/power_breakdown.py from {result['signoff']} and {result['netlist']}\n\n"
    (out / "power_breakdown.rst").write_text(heading + text)
    (out / "power_breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    with (out / "gates.tsv").open("w") as stream:
        columns = ["gate", "domain", "enable_duty", "edges_passed", "flops", "macros", "gates_behind", "mw"]
        stream.write("\t".join(columns) + "\n")
        for gate in result["gates"]:
            stream.write("\t".join(str(gate[column]) for column in columns) + "\n")
    print(text)
    flops = [kind for kind in result["kinds"] if kind["kind"].startswith("flops")]
    print(f"power_breakdown: PASS {sum(kind['count'] for kind in flops)} flops traced, "
          f"{len(result['gates'])} clock gates, {len(result['macros'])} macros; written to {out}")


if __name__ == "__main__":
    main()
