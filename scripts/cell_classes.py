# Cells of a routed netlist by the step that added them

import argparse
import collections
import re
import sys

# Instance names as the layout steps give them
STEPS = [
    ("spare", re.compile(r"^spare_")),
    ("tree", re.compile(r"clkbuf|^clkload")),
    ("hold", re.compile(r"^hold\d")),
    ("crosstalk", re.compile(r"^load_slew\d")),
    ("repair", re.compile(r"^(rebuffer|split|max_length|remap|wire\d|gate_clone)")),
    ("ports", re.compile(r"^(input|output)\d")),
    ("scan", re.compile(r"^scan_(in|out)_buffer")),
]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"cell_classes: FAIL, {message}")


# Total power of each instance, in W, from sign-off's power/instances.tsv
def read_power(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{path} does not begin with the columns {', '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            fail(f"{path} line {number} has {len(fields)} columns, not {len(POWER_COLUMNS)}")
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"{path} line {number} gives no number for total_w: {fields[5]!r}")
        if fields[0] in power:
            fail(f"{path} lists {fields[0]} twice")
        power[fields[0]] = (fields[1], total)
    if not power:
        fail(f"{path} lists no instance")
    print(f"cell_classes power: read {len(power)} instances from {path}")
    return power


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--blocks", default="lcs_part", help="masters of hardened blocks, with commas")
parser.add_argument("--power", metavar="INSTANCES_TSV", help="sign-off's power/instances.tsv of the same level")
arguments = parser.parse_args()
blocks = set(arguments.blocks.split(","))

counts = collections.Counter()
members = []
instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
with open(arguments.netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master.startswith(("TAPCELL", "FILLER")):
            step = "taps and fillers"
        elif master in blocks or master.startswith("fakeram"):
            step = "macros"
        else:
            step = next((step for step, pattern in STEPS if pattern.search(name)), "synthesis")
        counts[step] += 1
        members.append((name, master, step))

if not counts:
    sys.exit(f"cell_classes: no instance found in {arguments.netlist}")
order = ["synthesis"] + [step for step, pattern in STEPS] + ["macros", "taps and fillers"]
cell_steps = [step for step in order if step not in ("taps and fillers", "macros")]
cells = sum(counts[step] for step in cell_steps)

# Sum each class's power; every instance of the netlist must be in the table
if arguments.power:
    power = read_power(arguments.power)
    hardened = [name for name, master, step in members if master in blocks]
    for block in hardened:
        inside = next((name for name in power if name.startswith((block + ".", block + "/"))), None)
        if inside:
            fail(f"{arguments.power} holds {inside}, inside the hardened block {block}, "
                 f"so it is not a table of this level's own instances")
    milliwatts = collections.Counter()
    for name, master, step in members:
        if name not in power:
            fail(f"{name} ({master}, class {step}) of {arguments.netlist} is not in {arguments.power}")
        milliwatts[step] += 1000.0 * power[name][1]
    listed = {name for name, master, step in members}
    others = [cell for name, (cell, total) in power.items() if name not in listed]
    fillers = sum(1 for cell in others if cell.startswith("FILLER"))
    print(f"cell_classes power: all {len(members)} instances found, and {len(others)} more in the table, "
          f"{fillers} of them fillers")
    if hardened:
        carry = "block carries" if len(hardened) == 1 else "blocks carry"
        print(f"cell_classes power: {len(hardened)} hardened {carry} "
              f"{sum(1000.0 * power[name][1] for name in hardened):.3f} mW in the table, and the macros figure "
              f"holds no more of their power than that")

for step in order:
    if arguments.power:
        print(f"cell_classes: {step:16} {counts[step]:7} {milliwatts[step]:9.3f} mW")
    else:
        print(f"cell_classes: {step:16} {counts[step]:7}")
if arguments.power:
    print(f"cell_classes: {'cells':16} {cells:7} {sum(milliwatts[step] for step in cell_steps):9.3f} mW")
else:
    print(f"cell_classes: {'cells':16} {cells:7}")
