include = "signoff/lcs_part.limits.toml"
design = "designs/lcs_part.json"
patience = 3

[files]
synth = "build/lcs_part/synth.v"
def = "build/lcs_part/final.def"
gds = "build/lcs_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lcs_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcs_part.shift.sdc"]

# ports of the hardened partition, all registered inside; half the period on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
