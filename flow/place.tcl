set previous_stage scan_swap
source flow/load.tcl

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Timing-driven, with room kept for routes, since the unpacker's crossbar is bound by wires.
global_placement -timing_driven -routability_driven -density $place_density

# CHECKS
# The swapped flops' scan inputs and enables stay open until the chains are stitched, so the
# endpoints are checked in the next stage.
check_macros
check_supply_pins

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
