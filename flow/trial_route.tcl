# TRIAL GLOBAL ROUTE
# For judging a floorplan before the clock tree: the legalized placement with its spare cells is
# routed globally on ideal clocks, with the same layers as the route stage. The stage writes the
# router's congestion table, the gcells that overflow, the routing guides for the congestion map,
# and setup and hold at SS and FF on the router's parasitics, with scan flops, clock gates, OCV and
# uncertainty in. It writes no database, and the flow does not go on from it.
set previous_stage spares
set clock_tree_built 0
source flow/load_corners.tcl

set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_dont_use $dont_use_cells

utl::redirectStringBegin
set failed [catch {global_route -allow_congestion -verbose -guide_file $flow_dir/trial_route.guide \
  -congestion_report_file $flow_dir/trial_route_congestion.rpt} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$failed} {
  error "trial global routing failed: $message"
}
set start [string first "Final congestion report:" $text]
if {$start < 0} {
  error "trial global routing printed no congestion table"
}
set out [open $flow_dir/trial_route_overflow.rpt w]
puts $out [string range $text $start end]
close $out

estimate_parasitics -global_routing
stage_report trial_route
hold_census trial_route
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $flow_dir/trial_route_setup.rpt
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3 \
  >> $flow_dir/trial_route_setup.rpt
