#!/usr/bin/env python3
# ==============================================================================
# model_table.py : timing model arcs by port group
# ==============================================================================
import argparse
import re
import sys

GROUPS = [
    ("rendered in", r"s_rend[01]_t(data|user|last|valid)"),
    ("rendered ready", r"s_rend[01]_tready"),
    ("captured in", r"s_capt[01]_t(data|user|last|valid)"),
    ("defect out", r"m_defect_t(data|valid)"),
    ("defect ready", r"m_defect_tready"),
    ("scan in", r"scan_in"),
    ("scan out", r"scan_out"),
    ("ring in", r"ring_(si|shift|capture|update)"),
    ("ring out", r"ring_so"),
    ("resets", r"(rst_n|ring_rst_n)"),
    ("clocks", r"(clk|ring_clk)"),
]
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "min_clock_tree_path": "latency min", "max_clock_tree_path": "latency max",
}


def group_of(pin):
    base = pin.split("[")[0]
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return None


def at_load(index, values, load):
    if not index:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    sys.exit(f"model_table: load {load} outside the table {index}")


# {(pin, kind, edge): value}, clock-to-output at the given load
def read_arcs(path, load):
    arcs = {}
    pin = None
    timing = None
    table = None
    index = []
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()"):
            timing = {}
            continue
        if timing is None:
            continue
        match = re.match(r"(timing_type|related_pin)\s*:\s*\"?(\w+)\"?;", text)
        if match:
            timing[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text)
        if match:
            table = match.group(1)
            index = []
            continue
        match = re.match(r'index_1\("([^"]+)"\)', text)
        if match and table:
            index = [float(value) for value in match.group(1).split(",")]
            continue
        match = re.match(r'values\("([^"]+)"\)', text)
        if match and table:
            values = [float(value) for value in match.group(1).split(",")]
            kind = KINDS.get(timing.get("timing_type"))
            if kind is None:
                sys.exit(f"model_table: {path}: unknown timing_type {timing.get('timing_type')} at {pin}")
            edge = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
            key = (pin, kind, timing.get("related_pin", pin), edge)
            value = at_load(index, values, load)
            # Two arcs of one kind to one clock edge keep the larger figure
            arcs[key] = max(arcs.get(key, value), value)
            table = None
            continue
    if not arcs:
        sys.exit(f"model_table: no arc read from {path}")
    return arcs


def span(values):
    return f"{min(values):8.1f} {max(values):8.1f}" if values else f"{'-':>8} {'-':>8}"


parser = argparse.ArgumentParser()
parser.add_argument("before", help="committed model")
parser.add_argument("after", nargs="?", help="new model")
parser.add_argument("--load", type=float, default=4.0, help="load of the clock-to-output figures, fF")
args = parser.parse_args()

before = read_arcs(args.before, args.load)
after = read_arcs(args.after, args.load) if args.after else {}
rows = {}
for key in set(before) | set(after):
    group = group_of(key[0])
    if group is None:
        sys.exit(f"model_table: pin {key[0]} is in no port group")
    rows.setdefault((group, key[1], key[3]), []).append(key)

print(f"clock-to-output at {args.load} fF; figures in ps; moved = new minus committed, per pin")
header = f"{'group':<15} {'arc':<16} {'edge':<5} {'pins':>4} {'committed':>17}"
if args.after:
    header += f" {'new':>17} {'moved':>17}"
print(header)
order = [name for name, _ in GROUPS]
for group, kind, edge in sorted(rows, key=lambda row: (order.index(row[0]), row[1], row[2])):
    keys = rows[(group, kind, edge)]
    old = [before[key] for key in keys if key in before]
    new = [after[key] for key in keys if key in after]
    line = f"{group:<15} {kind:<16} {edge:<5} {len(keys):>4} {span(old)}"
    if args.after:
        moved = [after[key] - before[key] for key in keys if key in before and key in after]
        only = len([key for key in keys if (key in before) != (key in after)])
        line += f" {span(new)} {span(moved)}"
        if only:
            line += f"  ({only} on one side only)"
    print(line)
