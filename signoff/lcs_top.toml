include = "signoff/lcs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lcs_top/synth.v"
def = "build/lcs_top/final.def"
gds = "build/lcs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcs_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lcs_part"
lef = "build/lcs_part/views/lcs_part.lef"
gds = "build/lcs_part/final.gds"
lib = { slow = "build/lcs_part/views/lcs_part_slow.lib", typical = "build/lcs_part/views/lcs_part_typical.lib", fast = "build/lcs_part/views/lcs_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
