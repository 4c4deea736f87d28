set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set previous_stage $eco_input
set clock_tree_built 1
# The round reads the extraction of its input, and so the port reference registers taken on it.
set reference_from_extraction 1
source flow/load_corners.tcl

set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
# The round reads the sign-off's extraction of the routed layout, made from its DEF.
constrain_on read_stage_spef $flow_dir/$eco_input.spef
stage_report ${eco_output}_start
hold_census ${eco_output}_start

# WHAT EXTRACTION SHOWS
# The round repairs only what misses on extracted wires: setup below 0, hold below the round's
# margin, and slew, capacitance or fanout limits. A database that misses nothing is written back
# unchanged.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set repair_setup [expr {$setup_slack < 0}]
set repair_hold_needed [expr {$hold_slack < $hold_margin_eco}]
set repair_limits [expr {$limit_misses > 0}]
set report [open $flow_dir/${eco_output}_changes.rpt w]
puts $report [format "setup %.2f ps, hold %.2f ps (margin %.1f), limit misses %d" \
  $setup_slack $hold_slack $hold_margin_eco $limit_misses]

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

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set changed_nets 0
if {$repair_setup || $repair_hold_needed || $repair_limits} {
  set start_pins [net_pins]
  set start_masters [cell_masters]

  # REPAIR
  global_route -start_incremental
  if {$repair_limits} {
    repair_design
  }
  if {$repair_setup} {
    repair_timing -setup {*}$routed_setup_options
  }
  if {$repair_hold_needed} {
    repair_hold $hold_margin_eco
  }

  # LEGALIZATION
  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set end_masters [cell_masters]
  set added 0
  set resized 0
  set removed 0
  dict for {name master} $end_masters {
    if {![dict exists $start_masters $name]} {
      incr added
    } elseif {[dict get $start_masters $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $start_masters {
    if {![dict exists $end_masters $name]} {
      incr removed
    }
  }

  # REROUTE
  # The wires of every net whose pins changed or moved are taken off, and the router lays them
  # again from their new global routes around the wires that stay.
  dict for {name places} [net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $places} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
  }
  puts $report "cells added $added, resized $resized, removed $removed"
  global_route -end_incremental -congestion_report_file $flow_dir/${eco_output}_congestion.rpt
  detailed_route -output_drc $flow_dir/${eco_output}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
} else {
  puts $report "cells added 0, resized 0, removed 0"
}
puts $report "nets routed again $changed_nets"
close $report
puts "nets routed again: $changed_nets"

write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def
