#!/usr/bin/env python3
# Netlist copy with one scan link cut

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import trace  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    options = parser.parse_args()

    try:
        netlist = Netlist([options.netlist], options.platform)
    except (NetlistError, OSError) as error:
        print(f"cut: cannot read the netlist: {error}")
        return 1
    chain = trace(netlist, options.top, options.chain, {})
    if chain.break_at or len(chain.flops) < 3:
        print(f"cut: chain {options.chain} is not whole in the netlist, nothing to cut")
        return 1

    # Open the scan input of the flop in the middle of the chain
    victim = chain.flops[len(chain.flops) // 2]
    with open(options.netlist) as handle:
        text = handle.read()
    instance = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
    if not instance:
        print(f"cut: no instance {victim} in the netlist text")
        return 1
    end = text.index(";", instance.end())
    cell_text = text[instance.end():end]
    cut_text, count = re.subn(r"\.SI\([^)]*\)", ".SI()", cell_text)
    if count != 1:
        print(f"cut: {victim} has no scan input to open")
        return 1
    with open(options.output, "w") as handle:
        handle.write(text[:instance.end()] + cut_text + text[end:])
    position = len(chain.flops) - len(chain.flops) // 2
    print(f"cut: chain {options.chain}, SI of {victim} (flop {position} of {len(chain.flops)}) left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
