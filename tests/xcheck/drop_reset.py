#!/usr/bin/env python3
# Netlist copy with the reset taken off one flop

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import Netlist, NetlistError, plain  # noqa: E402


# Follow a net back through buffers and inverters; give the source and the count of inverters
def source_of(drivers, net):
    inverters = 0
    while True:
        kind, item, pin = drivers.get(net, (None, None, None))
        if kind == "assign":
            net = item
            continue
        if kind != "cell" or not re.match(r"(BUF|HB\d|INV)", item.cell):
            return kind, item, pin, inverters
        inverters += item.cell.startswith("INV")
        net = item.pins["A"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", required=True, help="the flop's name without its cell suffix, such as u_bist.bist_fail")
    parser.add_argument("--reset", default="rst_n", help="the register that holds the synchronous reset, active low")
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    options = parser.parse_args()

    try:
        netlist = Netlist([options.netlist], options.platform)
    except (NetlistError, OSError) as error:
        print(f"drop: cannot read the netlist: {error}")
        return 1
    module = netlist.modules[options.top]
    drivers = netlist.drivers[options.top]
    loads = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if pin in netlist.outputs.get(instance.cell, set()):
                continue
            for bit in bits:
                loads.setdefault(bit, []).append(instance)

    def is_flop(instance, name):
        return instance.cell.startswith(("SDF", "DFF")) and re.fullmatch(re.escape(name) + r"\$\w+", plain(instance.name))

    flops = [instance for instance in module.instances.values() if is_flop(instance, options.flop)]
    resets = [instance for instance in module.instances.values() if is_flop(instance, options.reset)]
    if len(flops) != 1 or len(resets) != 1:
        print(f"drop: found {len(flops)} flops {options.flop} and {len(resets)} reset registers {options.reset}")
        return 1
    flop, reset = flops[0], resets[0]

    # Search the gates that feed this flop alone for an input that the reset register drives
    queue = [flop.pins["D"][0]]
    found = None
    while queue and not found:
        net = queue.pop(0)
        kind, gate, pin, _ = source_of(drivers, net)
        if kind != "cell" or gate.cell.startswith(("SDF", "DFF")) or "_ASAP7_75t_" not in gate.cell:
            continue
        output = gate.pins[pin][0]
        if any(load is not flop and not re.match(r"(BUF|HB\d|INV)", load.cell) for load in loads.get(output, [])):
            continue
        for input_pin, bits in gate.pins.items():
            if input_pin == pin or not bits:
                continue
            source_kind, source, source_pin, inverters = source_of(drivers, bits[0])
            if source_kind == "cell" and source is reset:
                # The register's QN is low out of reset, so the pin's idle level is the parity of the inverters
                idle = (1 if source_pin == "Q" else 0) ^ (inverters % 2)
                found = (gate, input_pin, idle)
                break
            queue.append(bits[0])
    if not found:
        print(f"drop: no gate that feeds {plain(flop.name)} alone takes the reset")
        return 1
    gate, input_pin, idle = found

    # Tie that input to its idle level in a copy of the text
    with open(options.netlist) as handle:
        text = handle.read()
    instance = re.search(r"\s\\?" + re.escape(plain(gate.name)) + r"\s*\(", text)
    end = text.index(";", instance.end())
    cell_text, count = re.subn(r"\." + input_pin + r"\([^)]*\)", f".{input_pin}(1'b{idle})", text[instance.end():end])
    if count != 1:
        print(f"drop: pin {input_pin} of {plain(gate.name)} not found in the text")
        return 1
    with open(options.output, "w") as handle:
        handle.write(text[:instance.end()] + cell_text + text[end:])
    print(f"drop: {gate.cell} {plain(gate.name)} pin {input_pin} tied to {idle}, so {plain(flop.name)} loses its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
