#!/usr/bin/env python3
# Partition case with one chain over the length limit (chain 2, which holds no spare flop)

import sys

FLOPS = 2001

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Add the extra flops after the first one of chain 2, in the free rows above the banks
components = [f"    - chain2_extra_{index} SDFHx1_ASAP7_75t_R + PLACED ( 10000 52380 ) N ;" for index in range(1, FLOPS)]
count = text.split("COMPONENTS ")[1].split(" ;")[0]
text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {int(count) + FLOPS - 1} ;")
text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS")

# Thread chain 2 through them
names = ["chain2_flop"] + [f"chain2_extra_{index}" for index in range(1, FLOPS)]
links = [f"    - chain2_link_{index} ( {first} QN ) ( {second} SI ) + USE SIGNAL ;"
         for index, (first, second) in enumerate(zip(names, names[1:]))]
text = text.replace("( PIN scan_out[2] ) ( chain2_flop QN )", f"( PIN scan_out[2] ) ( {names[-1]} QN )")
clock = "( PIN core_clk ) ( clock_gate_1 CLK )"
text = text.replace(clock, clock + " " + " ".join(f"( {name} CLK )" for name in names[1:]))
count = text.split("NETS ")[-1].split(" ;")[0]
text = text.replace(f"\nNETS {count} ;", f"\nNETS {int(count) + FLOPS - 1} ;")
text = text.replace("END NETS", "\n".join(links) + "\nEND NETS")

with open(target, "w") as handle:
    handle.write(text)
print(f"long chain: wrote {target} with {FLOPS} flops on chain 2")
