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

# Bumps on a 50 um grid 25 um in from the die's corner, VDD and VSS in a checkerboard, each feeding the M7 straps
# under its 20 um square.
[power]
# Each SRAM counts 2 mW per 64 data bits at full access, times its full-load enable duty (make power-sram)
# A partition draws its own sign-off run's 16.4 mW at the workload and its SRAMs' 5.33 mW by the same count.
macro_mw.fakeram7_256x256 = 0.11
macro_mw.fakeram7_256x32 = 0.06
macro_mw.lcs_part = 21.7
sources.VDD = [
  ["M7", 24.240, 15.000],
  ["M7", 24.240, 17.500],
  ["M7", 24.240, 20.000],
  ["M7", 24.240, 22.500],
  ["M7", 24.240, 25.000],
  ["M7", 24.240, 27.500],
  ["M7", 24.240, 30.000],
  ["M7", 24.240, 32.500],
  ["M7", 24.240, 35.000],
  ["M7", 24.240, 115.000],
  ["M7", 24.240, 117.500],
  ["M7", 24.240, 120.000],
  ["M7", 24.240, 122.500],
  ["M7", 24.240, 125.000],
  ["M7", 24.240, 127.500],
  ["M7", 24.240, 130.000],
  ["M7", 24.240, 132.500],
  ["M7", 24.240, 135.000],
  ["M7", 24.240, 215.000],
  ["M7", 24.240, 217.500],
  ["M7", 24.240, 220.000],
  ["M7", 24.240, 222.500],
  ["M7", 24.240, 225.000],
  ["M7", 24.240, 227.500],
  ["M7", 24.240, 230.000],
  ["M7", 24.240, 232.500],
  ["M7", 24.240, 235.000],
  ["M7", 78.240, 65.000],
  ["M7", 78.240, 67.500],
  ["M7", 78.240, 70.000],
  ["M7", 78.240, 72.500],
  ["M7", 78.240, 75.000],
  ["M7", 78.240, 77.500],
  ["M7", 78.240, 80.000],
  ["M7", 78.240, 82.500],
  ["M7", 78.240, 85.000],
  ["M7", 67.440, 65.000],
  ["M7", 67.440, 67.500],
  ["M7", 67.440, 70.000],
  ["M7", 67.440, 72.500],
  ["M7", 67.440, 75.000],
  ["M7", 67.440, 77.500],
  ["M7", 67.440, 80.000],
  ["M7", 67.440, 82.500],
  ["M7", 67.440, 85.000],
  ["M7", 78.240, 165.000],
  ["M7", 78.240, 167.500],
  ["M7", 78.240, 170.000],
  ["M7", 78.240, 172.500],
  ["M7", 78.240, 175.000],
  ["M7", 78.240, 177.500],
  ["M7", 78.240, 180.000],
  ["M7", 78.240, 182.500],
  ["M7", 78.240, 185.000],
  ["M7", 67.440, 165.000],
  ["M7", 67.440, 167.500],
  ["M7", 67.440, 170.000],
  ["M7", 67.440, 172.500],
  ["M7", 67.440, 175.000],
  ["M7", 67.440, 177.500],
  ["M7", 67.440, 180.000],
  ["M7", 67.440, 182.500],
  ["M7", 67.440, 185.000],
  ["M7", 132.240, 15.000],
  ["M7", 132.240, 17.500],
  ["M7", 132.240, 20.000],
  ["M7", 132.240, 22.500],
  ["M7", 132.240, 25.000],
  ["M7", 132.240, 27.500],
  ["M7", 132.240, 30.000],
  ["M7", 132.240, 32.500],
  ["M7", 132.240, 35.000],
  ["M7", 121.440, 15.000],
  ["M7", 121.440, 17.500],
  ["M7", 121.440, 20.000],
  ["M7", 121.440, 22.500],
  ["M7", 121.440, 25.000],
  ["M7", 121.440, 27.500],
  ["M7", 121.440, 30.000],
  ["M7", 121.440, 32.500],
  ["M7", 121.440, 35.000],
  ["M7", 132.240, 115.000],
  ["M7", 132.240, 117.500],
  ["M7", 132.240, 120.000],
  ["M7", 132.240, 122.500],
  ["M7", 132.240, 125.000],
  ["M7", 132.240, 127.500],
  ["M7", 132.240, 130.000],
  ["M7", 132.240, 132.500],
  ["M7", 132.240, 135.000],
  ["M7", 121.440, 115.000],
  ["M7", 121.440, 117.500],
  ["M7", 121.440, 120.000],
  ["M7", 121.440, 122.500],
  ["M7", 121.440, 125.000],
  ["M7", 121.440, 127.500],
  ["M7", 121.440, 130.000],
  ["M7", 121.440, 132.500],
  ["M7", 121.440, 135.000],
  ["M7", 132.240, 215.000],
  ["M7", 132.240, 217.500],
  ["M7", 132.240, 220.000],
  ["M7", 132.240, 222.500],
  ["M7", 132.240, 225.000],
  ["M7", 132.240, 227.500],
  ["M7", 132.240, 230.000],
  ["M7", 132.240, 232.500],
  ["M7", 132.240, 235.000],
  ["M7", 121.440, 215.000],
  ["M7", 121.440, 217.500],
  ["M7", 121.440, 220.000],
  ["M7", 121.440, 222.500],
  ["M7", 121.440, 225.000],
  ["M7", 121.440, 227.500],
  ["M7", 121.440, 230.000],
  ["M7", 121.440, 232.500],
  ["M7", 121.440, 235.000],
  ["M7", 178.256, 65.000],
  ["M7", 178.256, 67.500],
  ["M7", 178.256, 70.000],
  ["M7", 178.256, 72.500],
  ["M7", 178.256, 75.000],
  ["M7", 178.256, 77.500],
  ["M7", 178.256, 80.000],
  ["M7", 178.256, 82.500],
  ["M7", 178.256, 85.000],
  ["M7", 175.440, 65.000],
  ["M7", 175.440, 67.500],
  ["M7", 175.440, 70.000],
  ["M7", 175.440, 72.500],
  ["M7", 175.440, 75.000],
  ["M7", 175.440, 77.500],
  ["M7", 175.440, 80.000],
  ["M7", 175.440, 82.500],
  ["M7", 175.440, 85.000],
  ["M7", 179.600, 165.000],
  ["M7", 179.600, 167.500],
  ["M7", 179.600, 170.000],
  ["M7", 179.600, 172.500],
  ["M7", 179.600, 175.000],
  ["M7", 179.600, 177.500],
  ["M7", 179.600, 180.000],
  ["M7", 179.600, 182.500],
  ["M7", 179.600, 185.000],
  ["M7", 175.440, 165.000],
  ["M7", 175.440, 167.500],
  ["M7", 175.440, 170.000],
  ["M7", 175.440, 172.500],
  ["M7", 175.440, 175.000],
  ["M7", 175.440, 177.500],
  ["M7", 175.440, 180.000],
  ["M7", 175.440, 182.500],
  ["M7", 175.440, 185.000],
  ["M7", 229.440, 15.000],
  ["M7", 229.440, 17.500],
  ["M7", 229.440, 20.000],
  ["M7", 229.440, 22.500],
  ["M7", 229.440, 25.000],
  ["M7", 229.440, 27.500],
  ["M7", 229.440, 30.000],
  ["M7", 229.440, 32.500],
  ["M7", 229.440, 35.000],
  ["M7", 218.640, 15.000],
  ["M7", 218.640, 17.500],
  ["M7", 218.640, 20.000],
  ["M7", 218.640, 22.500],
  ["M7", 218.640, 25.000],
  ["M7", 218.640, 27.500],
  ["M7", 218.640, 30.000],
  ["M7", 218.640, 32.500],
  ["M7", 218.640, 35.000],
  ["M7", 229.440, 115.000],
  ["M7", 229.440, 117.500],
  ["M7", 229.440, 120.000],
  ["M7", 229.440, 122.500],
  ["M7", 229.440, 125.000],
  ["M7", 229.440, 127.500],
  ["M7", 229.440, 130.000],
  ["M7", 229.440, 132.500],
  ["M7", 229.440, 135.000],
  ["M7", 218.640, 115.000],
  ["M7", 218.640, 117.500],
  ["M7", 218.640, 120.000],
  ["M7", 218.640, 122.500],
  ["M7", 218.640, 125.000],
  ["M7", 218.640, 127.500],
  ["M7", 218.640, 130.000],
  ["M7", 218.640, 132.500],
  ["M7", 218.640, 135.000],
  ["M7", 229.440, 215.000],
  ["M7", 229.440, 217.500],
  ["M7", 229.440, 220.000],
  ["M7", 229.440, 222.500],
  ["M7", 229.440, 225.000],
  ["M7", 229.440, 227.500],
  ["M7", 229.440, 230.000],
  ["M7", 229.440, 232.500],
  ["M7", 229.440, 235.000],
  ["M7", 218.640, 215.000],
  ["M7", 218.640, 217.500],
  ["M7", 218.640, 220.000],
  ["M7", 218.640, 222.500],
  ["M7", 218.640, 225.000],
  ["M7", 218.640, 227.500],
  ["M7", 218.640, 230.000],
  ["M7", 218.640, 232.500],
  ["M7", 218.640, 235.000],
  ["M7", 283.440, 65.000],
  ["M7", 283.440, 67.500],
  ["M7", 283.440, 70.000],
  ["M7", 283.440, 72.500],
  ["M7", 283.440, 75.000],
  ["M7", 283.440, 77.500],
  ["M7", 283.440, 80.000],
  ["M7", 283.440, 82.500],
  ["M7", 283.440, 85.000],
  ["M7", 272.640, 65.000],
  ["M7", 272.640, 67.500],
  ["M7", 272.640, 70.000],
  ["M7", 272.640, 72.500],
  ["M7", 272.640, 75.000],
  ["M7", 272.640, 77.500],
  ["M7", 272.640, 80.000],
  ["M7", 272.640, 82.500],
  ["M7", 272.640, 85.000],
  ["M7", 283.440, 165.000],
  ["M7", 283.440, 167.500],
  ["M7", 283.440, 170.000],
  ["M7", 283.440, 172.500],
  ["M7", 283.440, 175.000],
  ["M7", 283.440, 177.500],
  ["M7", 283.440, 180.000],
  ["M7", 283.440, 182.500],
  ["M7", 283.440, 185.000],
  ["M7", 272.640, 165.000],
  ["M7", 272.640, 167.500],
  ["M7", 272.640, 170.000],
  ["M7", 272.640, 172.500],
  ["M7", 272.640, 175.000],
  ["M7", 272.640, 177.500],
  ["M7", 272.640, 180.000],
  ["M7", 272.640, 182.500],
  ["M7", 272.640, 185.000],
  ["M7", 326.640, 15.000],
  ["M7", 326.640, 17.500],
  ["M7", 326.640, 20.000],
  ["M7", 326.640, 22.500],
  ["M7", 326.640, 25.000],
  ["M7", 326.640, 27.500],
  ["M7", 326.640, 30.000],
  ["M7", 326.640, 32.500],
  ["M7", 326.640, 35.000],
  ["M7", 315.840, 15.000],
  ["M7", 315.840, 17.500],
  ["M7", 315.840, 20.000],
  ["M7", 315.840, 22.500],
  ["M7", 315.840, 25.000],
  ["M7", 315.840, 27.500],
  ["M7", 315.840, 30.000],
  ["M7", 315.840, 32.500],
  ["M7", 315.840, 35.000],
  ["M7", 326.640, 115.000],
  ["M7", 326.640, 117.500],
  ["M7", 326.640, 120.000],
  ["M7", 326.640, 122.500],
  ["M7", 326.640, 125.000],
  ["M7", 326.640, 127.500],
  ["M7", 326.640, 130.000],
  ["M7", 326.640, 132.500],
  ["M7", 326.640, 135.000],
  ["M7", 315.840, 115.000],
  ["M7", 315.840, 117.500],
  ["M7", 315.840, 120.000],
  ["M7", 315.840, 122.500],
  ["M7", 315.840, 125.000],
  ["M7", 315.840, 127.500],
  ["M7", 315.840, 130.000],
  ["M7", 315.840, 132.500],
  ["M7", 315.840, 135.000],
  ["M7", 326.640, 215.000],
  ["M7", 326.640, 217.500],
  ["M7", 326.640, 220.000],
  ["M7", 326.640, 222.500],
  ["M7", 326.640, 225.000],
  ["M7", 326.640, 227.500],
  ["M7", 326.640, 230.000],
  ["M7", 326.640, 232.500],
  ["M7", 326.640, 235.000],
  ["M7", 315.840, 215.000],
  ["M7", 315.840, 217.500],
  ["M7", 315.840, 220.000],
  ["M7", 315.840, 222.500],
  ["M7", 315.840, 225.000],
  ["M7", 315.840, 227.500],
  ["M7", 315.840, 230.000],
  ["M7", 315.840, 232.500],
  ["M7", 315.840, 235.000],
  ["M7", 380.640, 65.000],
  ["M7", 380.640, 67.500],
  ["M7", 380.640, 70.000],
  ["M7", 380.640, 72.500],
  ["M7", 380.640, 75.000],
  ["M7", 380.640, 77.500],
  ["M7", 380.640, 80.000],
  ["M7", 380.640, 82.500],
  ["M7", 380.640, 85.000],
  ["M7", 369.840, 65.000],
  ["M7", 369.840, 67.500],
  ["M7", 369.840, 70.000],
  ["M7", 369.840, 72.500],
  ["M7", 369.840, 75.000],
  ["M7", 369.840, 77.500],
  ["M7", 369.840, 80.000],
  ["M7", 369.840, 82.500],
  ["M7", 369.840, 85.000],
  ["M7", 380.640, 165.000],
  ["M7", 380.640, 167.500],
  ["M7", 380.640, 170.000],
  ["M7", 380.640, 172.500],
  ["M7", 380.640, 175.000],
  ["M7", 380.640, 177.500],
  ["M7", 380.640, 180.000],
  ["M7", 380.640, 182.500],
  ["M7", 380.640, 185.000],
  ["M7", 369.840, 165.000],
  ["M7", 369.840, 167.500],
  ["M7", 369.840, 170.000],
  ["M7", 369.840, 172.500],
  ["M7", 369.840, 175.000],
  ["M7", 369.840, 177.500],
  ["M7", 369.840, 180.000],
  ["M7", 369.840, 182.500],
  ["M7", 369.840, 185.000],
  ["M7", 434.640, 15.000],
  ["M7", 434.640, 17.500],
  ["M7", 434.640, 20.000],
  ["M7", 434.640, 22.500],
  ["M7", 434.640, 25.000],
  ["M7", 434.640, 27.500],
  ["M7", 434.640, 30.000],
  ["M7", 434.640, 32.500],
  ["M7", 434.640, 35.000],
  ["M7", 423.840, 15.000],
  ["M7", 423.840, 17.500],
  ["M7", 423.840, 20.000],
  ["M7", 423.840, 22.500],
  ["M7", 423.840, 25.000],
  ["M7", 423.840, 27.500],
  ["M7", 423.840, 30.000],
  ["M7", 423.840, 32.500],
  ["M7", 423.840, 35.000],
  ["M7", 434.640, 115.000],
  ["M7", 434.640, 117.500],
  ["M7", 434.640, 120.000],
  ["M7", 434.640, 122.500],
  ["M7", 434.640, 125.000],
  ["M7", 434.640, 127.500],
  ["M7", 434.640, 130.000],
  ["M7", 434.640, 132.500],
  ["M7", 434.640, 135.000],
  ["M7", 423.840, 115.000],
  ["M7", 423.840, 117.500],
  ["M7", 423.840, 120.000],
  ["M7", 423.840, 122.500],
  ["M7", 423.840, 125.000],
  ["M7", 423.840, 127.500],
  ["M7", 423.840, 130.000],
  ["M7", 423.840, 132.500],
  ["M7", 423.840, 135.000],
  ["M7", 434.640, 215.000],
  ["M7", 434.640, 217.500],
  ["M7", 434.640, 220.000],
  ["M7", 434.640, 222.500],
  ["M7", 434.640, 225.000],
  ["M7", 434.640, 227.500],
  ["M7", 434.640, 230.000],
  ["M7", 434.640, 232.500],
  ["M7", 434.640, 235.000],
  ["M7", 423.840, 215.000],
  ["M7", 423.840, 217.500],
  ["M7", 423.840, 220.000],
  ["M7", 423.840, 222.500],
  ["M7", 423.840, 225.000],
  ["M7", 423.840, 227.500],
  ["M7", 423.840, 230.000],
  ["M7", 423.840, 232.500],
  ["M7", 423.840, 235.000],
  ["M7", 477.840, 65.000],
  ["M7", 477.840, 67.500],
  ["M7", 477.840, 70.000],
  ["M7", 477.840, 72.500],
  ["M7", 477.840, 75.000],
  ["M7", 477.840, 77.500],
  ["M7", 477.840, 80.000],
  ["M7", 477.840, 82.500],
  ["M7", 477.840, 85.000],
  ["M7", 467.040, 65.000],
  ["M7", 467.040, 67.500],
  ["M7", 467.040, 70.000],
  ["M7", 467.040, 72.500],
  ["M7", 467.040, 75.000],
  ["M7", 467.040, 77.500],
  ["M7", 467.040, 80.000],
  ["M7", 467.040, 82.500],
  ["M7", 467.040, 85.000],
  ["M7", 477.840, 165.000],
  ["M7", 477.840, 167.500],
  ["M7", 477.840, 170.000],
  ["M7", 477.840, 172.500],
  ["M7", 477.840, 175.000],
  ["M7", 477.840, 177.500],
  ["M7", 477.840, 180.000],
  ["M7", 477.840, 182.500],
  ["M7", 477.840, 185.000],
  ["M7", 467.040, 165.000],
  ["M7", 467.040, 167.500],
  ["M7", 467.040, 170.000],
  ["M7", 467.040, 172.500],
  ["M7", 467.040, 175.000],
  ["M7", 467.040, 177.500],
  ["M7", 467.040, 180.000],
  ["M7", 467.040, 182.500],
  ["M7", 467.040, 185.000],
]
sources.VSS = [
  ["M7", 34.400, 65.000],
  ["M7", 34.400, 67.500],
  ["M7", 34.400, 70.000],
  ["M7", 34.400, 72.500],
  ["M7", 34.400, 75.000],
  ["M7", 34.400, 77.500],
  ["M7", 34.400, 80.000],
  ["M7", 34.400, 82.500],
  ["M7", 34.400, 85.000],
  ["M7", 23.600, 65.000],
  ["M7", 23.600, 67.500],
  ["M7", 23.600, 70.000],
  ["M7", 23.600, 72.500],
  ["M7", 23.600, 75.000],
  ["M7", 23.600, 77.500],
  ["M7", 23.600, 80.000],
  ["M7", 23.600, 82.500],
  ["M7", 23.600, 85.000],
  ["M7", 34.400, 165.000],
  ["M7", 34.400, 167.500],
  ["M7", 34.400, 170.000],
  ["M7", 34.400, 172.500],
  ["M7", 34.400, 175.000],
  ["M7", 34.400, 177.500],
  ["M7", 34.400, 180.000],
  ["M7", 34.400, 182.500],
  ["M7", 34.400, 185.000],
  ["M7", 23.600, 165.000],
  ["M7", 23.600, 167.500],
  ["M7", 23.600, 170.000],
  ["M7", 23.600, 172.500],
  ["M7", 23.600, 175.000],
  ["M7", 23.600, 177.500],
  ["M7", 23.600, 180.000],
  ["M7", 23.600, 182.500],
  ["M7", 23.600, 185.000],
  ["M7", 77.600, 15.000],
  ["M7", 77.600, 17.500],
  ["M7", 77.600, 20.000],
  ["M7", 77.600, 22.500],
  ["M7", 77.600, 25.000],
  ["M7", 77.600, 27.500],
  ["M7", 77.600, 30.000],
  ["M7", 77.600, 32.500],
  ["M7", 77.600, 35.000],
  ["M7", 66.800, 15.000],
  ["M7", 66.800, 17.500],
  ["M7", 66.800, 20.000],
  ["M7", 66.800, 22.500],
  ["M7", 66.800, 25.000],
  ["M7", 66.800, 27.500],
  ["M7", 66.800, 30.000],
  ["M7", 66.800, 32.500],
  ["M7", 66.800, 35.000],
  ["M7", 77.600, 115.000],
  ["M7", 77.600, 117.500],
  ["M7", 77.600, 120.000],
  ["M7", 77.600, 122.500],
  ["M7", 77.600, 125.000],
  ["M7", 77.600, 127.500],
  ["M7", 77.600, 130.000],
  ["M7", 77.600, 132.500],
  ["M7", 77.600, 135.000],
  ["M7", 66.800, 115.000],
  ["M7", 66.800, 117.500],
  ["M7", 66.800, 120.000],
  ["M7", 66.800, 122.500],
  ["M7", 66.800, 125.000],
  ["M7", 66.800, 127.500],
  ["M7", 66.800, 130.000],
  ["M7", 66.800, 132.500],
  ["M7", 66.800, 135.000],
  ["M7", 77.600, 215.000],
  ["M7", 77.600, 217.500],
  ["M7", 77.600, 220.000],
  ["M7", 77.600, 222.500],
  ["M7", 77.600, 225.000],
  ["M7", 77.600, 227.500],
  ["M7", 77.600, 230.000],
  ["M7", 77.600, 232.500],
  ["M7", 77.600, 235.000],
  ["M7", 66.800, 215.000],
  ["M7", 66.800, 217.500],
  ["M7", 66.800, 220.000],
  ["M7", 66.800, 222.500],
  ["M7", 66.800, 225.000],
  ["M7", 66.800, 227.500],
  ["M7", 66.800, 230.000],
  ["M7", 66.800, 232.500],
  ["M7", 66.800, 235.000],
  ["M7", 131.600, 65.000],
  ["M7", 131.600, 67.500],
  ["M7", 131.600, 70.000],
  ["M7", 131.600, 72.500],
  ["M7", 131.600, 75.000],
  ["M7", 131.600, 77.500],
  ["M7", 131.600, 80.000],
  ["M7", 131.600, 82.500],
  ["M7", 131.600, 85.000],
  ["M7", 120.800, 65.000],
  ["M7", 120.800, 67.500],
  ["M7", 120.800, 70.000],
  ["M7", 120.800, 72.500],
  ["M7", 120.800, 75.000],
  ["M7", 120.800, 77.500],
  ["M7", 120.800, 80.000],
  ["M7", 120.800, 82.500],
  ["M7", 120.800, 85.000],
  ["M7", 131.600, 165.000],
  ["M7", 131.600, 167.500],
  ["M7", 131.600, 170.000],
  ["M7", 131.600, 172.500],
  ["M7", 131.600, 175.000],
  ["M7", 131.600, 177.500],
  ["M7", 131.600, 180.000],
  ["M7", 131.600, 182.500],
  ["M7", 131.600, 185.000],
  ["M7", 120.800, 165.000],
  ["M7", 120.800, 167.500],
  ["M7", 120.800, 170.000],
  ["M7", 120.800, 172.500],
  ["M7", 120.800, 175.000],
  ["M7", 120.800, 177.500],
  ["M7", 120.800, 180.000],
  ["M7", 120.800, 182.500],
  ["M7", 120.800, 185.000],
  ["M7", 178.896, 15.000],
  ["M7", 178.896, 17.500],
  ["M7", 178.896, 20.000],
  ["M7", 178.896, 22.500],
  ["M7", 178.896, 25.000],
  ["M7", 178.896, 27.500],
  ["M7", 178.896, 30.000],
  ["M7", 178.896, 32.500],
  ["M7", 178.896, 35.000],
  ["M7", 174.800, 15.000],
  ["M7", 174.800, 17.500],
  ["M7", 174.800, 20.000],
  ["M7", 174.800, 22.500],
  ["M7", 174.800, 25.000],
  ["M7", 174.800, 27.500],
  ["M7", 174.800, 30.000],
  ["M7", 174.800, 32.500],
  ["M7", 174.800, 35.000],
  ["M7", 178.896, 115.000],
  ["M7", 178.896, 117.500],
  ["M7", 180.240, 119.169],
  ["M7", 180.240, 121.669],
  ["M7", 180.240, 124.169],
  ["M7", 180.240, 126.669],
  ["M7", 180.240, 129.169],
  ["M7", 180.240, 131.669],
  ["M7", 180.240, 134.169],
  ["M7", 174.800, 115.000],
  ["M7", 174.800, 117.500],
  ["M7", 174.800, 120.000],
  ["M7", 174.800, 122.500],
  ["M7", 174.800, 125.000],
  ["M7", 174.800, 127.500],
  ["M7", 174.800, 130.000],
  ["M7", 174.800, 132.500],
  ["M7", 174.800, 135.000],
  ["M7", 180.240, 215.000],
  ["M7", 180.240, 217.500],
  ["M7", 180.240, 220.000],
  ["M7", 180.240, 222.500],
  ["M7", 180.240, 225.000],
  ["M7", 180.240, 227.500],
  ["M7", 180.240, 230.000],
  ["M7", 180.240, 232.500],
  ["M7", 180.240, 235.000],
  ["M7", 174.800, 215.000],
  ["M7", 174.800, 217.500],
  ["M7", 174.800, 220.000],
  ["M7", 174.800, 222.500],
  ["M7", 174.800, 225.000],
  ["M7", 174.800, 227.500],
  ["M7", 174.800, 230.000],
  ["M7", 174.800, 232.500],
  ["M7", 174.800, 235.000],
  ["M7", 228.800, 65.000],
  ["M7", 228.800, 67.500],
  ["M7", 228.800, 70.000],
  ["M7", 228.800, 72.500],
  ["M7", 228.800, 75.000],
  ["M7", 228.800, 77.500],
  ["M7", 228.800, 80.000],
  ["M7", 228.800, 82.500],
  ["M7", 228.800, 85.000],
  ["M7", 218.000, 65.000],
  ["M7", 218.000, 67.500],
  ["M7", 218.000, 70.000],
  ["M7", 218.000, 72.500],
  ["M7", 218.000, 75.000],
  ["M7", 218.000, 77.500],
  ["M7", 218.000, 80.000],
  ["M7", 218.000, 82.500],
  ["M7", 218.000, 85.000],
  ["M7", 228.800, 165.000],
  ["M7", 228.800, 167.500],
  ["M7", 228.800, 170.000],
  ["M7", 228.800, 172.500],
  ["M7", 228.800, 175.000],
  ["M7", 228.800, 177.500],
  ["M7", 228.800, 180.000],
  ["M7", 228.800, 182.500],
  ["M7", 228.800, 185.000],
  ["M7", 218.000, 165.000],
  ["M7", 218.000, 167.500],
  ["M7", 218.000, 170.000],
  ["M7", 218.000, 172.500],
  ["M7", 218.000, 175.000],
  ["M7", 218.000, 177.500],
  ["M7", 218.000, 180.000],
  ["M7", 218.000, 182.500],
  ["M7", 218.000, 185.000],
  ["M7", 282.800, 15.000],
  ["M7", 282.800, 17.500],
  ["M7", 282.800, 20.000],
  ["M7", 282.800, 22.500],
  ["M7", 282.800, 25.000],
  ["M7", 282.800, 27.500],
  ["M7", 282.800, 30.000],
  ["M7", 282.800, 32.500],
  ["M7", 282.800, 35.000],
  ["M7", 272.000, 15.000],
  ["M7", 272.000, 17.500],
  ["M7", 272.000, 20.000],
  ["M7", 272.000, 22.500],
  ["M7", 272.000, 25.000],
  ["M7", 272.000, 27.500],
  ["M7", 272.000, 30.000],
  ["M7", 272.000, 32.500],
  ["M7", 272.000, 35.000],
  ["M7", 282.800, 115.000],
  ["M7", 282.800, 117.500],
  ["M7", 282.800, 120.000],
  ["M7", 282.800, 122.500],
  ["M7", 282.800, 125.000],
  ["M7", 282.800, 127.500],
  ["M7", 282.800, 130.000],
  ["M7", 282.800, 132.500],
  ["M7", 282.800, 135.000],
  ["M7", 272.000, 115.000],
  ["M7", 272.000, 117.500],
  ["M7", 272.000, 120.000],
  ["M7", 272.000, 122.500],
  ["M7", 272.000, 125.000],
  ["M7", 272.000, 127.500],
  ["M7", 272.000, 130.000],
  ["M7", 272.000, 132.500],
  ["M7", 272.000, 135.000],
  ["M7", 282.800, 215.000],
  ["M7", 282.800, 217.500],
  ["M7", 282.800, 220.000],
  ["M7", 282.800, 222.500],
  ["M7", 282.800, 225.000],
  ["M7", 282.800, 227.500],
  ["M7", 282.800, 230.000],
  ["M7", 282.800, 232.500],
  ["M7", 282.800, 235.000],
  ["M7", 272.000, 215.000],
  ["M7", 272.000, 217.500],
  ["M7", 272.000, 220.000],
  ["M7", 272.000, 222.500],
  ["M7", 272.000, 225.000],
  ["M7", 272.000, 227.500],
  ["M7", 272.000, 230.000],
  ["M7", 272.000, 232.500],
  ["M7", 272.000, 235.000],
  ["M7", 326.000, 65.000],
  ["M7", 326.000, 67.500],
  ["M7", 326.000, 70.000],
  ["M7", 326.000, 72.500],
  ["M7", 326.000, 75.000],
  ["M7", 326.000, 77.500],
  ["M7", 326.000, 80.000],
  ["M7", 326.000, 82.500],
  ["M7", 326.000, 85.000],
  ["M7", 315.200, 65.000],
  ["M7", 315.200, 67.500],
  ["M7", 315.200, 70.000],
  ["M7", 315.200, 72.500],
  ["M7", 315.200, 75.000],
  ["M7", 315.200, 77.500],
  ["M7", 315.200, 80.000],
  ["M7", 315.200, 82.500],
  ["M7", 315.200, 85.000],
  ["M7", 326.000, 165.000],
  ["M7", 326.000, 167.500],
  ["M7", 326.000, 170.000],
  ["M7", 326.000, 172.500],
  ["M7", 326.000, 175.000],
  ["M7", 326.000, 177.500],
  ["M7", 326.000, 180.000],
  ["M7", 326.000, 182.500],
  ["M7", 326.000, 185.000],
  ["M7", 315.200, 165.000],
  ["M7", 315.200, 167.500],
  ["M7", 315.200, 170.000],
  ["M7", 315.200, 172.500],
  ["M7", 315.200, 175.000],
  ["M7", 315.200, 177.500],
  ["M7", 315.200, 180.000],
  ["M7", 315.200, 182.500],
  ["M7", 315.200, 185.000],
  ["M7", 380.000, 15.000],
  ["M7", 380.000, 17.500],
  ["M7", 380.000, 20.000],
  ["M7", 380.000, 22.500],
  ["M7", 380.000, 25.000],
  ["M7", 380.000, 27.500],
  ["M7", 380.000, 30.000],
  ["M7", 380.000, 32.500],
  ["M7", 380.000, 35.000],
  ["M7", 369.200, 15.000],
  ["M7", 369.200, 17.500],
  ["M7", 369.200, 20.000],
  ["M7", 369.200, 22.500],
  ["M7", 369.200, 25.000],
  ["M7", 369.200, 27.500],
  ["M7", 369.200, 30.000],
  ["M7", 369.200, 32.500],
  ["M7", 369.200, 35.000],
  ["M7", 380.000, 115.000],
  ["M7", 380.000, 117.500],
  ["M7", 380.000, 120.000],
  ["M7", 380.000, 122.500],
  ["M7", 380.000, 125.000],
  ["M7", 380.000, 127.500],
  ["M7", 380.000, 130.000],
  ["M7", 380.000, 132.500],
  ["M7", 380.000, 135.000],
  ["M7", 369.200, 115.000],
  ["M7", 369.200, 117.500],
  ["M7", 369.200, 120.000],
  ["M7", 369.200, 122.500],
  ["M7", 369.200, 125.000],
  ["M7", 369.200, 127.500],
  ["M7", 369.200, 130.000],
  ["M7", 369.200, 132.500],
  ["M7", 369.200, 135.000],
  ["M7", 380.000, 215.000],
  ["M7", 380.000, 217.500],
  ["M7", 380.000, 220.000],
  ["M7", 380.000, 222.500],
  ["M7", 380.000, 225.000],
  ["M7", 380.000, 227.500],
  ["M7", 380.000, 230.000],
  ["M7", 380.000, 232.500],
  ["M7", 380.000, 235.000],
  ["M7", 369.200, 215.000],
  ["M7", 369.200, 217.500],
  ["M7", 369.200, 220.000],
  ["M7", 369.200, 222.500],
  ["M7", 369.200, 225.000],
  ["M7", 369.200, 227.500],
  ["M7", 369.200, 230.000],
  ["M7", 369.200, 232.500],
  ["M7", 369.200, 235.000],
  ["M7", 434.000, 65.000],
  ["M7", 434.000, 67.500],
  ["M7", 434.000, 70.000],
  ["M7", 434.000, 72.500],
  ["M7", 434.000, 75.000],
  ["M7", 434.000, 77.500],
  ["M7", 434.000, 80.000],
  ["M7", 434.000, 82.500],
  ["M7", 434.000, 85.000],
  ["M7", 423.200, 65.000],
  ["M7", 423.200, 67.500],
  ["M7", 423.200, 70.000],
  ["M7", 423.200, 72.500],
  ["M7", 423.200, 75.000],
  ["M7", 423.200, 77.500],
  ["M7", 423.200, 80.000],
  ["M7", 423.200, 82.500],
  ["M7", 423.200, 85.000],
  ["M7", 434.000, 165.000],
  ["M7", 434.000, 167.500],
  ["M7", 434.000, 170.000],
  ["M7", 434.000, 172.500],
  ["M7", 434.000, 175.000],
  ["M7", 434.000, 177.500],
  ["M7", 434.000, 180.000],
  ["M7", 434.000, 182.500],
  ["M7", 434.000, 185.000],
  ["M7", 423.200, 165.000],
  ["M7", 423.200, 167.500],
  ["M7", 423.200, 170.000],
  ["M7", 423.200, 172.500],
  ["M7", 423.200, 175.000],
  ["M7", 423.200, 177.500],
  ["M7", 423.200, 180.000],
  ["M7", 423.200, 182.500],
  ["M7", 423.200, 185.000],
  ["M7", 477.200, 15.000],
  ["M7", 477.200, 17.500],
  ["M7", 477.200, 20.000],
  ["M7", 477.200, 22.500],
  ["M7", 477.200, 25.000],
  ["M7", 477.200, 27.500],
  ["M7", 477.200, 30.000],
  ["M7", 477.200, 32.500],
  ["M7", 477.200, 35.000],
  ["M7", 466.400, 15.000],
  ["M7", 466.400, 17.500],
  ["M7", 466.400, 20.000],
  ["M7", 466.400, 22.500],
  ["M7", 466.400, 25.000],
  ["M7", 466.400, 27.500],
  ["M7", 466.400, 30.000],
  ["M7", 466.400, 32.500],
  ["M7", 466.400, 35.000],
  ["M7", 477.200, 115.000],
  ["M7", 477.200, 117.500],
  ["M7", 477.200, 120.000],
  ["M7", 477.200, 122.500],
  ["M7", 477.200, 125.000],
  ["M7", 477.200, 127.500],
  ["M7", 477.200, 130.000],
  ["M7", 477.200, 132.500],
  ["M7", 477.200, 135.000],
  ["M7", 466.400, 115.000],
  ["M7", 466.400, 117.500],
  ["M7", 466.400, 120.000],
  ["M7", 466.400, 122.500],
  ["M7", 466.400, 125.000],
  ["M7", 466.400, 127.500],
  ["M7", 466.400, 130.000],
  ["M7", 466.400, 132.500],
  ["M7", 466.400, 135.000],
  ["M7", 477.200, 215.000],
  ["M7", 477.200, 217.500],
  ["M7", 477.200, 220.000],
  ["M7", 477.200, 222.500],
  ["M7", 477.200, 225.000],
  ["M7", 477.200, 227.500],
  ["M7", 477.200, 230.000],
  ["M7", 477.200, 232.500],
  ["M7", 477.200, 235.000],
  ["M7", 466.400, 215.000],
  ["M7", 466.400, 217.500],
  ["M7", 466.400, 220.000],
  ["M7", 466.400, 222.500],
  ["M7", 466.400, 225.000],
  ["M7", 466.400, 227.500],
  ["M7", 466.400, 230.000],
  ["M7", 466.400, 232.500],
  ["M7", 466.400, 235.000],
]

