# Writes the simulation file list of the top: the RTL of design.json and the models of the kit's cells

import json
import sys

MODELS = [
    "tb/models/fakeram_256x64.v",
    "tb/models/fakeram_256x128.v",
    "tb/models/fakeram7_256x32.v",
    "tb/models/fakeram7_256x256.v",
    "tb/models/ICGx1_ASAP7_75t_R.v",
]

out = sys.argv[1] if len(sys.argv) > 1 else "build/filelist.f"
design = json.load(open("design.json"))
with open(out, "w") as handle:
    handle.write("\n".join(design["files"] + MODELS) + "\n")
print(f"filelist: wrote {out} ({len(design['files'])} RTL files, {len(MODELS)} models)")
