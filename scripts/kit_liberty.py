# Sequential libraries for timing the hand-off views

import argparse
import os
import re
import sys

# The clock gates' falling clock arc carries the condition (ENA) + (!ENA * SE). With the enable free and scan_en held
# by case analysis the timer cannot resolve it, so it drops the arc and times the registers behind the gates apart
# from sign-off, which reads the libraries without it. The copies leave that arc's condition out and change nothing
# else, not the same condition on the gates' power tables either.
CONDITION = re.compile(r'(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
os.makedirs(arguments.out, exist_ok=True)
for threshold in ("RVT", "LVT", "SLVT"):
    for corner in ("SS", "TT", "FF"):
        name = f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
        with open(os.path.join(library_dir, name)) as handle:
            text = handle.read()
        text, count = CONDITION.subn(r"\1", text)
        if count == 0:
            sys.exit(f"kit_liberty: no clock gate condition in {name}, so the copy would time as the kit's does")
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
        print(f"kit_liberty: {name}, {count} conditions left out")