# Structure
[[allow]]
what = "unread_input"
names = ["rx_tdata[0]", "rx_tdata[1]", "rx_tdata[2]", "rx_tdata[3]", "rx_tdata[16]", "rx_tdata[17]", "rx_tdata[18]", "rx_tdata[19]", "rx_tdata[32]", "rx_tdata[33]", "rx_tdata[34]", "rx_tdata[35]", "rx_tdata[48]", "rx_tdata[49]", "rx_tdata[50]", "rx_tdata[51]", "rx_tdata[64]", "rx_tdata[65]", "rx_tdata[66]", "rx_tdata[67]", "rx_tdata[80]", "rx_tdata[81]", "rx_tdata[82]", "rx_tdata[83]", "rx_tdata[96]", "rx_tdata[97]", "rx_tdata[98]", "rx_tdata[99]", "rx_tdata[112]", "rx_tdata[113]", "rx_tdata[114]", "rx_tdata[115]"]
reason = "the correlator uses bits 15 to 4 of each 16-bit sample component, so the four lowest bits of every I and Q are dropped at the receive port"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_answer_handshake.acknowledge", "u_answer_handshake.request", "u_clear_handshake.acknowledge", "u_clear_handshake.request", "u_command_handshake.acknowledge", "u_command_handshake.request", "u_control_handshake.acknowledge", "u_control_handshake.request", "u_core_status_handshake.acknowledge", "u_core_status_handshake.request", "u_dfe_status_handshake.acknowledge", "u_dfe_status_handshake.request", "u_rx_ingest.g_handshake[*].u_handshake.acknowledge", "u_rx_ingest.g_handshake[*].u_handshake.request"]
reason = "request and acknowledge toggles of the held-register transfers; the register port's command and clear transfers are acknowledged too, so that no transfer relies on the ratio of the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.up", "u_dfe_reset.up", "u_reg_reset.up", "core_dfe_up_q", "core_reg_up_q", "dfe_core_up_q", "dfe_reg_up_q", "reg_core_up_q", "reg_dfe_up_q"]
reason = "each domain's reset state, a level that the other two domains sample; each registered view of it returns to the domain it shows, which comes up only once both views are low"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.u_reset_sync.meta", "u_reg_reset.u_reset_sync.rst_n_out"]
reason = "register domain reset, asserted at once and released on reg_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dfe_rst_n"]
to = ["u_dfe_reset.u_reset_sync.meta", "u_dfe_reset.u_reset_sync.rst_n_out"]
reason = "DFE domain reset, asserted at once and released on dfe_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.u_reset_sync.meta", "u_core_reset.u_reset_sync.rst_n_out"]
reason = "core domain reset, asserted at once and released on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_dfe_ctrl.control_word"]
to = ["u_seq.control_q"]
reason = "trigger and memory-test request held in the DFE domain and loaded in the core domain on the toggle of u_control_handshake"

