set previous_stage cts
set clock_tree_built 1
source flow/load_corners.tcl

# LAYERS
# Signals may use M1 to M7, but M1 holds the cells' pins, so routes start on M2 as the kit's own
# flow does. Clock trunks keep to M4 and above. M8 and M9 carry the supply alone.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The router's final congestion table goes to the overflow report, and any overflow stops the
# stage, with the congestion report naming the gcells. The router accepts overflow of the adjusted
# capacity where free tracks remain, so the table is read here instead. A table that is missing
# or can't be read stops the stage too.
set overflow_report $flow_dir/route_overflow.rpt
file delete $overflow_report
proc checked_global_route {step args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "global routing failed at $step: $message"
  }
  set start [string first "Final congestion report:" $text]
  set table {}
  if {$start >= 0} {
    foreach line [lrange [split [string range $text $start end] "\n"] 1 end] {
      lappend table $line
      if {[string match Total* $line]} {
        break
      }
    }
  }
  set pattern {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$}
  if {![regexp $pattern [string trim [lindex $table end]] -> horizontal vertical overflow]} {
    error "global routing at $step printed no congestion table that could be read"
  }
  set out [open $::overflow_report a]
  puts $out "$step\n[join $table "\n"]\n"
  close $out
  if {$overflow > 0} {
    error "global routing at $step overflows by $overflow tracks; see $::flow_dir/route_congestion.rpt"
  }
}

checked_global_route "first route" -congestion_report_file $flow_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The constraints come once the global routes stand. Each repair is legalized and its nets routed
# again before the next one.
constrain_on estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt

estimate_parasitics -global_routing
hold_census global_route_before_repair
set places [cell_places]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_global_route
keep_spare_reach $places global_route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt
check_placement -verbose

# The incremental routes print no table, so the repaired design is routed once more in full. The
# table comes only with -verbose.
checked_global_route "after repair" -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route
hold_census global_route

# ANTENNAS
# The kit's LEF states no antenna rule, so this must find nothing. A count above zero stops the stage.
set antenna_faults [check_antennas -report_file $flow_dir/route_antennas.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations after global routing"
}

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
