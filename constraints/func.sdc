source [file join [file dirname [info script]] grade.sdc]
set clk_period $grade_period
source [file join [file dirname [info script]] common.sdc]

# MODE
# Functional operation: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# The SRAM wrappers take their functional ports. The switch of their muxes is timed in mbist.
set_case_analysis 0 [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]

source [file join [file dirname [info script]] datapath.sdc]