[[crossing]]
scheme = "qualified"
from = ["u_rx_ingest.slot_beat", "u_rx_ingest.slot_chip"]
to = ["u_rx_ingest.smp_data"]
reason = "sample sets held in one of three DFE slots until the core domain has sent them, selected on the toggle of that slot's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_rx_ingest.slot_flags"]
to = ["u_rx_ingest.set_flags"]
reason = "set flags held with their sample set and loaded on the toggle of that slot's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr.command_word"]
to = ["u_dfe_ctrl.ant_mask", "u_dfe_ctrl.command_bits", "u_dfe_ctrl.delay", "u_dfe_ctrl.probe_blocks"]
reason = "configuration and commands held in the register domain and loaded in the DFE domain on the toggle of u_command_handshake"

[[crossing]]
scheme = "qualified"
from = ["u_dfe_ctrl.command_reply"]
to = ["u_csr.arm_refused", "u_csr.bist_refused"]
reason = "the DFE logic's answer to a command, written as it acknowledges the command and loaded in the register domain on that acknowledge of u_command_handshake"

[[crossing]]
scheme = "qualified"
from = ["u_seq.answer_word"]
to = ["u_dfe_ctrl.answer_q"]
reason = "memory-test answer held in the core domain and loaded in the DFE domain on the toggle of u_answer_handshake"

[[crossing]]
scheme = "qualified"
from = ["u_seq.status_word"]
to = ["u_csr.block_cycles", "u_csr.core_busy", "u_csr.frame_count", "u_csr.matrix_ready", "u_csr.overrun_count"]
reason = "core status held until acknowledged and loaded in the register domain on the toggle of u_core_status_handshake"

[[crossing]]
scheme = "qualified"
from = ["u_dfe_ctrl.status_word"]
reason = "DFE status held until acknowledged and loaded in the register domain on the toggle of u_dfe_status_handshake"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data, taken only in shift mode; in the functional mode scan_en is 0 and no flop loads it"
