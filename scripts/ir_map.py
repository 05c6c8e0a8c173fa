#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : worst static drop per bin of a voltage map, as a text grid
# ==============================================================================
# Reads a voltage file of OpenROAD's analyze_power_grid (Instance, Terminal,
# Layer, X location, Y location, Voltage) and prints the worst drop in each
# bin of BIN um, in mV, north row first; '.' marks a bin with no instance.
#   ir_map.py build/compact/ir_estimate/VDD.voltage.csv --supply 0.7
#   ir_map.py build/compact/ir_estimate/VSS.voltage.csv --supply 0
import argparse
import csv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()
    worst = {}
    with open(args.voltages, newline="") as source:
        for row in csv.DictReader(source):
            drop = abs(args.supply - float(row["Voltage"])) * 1e3
            key = (int(float(row["X location"]) // args.bin), int(float(row["Y location"]) // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        raise SystemExit(f"ir_map: no voltages in {args.voltages}")
    columns = max(x for x, _ in worst) + 1
    rows = max(y for _, y in worst) + 1
    print(f"worst drop per {args.bin:g} um bin in mV, north row first, x from 0 to {columns * args.bin:g} um")
    for y in reversed(range(rows)):
        cells = " ".join(f"{worst[(x, y)]:4.1f}" if (x, y) in worst else "   ." for x in range(columns))
        print(f"y {y * args.bin:5.0f} | {cells}")
    top = max(worst.values())
    print(f"worst {top:.2f} mV = {100 * top / 700:.2f}% of 0.7 V")


if __name__ == "__main__":
    main()
