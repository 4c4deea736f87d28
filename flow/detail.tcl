set previous_stage scan_stitch
source flow/load.tcl

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# REPAIR AND LEGALIZE
# Every switching port gets a buffer, then slew, capacitance and fanout are repaired before the
# cells go to legal sites.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# CHECKS
# Cells reach the rails only once they stand in rows, so the grid is checked again here.
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins
check_constraints $flow_dir/detail_constraints.rpt

write_db $flow_dir/detail.odb
write_def $flow_dir/detail.def
write_verilog -remove_cells [list $tap_master] $flow_dir/detail.v

# TIMING AT SS
# Clocks are ideal until the tree is built, so these figures leave out skew and insertion delay.
estimate_parasitics -placement
set report $flow_dir/detail_timing.rpt
proc heading {text} {
  set out [open $::report a]
  puts $out "\n$text"
  close $out
}
report_design_area > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

# Walker recursion: the next position, the macro address that it drives, and the window read back.
heading "WALKER LOOP"
report_checks -path_delay max -to [get_cells u_walker.pos*] -digits 1 >> $report
report_checks -path_delay max -from [get_cells u_walker.pos*] -digits 1 >> $report
report_checks -path_delay max -to [get_cells u_walker.*] -digits 1 >> $report

# Skip unit: the cursor entries and the row pointer, compared and stepped every cycle.
heading "SKIP UNIT LOOP"
report_checks -path_delay max -to [get_cells {u_skip.cur* u_skip.next* u_skip.row*}] -digits 1 >> $report
