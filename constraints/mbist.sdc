source [file join [file dirname [info script]] grade.sdc]
set clk_period $grade_period
source [file join [file dirname [info script]] common.sdc]

# MODE
# At-speed memory BIST: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is left free, unlike in func, so that its register, each SRAM wrapper's port mux
# and the macro pins behind it are timed at the clk period on both sides of the mux, as when a test
# starts or ends.

source [file join [file dirname [info script]] datapath.sdc]
