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

# the matrix store of the top, which the partition's bench simulates around it
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Bumps feed the partition only through the top's M7 straps over 20 um squares on the 50 um bump grid. Each
# net is fed where those squares fall on its M6 straps, for the grid's worst alignment over the partition.
[power]
sources.VDD = [
  ["M6", 0.000, 44.097],
  ["M6", 2.500, 44.097],
  ["M6", 5.000, 44.097],
  ["M6", 7.500, 44.097],
  ["M6", 10.000, 44.097],
  ["M6", 0.000, 38.697],
  ["M6", 2.500, 38.697],
  ["M6", 5.000, 38.697],
  ["M6", 7.500, 38.697],
  ["M6", 10.000, 38.697],
  ["M6", 0.000, 33.297],
  ["M6", 2.500, 33.297],
  ["M6", 5.000, 33.297],
  ["M6", 7.500, 33.297],
  ["M6", 10.000, 33.297],
  ["M6", 0.000, 27.897],
  ["M6", 2.500, 27.897],
  ["M6", 5.000, 27.897],
  ["M6", 7.500, 27.897],
  ["M6", 10.000, 27.897],
  ["M6", 40.000, 92.697],
  ["M6", 42.500, 92.697],
  ["M6", 45.000, 92.697],
  ["M6", 47.500, 92.697],
  ["M6", 50.000, 92.697],
  ["M6", 52.500, 92.697],
  ["M6", 55.000, 92.697],
  ["M6", 57.500, 92.697],
  ["M6", 60.000, 92.697],
  ["M6", 40.000, 87.297],
  ["M6", 42.500, 87.297],
  ["M6", 45.000, 87.297],
  ["M6", 47.500, 87.297],
  ["M6", 50.000, 87.297],
  ["M6", 52.500, 87.297],
  ["M6", 55.000, 87.297],
  ["M6", 57.500, 87.297],
  ["M6", 60.000, 87.297],
  ["M6", 40.000, 81.897],
  ["M6", 42.500, 81.897],
  ["M6", 45.000, 81.897],
  ["M6", 47.500, 81.897],
  ["M6", 50.000, 81.897],
  ["M6", 52.500, 81.897],
  ["M6", 55.000, 81.897],
  ["M6", 57.500, 81.897],
  ["M6", 60.000, 81.897],
  ["M6", 90.000, 44.097],
  ["M6", 92.500, 44.097],
  ["M6", 95.000, 44.097],
  ["M6", 97.500, 44.097],
  ["M6", 100.000, 44.097],
  ["M6", 102.500, 44.097],
  ["M6", 105.000, 44.097],
  ["M6", 107.500, 44.097],
  ["M6", 110.000, 44.097],
  ["M6", 90.000, 38.697],
  ["M6", 92.500, 38.697],
  ["M6", 95.000, 38.697],
  ["M6", 97.500, 38.697],
  ["M6", 100.000, 38.697],
  ["M6", 102.500, 38.697],
  ["M6", 105.000, 38.697],
  ["M6", 107.500, 38.697],
  ["M6", 110.000, 38.697],
  ["M6", 90.000, 33.297],
  ["M6", 92.500, 33.297],
  ["M6", 95.000, 33.297],
  ["M6", 97.500, 33.297],
  ["M6", 100.000, 33.297],
  ["M6", 102.500, 33.297],
  ["M6", 105.000, 33.297],
  ["M6", 107.500, 33.297],
  ["M6", 110.000, 33.297],
  ["M6", 90.000, 27.897],
  ["M6", 92.500, 27.897],
  ["M6", 95.000, 27.897],
  ["M6", 97.500, 27.897],
  ["M6", 100.000, 27.897],
  ["M6", 102.500, 27.897],
  ["M6", 105.000, 27.897],
  ["M6", 107.500, 27.897],
  ["M6", 110.000, 27.897],
  ["M6", 140.000, 92.697],
  ["M6", 142.500, 92.697],
  ["M6", 145.000, 92.697],
  ["M6", 147.500, 92.697],
  ["M6", 150.000, 92.697],
  ["M6", 152.500, 92.697],
  ["M6", 155.000, 92.697],
  ["M6", 157.500, 92.697],
  ["M6", 160.000, 92.697],
  ["M6", 140.000, 87.297],
  ["M6", 142.500, 87.297],
  ["M6", 145.000, 87.297],
  ["M6", 147.500, 87.297],
  ["M6", 150.000, 87.297],
  ["M6", 152.500, 87.297],
  ["M6", 155.000, 87.297],
  ["M6", 157.500, 87.297],
  ["M6", 160.000, 87.297],
  ["M6", 140.000, 81.897],
  ["M6", 142.500, 81.897],
  ["M6", 145.000, 81.897],
  ["M6", 147.500, 81.897],
  ["M6", 150.000, 81.897],
  ["M6", 152.500, 81.897],
  ["M6", 155.000, 81.897],
  ["M6", 157.500, 81.897],
  ["M6", 160.000, 81.897],
]
sources.VSS = [
  ["M6", 0.000, 92.313],
  ["M6", 2.500, 92.313],
  ["M6", 5.000, 92.313],
  ["M6", 7.500, 92.313],
  ["M6", 10.000, 92.313],
  ["M6", 0.000, 86.913],
  ["M6", 2.500, 86.913],
  ["M6", 5.000, 86.913],
  ["M6", 7.500, 86.913],
  ["M6", 10.000, 86.913],
  ["M6", 0.000, 81.513],
  ["M6", 2.500, 81.513],
  ["M6", 5.000, 81.513],
  ["M6", 7.500, 81.513],
  ["M6", 10.000, 81.513],
  ["M6", 40.000, 43.713],
  ["M6", 42.500, 43.713],
  ["M6", 45.000, 43.713],
  ["M6", 47.500, 43.713],
  ["M6", 50.000, 43.713],
  ["M6", 52.500, 43.713],
  ["M6", 55.000, 43.713],
  ["M6", 57.500, 43.713],
  ["M6", 60.000, 43.713],
  ["M6", 40.000, 38.313],
  ["M6", 42.500, 38.313],
  ["M6", 45.000, 38.313],
  ["M6", 47.500, 38.313],
  ["M6", 50.000, 38.313],
  ["M6", 52.500, 38.313],
  ["M6", 55.000, 38.313],
  ["M6", 57.500, 38.313],
  ["M6", 60.000, 38.313],
  ["M6", 40.000, 32.913],
  ["M6", 42.500, 32.913],
  ["M6", 45.000, 32.913],
  ["M6", 47.500, 32.913],
  ["M6", 50.000, 32.913],
  ["M6", 52.500, 32.913],
  ["M6", 55.000, 32.913],
  ["M6", 57.500, 32.913],
  ["M6", 60.000, 32.913],
  ["M6", 40.000, 27.513],
  ["M6", 42.500, 27.513],
  ["M6", 45.000, 27.513],
  ["M6", 47.500, 27.513],
  ["M6", 50.000, 27.513],
  ["M6", 52.500, 27.513],
  ["M6", 55.000, 27.513],
  ["M6", 57.500, 27.513],
  ["M6", 60.000, 27.513],
  ["M6", 90.000, 92.313],
  ["M6", 92.500, 92.313],
  ["M6", 95.000, 92.313],
  ["M6", 97.500, 92.313],
  ["M6", 100.000, 92.313],
  ["M6", 102.500, 92.313],
  ["M6", 105.000, 92.313],
  ["M6", 107.500, 92.313],
  ["M6", 110.000, 92.313],
  ["M6", 90.000, 86.913],
  ["M6", 92.500, 86.913],
  ["M6", 95.000, 86.913],
  ["M6", 97.500, 86.913],
  ["M6", 100.000, 86.913],
  ["M6", 102.500, 86.913],
  ["M6", 105.000, 86.913],
  ["M6", 107.500, 86.913],
  ["M6", 110.000, 86.913],
  ["M6", 90.000, 81.513],
  ["M6", 92.500, 81.513],
  ["M6", 95.000, 81.513],
  ["M6", 97.500, 81.513],
  ["M6", 100.000, 81.513],
  ["M6", 102.500, 81.513],
  ["M6", 105.000, 81.513],
  ["M6", 107.500, 81.513],
  ["M6", 110.000, 81.513],
  ["M6", 140.000, 43.713],
  ["M6", 142.500, 43.713],
  ["M6", 145.000, 43.713],
  ["M6", 147.500, 43.713],
  ["M6", 150.000, 43.713],
  ["M6", 152.500, 43.713],
  ["M6", 155.000, 43.713],
  ["M6", 157.500, 43.713],
  ["M6", 160.000, 43.713],
  ["M6", 140.000, 38.313],
  ["M6", 142.500, 38.313],
  ["M6", 145.000, 38.313],
  ["M6", 147.500, 38.313],
  ["M6", 150.000, 38.313],
  ["M6", 152.500, 38.313],
  ["M6", 155.000, 38.313],
  ["M6", 157.500, 38.313],
  ["M6", 160.000, 38.313],
  ["M6", 140.000, 32.913],
  ["M6", 142.500, 32.913],
  ["M6", 145.000, 32.913],
  ["M6", 147.500, 32.913],
  ["M6", 150.000, 32.913],
  ["M6", 152.500, 32.913],
  ["M6", 155.000, 32.913],
  ["M6", 157.500, 32.913],
  ["M6", 160.000, 32.913],
  ["M6", 140.000, 27.513],
  ["M6", 142.500, 27.513],
  ["M6", 145.000, 27.513],
  ["M6", 147.500, 27.513],
  ["M6", 150.000, 27.513],
  ["M6", 152.500, 27.513],
  ["M6", 155.000, 27.513],
  ["M6", 157.500, 27.513],
  ["M6", 160.000, 27.513],
]
