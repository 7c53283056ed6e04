# Cells of a routed netlist by the step that added them

import argparse
import collections
import re
import sys

# Instance names as the layout steps give them
STEPS = [
    ("tree", re.compile(r"clkbuf|^clkload")),
    ("hold", re.compile(r"^hold\d")),
    ("noise", re.compile(r"^load_slew\d")),
    ("repair", re.compile(r"^(rebuffer|split|max_length|remap|wire\d|gate_clone)")),
    ("ports", re.compile(r"^(input|output)\d")),
    ("scan", re.compile(r"^scan_(in|out)_buffer")),
]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--blocks", default="lcs_part", help="masters of hardened blocks, with commas")
arguments = parser.parse_args()
blocks = set(arguments.blocks.split(","))

counts = collections.Counter()
instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
with open(arguments.netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master.startswith(("TAPCELL", "FILLER")):
            counts["taps and fillers"] += 1
        elif master in blocks or master.startswith("fakeram"):
            counts["macros"] += 1
        else:
            counts[next((step for step, pattern in STEPS if pattern.search(name)), "synthesis")] += 1

if not counts:
    sys.exit(f"cell_classes: no instance found in {arguments.netlist}")
cells = sum(count for step, count in counts.items() if step not in ("taps and fillers", "macros"))
for step in ["synthesis"] + [step for step, pattern in STEPS] + ["macros", "taps and fillers"]:
    print(f"cell_classes: {step:16} {counts[step]:7}")
print(f"cell_classes: {'cells':16} {cells:7}")
