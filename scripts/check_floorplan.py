#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import collections
import fnmatch
import os
import re
import sys

CHAIN_LIMIT = 2000
CHAINS_OWN = 6

# Outlines are rounded to whole sites and rows
ASPECT_TOLERANCE = 0.005

# Utilization band at placement
# The 56% target holds after routing. The clock tree and hold buffers still to come add at most 15% of the placed
# standard-cell area, the growth that the outline was sized with, and nothing is removed after placement. The
# routed figure counts as on target within one point, so the placed figure must lie between 55% less that growth
# and 57%.
UTILIZATION_TARGET = 56.0
UTILIZATION_SLACK = 1.0
GROWTH_AFTER_PLACEMENT = 0.15

# A partition pin counts as near the north end within 50 um of it, which holds the 45 um that 118 pins take at
# eight M4 tracks each and keeps every pin in the northern 41% of the edge.
NORTH_PIN_SPAN = 50.0

LEVELS = {
    "lcs_part": {
        "aspect": 1.5,
        "top_layer": "M6",
        "channel_max": None,
        "facing_masters": None,
    },
    "lcs_top": {
        "aspect": 2.0,
        "top_layer": "M7",
        "channel_max": 10.0,
        "facing_masters": ["fakeram7_256x256"],
    },
}

# Pin edges of the top, in the order they are matched
TOP_PIN_SIDES = [
    ("rx_*", "south"), ("probe_*", "south"), ("dfe_clk", "south"), ("dfe_rst_n", "south"),
    ("mat_*", "east"), ("core_clk", "east"), ("core_rst_n", "east"),
    ("csr_*", "north"), ("slot_trigger", "north"), ("scan_*", "north"), ("reg_clk", "north"), ("reg_rst_n", "north"),
]

# Partition instances of the top, by name: corner of the cluster and orientation (N is R0, FS is MX)
TOP_PARTITIONS = {
    "u_part0": ("south", "west", "N"),
    "u_part1": ("south", "east", "N"),
    "u_part2": ("north", "west", "FS"),
    "u_part3": ("north", "east", "FS"),
}

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]


# Spare cells: clusters named spare_<cluster>_<cell> at the level's root, each with this mix, and every
# standard-cell site within SPARE_REACH of a cluster's centre, as the plan derives the grid
SPARE_REACH = 25.0
SPARE_MIX = {
    "inv_0": "INVx1", "inv_1": "INVx1", "buf_0": "BUFx2", "buf_1": "BUFx4", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x2", "flop": "SDFHx1", "icg": "ICGx1", "tie": "TIELOx1",
}
SPARE_SHARE_MAX = 1.5

# Sites of the LEFs read, by name: width and height in um
SITES = {}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Flow settings: the literal values of plain set commands
def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no settings file {path}")
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}\[\]$]*\}|[^\s\[\]${};]+)\s*$", line)
                if match:
                    value = match.group(2)
                    settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    return settings[name]


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.outputs = set()
        self.signal_pins = []


