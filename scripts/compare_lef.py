#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py : abstract against a reference outline, pins and obstructions
# ==============================================================================
import argparse
import re
import sys

ROUTING = re.compile(r"^(M|V)\d+$")


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if not size or not obs:
        sys.exit(f"FAIL {path}: SIZE or OBS missing")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[name] = [line.split() for line in pin.strip().splitlines()]
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and layer:
            layers[layer].append(tuple(words[1:5]))
        else:
            sys.exit(f"FAIL {path}: unparsed obstruction line '{line.strip()}'")
    if not pins:
        sys.exit(f"FAIL {path}: no pins")
    return macro.group(1), size.groups(), pins, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    args = parser.parse_args()

    ref_name, ref_size, ref_pins, ref_layers = read_abstract(args.reference)
    name, size, pins, layers = read_abstract(args.abstract)
    failures = 0

    def verdict(item, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failures += not ok

    verdict("outline", (name, size) == (ref_name, ref_size), f"{name} {size[0]} x {size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    differing = [pin for pin in sorted(set(ref_pins) | set(pins)) if ref_pins.get(pin) != pins.get(pin)]
    verdict("pins", not differing, f"{len(pins)} pins, {len(differing)} differ {differing[:5]}")
    routing = sorted(layer for layer in set(ref_layers) | set(layers) if ROUTING.match(layer))
    moved = [layer for layer in routing if sorted(ref_layers.get(layer, [])) != sorted(layers.get(layer, []))]
    verdict("obstructions", not moved and routing,
            f"routing layers {' '.join(routing)}; differing {' '.join(moved) or 'none'}")
    print(f"info implant layers: {' '.join(sorted(layers.keys() - set(routing)))}, reference {' '.join(sorted(ref_layers.keys() - set(routing)))}; not judged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
