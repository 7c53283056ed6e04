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
# Each SRAM counts 2 mW per 64 data bits at full access, times its full-load enable duty (make power-sram)
macro_mw.fakeram_256x128 = 3.55
macro_mw.fakeram7_256x32 = 0.91
macro_mw.fakeram_256x64 = 0.11
sources.VDD = [
  ["M6", 27.500, 95.653],
  ["M6", 30.000, 95.653],
  ["M6", 32.500, 95.653],
  ["M6", 35.000, 95.653],
  ["M6", 37.500, 95.653],
  ["M6", 40.000, 95.653],
  ["M6", 42.500, 95.653],
  ["M6", 45.000, 95.653],
  ["M6", 47.500, 95.653],
  ["M6", 27.500, 92.953],
  ["M6", 30.000, 92.953],
  ["M6", 32.500, 92.953],
  ["M6", 35.000, 92.953],
  ["M6", 37.500, 92.953],
  ["M6", 40.000, 92.953],
  ["M6", 42.500, 92.953],
  ["M6", 45.000, 92.953],
  ["M6", 47.500, 92.953],
  ["M6", 27.500, 90.253],
  ["M6", 30.000, 90.253],
  ["M6", 32.500, 90.253],
  ["M6", 35.000, 90.253],
  ["M6", 37.500, 90.253],
  ["M6", 40.000, 90.253],
  ["M6", 42.500, 90.253],
  ["M6", 45.000, 90.253],
  ["M6", 47.500, 90.253],
  ["M6", 27.500, 87.553],
  ["M6", 30.000, 87.553],
  ["M6", 32.500, 87.553],
  ["M6", 35.000, 87.553],
  ["M6", 37.500, 87.553],
  ["M6", 40.000, 87.553],
  ["M6", 42.500, 87.553],
  ["M6", 45.000, 87.553],
  ["M6", 47.500, 87.553],
  ["M6", 27.500, 84.853],
  ["M6", 30.000, 84.853],
  ["M6", 32.500, 84.853],
  ["M6", 35.000, 84.853],
  ["M6", 37.500, 84.853],
  ["M6", 40.000, 84.853],
  ["M6", 42.500, 84.853],
  ["M6", 45.000, 84.853],
  ["M6", 47.500, 84.853],
  ["M6", 27.500, 82.153],
  ["M6", 30.000, 82.153],
  ["M6", 32.500, 82.153],
  ["M6", 35.000, 82.153],
  ["M6", 37.500, 82.153],
  ["M6", 40.000, 82.153],
  ["M6", 42.500, 82.153],
  ["M6", 45.000, 82.153],
  ["M6", 47.500, 82.153],
  ["M6", 27.500, 79.453],
  ["M6", 30.000, 79.453],
  ["M6", 32.500, 79.453],
  ["M6", 35.000, 79.453],
  ["M6", 37.500, 79.453],
  ["M6", 40.000, 79.453],
  ["M6", 42.500, 79.453],
  ["M6", 45.000, 79.453],
  ["M6", 47.500, 79.453],
  ["M6", 77.500, 47.053],
  ["M6", 80.000, 47.053],
  ["M6", 82.500, 47.053],
  ["M6", 85.000, 47.053],
  ["M6", 87.500, 47.053],
  ["M6", 90.000, 47.053],
  ["M6", 92.500, 47.053],
  ["M6", 95.000, 47.053],
  ["M6", 97.500, 47.053],
  ["M6", 77.500, 44.353],
  ["M6", 80.000, 44.353],
  ["M6", 82.500, 44.353],
  ["M6", 85.000, 44.353],
  ["M6", 87.500, 44.353],
  ["M6", 90.000, 44.353],
  ["M6", 92.500, 44.353],
  ["M6", 95.000, 44.353],
  ["M6", 97.500, 44.353],
  ["M6", 77.500, 41.653],
  ["M6", 80.000, 41.653],
  ["M6", 82.500, 41.653],
  ["M6", 85.000, 41.653],
  ["M6", 87.500, 41.653],
  ["M6", 90.000, 41.653],
  ["M6", 92.500, 41.653],
  ["M6", 95.000, 41.653],
  ["M6", 97.500, 41.653],
  ["M6", 77.500, 38.953],
  ["M6", 80.000, 38.953],
  ["M6", 82.500, 38.953],
  ["M6", 85.000, 38.953],
  ["M6", 87.500, 38.953],
  ["M6", 90.000, 38.953],
  ["M6", 92.500, 38.953],
  ["M6", 95.000, 38.953],
  ["M6", 97.500, 38.953],
  ["M6", 77.500, 36.253],
  ["M6", 80.000, 36.253],
  ["M6", 82.500, 36.253],
  ["M6", 85.000, 36.253],
  ["M6", 87.500, 36.253],
  ["M6", 90.000, 36.253],
  ["M6", 92.500, 36.253],
  ["M6", 95.000, 36.253],
  ["M6", 97.500, 36.253],
  ["M6", 77.500, 33.553],
  ["M6", 80.000, 33.553],
  ["M6", 82.500, 33.553],
  ["M6", 85.000, 33.553],
  ["M6", 87.500, 33.553],
  ["M6", 90.000, 33.553],
  ["M6", 92.500, 33.553],
  ["M6", 95.000, 33.553],
  ["M6", 97.500, 33.553],
  ["M6", 77.500, 30.853],
  ["M6", 80.000, 30.853],
  ["M6", 82.500, 30.853],
  ["M6", 85.000, 30.853],
  ["M6", 87.500, 30.853],
  ["M6", 90.000, 30.853],
  ["M6", 92.500, 30.853],
  ["M6", 95.000, 30.853],
  ["M6", 97.500, 30.853],
  ["M6", 77.500, 28.153],
  ["M6", 80.000, 28.153],
  ["M6", 82.500, 28.153],
  ["M6", 85.000, 28.153],
  ["M6", 87.500, 28.153],
  ["M6", 90.000, 28.153],
  ["M6", 92.500, 28.153],
  ["M6", 95.000, 28.153],
  ["M6", 97.500, 28.153],
  ["M6", 127.500, 95.653],
  ["M6", 130.000, 95.653],
  ["M6", 132.500, 95.653],
  ["M6", 135.000, 95.653],
  ["M6", 137.500, 95.653],
  ["M6", 140.000, 95.653],
  ["M6", 142.500, 95.653],
  ["M6", 145.000, 95.653],
  ["M6", 147.500, 95.653],
  ["M6", 127.500, 92.953],
  ["M6", 130.000, 92.953],
  ["M6", 132.500, 92.953],
  ["M6", 135.000, 92.953],
  ["M6", 137.500, 92.953],
  ["M6", 140.000, 92.953],
  ["M6", 142.500, 92.953],
  ["M6", 145.000, 92.953],
  ["M6", 147.500, 92.953],
  ["M6", 127.500, 90.253],
  ["M6", 130.000, 90.253],
  ["M6", 132.500, 90.253],
  ["M6", 135.000, 90.253],
  ["M6", 137.500, 90.253],
  ["M6", 140.000, 90.253],
  ["M6", 142.500, 90.253],
  ["M6", 145.000, 90.253],
  ["M6", 147.500, 90.253],
  ["M6", 127.500, 87.553],
  ["M6", 130.000, 87.553],
  ["M6", 132.500, 87.553],
  ["M6", 135.000, 87.553],
  ["M6", 137.500, 87.553],
  ["M6", 140.000, 87.553],
  ["M6", 142.500, 87.553],
  ["M6", 145.000, 87.553],
  ["M6", 147.500, 87.553],
  ["M6", 127.500, 84.853],
  ["M6", 130.000, 84.853],
  ["M6", 132.500, 84.853],
  ["M6", 135.000, 84.853],
  ["M6", 137.500, 84.853],
  ["M6", 140.000, 84.853],
  ["M6", 142.500, 84.853],
  ["M6", 145.000, 84.853],
  ["M6", 147.500, 84.853],
  ["M6", 127.500, 82.153],
  ["M6", 130.000, 82.153],
  ["M6", 132.500, 82.153],
  ["M6", 135.000, 82.153],
  ["M6", 137.500, 82.153],
  ["M6", 140.000, 82.153],
  ["M6", 142.500, 82.153],
  ["M6", 145.000, 82.153],
  ["M6", 147.500, 82.153],
  ["M6", 127.500, 79.453],
  ["M6", 130.000, 79.453],
  ["M6", 132.500, 79.453],
  ["M6", 135.000, 79.453],
  ["M6", 137.500, 79.453],
  ["M6", 140.000, 79.453],
  ["M6", 142.500, 79.453],
  ["M6", 145.000, 79.453],
  ["M6", 147.500, 79.453],
]
sources.VSS = [
  ["M6", 27.500, 46.413],
  ["M6", 30.000, 46.413],
  ["M6", 32.500, 46.413],
  ["M6", 35.000, 46.413],
  ["M6", 37.500, 46.413],
  ["M6", 40.000, 46.413],
  ["M6", 42.500, 46.413],
  ["M6", 45.000, 46.413],
  ["M6", 47.500, 46.413],
  ["M6", 27.500, 43.713],
  ["M6", 30.000, 43.713],
  ["M6", 32.500, 43.713],
  ["M6", 35.000, 43.713],
  ["M6", 37.500, 43.713],
  ["M6", 40.000, 43.713],
  ["M6", 42.500, 43.713],
  ["M6", 45.000, 43.713],
  ["M6", 47.500, 43.713],
  ["M6", 27.500, 41.013],
  ["M6", 30.000, 41.013],
  ["M6", 32.500, 41.013],
  ["M6", 35.000, 41.013],
  ["M6", 37.500, 41.013],
  ["M6", 40.000, 41.013],
  ["M6", 42.500, 41.013],
  ["M6", 45.000, 41.013],
  ["M6", 47.500, 41.013],
  ["M6", 27.500, 38.313],
  ["M6", 30.000, 38.313],
  ["M6", 32.500, 38.313],
  ["M6", 35.000, 38.313],
  ["M6", 37.500, 38.313],
  ["M6", 40.000, 38.313],
  ["M6", 42.500, 38.313],
  ["M6", 45.000, 38.313],
  ["M6", 47.500, 38.313],
  ["M6", 27.500, 35.613],
  ["M6", 30.000, 35.613],
  ["M6", 32.500, 35.613],
  ["M6", 35.000, 35.613],
  ["M6", 37.500, 35.613],
  ["M6", 40.000, 35.613],
  ["M6", 42.500, 35.613],
  ["M6", 45.000, 35.613],
  ["M6", 47.500, 35.613],
  ["M6", 27.500, 32.913],
  ["M6", 30.000, 32.913],
  ["M6", 32.500, 32.913],
  ["M6", 35.000, 32.913],
  ["M6", 37.500, 32.913],
  ["M6", 40.000, 32.913],
  ["M6", 42.500, 32.913],
  ["M6", 45.000, 32.913],
  ["M6", 47.500, 32.913],
  ["M6", 27.500, 30.213],
  ["M6", 30.000, 30.213],
  ["M6", 32.500, 30.213],
  ["M6", 35.000, 30.213],
  ["M6", 37.500, 30.213],
  ["M6", 40.000, 30.213],
  ["M6", 42.500, 30.213],
  ["M6", 45.000, 30.213],
  ["M6", 47.500, 30.213],
  ["M6", 27.500, 27.513],
  ["M6", 30.000, 27.513],
  ["M6", 32.500, 27.513],
  ["M6", 35.000, 27.513],
  ["M6", 37.500, 27.513],
  ["M6", 40.000, 27.513],
  ["M6", 42.500, 27.513],
  ["M6", 45.000, 27.513],
  ["M6", 47.500, 27.513],
  ["M6", 77.500, 95.013],
  ["M6", 80.000, 95.013],
  ["M6", 82.500, 95.013],
  ["M6", 85.000, 95.013],
  ["M6", 87.500, 95.013],
  ["M6", 90.000, 95.013],
  ["M6", 92.500, 95.013],
  ["M6", 95.000, 95.013],
  ["M6", 97.500, 95.013],
  ["M6", 77.500, 92.313],
  ["M6", 80.000, 92.313],
  ["M6", 82.500, 92.313],
  ["M6", 85.000, 92.313],
  ["M6", 87.500, 92.313],
  ["M6", 90.000, 92.313],
  ["M6", 92.500, 92.313],
  ["M6", 95.000, 92.313],
  ["M6", 97.500, 92.313],
  ["M6", 77.500, 89.613],
  ["M6", 80.000, 89.613],
  ["M6", 82.500, 89.613],
  ["M6", 85.000, 89.613],
  ["M6", 87.500, 89.613],
  ["M6", 90.000, 89.613],
  ["M6", 92.500, 89.613],
  ["M6", 95.000, 89.613],
  ["M6", 97.500, 89.613],
  ["M6", 77.500, 86.913],
  ["M6", 80.000, 86.913],
  ["M6", 82.500, 86.913],
  ["M6", 85.000, 86.913],
  ["M6", 87.500, 86.913],
  ["M6", 90.000, 86.913],
  ["M6", 92.500, 86.913],
  ["M6", 95.000, 86.913],
  ["M6", 97.500, 86.913],
  ["M6", 77.500, 84.213],
  ["M6", 80.000, 84.213],
  ["M6", 82.500, 84.213],
  ["M6", 85.000, 84.213],
  ["M6", 87.500, 84.213],
  ["M6", 90.000, 84.213],
  ["M6", 92.500, 84.213],
  ["M6", 95.000, 84.213],
  ["M6", 97.500, 84.213],
  ["M6", 77.500, 81.513],
  ["M6", 80.000, 81.513],
  ["M6", 82.500, 81.513],
  ["M6", 85.000, 81.513],
  ["M6", 87.500, 81.513],
  ["M6", 90.000, 81.513],
  ["M6", 92.500, 81.513],
  ["M6", 95.000, 81.513],
  ["M6", 97.500, 81.513],
  ["M6", 77.500, 78.813],
  ["M6", 80.000, 78.813],
  ["M6", 82.500, 78.813],
  ["M6", 85.000, 78.813],
  ["M6", 87.500, 78.813],
  ["M6", 90.000, 78.813],
  ["M6", 92.500, 78.813],
  ["M6", 95.000, 78.813],
  ["M6", 97.500, 78.813],
  ["M6", 127.500, 46.413],
  ["M6", 130.000, 46.413],
  ["M6", 132.500, 46.413],
  ["M6", 135.000, 46.413],
  ["M6", 137.500, 46.413],
  ["M6", 140.000, 46.413],
  ["M6", 142.500, 46.413],
  ["M6", 145.000, 46.413],
  ["M6", 147.500, 46.413],
  ["M6", 127.500, 43.713],
  ["M6", 130.000, 43.713],
  ["M6", 132.500, 43.713],
  ["M6", 135.000, 43.713],
  ["M6", 137.500, 43.713],
  ["M6", 140.000, 43.713],
  ["M6", 142.500, 43.713],
  ["M6", 145.000, 43.713],
  ["M6", 147.500, 43.713],
  ["M6", 127.500, 41.013],
  ["M6", 130.000, 41.013],
  ["M6", 132.500, 41.013],
  ["M6", 135.000, 41.013],
  ["M6", 137.500, 41.013],
  ["M6", 140.000, 41.013],
  ["M6", 142.500, 41.013],
  ["M6", 145.000, 41.013],
  ["M6", 147.500, 41.013],
  ["M6", 127.500, 38.313],
  ["M6", 130.000, 38.313],
  ["M6", 132.500, 38.313],
  ["M6", 135.000, 38.313],
  ["M6", 137.500, 38.313],
  ["M6", 140.000, 38.313],
  ["M6", 142.500, 38.313],
  ["M6", 145.000, 38.313],
  ["M6", 147.500, 38.313],
  ["M6", 127.500, 35.613],
  ["M6", 130.000, 35.613],
  ["M6", 132.500, 35.613],
  ["M6", 135.000, 35.613],
  ["M6", 137.500, 35.613],
  ["M6", 140.000, 35.613],
  ["M6", 142.500, 35.613],
  ["M6", 145.000, 35.613],
  ["M6", 147.500, 35.613],
  ["M6", 127.500, 32.913],
  ["M6", 130.000, 32.913],
  ["M6", 132.500, 32.913],
  ["M6", 135.000, 32.913],
  ["M6", 137.500, 32.913],
  ["M6", 140.000, 32.913],
  ["M6", 142.500, 32.913],
  ["M6", 145.000, 32.913],
  ["M6", 147.500, 32.913],
  ["M6", 127.500, 30.213],
  ["M6", 130.000, 30.213],
  ["M6", 132.500, 30.213],
  ["M6", 135.000, 30.213],
  ["M6", 137.500, 30.213],
  ["M6", 140.000, 30.213],
  ["M6", 142.500, 30.213],
  ["M6", 145.000, 30.213],
  ["M6", 147.500, 30.213],
  ["M6", 127.500, 27.513],
  ["M6", 130.000, 27.513],
  ["M6", 132.500, 27.513],
  ["M6", 135.000, 27.513],
  ["M6", 137.500, 27.513],
  ["M6", 140.000, 27.513],
  ["M6", 142.500, 27.513],
  ["M6", 145.000, 27.513],
  ["M6", 147.500, 27.513],
]
