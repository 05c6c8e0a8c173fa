#!/usr/bin/env python3
# ==============================================================================
# model_faults.py : damaged timing models for the views check
# ==============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["fall-from-late", "point-moved"])
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


# {pin: [table lines]} of each delay table, in file order
def tables(lines):
    found = {}
    pin = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if match:
            found.setdefault((pin, match.group(1)), []).append(number)
    return found


late = open(args.late).read().split("\n")
early = open(args.early).read().split("\n")

# Early model whose fall tables are the late model's
if args.fault == "fall-from-late":
    late_tables = tables(late)
    changed = 0
    for key, numbers in tables(early).items():
        if key[1] not in ("cell_fall", "fall_transition"):
            continue
        for position, number in enumerate(numbers):
            source = late_tables[key][position]
            if early[number + 2] != late[source + 2]:
                changed += 1
            early[number + 2] = late[source + 2]
    if not changed:
        sys.exit("model_faults: no fall table differs between the models")
    open(args.output, "w").write("\n".join(early))
    print(f"model_faults: {changed} fall tables of the early model taken from the late one")

# Late model with one point 5 ps early: m_defect_tdata[57], rise, 4 fF
else:
    number = tables(late)[("m_defect_tdata[57]", "cell_rise")][0]
    index = re.search(r'index_1\("([^"]+)"\)', late[number + 1]).group(1).split(",")
    column = [float(value) for value in index].index(4.0)
    match = re.match(r'(\s*values\(")([^"]+)("\);)', late[number + 2])
    values = match.group(2).split(",")
    values[column] = f" {float(values[column]) - 5.0:.5f}" if column else f"{float(values[column]) - 5.0:.5f}"
    late[number + 2] = match.group(1) + ",".join(values) + match.group(3)
    open(args.output, "w").write("\n".join(late))
    print(f"model_faults: m_defect_tdata[57] rise at 4 fF moved 5 ps earlier in the late model")
