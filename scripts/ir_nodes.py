#!/usr/bin/env python3
"""Split a sign-off drop run's node voltages into hardened blocks and the level's own cells.

Reads NET.voltage.csv of the sign-off command's ir folder (build/signoff/LEVEL/ir/ or a --out folder) and prints,
for each net, the worst drop over the level's own instances and the drop at every node of the hardened-block
instances named by --blocks. A missing file, an unknown header or a line that does not parse ends with exit 2.
"""
import argparse
import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_nodes(path, net):
    supply = SUPPLY_V if net == "VDD" else 0.0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise ValueError(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            yield row[0], x, y, 100.0 * abs(volts - supply) / SUPPLY_V


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--blocks", default="u_part", help="name prefix of the hardened-block instances")
    args = parser.parse_args()
    try:
        for net in ("VDD", "VSS"):
            own, blocks = None, []
            for name, x, y, drop in read_nodes(args.ir_dir / f"{net}.voltage.csv", net):
                if name.startswith(args.blocks):
                    blocks.append((name, x, y, drop))
                elif own is None or drop > own[3]:
                    own = (name, x, y, drop)
            if own is None or not blocks:
                raise ValueError(f"{net}: no {'own' if own is None else 'block'} nodes")
            print(f"{net} own cells: {own[3]:.3f}% at {own[0]} ({own[1]:.3f}, {own[2]:.3f})")
            for name, x, y, drop in sorted(blocks):
                print(f"{net} block node: {drop:.3f}% at {name} ({x:.3f}, {y:.3f})")
    except (OSError, ValueError) as error:
        print(f"ir_nodes: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
