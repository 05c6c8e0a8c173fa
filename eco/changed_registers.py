# ==============================================================================
# changed_registers.py : registers whose next state the patch changes
# ==============================================================================
import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
COMBINATIONAL_LIBS = [f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{date}.lib.gz"
                      for vt in ("L", "SL")
                      for group, date in (("AO", "211120"), ("INVBUF", "220122"),
                                          ("OA", "211120"), ("SIMPLE", "211120"))]
SEQUENTIAL_LIBS = [f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib" for vt in ("L", "SL", "R")] \
                  + ["fakeram_256x64.lib", "fakeram7_128x64.lib"]


# ------------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ------------------------------------------------------------------------------
def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    matches = list(re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text))
    for match, following in zip(matches, matches[1:] + [None]):
        body = text[match.end():following.start() if following else len(text)]
        outputs = {}
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            window = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
            if direction and direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window)
                outputs[pin.group(1)] = function.group(1) if function else None
        sequential = path.name.startswith("fakeram") or \
            bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\s*[\(:]", body))
        cells[match.group(1)] = (outputs, sequential)
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog as written by Yosys
# ------------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"(?:{IDENTIFIER}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [" ".join(part.split()) for part in re.findall(NET, expression[1:-1])]
    return [" ".join(expression.split())]


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    body = text[header.end():text.rindex("endmodule")]
    ports, instances, declarations = {}, {}, []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s+(\[\d+:\d+\]\s+)?(\S+)", statement)
        if declaration:
            kind, width, name = declaration.groups()
            declarations.append(statement + " ;")
            if kind in ("input", "output"):
                high, low = map(int, re.findall(r"\d+", width)) if width else (None, None)
                ports[name] = (kind, [f"{name} [{i}]".replace("  ", " ") if width else name
                                      for i in (range(high, low - 1, -1) if width else [None])])
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not expected: {statement[:80]}")
        cell = re.match(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = cell.group(1), cell.group(2).strip(), cell.group(3)
        if master not in library:
            raise SystemExit(f"{path}: cell {master} is in no Liberty file read")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            pins[pin.group(1)] = bits(pin.group(2)) if pin.group(2).strip() else []
        instances[name] = (master, pins)
    return ports, instances, declarations


def normalize(net):
    # Yosys writes the bit of an escaped bus as '\name [3]'.
    return re.sub(r"\s+\[", " [", net.strip())


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances, self.declarations = read_netlist(path, library)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            outputs = library[master][0]
            for pin, nets in pins.items():
                if pin in outputs:
                    for index, net in enumerate(nets):
                        self.driver[normalize(net)] = (name, pin, len(nets) - 1 - index if len(nets) > 1 else None)
        self.signatures = {}

    def sequential(self, name):
        return self.library[self.instances[name][0]][1]

    def endpoints(self):
        """Every sequential input bit and output port bit, with its net."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.library[master][1]:
                continue
            outputs = self.library[master][0]
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                for index, net in enumerate(nets):
                    bit = f"[{len(nets) - 1 - index}]" if len(nets) > 1 else ""
                    points[f"{name}/{pin}{bit}"] = normalize(net)
        for name, (kind, nets) in self.ports.items():
            if kind == "output":
                for net in nets:
                    points[f"port {net}"] = normalize(net)
        return points

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("const", str(int(net.split("'")[1][1:], 16 if "'h" in net else 2)))
        if net not in self.driver:
            return ("port", net)
        name, pin, bit = self.driver[net]
        if self.sequential(name):
            return ("seq", name, pin if bit is None else f"{pin}[{bit}]")
        return None

    def signature(self, net):
        """A structure-only key of a cone: buffers, drive strength and Vt drop out."""
        stack, order = [net], []
        while stack:
            current = stack.pop()
            if current in self.signatures:
                continue
            if self.leaf(current) is not None:
                self.signatures[current] = hash(self.leaf(current))
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.instances[name]
            inputs = [normalize(pins[p][0]) for p in sorted(pins) if p not in self.library[master][0]]
            missing = [n for n in inputs if n not in self.signatures]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            family = re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", master)
            if family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.signatures[current] = self.signatures[inputs[0]]
            else:
                self.signatures[current] = hash((family, pin, tuple(self.signatures[n] for n in inputs)))
        return self.signatures[net]

    def cone(self, net):
        """The combinational cells behind a net, back to registers, macros and ports."""
        cells, stack = set(), [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            stack.extend(normalize(pins[p][0]) for p in pins if p not in self.library[master][0])
        return cells


# ------------------------------------------------------------------------------
# Proof of the cones that differ in structure
# ------------------------------------------------------------------------------
def escape(text):
    return "\\" + re.sub(r"\s+", "", text) + " "


def cut_module(design, module, points, path):
    """The design's combinational logic, with the given endpoints as outputs."""
    lines = [f"module {module} ("]
    ports, body = [], []
    for name, (kind, nets) in design.ports.items():
        if kind == "input":
            ports.append(name)
            body.append(next(d for d in design.declarations if re.match(rf"input\s+(\[\d+:\d+\]\s+)?{re.escape(name)}", d)))
    for declaration in design.declarations:
        if declaration.startswith("wire"):
            body.append(declaration)
    for name, (master, pins) in design.instances.items():
        if not design.sequential(name):
            continue
        for pin, nets in pins.items():
            if pin not in design.library[master][0]:
                continue
            for index, net in enumerate(nets):
                port = escape(f"q.{name}.{pin}.{len(nets) - 1 - index}")
                ports.append(port)
                body.append(f"input {port};")
                body.append(f"assign {net} = {port};")
    for point in points:
        port = escape(f"d.{point}")
        ports.append(port)
        body.append(f"output {port};")
        body.append(f"assign {port} = {points[point]} ;")
    for name, (master, pins) in design.instances.items():
        if design.sequential(name):
            continue
        connections = ", ".join(f".{pin}({{ {' , '.join(nets)} }})" if len(nets) > 1 else f".{pin}({nets[0] + ' ' if nets else ''})"
                                for pin, nets in pins.items())
        body.append(f"{master} {name} ({connections});")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.extend(body)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(design, points, values, mask):
    """Bit-parallel values of the given nets, with the leaves' values shared by both designs."""
    known = {}
    order = []
    for net in points.values():
        stack = [net]
        while stack:
            current = stack.pop()
            if current in known:
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                known[current] = mask if leaf == ("const", "1") else 0 if leaf[0] == "const" else values.setdefault(leaf, None)
                continue
            name, pin, _ = design.driver[current]
            master, pins = design.instances[name]
            inputs = {p: normalize(pins[p][0]) for p in pins if p not in design.library[master][0]}
            missing = [n for n in inputs.values() if n not in known]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            function = design.library[master][0][pin]
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            known[current] = mask & eval(expression, {"v": {p: known[n] for p, n in inputs.items()}})
    return {point: known[net] for point, net in points.items()}


def leaf_values(designs, points, width, seed):
    import random
    generator = random.Random(seed)
    values = {}
    for design in designs:
        simulate_leaves = set()
        for net in points.values():
            for cell in design.cone(net) | {None}:
                nets = [net] if cell is None else [normalize(n[0]) for p, n in design.instances[cell][1].items()
                                                   if p not in design.library[design.instances[cell][0]][0]]
                for candidate in nets:
                    leaf = design.leaf(candidate)
                    if leaf is not None and leaf[0] != "const":
                        simulate_leaves.add(leaf)
        for leaf in sorted(simulate_leaves):
            values.setdefault(leaf, generator.getrandbits(width))
    return values


def write_blif(design, points, folder, name):
    cut_module(design, "cut", points, folder / f"{name}_cut.v")
    script = [f"read_liberty -ignore_miss_func {PLATFORM / 'lib/NLDM' / lib}" for lib in COMBINATIONAL_LIBS]
    script += [f"read_verilog {folder / f'{name}_cut.v'}", "hierarchy -top cut", "flatten", "opt_clean",
               f"write_blif {folder / f'{name}.blif'}"]
    (folder / f"{name}.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}.log"), "-s", str(folder / f"{name}.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"yosys failed, see {folder / f'{name}.log'}:\n{run.stderr[-2000:]}")


def compare(old, new, points, folder):
    """Endpoints that random values tell apart, and a proof that the others are equal."""
    width = 4096
    mask = (1 << width) - 1
    values = leaf_values((old, new), points, width, 11)
    old_values = simulate(old, {p: old.endpoints()[p] for p in points}, values, mask)
    new_values = simulate(new, points, values, mask)
    differing = sorted(p for p in points if old_values[p] != new_values[p])
    equal = {p: n for p, n in points.items() if p not in differing}
    print(f"changed_registers: {len(differing)} differ under {width} random values, {len(equal)} left to prove")
    # cec names one output that fails at a time, which then joins the changed
    # set, since equality at the threshold is too rare for random values.
    names = {"d." + re.sub(r"\s+", "", p): p for p in points}
    for attempt in range(64):
        if not equal:
            break
        write_blif(old, {p: old.endpoints()[p] for p in equal}, folder, "old")
        write_blif(new, equal, folder, "new")
        run = subprocess.run(["yosys-abc", "-c", f"cec {folder / 'old.blif'} {folder / 'new.blif'}"],
                             capture_output=True, text=True)
        (folder / "cec.log").write_text(run.stdout + run.stderr)
        if "Networks are equivalent" in run.stdout:
            print(f"changed_registers: cec proved {len(equal)} endpoints equal")
            break
        failed = re.findall(r"Verification failed for at least \d+ outputs?:\s+(.*)", run.stdout)
        failed = [names.get(name) for line in failed for name in line.split()]
        if not failed or None in failed:
            raise SystemExit(f"cec gave no verdict that is understood, see {folder / 'cec.log'}")
        print(f"changed_registers: cec tells apart {', '.join(failed)}")
        differing = sorted(set(differing) | set(failed))
        equal = {p: n for p, n in equal.items() if p not in failed}
    else:
        raise SystemExit("cec did not settle the endpoints in 64 rounds")
    return differing


# ------------------------------------------------------------------------------
# Transplant data for the layout
# ------------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def write_transplant(new, changed, path):
    cells = set()
    for point in changed:
        cells |= new.cone(new.endpoints()[point])
    cells = sorted(cells)
    names = {cell: f"eco11_{index}" for index, cell in enumerate(cells)}
    nets, lines = {}, []

    def net_key(net):
        if net not in nets:
            leaf = new.leaf(net)
            nets[net] = (f"eco11_net_{len(nets)}", ("new",)) if leaf is None else (f"eco11_net_{len(nets)}", leaf)
        return nets[net][0]

    for cell in cells:
        master, pins = new.instances[cell]
        connections = " ".join(f"{pin} {net_key(normalize(pins[pin][0]))}" for pin in sorted(pins) if pins[pin])
        lines.append(f"  {{{names[cell]} {master} {{{connections}}}}}")
    targets = []
    for point in changed:
        instance, pin = point.split("/")
        targets.append(f"  {{{tcl_word(instance)} {pin} {net_key(new.endpoints()[point])}}}")
    leaves = [f"  {{{key} {' '.join(tcl_word(part) for part in leaf)}}}" for key, leaf in nets.values()]
    Path(path).write_text(
        "# written by eco/changed_registers.py\n"
        "set eco_cells {\n" + "\n".join(lines) + "\n}\n"
        "set eco_nets {\n" + "\n".join(leaves) + "\n}\n"
        "set eco_targets {\n" + "\n".join(targets) + "\n}\n")
    return len(cells)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of release 1.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="folder for the report and the transplant data")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    library = {}
    for name in COMBINATIONAL_LIBS + SEQUENTIAL_LIBS:
        library.update(read_liberty(PLATFORM / "lib/NLDM" / name))
    old, new = Design(args.old, library), Design(args.new, library)

    old_points, new_points = old.endpoints(), new.endpoints()
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))
        only_new = sorted(set(new_points) - set(old_points))
        raise SystemExit(f"the netlists have other registers or ports: {only_old[:10]} {only_new[:10]}")
    candidates = {point: net for point, net in new_points.items()
                  if old.signature(old_points[point]) != new.signature(net)}
    print(f"changed_registers: {len(new_points)} endpoints, {len(candidates)} differ in structure")
    changed = compare(old, new, candidates, folder)
    print(f"changed_registers: {len(changed)} of them differ in function")
    for point in changed:
        print(f"changed: {point}")
    if any("/" not in point or not point.endswith("/D") for point in changed):
        raise SystemExit("the ECO replaces only the D input cones of flip-flops")
    (folder / "changed.txt").write_text("".join(f"{point}\n" for point in changed))
    count = write_transplant(new, changed, folder / "transplant.tcl")
    print(f"changed_registers: {count} cells in the new cones")
    if not changed:
        raise SystemExit("no register changed")


if __name__ == "__main__":
    main()
