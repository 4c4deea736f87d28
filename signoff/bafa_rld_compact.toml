include = ["signoff/bafa_rld_compact.limits.toml", "signoff/bafa_rld_compact.bumps-$phase.toml"]
name = "bafa_rld_compact-$phase"
design = "design.json"

# The compact derivative is signed off in both bump phases, which differ only in the feed points:
# even puts a VDD bump at the die's lower-left corner, odd a VSS bump (signoff run ... -D phase=odd).
[vars]
phase = "even"

[files]
synth = "build/compact/synth/bafa_rld.v"
def = "build/compact/flow/fill.def"
gds = "build/compact/flow/bafa_rld.gds"

# POWER
# Each phase's feed points on the M9 straps stand in the included bafa_rld_compact.bumps-PHASE.toml,
# which the flow writes from the grid.
[power]
workload = "test=workload"

# MODES
# The constraints take the clk period from CLK_PERIOD_PS: the specification's 1,000 ps. Shift runs
# clk at 10 ns and keeps that period for the crossing bounds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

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
