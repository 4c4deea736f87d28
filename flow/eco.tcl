set previous_stage route
set clock_tree_built 1
source flow/load_corners.tcl

set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
# The round repairs what extraction of the routed wires still shows: setup, hold, slew and
# capacitance. Nets that the repair touches fall back to estimates from their new global routes.
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/eco_start.spef
read_spef $flow_dir/eco_start.spef
stage_report eco_start

# Every signal net is known by its pins and where their cells stand, so that the nets that the
# repair changes or moves can be found afterwards.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend places [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# REPAIR
set hold_margin 10           ;# ps, as at the clock tree and global route
set start [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REROUTE
# The wires of every net whose pins changed or moved are taken off, and the router lays them
# again from their new global routes around the wires that stay.
set changed 0
dict for {name places} [net_pins] {
  if {[dict exists $start $name] && [dict get $start $name] eq $places} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
detailed_route -output_drc $flow_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def

# TIMING AFTER THE ROUND
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
stage_report eco
