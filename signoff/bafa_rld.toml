include = "signoff/bafa_rld.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bafa_rld.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
scheme = "reset"
from = ["trst_n"]
reason = "the TAP reset is asynchronous at its registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
reason = "MBIST_CTRL reaches clk as levels through two-stage synchronizers, its configuration stable while start is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
reason = "BIST status reaches tck through two-stage synchronizers, the fail bits stable once done is set"
