#!/usr/bin/env python3
# ==============================================================================
# cells_from_liberty.py : behavioural models of a netlist's cells
# ==============================================================================

import argparse
import gzip
import itertools
import re
import sys

# Flops update 10 ps after their edge, so that a register behind a clock gate
# samples its neighbour's old value in a zero-delay gate-level simulation.
CLOCK_TO_Q = "0.01"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Yields (argument, body) of every group of one kind at the top level of text."""
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        if match.group(1) == kind:
            yield match.group(2).strip().strip('"'), text[match.end():end]
        position = end + 1


def top_level(body):
    """Removes nested groups, leaving only the attributes of this level."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", top_level(body))
    return match.group(1).strip().strip('"').strip() if match else None


def expression(function):
    """Liberty boolean function to Verilog."""
    if "'" in function:
        raise ValueError("postfix complement in '%s'" % function)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError("unparsed function '%s'" % function)
    output = []
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_0-9(!]", token)
        if output and operand_start and re.match(r"[A-Za-z_0-9)]", output[-1]):
            output.append("&")
        output.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(output)


def edge(clocked_on):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", clocked_on)
    if match:
        return ("negedge " if match.group(1) else "posedge ") + match.group(2), None
    return "posedge clocked", "  wire clocked = %s;\n" % expression(clocked_on)


def statetable_model(body, header):
    """An X-accurate latch from a state table whose rows don't read the state."""
    inputs, states = [part.strip().strip('"').split() for part in header.split(",")]
    if len(states) != 1:
        raise ValueError("state table with several states")
    rows = []
    for row in attribute(body, "table").split(","):
        fields = [field.split() for field in row.split(":")]
        if fields[1] != ["-"]:
            raise ValueError("state table row reads the state")
        rows.append((fields[0], fields[2][0]))

    def outcome(values):
        for pattern, result in rows:
            if all(p == "-" or p == ("H" if v else "L") for p, v in zip(pattern, values)):
                return result
        raise ValueError("state table does not cover %s" % (values,))

    state = states[0]
    lines = ["  always_latch begin", "    case ({%s})" % ", ".join(inputs)]
    for combination in itertools.product("01x", repeat=len(inputs)):
        choices = [(0, 1) if value == "x" else (int(value),) for value in combination]
        results = {outcome(values) for values in itertools.product(*choices)}
        if results == {"N"}:
            continue
        if results == {"L"} or results == {"H"}:
            value = "1'b0" if "L" in results else "1'b1"
        elif results == {"N", "L"}:
            value = "(%s === 1'b0) ? 1'b0 : 1'bx" % state
        elif results == {"N", "H"}:
            value = "(%s === 1'b1) ? 1'b1 : 1'bx" % state
        else:
            value = "1'bx"
        lines.append("      %d'b%s: %s = %s;" % (len(inputs), "".join(combination), state, value))
    lines += ["      default: ;", "    endcase", "  end"]
    return "  reg %s;\n%s\n" % (state, "\n".join(lines))


def bus_widths(library):
    widths = {}
    for name, body in groups(library, "type"):
        widths[name] = int(attribute(body, "bit_width"))
    return widths


def model(name, body, widths):
    ports = []
    declarations = []
    assignments = []
    for kind in ("pin", "bus"):
        for pin, pin_body in groups(body, kind):
            direction = attribute(pin_body, "direction")
            if direction not in ("input", "output", "inout"):
                continue
            width = widths[attribute(pin_body, "bus_type")] if kind == "bus" else 1
            vector = "[%d:0] " % (width - 1) if width > 1 else ""
            ports.append(pin)
            declarations.append("  %s %s%s;" % (direction, vector, pin))
            if direction == "output":
                function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                # A macro's outputs are unknown: scan shift must not depend on them.
                source = expression(function) if function else "{%d{1'bx}}" % width
                assignments.append("  assign %s = %s;" % (pin, source))
    state = []
    for kind in ("ff", "latch"):
        for variables, group_body in groups(body, kind):
            if attribute(group_body, "clear") or attribute(group_body, "preset"):
                raise ValueError("%s: asynchronous clear or preset" % name)
            true_name, complement = [variable.strip() for variable in variables.split(",")]
            state.append("  reg %s;\n  wire %s = ~%s;\n" % (true_name, complement, true_name))
            if kind == "ff":
                trigger, clock_wire = edge(attribute(group_body, "clocked_on"))
                state.append((clock_wire or "") + "  always @(%s) %s <= #%s %s;\n" % (
                    trigger, true_name, CLOCK_TO_Q, expression(attribute(group_body, "next_state"))))
            else:
                state.append("  always_latch if (%s) %s <= #%s %s;\n" % (
                    expression(attribute(group_body, "enable")), true_name, CLOCK_TO_Q,
                    expression(attribute(group_body, "data_in"))))
    for header, table_body in groups(body, "statetable"):
        state.append(statetable_model(table_body, header))
    return "module %s (%s);\n%s\n%s%s\nendmodule\n" % (
        name, ", ".join(ports), "\n".join(declarations), "".join(state), "\n".join(assignments))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Cells of the netlist, and those that have no pins (taps, fill)
    used = {}
    with open(arguments.netlist) as source:
        for line in source:
            match = re.match(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|\S+)\s*\((.*)$", line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "module"):
                empty = match.group(3).strip() == ");"
                used[match.group(1)] = used.get(match.group(1), True) and empty

    models = {}
    for path in arguments.liberty:
        library = next(groups(read_text(path), "library"))[1]
        widths = bus_widths(library)
        for name, body in groups(library, "cell"):
            if name in used and name not in models:
                models[name] = model(name, body, widths)

    failures = 0
    for name, empty in sorted(used.items()):
        if name in models:
            continue
        if empty:
            models[name] = "module %s ();\nendmodule\n" % name
        else:
            print("cells_from_liberty: no Liberty cell %s" % name, file=sys.stderr)
            failures += 1
    if failures:
        sys.exit(1)

    with open(arguments.output, "w") as output:
        output.write("// Generated by tb/scan/cells_from_liberty.py from the ASAP7 Liberty\n")
        output.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            output.write(models[name] + "\n")
    print("cells_from_liberty: %d cell models" % len(models))


if __name__ == "__main__":
    main()
