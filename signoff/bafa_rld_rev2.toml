include = ["signoff/bafa_rld.limits.toml", "signoff/bafa_rld.bumps.toml"]
design = "build/rev2/design.json"

# Revision 2 is a metal-only change on the release 1.1 layout, made by the ECO script in eco/rev2 on
# a copy of the sources with the patches there applied.
[files]
synth = "build/rev2/synth/bafa_rld.v"
def = "build/rev2/flow/fill.def"
gds = "build/rev2/flow/bafa_rld.gds"

# FROZEN
# Only wiring may change, and the masks from M5 up stay as release 1.1 drew them.
[frozen]
start = "build/flow/fill.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_08_0", "spare_08_1"]
reason = "revision 2 is built in metal only from the spare cells and revision ties of release 1.1, and the two spare flops of group 08 join the clk tree as the status stretch registers"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change routes 14 nets: five new ones, and nine that gain or lose pins (the split tie of bit 29
# among them). The two empty nets of the moved version ties have no wire.
[[goal]]
figure = "nets_rerouted"
max = 14

# POWER
[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["build/rev2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev2/src/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/rev2/src/constraints/mbist.sdc"]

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
reason = "BIST status reaches tck through two-stage synchronizers, with done and refused settled a clk cycle before running can fall and the fail bits, bounded to 500 ps, before done"

[[crossing]]
scheme = "synchroniser"
from = ["spare_08_1"]
reason = "the running register of revision 2 is a spare flop, whose inverted output reaches the tck synchronizer of the running bit through the group's inverter alone"
