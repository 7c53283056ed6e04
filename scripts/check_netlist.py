#!/usr/bin/env python3
# Netlist targets: threshold mix and clock gating

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 35.0
GATED_MIN_PCT = 92.0

KIT_CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class CheckError(Exception):
    pass


def kind_of(master):
    if "_ASAP7_75t_" not in master:
        return "macro"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF|ASYNC_DFF)", master):
        return "flop"
    if re.match(r"(DHL|DLL)", master):
        return "latch"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


# Spare cells of the level, named spare_<cluster>_<cell> at its root
def is_spare(name):
    return re.match(r"spare_\d+_", name.lstrip("\\")) is not None


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(match.group(1), match.group(1)) if match else None


# Output pins of the kit's cells
def read_output_pins(paths):
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no cell library at {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.ranges = {}
        self.instances = []
        self.aliases = []


# Structural Verilog, one level, with buses expanded to bits
def parse_verilog(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}' near token {position} ({' '.join(tokens[position:position + 6])})")
        position += 1

    def bits(expression):
        if not expression:
            return []
        if expression[0] == "{":
            inner = expression[1:-1]
            parts = []
            depth = 0
            current = []
            for token in inner:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in bits(part)]
        if "'" in expression[0]:
            return ["<const>"]
        name = plain(expression[0])
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                high, low = int(expression[2]), int(expression[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{expression[2]}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def until(stop):
        nonlocal position
        start = position
        depth = 0
        while True:
            token = tokens[position]
            if depth == 0 and token in stop:
                return tokens[start:position]
            depth += token in "({["
            depth -= token in ")}]"
            position += 1

    def parse_statements():
        nonlocal position, module
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(plain(tokens[position + 1]))
                modules[module.name] = module
                position += 2
                until(";")
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg", "tri"):
                direction = token
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                for name in [plain(word) for word in until(";") if word != ","]:
                    if bus:
                        module.ranges[name] = bus
                    if direction == "input":
                        if bus:
                            module.inputs.update(bits([name]))
                        else:
                            module.inputs.add(name)
                position += 1
            elif token == "assign":
                position += 1
                left = bits(until("="))
                position += 1
                right = bits(until(";"))
                position += 1
                module.aliases.extend(zip(left, right))
            else:
                master = plain(token)
                position += 1
                if tokens[position] == "#":
                    position += 1
                    expect("(")
                    until(")")
                    position += 1
                name = plain(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(tokens[position])
                    position += 1
                    expect("(")
                    connected = bits(until(")"))
                    position += 1
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for offset, bit in enumerate(connected):
                            pins[f"{pin}[{len(connected) - 1 - offset}]"] = bit
                position += 1
                expect(";")
                module.instances.append((name, master, pins))

    try:
        parse_statements()
    except IndexError:
        raise CheckError(f"{path} ends inside a statement") from None
    if module is not None:
        raise CheckError(f"{path} ends before the endmodule of {module.name}")
    return modules


def pick_top(modules, wanted):
    if not modules:
        raise CheckError("the netlist holds no module")
    if wanted:
        if wanted not in modules:
            raise CheckError(f"no module {wanted} in the netlist")
        top = modules[wanted]
    else:
        used = {master for module in modules.values() for _, master, _ in module.instances}
        roots = [module for name, module in modules.items() if name not in used]
        if len(roots) != 1:
            raise CheckError(f"cannot tell the top module among {sorted(modules)}")
        top = roots[0]
    inner = sorted({master for _, master, _ in top.instances if master in modules})
    if inner:
        raise CheckError(f"hierarchical netlist, flatten it first ({', '.join(inner)})")
    return top


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the threshold and clock gating targets.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--lef", action="append", default=[], help="further cell library for pin directions")
    options = parser.parse_args()

    failures = 0

    def report(name, figure, passed):
        nonlocal failures
        failures += not passed
        print(f"  {name:<24} {figure:<58} {'ok' if passed else 'FAIL'}")

    try:
        # Read the cells and the netlist
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", name) for name in KIT_CELL_LEFS] + options.lef
        print(f"netlist: reading pin directions from {len(lefs)} cell libraries")
        outputs = read_output_pins(lefs)
        print(f"netlist: reading {options.netlist}")
        top = pick_top(parse_verilog(options.netlist), options.top)
        print(f"netlist: {top.name}, {len(top.instances)} instances")

        # Count cells by kind and threshold
        kinds = collections.Counter()
        thresholds = collections.Counter()
        scan_flops = 0
        for _, master, _ in top.instances:
            kind = kind_of(master)
            kinds[kind] += 1
            if kind in ("macro", "physical"):
                continue
            thresholds[threshold_of(master)] += 1
            scan_flops += master.startswith("SDF")
        cells = sum(thresholds.values())
        print("netlist: cells by kind")
        for kind in ("flop", "latch", "clock gate", "buffer", "inverter", "tie", "logic", "physical", "macro"):
            note = f" ({scan_flops} scan)" if kind == "flop" else ""
            print(f"  {kind:<24} {kinds[kind]}{note}")
        print(f"  {'counted cells':<24} {cells} (macros and physical cells left out)")
        for threshold in sorted(thresholds):
            print(f"  {threshold:<24} {thresholds[threshold]} ({100.0 * thresholds[threshold] / max(cells, 1):.1f}%)")
        # Spare cells count in every figure here, and stand on a line of their own
        spare_kinds = collections.Counter(kind_of(master) for name, master, _ in top.instances if is_spare(name))
        spare_thresholds = collections.Counter(threshold_of(master) for name, master, _ in top.instances
                                               if is_spare(name))
        spares = sum(spare_kinds.values())
        print(f"  {'spare cells':<24} {spares} ({100.0 * spares / max(cells, 1):.2f}% of counted cells: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(spare_kinds.items())) + "; "
              + ", ".join(f"{count} {threshold}" for threshold, count in sorted(spare_thresholds.items())) + ")")

        # Threshold mix
        print("netlist: checks")
        if cells == 0:
            report("SLVT share", "no logic cells in the netlist", False)
        else:
            share = 100.0 * thresholds["SLVT"] / cells
            report("SLVT share", f"{share:.1f}% of {cells} cells (at most {SLVT_LIMIT_PCT:.0f}%)", share <= SLVT_LIMIT_PCT)
            print(f"  {'  of which spares':<24} {spare_thresholds['SLVT']} SLVT of {spares} spare cells")

        # Drivers of every net, after the assigns
        alias = {}

        def resolve(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in top.aliases:
            if resolve(left) != resolve(right):
                alias[resolve(left)] = resolve(right)
        drivers = {}
        masters = {}
        for name, master, pins in top.instances:
            masters[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    drivers[resolve(net)] = (name, pin)

        # Trace each flop's clock back through buffers and inverters to a clock gate
        def gate_of(net):
            seen = set()
            net = resolve(net)
            while net not in seen:
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    return None, "port" if net in top.inputs else "undriven net"
                master, pins = masters[driver[0]]
                kind = kind_of(master)
                if kind == "clock gate":
                    # A gate whose enable is tied or undriven never stops its clock, so it does not count
                    enable = resolve(pins.get("ENA", "<const>"))
                    source = drivers.get(enable)
                    if source is None and enable not in top.inputs:
                        return None, "gate without an enable"
                    if source and kind_of(masters[source[0]][0]) == "tie":
                        return None, "gate with a tied enable"
                    return driver[0], master
                if kind not in ("buffer", "inverter") or "A" not in pins:
                    return None, master
                net = resolve(pins["A"])
            return None, "loop"

        flops = 0
        gated = 0
        spare_flops = spare_gated = 0
        stops = collections.Counter()
        ungated_names = []
        for name, master, pins in top.instances:
            if kind_of(master) != "flop":
                continue
            flops += 1
            spare_flops += is_spare(name)
            clock = pins.get("CLK")
            gate, stop = gate_of(clock) if clock else (None, "no clock pin")
            if gate:
                gated += 1
                spare_gated += is_spare(name)
            else:
                stops[stop.split("_ASAP7")[0]] += 1
                ungated_names.append(name)
        if flops == 0:
            report("flops behind gates", "no flip-flops in the netlist", False)
        else:
            share = 100.0 * gated / flops
            report("flops behind gates", f"{share:.1f}% ({gated} of {flops}, at least {GATED_MIN_PCT:.0f}%)",
                   share >= GATED_MIN_PCT)
            print(f"  {'  of which spares':<24} {spare_gated} gated of {spare_flops} spare flops")
            if ungated_names:
                print(f"netlist: {flops - gated} ungated flops, by where the clock trace stops: "
                      + ", ".join(f"{stop} {count}" for stop, count in stops.most_common()))
                for name in ungated_names[:8]:
                    print(f"    {name}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"netlist: cannot check: {error}")
        report("netlist readable", str(error)[:58], False)

    print(f"netlist: {'FAIL' if failures else 'PASS'}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
