#!/usr/bin/env python3
# Scan chain tracing

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, plain  # noqa: E402


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.break_at = None

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2 == 1


# Walk from scan_out back to scan_in through buffers, inverters, scan flops and hardened blocks
def trace(netlist, module_name, index, block_chains):
    module = netlist.modules[module_name]
    drivers = netlist.drivers[module_name]
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            chain.break_at = f"a loop at {net}"
            return chain
        seen.add(net)
        kind, item, pin = drivers.get(net, (None, None, None))
        if kind is None:
            chain.break_at = f"undriven net {plain(net)}" if not net.startswith("1'b") else f"the constant {net}"
            return chain
        if kind == "assign":
            net = item
        elif kind == "port":
            if net != f"scan_in[{index}]":
                chain.break_at = f"input port {net}"
            return chain
        elif re.match(r"(BUF|HB\d)", item.cell):
            net = item.pins.get("A", [None])[0]
        elif item.cell.startswith("INV"):
            chain.inverters += 1
            net = item.pins.get("A", [None])[0]
        elif item.cell.startswith("SDF") and pin == "QN":
            chain.flops.append(plain(item.name))
            scan_input = item.pins.get("SI", [])
            if not scan_input:
                chain.break_at = f"the unconnected SI of {plain(item.name)}"
                return chain
            net = scan_input[0]
        elif item.cell in block_chains and pin.startswith("scan_out["):
            inner = block_chains[item.cell][int(pin[9:-1])]
            chain.flops += [f"{plain(item.name)}/{flop}" for flop in inner.flops]
            chain.inverters += inner.inverters
            if inner.break_at:
                chain.break_at = f"{plain(item.name)}: {inner.break_at}"
                return chain
            bits = item.pins.get("scan_in", [])
            net = bits[len(bits) - 1 - int(pin[9:-1])]
        else:
            chain.break_at = f"{item.cell} {plain(item.name)} pin {pin}"
            return chain
        if net is None:
            chain.break_at = "an unconnected buffer input"
            return chain


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Flops, first and last flop of each chain, as the flow's chain table lists them
def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0].isdigit():
                table[int(words[0])] = (int(words[2]), unescape(words[3]), unescape(words[4]))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="the flow's chain table of the level")
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "NETLIST", "TABLE"),
                        help="a hardened block and its chain table, traced through")
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    options = parser.parse_args()

    # Read the netlists
    paths = [options.netlist] + ([options.block[1]] if options.block else [])
    try:
        netlist = Netlist(paths, options.platform)
        table = read_table(options.table)
        block_chains = {}
        block_table = {}
        if options.block:
            block, _, block_table_path = options.block
            block_table = read_table(block_table_path)
            width = len(netlist.modules[block].bits_of("scan_out"))
            block_chains[block] = {index: trace(netlist, block, index, {}) for index in range(width)}
        if options.top not in netlist.modules:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
    except (NetlistError, OSError, KeyError) as error:
        print(f"chains: cannot read the netlist: {error}")
        return 1
    width = len(netlist.modules[options.top].bits_of("scan_out"))
    print(f"chains: {options.top} has {width} scan outputs")

    # Trace every chain and hold it to the flow's table
    faults = 0
    with open(options.output, "w") as handle:
        for index in range(width):
            chain = trace(netlist, options.top, index, block_chains)
            problems = []
            if chain.break_at:
                problems.append(f"broken: the trace from scan_out[{index}] ends at {chain.break_at}")
            if index in table:
                expected = table[index]
            elif block_table:
                expected = block_table.get(index % len(block_table))
                expected = (expected[0], None, None) if expected else None
            else:
                expected = None
            if expected is None:
                problems.append("the flow's chain table has no such chain")
            else:
                length, first, last = expected
                if len(chain.flops) != length:
                    problems.append(f"{len(chain.flops)} flops traced, the chain table lists {length}")
                elif first and (chain.flops[-1] != first or chain.flops[0] != last):
                    problems.append(f"ends {chain.flops[-1]} and {chain.flops[0]} differ from the chain table")
            state = "ok" if not problems else "FAIL"
            print(f"chain {index}: {len(chain.flops)} flops, {chain.inverters} inverters on the links, "
                  f"{'inverting' if chain.inverting else 'not inverting'}, {state}")
            for problem in problems:
                print(f"    {problem}")
            faults += bool(problems)
            handle.write(f"{index} {len(chain.flops)} {int(chain.inverting)} {int(not problems)}\n")
    print(f"chains: {width - faults} of {width} traced from scan_out to scan_in as the chain table lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
