include = "signoff/bafa_rld.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bafa_rld.v"
def = "build/flow/fill.def"
gds = "build/flow/bafa_rld.gds"

# POWER
# Each bump feeds its rail through the M9 straps under its 20 um landing, one line a bump, in
# rows from the south. Only bumps whose landing lies wholly on the die are listed.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 15.350, 22.500], ["M9", 23.350, 22.500], ["M9", 31.350, 22.500],
  ["M9", 103.350, 22.500], ["M9", 111.350, 22.500], ["M9", 119.350, 22.500],
  ["M9", 199.350, 22.500], ["M9", 207.350, 22.500],
  ["M9", 63.350, 67.500], ["M9", 71.350, 67.500],
  ["M9", 151.350, 67.500], ["M9", 159.350, 67.500],
  ["M9", 15.350, 112.500], ["M9", 23.350, 112.500], ["M9", 31.350, 112.500],
  ["M9", 103.350, 112.500], ["M9", 111.350, 112.500], ["M9", 119.350, 112.500],
  ["M9", 199.350, 112.500], ["M9", 207.350, 112.500],
]
sources.VSS = [
  ["M9", 59.350, 22.500], ["M9", 67.350, 22.500], ["M9", 75.350, 22.500],
  ["M9", 155.350, 22.500], ["M9", 163.350, 22.500],
  ["M9", 19.350, 67.500], ["M9", 27.350, 67.500],
  ["M9", 107.350, 67.500], ["M9", 115.350, 67.500],
  ["M9", 195.350, 67.500], ["M9", 203.350, 67.500], ["M9", 211.350, 67.500],
  ["M9", 59.350, 112.500], ["M9", 67.350, 112.500], ["M9", 75.350, 112.500],
  ["M9", 155.350, 112.500], ["M9", 163.350, 112.500],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the clk reset asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP registers directly, as IEEE 1149.1 defines; the TAP stays in Test-Logic-Reset while tms is high, and the integration notes require tms high while trst_n rises, so its release needs no synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control[0]"]
reason = "the BIST start bit reaches clk as a level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control"]
reason = "the BIST mask and invert bits change only while start is low and are copied into clk registers when the synchronized start rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
reason = "BIST status reaches tck through two-stage synchronizers, the fail bits stable once done is set"