# Technology layers, cell sizes, output pins and the pin shapes of blocks
def read_lef(path, masters, layers):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    master = pin = None
    pin_use = pin_direction = None
    pin_rects = []
    layer = None
    site = None
    skipping = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                skipping = True
            if skipping:
                skipping = key != "END"
                continue
            if master is None:
                if key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and site:
                    SITES[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site and len(words) > 1 and words[1] == site:
                    site = None
                elif key == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif key == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    layer = None
                continue
            if pin is None:
                if key == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    master.block = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = words[1]
                    pin_use = pin_direction = None
                    pin_rects = []
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                continue
            if key == "DIRECTION":
                pin_direction = words[1]
            elif key == "USE":
                pin_use = words[1]
            elif key == "RECT":
                pin_rects.append(tuple(float(word) for word in words[1:5]))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                if pin_direction and pin_direction.startswith("OUTPUT"):
                    master.outputs.add(pin)
                if pin_use not in ("POWER", "GROUND") and pin_rects:
                    master.signal_pins.append(pin_rects[0])
                pin = None


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Design:
    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.inst_pins = collections.defaultdict(dict)
        self.layers_used = set()
        self.sections = set()
        self.rows = []


# DEF, in microns
def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design = Design()
    with open(path) as handle:
        tokens = re.sub(r"(^|\s)#[^\n]*", " ", handle.read()).split()
    position = 0
    section = None

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def point(words, index):
        return float(words[index + 1]) / design.units, float(words[index + 2]) / design.units

    while position < len(tokens):
        token = tokens[position]
        if section is None:
            if token == "DESIGN":
                design.name = statement()[1]
            elif token == "UNITS":
                design.units = float(statement()[3])
            elif token == "DIEAREA":
                words = statement()
                numbers = [float(word) / design.units for word in words if re.match(r"-?\d", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif token == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                words = statement()
                columns, count = int(words[7]), int(words[9])
                step_x = float(words[11]) / design.units if len(words) > 11 else 0.0
                step_y = float(words[12]) / design.units if len(words) > 12 else 0.0
                design.rows.append((words[2], float(words[3]) / design.units, float(words[4]) / design.units,
                                    columns, count, step_x, step_y))
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = token
                design.sections.add(token)
                statement()
            elif token == "END" and tokens[position + 1] == "DESIGN":
                design.sections.add("END DESIGN")
                break
            elif token == "END":
                position += 2
            else:
                statement()
            continue
        if token == "END":
            section = None
            position += 2
            continue
        words = statement()
        if section == "COMPONENTS":
            name, master = plain(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (point(words, index + 1), words[index + 5], word)
            design.components[name] = (master, place)
        elif section == "PINS":
            name = plain(words[1])
            entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None, "place": None}
            for index, word in enumerate(words):
                if word != "+":
                    continue
                key = words[index + 1]
                if key == "NET":
                    entry["net"] = plain(words[index + 2])
                elif key == "DIRECTION":
                    entry["direction"] = words[index + 2]
                elif key == "USE":
                    entry["use"] = words[index + 2]
                elif key == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 2]
                    corner = index + 3
                    while words[corner] != "(":
                        corner += 2
                    entry["rect"] = point(words, corner) + point(words, corner + 4)
                elif key == "LAYER":
                    design.layers_used.add(words[index + 2])
                elif key in ("PLACED", "FIXED", "COVER") and entry["place"] is None:
                    entry["place"] = (point(words, index + 2), words[index + 6])
            if entry["layer"]:
                design.layers_used.add(entry["layer"])
            design.pins[name] = entry
        elif section in ("NETS", "SPECIALNETS"):
            name = plain(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                inst, pin = plain(words[index + 1]), plain(words[index + 2])
                connections.append((inst, pin))
                if inst != "PIN" and inst != "*":
                    if section == "NETS" and design.inst_pins[inst].get(pin, name) != name:
                        raise CheckError(f"{inst} {pin} is on nets {design.inst_pins[inst][pin]} and {name}")
                    design.inst_pins[inst][pin] = name
                index += 4
            for offset, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "RECT", "POLYGON") and offset + 1 < len(words):
                    if re.match(r"[A-Za-z]", words[offset + 1]) and words[offset + 1] not in ("NEW",):
                        design.layers_used.add(words[offset + 1])
            if section == "NETS":
                design.nets[name] = connections
    return design


def box_of(design, masters, name):
    master, place = design.components[name]
    width, height = masters[master].size
    (x, y), orient, _ = place
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]), min(first[3], second[3]) - max(first[1], second[1])


# Edge of the placed macro that carries its signal pins
def pin_edge(design, masters, name):
    master = masters[design.components[name][0]]
    box = box_of(design, masters, name)
    orient = design.components[name][1][1]
    votes = collections.Counter()
    for rect in master.signal_pins:
        x, y = transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), master.size, orient)
        width, height = box[2] - box[0], box[3] - box[1]
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        votes[min(distances, key=distances.get)] += 1
    return votes.most_common(1)[0][0] if votes else None


def pin_side(design, rect, tolerance=0.05):
    west, south, east, north = design.die
    sides = []
    if abs(rect[0] - west) <= tolerance:
        sides.append("west")
    if abs(rect[2] - east) <= tolerance:
        sides.append("east")
    if abs(rect[1] - south) <= tolerance:
        sides.append("south")
    if abs(rect[3] - north) <= tolerance:
        sides.append("north")
    return sides[0] if len(sides) == 1 else ("corner" if sides else "inside")


def pin_rect(entry):
    (x, y), orient = entry["place"]
    x1, y1, x2, y2 = entry["rect"]
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    return (x + x1, y + y1, x + x2, y + y2)


def layer_top(value, layers):
    names = re.findall(r"M\d+", " ".join(value) if isinstance(value, list) else value)
    if not names:
        raise CheckError(f"no layer in '{value}'")
    return max(names, key=layers.index)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.drivers = {}
        self.input_ports = set()
        for name, entry in design.pins.items():
            if entry["direction"] == "INPUT" and entry["net"]:
                self.drivers[entry["net"]] = ("PIN", name)
                self.input_ports.add(name)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                master = masters.get(design.components.get(inst, (None,))[0])
                if master and pin in master.outputs:
                    self.drivers[net] = (inst, pin)
        self.roots = {}

    def master_of(self, inst):
        return self.design.components[inst][0]

    def kind(self, inst):
        master = self.master_of(inst)
        if re.match(r"(BUF|HB\d|INV|CKINV)", master):
            return "buffer"
        if master.startswith("ICG"):
            return "gate"
        if re.match(r"(DFF|SDF|ASYNC_DFF)", master):
            return "flop"
        return "other"

    def net_of(self, inst, pin):
        return self.design.inst_pins.get(inst, {}).get(pin)

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        path = []
        root = None
        seen = set()
        while net and net not in seen:
            if net in self.roots:
                root = self.roots[net]
                break
            seen.add(net)
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            inst, _ = driver
            if inst == "PIN":
                root = driver[1]
                break
            kind = self.kind(inst)
            if kind == "buffer":
                net = self.net_of(inst, "A")
            elif kind == "gate":
                net = self.net_of(inst, "CLK")
            else:
                break
        for step in path:
            self.roots[step] = root
        return root

    def flop_clock(self, inst):
        return self.clock_root(self.net_of(inst, "CLK"))

    # Cell or port that drives a net, through buffers and inverters
    def source(self, net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN" or self.kind(driver[0]) != "buffer":
                return driver
            net = self.net_of(driver[0], "A")
        return None

    # Scan inputs, block pins and ports that a net reaches through buffers and inverters
    def scan_loads(self, net):
        frontier = [net]
        seen = set()
        scan_inputs, block_pins, ports = [], [], []
        while frontier:
            current = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                    continue
                master = self.masters.get(self.master_of(inst))
                if master and master.block:
                    block_pins.append((inst, pin))
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif pin == "A" and self.kind(inst) == "buffer":
                    frontier.append(self.net_of(inst, "Y"))
        return scan_inputs, block_pins, ports


SYNC_NAME = re.compile(r"^(.*)\.(meta|q|rst_n_out)(\[\d+\])?(\$.*)?$")


# Synchronizer stages, by the register names of the synchronizer wrappers (meta, then q or rst_n_out)
def synchronizer_stages(flops):
    stages = collections.defaultdict(set)
    for inst in flops:
        match = SYNC_NAME.match(inst)
        if match:
            stages[match.group(1)].add(match.group(2))
    first, later = set(), set()
    for inst in flops:
        match = SYNC_NAME.match(inst)
        if match and "meta" in stages[match.group(1)]:
            (first if match.group(2) == "meta" else later).add(inst)
    return first, later


def read_chain_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain table {path}")
    table = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{path} has no chain table header")
    for words in lines[1:]:
        table[int(words[0])] = (words[1], int(words[2]), plain(words[4]) if len(words) > 4 else None)
    return table


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="placed DEF, by default build/LEVEL/place.def")
    parser.add_argument("--settings", help="folder with setup.tcl and floorplan.tcl, by default flow/LEVEL")
    parser.add_argument("--chains", help="chain table of the flow, by default build/LEVEL/scan_chains.txt")
    parser.add_argument("--lef", action="append", default=[], help="LEF read before the kit's and the blocks' own")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, so no growth is left for utilization")
    parser.add_argument("--spare-share-max", type=float, default=SPARE_SHARE_MAX,
                        help=f"largest share of the cells that spares may take, in percent (default {SPARE_SHARE_MAX})")
    options = parser.parse_args()
    level = options.level
    rules = LEVELS[level]
    # Read the DEF that every stage writes, because the router's own database cannot be read outside it
    def_file = options.def_file or f"build/{level}/place.def"
    settings_dir = options.settings or f"flow/{level}"
    chain_file = options.chains or f"build/{level}/scan_chains.txt"

    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += not passed
        print(f"  {name:<26} {figure:<64} {'ok' if passed else 'FAIL'}")

    def run(name, check):
        try:
            check()
        except (CheckError, KeyError, ValueError, IndexError, TypeError) as error:
            report(name, f"cannot check: {error}"[:64], False)

    try:
        # Read the settings, the views and the placed design
        print(f"floorplan: {level}, settings from {settings_dir}")
        settings = read_settings([os.path.join(settings_dir, "setup.tcl"), os.path.join(settings_dir, "floorplan.tcl")])
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        masters, layers = {}, []
        lefs = list(options.lef) + [os.path.join(platform, "lef", name) for name in KIT_LEFS]
        for path in lefs:
            read_lef(path, masters, layers)
        for master in setting(settings, "sram_masters") + setting(settings, "block_masters"):
            if master not in masters:
                path = os.path.join(platform, "lef", f"{master}.lef")
                if not os.path.isfile(path):
                    path = os.path.join("build", master, "views", f"{master}.lef")
                read_lef(path, masters, layers)
                lefs.append(path)
        print(f"floorplan: {len(masters)} masters from {len(lefs)} LEF files, layers {layers[0]} to {layers[-1]}")
        print(f"floorplan: reading {def_file}")
        design = read_def(def_file)
        missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "END DESIGN") if name not in design.sections]
        if design.die is None:
            missing.append("DIEAREA")
        if missing:
            raise CheckError(f"{def_file} lacks {', '.join(missing)}")
        if design.name != level:
            raise CheckError(f"{def_file} holds {design.name}, not {level}")
        unknown = sorted({master for master, _ in design.components.values() if master not in masters})
        if unknown:
            raise CheckError(f"no LEF for {', '.join(unknown[:4])}")
        unplaced = [name for name, (_, place) in design.components.items() if place is None]
        if unplaced:
            raise CheckError(f"{len(unplaced)} components are not placed, {unplaced[0]} first")
        print(f"floorplan: {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"floorplan: cannot check: {error}")
        report("design readable", str(error)[:64], False)
        print(f"floorplan: FAIL, {failures} checks failed")
        return 1

    west, south, east, north = design.die
    width, height = east - west, north - south
    macros = sorted(name for name, (master, _) in design.components.items() if masters[master].block)
    sram_masters = setting(settings, "sram_masters")
    block_masters = setting(settings, "block_masters")
    print("floorplan: checks")

    # Outline
    def check_outline():
        aspect = width / height
        target = rules["aspect"]
        settled = abs(float(setting(settings, "die_width")) - width) < 0.01 and abs(float(setting(settings, "die_height")) - height) < 0.01
        report("aspect", f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {target}:1)",
               abs(aspect / target - 1) <= ASPECT_TOLERANCE)
        report("outline as in settings", f"die_width {setting(settings, 'die_width')}, die_height {setting(settings, 'die_height')}", settled)

    run("aspect", check_outline)

    # Utilization
    def check_utilization():
        cell_area = macro_area = spare_area = 0.0
        for name, (master, _) in design.components.items():
            # Count cells, taps and macros, as the utilization target does; fill and decap are not cells of the design
            if master.startswith(("FILLER", "DECAP")):
                continue
            area = masters[master].size[0] * masters[master].size[1]
            if masters[master].block:
                macro_area += area
            else:
                cell_area += area
                spare_area += area if re.match(r"spare_\d+_", name) else 0.0
        core = width * height
        utilization = 100.0 * (cell_area + macro_area) / core
        cell_share = 100.0 * cell_area / core
        figure = f"{utilization:.1f}% (macros {100.0 * macro_area / core:.1f}%, cells {cell_share:.1f}%)"
        if level != "lcs_part":
            print(f"  {'utilization':<26} {figure:<64} info")
            print(f"  {'  of which spares':<26} {spare_area:.1f} um2, {100.0 * spare_area / core:.2f}% of the core")
            return
        growth = 0.0 if options.routed else GROWTH_AFTER_PLACEMENT * cell_share
        low = UTILIZATION_TARGET - UTILIZATION_SLACK - growth
        high = UTILIZATION_TARGET + UTILIZATION_SLACK
        stage = "routed" if options.routed else f"placed, routed at most {utilization + growth:.1f}%"
        report("utilization", f"{utilization:.1f}% {stage}, band {low:.1f} to {high:.1f}%", low <= utilization <= high)
        print(f"  {'  of which spares':<26} {spare_area:.1f} um2, {100.0 * spare_area / core:.2f}% of the core")

    run("utilization", check_utilization)

    # Keep-outs around macros
    def check_keepouts():
        halo = float(setting(settings, "macro_halo"))
        report("keep-out setting", f"macro_halo {halo} um", halo > 0)
        boxes = [box_of(design, masters, name) for name in macros]
        intruders = 0
        nearest = None
        for name, (master, _) in design.components.items():
            if masters[master].block:
                continue
            cell = box_of(design, masters, name)
            for box in boxes:
                gap_x = max(box[0] - cell[2], cell[0] - box[2], 0.0)
                gap_y = max(box[1] - cell[3], cell[1] - box[3], 0.0)
                if gap_x < halo + 5 and gap_y < halo + 5:
                    gap = max(gap_x, gap_y)
                    nearest = gap if nearest is None else min(nearest, gap)
                    if gap < halo - 1e-6:
                        intruders += 1
        if not macros:
            report("keep-outs", "no macros placed", False)
            return
        clearance = f"over {halo + 5:.0f} um" if nearest is None else f"{nearest:.2f} um"
        report("keep-outs", f"{intruders} cells inside the {halo} um halo of {len(macros)} macros, nearest {clearance}",
               intruders == 0 and halo > 0)

    run("keep-outs", check_keepouts)

    # Pin sides
    def check_pins_partition():
        signal = {name: entry for name, entry in design.pins.items() if entry["use"] not in ("POWER", "GROUND")}
        if not signal:
            raise CheckError("no signal pins")
        off_east = [name for name, entry in signal.items() if pin_side(design, pin_rect(entry)) != "east"]
        depth = max(north - pin_rect(entry)[1] for entry in signal.values())
        report("pins on the east edge", f"{len(signal) - len(off_east)} of {len(signal)}"
               + (f", {off_east[0]} off it" if off_east else ""), not off_east)
        report("pins near the north end", f"lowest pin {depth:.1f} um below the north edge (at most {NORTH_PIN_SPAN:.0f} um)",
               depth <= NORTH_PIN_SPAN)

    def check_pins_top():
        signal = {name: entry for name, entry in design.pins.items() if entry["use"] not in ("POWER", "GROUND")}
        if not signal:
            raise CheckError("no signal pins")
        cluster_east = max((box_of(design, masters, name)[2] for name in macros
                            if design.components[name][0] in block_masters), default=west)
        groups = collections.OrderedDict((pattern, [0, 0, side]) for pattern, side in TOP_PIN_SIDES)
        wrong = []
        west_pins = []
        unmatched = []
        for name, entry in sorted(signal.items()):
            rect = pin_rect(entry)
            side = pin_side(design, rect)
            if side == "west":
                west_pins.append(name)
            pattern = next((pattern for pattern, _ in TOP_PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
            if pattern is None:
                unmatched.append(name)
                continue
            wanted = groups[pattern][2]
            groups[pattern][1] += 1
            inside_region = wanted == "east" or rect[0] >= cluster_east
            if side == wanted and inside_region:
                groups[pattern][0] += 1
            else:
                wrong.append(name)
        for pattern, (good, count, side) in groups.items():
            if count == 0:
                report(f"pins {pattern}", "no such pins", False)
                continue
            where = f"{side} edge" + ("" if side == "east" else " of the top region")
            report(f"pins {pattern}", f"{good} of {count} on the {where}", good == count)
        report("no pins on the west edge", f"{len(west_pins)} on it" + (f", {west_pins[0]} first" if west_pins else ""),
               not west_pins)
        if unmatched:
            print(f"  {'pins without a side':<26} {', '.join(unmatched[:6])}")

    run("pin sides", check_pins_partition if level == "lcs_part" else check_pins_top)

    # Partitions in the top's cluster, with their channels
    def check_partitions():
        parts = {name: box_of(design, masters, name) for name in macros if design.components[name][0] in block_masters}
        if sorted(parts) != sorted(TOP_PARTITIONS):
            report("partitions", f"found {', '.join(sorted(parts)) or 'none'}", False)
            return
        middle_x = (min(box[0] for box in parts.values()) + max(box[2] for box in parts.values())) / 2
        middle_y = (min(box[1] for box in parts.values()) + max(box[3] for box in parts.values())) / 2
        for name, (row, column, orient) in TOP_PARTITIONS.items():
            box = parts[name]
            placed_orient = design.components[name][1][1]
            at_row = "south" if (box[1] + box[3]) / 2 < middle_y else "north"
            at_column = "west" if (box[0] + box[2]) / 2 < middle_x else "east"
            report(f"{name} placement", f"{at_row}-{at_column}, {placed_orient} (wanted {row}-{column}, {orient})",
                   (at_row, at_column, placed_orient) == (row, column, orient))
        cluster_west = min(box[0] for box in parts.values())
        report("cluster on the west edge", f"{cluster_west - west:.2f} um from it", abs(cluster_west - west) < 0.01)
        gaps = []
        names = sorted(parts)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = parts[first], parts[second]
                span_x, span_y = overlap(a, b)
                if span_x > 0 and span_y > 0:
                    gaps.append((-min(span_x, span_y), first, second))
                elif span_y > 0:
                    gaps.append((-span_x, first, second))
                elif span_x > 0:
                    gaps.append((-span_y, first, second))
        widest = max(gaps)
        limit = rules["channel_max"]
        report("partition channels", f"widest {widest[0]:.3f} um ({widest[1]}, {widest[2]}), at most {limit:.0f} um",
               0 <= min(gaps)[0] and widest[0] <= limit)
        report("channel setting", f"channel {setting(settings, 'channel')} um", float(setting(settings, "channel")) <= limit)

    if level == "lcs_top":
        run("partitions", check_partitions)

    # Macros whose pin edges face a partner across a shared channel
    def check_facing():
        wanted = rules["facing_masters"] or sram_masters
        group = [name for name in macros if design.components[name][0] in wanted]
        if not group:
            report("macro pin edges", "no macros of " + ", ".join(wanted), False)
            return
        edges = {name: pin_edge(design, masters, name) for name in group}
        opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}
        lonely = []
        channels = []
        for name in group:
            box = box_of(design, masters, name)
            edge = edges[name]
            partner = None
            distance = None
            for other in group:
                if other == name or edges[other] != opposite.get(edge):
                    continue
                other_box = box_of(design, masters, other)
                span_x, span_y = overlap(box, other_box)
                gap = {"east": other_box[0] - box[2], "west": box[0] - other_box[2],
                       "north": other_box[1] - box[3], "south": box[1] - other_box[3]}[edge]
                span = span_y if edge in ("east", "west") else span_x
                if span > 0 and gap > 0 and (distance is None or gap < distance):
                    partner, distance = other, gap
            if partner is None:
                lonely.append(f"{name} ({edge})")
            else:
                channels.append(distance)
        figure = f"{len(group) - len(lonely)} of {len(group)} face a partner"
        if channels:
            figure += f", channels {min(channels):.1f} to {max(channels):.1f} um"
        report("macro pin edges", figure, not lonely)
        for entry in lonely[:4]:
            print(f"    faces no partner: {entry}")

    run("macro pin edges", check_facing)

    # Routing layers
    def check_layers():
        top = rules["top_layer"]
        signal_top = layer_top(setting(settings, "signal_layers"), layers)
        clock_top = layer_top(setting(settings, "clock_layers"), layers)
        supply = layer_top(setting(settings, "supply_pin_layer"), layers)
        report("signal layers", f"{setting(settings, 'signal_layers')} (top layer {top})", signal_top == top)
        report("clock layers", f"{setting(settings, 'clock_layers')} (at most {top})", layers.index(clock_top) <= layers.index(top))
        report("supply pin layer", f"{supply} (wanted {top})", supply == top)
        used = [layer for layer in design.layers_used if layer in layers]
        highest = max(used, key=layers.index) if used else None
        report("layers in the design", f"highest {highest} in pins and wires (at most {top})",
               highest is not None and layers.index(highest) <= layers.index(top))

    run("routing layers", check_layers)

    # Spare cells: complete and fixed clusters, every standard-cell site within reach of one, and their share
    def check_spares():
        clusters = collections.defaultdict(dict)
        for name, (master, place) in design.components.items():
            match = re.match(r"spare_(\d+)_(\w+)$", name)
            if match:
                clusters[match.group(1)][match.group(2)] = name
        if not clusters:
            report("spare clusters", "no spare cells", False)
            return
        incomplete, loose = [], []
        centres = []
        for cluster, cells in sorted(clusters.items()):
            masters_of = {short: design.components[name][0] for short, name in cells.items()}
            if sorted(cells) != sorted(SPARE_MIX) or any(
                    not masters_of[short].startswith(SPARE_MIX[short] + "_ASAP7_75t_") for short in SPARE_MIX):
                incomplete.append(cluster)
                continue
            if any(design.components[name][1][2] != "FIXED" for name in cells.values()):
                loose.append(cluster)
            boxes = [box_of(design, masters, name) for name in cells.values()]
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
        report("spare clusters", f"{len(clusters)} of {len(SPARE_MIX)} cells, {len(incomplete)} incomplete, "
               f"{len(loose)} not fixed" + (f", {(incomplete + loose)[0]} first" if incomplete or loose else ""),
               not incomplete and not loose)
        if not centres or not design.rows:
            report("spare reach", "no complete cluster" if not centres else "no rows in the DEF", False)
            return

        # Farthest site of each row from its nearest cluster centre. Along a row the distance to the nearest
        # centre is largest at an end of the row or where two centres are equally near, so only those points
        # are measured, at the site centres on either side.
        worst = (0.0, None)
        sites = 0
        for site_name, x, y, columns, count, step_x, step_y in design.rows:
            if site_name not in SITES:
                raise CheckError(f"no LEF site {site_name}")
            site_width, site_height = SITES[site_name]
            step_x = step_x or site_width
            for line in range(count):
                centre_y = y + line * (step_y or site_height) + site_height / 2
                first = x + site_width / 2
                last = first + (columns - 1) * step_x
                sites += columns
                candidates = {first, last}
                for index, (ax, ay) in enumerate(centres):
                    for bx, by in centres[index + 1:]:
                        if abs(bx - ax) < 1e-9:
                            continue
                        cross = ((bx * bx + (by - centre_y) ** 2) - (ax * ax + (ay - centre_y) ** 2)) / (2 * (bx - ax))
                        if first <= cross <= last:
                            column = (cross - first) / step_x
                            candidates.add(first + int(column) * step_x)
                            candidates.add(first + min(columns - 1, int(column) + 1) * step_x)
                for point in candidates:
                    distance = min(((point - cx) ** 2 + (centre_y - cy) ** 2) ** 0.5 for cx, cy in centres)
                    if distance > worst[0]:
                        worst = (distance, (point, centre_y))
        where = f" at ({worst[1][0]:.2f}, {worst[1][1]:.2f})" if worst[1] else ""
        report("spare reach", f"farthest of {sites} sites {worst[0]:.2f} um from a cluster{where} "
               f"(at most {SPARE_REACH:.0f})", worst[0] <= SPARE_REACH)

        # Share of the level's cells: every placed cell but fill, decap and taps, macros aside
        cells = sum(1 for master, _ in design.components.values()
                    if not masters[master].block and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
        spares = sum(len(members) for members in clusters.values())
        share = 100.0 * spares / cells if cells else 100.0
        report("spare share", f"{spares} of {cells} cells, {share:.2f}% (at most {options.spare_share_max:g}%)",
               share <= options.spare_share_max)

    run("spare cells", check_spares)

    # Scan chains, traced from the scan inputs
    def check_chains():
        netlist = Netlist(design, masters)
        flops = sorted(name for name in design.components if netlist.kind(name) == "flop")
        first_stages, later_stages = synchronizer_stages(flops)
        chains = {}
        part_chains = 0
        scan_in_ports = sorted((name for name in design.pins if re.match(r"scan_in\[\d+\]$", name)),
                               key=lambda name: int(name[8:-1]))
        if not scan_in_ports:
            raise CheckError("no scan_in ports")
        for port in scan_in_ports:
            index = int(port[8:-1])
            scan_inputs, block_pins, _ = netlist.scan_loads(design.pins[port]["net"])
            if block_pins and not scan_inputs:
                part_chains += 1
                continue
            members = []
            broken = None
            while True:
                if len(scan_inputs) != 1:
                    broken = f"{len(scan_inputs)} scan inputs after {len(members)} flops"
                    break
                flop = scan_inputs[0]
                if flop in members:
                    broken = "loop"
                    break
                members.append(flop)
                output = netlist.net_of(flop, "QN") or netlist.net_of(flop, "Q")
                scan_inputs, _, ports = netlist.scan_loads(output)
                if f"scan_out[{index}]" in ports and not scan_inputs:
                    break
            chains[index] = (members, broken)
        print(f"floorplan: {len(chains)} chains traced, {sum(len(m) for m, _ in chains.values())} flops, "
              f"{len(first_stages)} synchronizer first stages")
        planned = dict(zip(map(int, setting(settings, "scan_chains")[0::2]), setting(settings, "scan_chains")[1::2]))
        report("own chains", f"{len(chains)} ({', '.join(map(str, sorted(chains)))}), wanted {CHAINS_OWN}",
               len(chains) == CHAINS_OWN and sorted(chains) == sorted(planned))
        if level == "lcs_top":
            report("partition chains", f"{part_chains} scan inputs reach a partition, wanted 24", part_chains == 24)
        mixed, broken_chains, long_chains, sync_ends = [], [], [], []
        longest = 0
        for index, (members, broken) in sorted(chains.items()):
            clocks = collections.Counter(netlist.flop_clock(flop) for flop in members)
            clock = ",".join(str(name) for name in clocks)
            print(f"    chain {index}: {len(members)} flops on {clock}, ends on {members[-1] if members else 'nothing'}")
            if broken:
                broken_chains.append(f"{index} ({broken})")
            if len(clocks) != 1 or None in clocks or planned.get(index) not in clocks:
                mixed.append(f"{index} ({clock}, planned {planned.get(index)})")
            longest = max(longest, len(members))
            if len(members) > CHAIN_LIMIT:
                long_chains.append(str(index))
            if members and members[-1] in first_stages:
                sync_ends.append(f"{index} ({members[-1]})")
        report("chains complete", f"{len(chains) - len(broken_chains)} of {len(chains)} reach their scan_out"
               + (f", broken {broken_chains[0]}" if broken_chains else ""), not broken_chains)
        report("one clock a chain", f"{len(chains) - len(mixed)} of {len(chains)}" + (f", {mixed[0]}" if mixed else ""),
               not mixed)
        limit = int(setting(settings, "scan_chain_limit"))
        report("chain length", f"longest {longest} flops (at most {CHAIN_LIMIT}, setting {limit})",
               not long_chains and limit <= CHAIN_LIMIT)
        report("chain ends", f"{len(sync_ends)} on a synchronizer first stage" + (f", {sync_ends[0]}" if sync_ends else ""),
               not sync_ends)
        chained = {flop for members, _ in chains.values() for flop in members}
        stages = first_stages | later_stages
        off_chain = [flop for flop in flops if flop not in chained and flop not in stages]
        report("flops off the chains", f"{len(off_chain)} besides {len(stages)} synchronizer stages, "
               f"{len(chained & stages)} stages chained", not off_chain)
        for flop in off_chain[:4]:
            print(f"    off the chains: {flop}")

        # Agreement with the flow's chain table
        try:
            table = read_chain_table(chain_file)
        except (CheckError, ValueError, IndexError) as error:
            report("chain table", f"cannot check: {error}"[:64], False)
            return
        differ = []
        for index, (members, _) in sorted(chains.items()):
            row = table.get(index)
            traced = (netlist.flop_clock(members[0]) if members else None, len(members), members[-1] if members else None)
            if row is None or row[:2] != traced[:2] or (row[2] and row[2] != traced[2]):
                differ.append(str(index))
        extra = sorted(set(table) - set(chains))
        report("chain table", f"{os.path.basename(chain_file)} agrees on {len(chains) - len(differ)} of {len(chains)}"
               + (f", differs on {','.join(differ)}" if differ else "") + (f", extra {extra}" if extra else ""),
               not differ and not extra)

    run("scan chains", check_chains)

    print(f"floorplan: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
