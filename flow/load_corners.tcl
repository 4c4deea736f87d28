source flow/platform.tcl
source flow/settings.tcl

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF, so both are loaded.
# Each FF view is taken from the same release as its SS view.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [only_file [string map {_SS_ _FF_} $lib]]
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/$previous_stage.odb
source_hook opt_options

# CONSTRAINTS
# The flow times the modes together. scan_en and the BIST select are left free, unlike in the func
# mode, so that the shift paths from QN to SI and the BIST bus into the SRAMs are repaired too.
# Behind a built tree the SDC takes its port budgets from the mean clock arrival, so it is read
# again once the tree stands.
proc read_flow_constraints {} {
  use_flow_grade
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]

  # The SRAMs' hold comes from a typical view that may understate it at FF, so every stage repairs
  # their inputs that much further. An uncertainty set on a clock pin takes the place of the clock's.
  set macro_clocks [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_margin_sram}] $macro_clocks
}

source [file join $platform_dir setRC.tcl]
set ::clock_tree_built $clock_tree_built
if {!$clock_tree_built} {
  read_flow_constraints
}

# PARASITICS FIRST
# Behind a built tree each port budget counts from the register nearest the mean clock arrival,
# and that register is chosen when the constraints are read. The parasitics therefore come first,
# as in the sign-off's sessions. Read before them, the constraints took a register about 7 ps late
# at FF, so the flow read hold on port paths that much better than the sign-off. The parasitics
# are given again after the constraints, because the timer keeps the reduced load of every net
# that the constraints have timed.
proc constrain_on {args} {
  uplevel #0 $args
  read_flow_constraints
  uplevel #0 $args
}

# Each corner reads the extraction by name. With one read for both, OpenROAD's timer read hold at
# FF 1.4 ps worse than the sign-off on the skip unit's worst path.
proc read_stage_spef {file} {
  read_spef -corner slow $file
  read_spef -corner fast $file
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# HOOKS
# Options and commands that only the layout tool knows stand in its own hook files, named by
# LAYOUT_HOOKS, so that these scripts also run in plain OpenROAD.
# HOLD REPAIR
# Hold is repaired after setup and on its own, with the kit's delay cells allowed: HB4xp67 gives
# about three times the delay of BUFx2 for 1.4 times its area. They stay barred elsewhere, since
# their drive is weak. Options that only the layout tool knows come from the hook.
# Only the LVT delay cells are freed. Left to itself, the repair put an RVT HB1xp67 at an SRAM
# address pin, 115 ps at SS on the walker's address path for 3 ps of hold at FF, and it keeps the
# setup margin as well, so that it mends hold on the short branches instead.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_options {}
set routed_setup_options {}
set tree_setup_options {}
source_hook repair_options

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin {*}$::hold_options
  set_dont_use $::hold_cells
}

# STAGE REPORT
# Area, the slack of each side at each corner, the tree and the electrical limits, after every stage
# from the clock tree on.
# SPARE REACH
# The spare groups stand before the tree, and the setup repair behind the tree and after global
# routing may move cells along late paths or off sagging rails, further than the spread that the
# groups allow for. Where a layout sets keep_spare_reach, a cell that such a repair took out of its
# reach, less a margin for legalization, goes back to where it stood before the repair, if it was in
# reach there. Distances are Manhattan, from the cell's centre to the centre of a group's cells, as
# the spare check measures them.
set spare_reach_margin 2.0    ;# um

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

proc spare_group_centres {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
      set box [$inst getBBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] left bottom right top
        set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      }
      dict set boxes $group $edges
    }
  }
  set centres {}
  dict for {group edges} $boxes {
    lassign $edges left bottom right top
    lappend centres [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  return $centres
}

proc spare_distance {inst centres} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best inf
  foreach centre $centres {
    lassign $centre group_x group_y
    set best [expr {min($best, abs($x - $group_x) + abs($y - $group_y))}]
  }
  return [microns $best]
}

proc spare_bound {name} {
  foreach unit $::spare_weighted_units {
    if {[string match $unit.* $name]} {
      return $::spare_reach_weighted
    }
  }
  return $::spare_reach
}

proc keep_spare_reach {places stage} {
  if {![info exists ::keep_spare_reach] || !$::keep_spare_reach} {
    return
  }
  set centres [spare_group_centres]
  if {[llength $centres] == 0} {
    error "no spare group to keep the cells' reach to"
  }
  set report [open $::flow_dir/${stage}_spare_reach.rpt w]
  set moved 0
  dict for {name place} $places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set limit [expr {[spare_bound $name] - $::spare_reach_margin}]
    set distance [spare_distance $inst $centres]
    if {$distance <= $limit} {
      continue
    }
    set now [$inst getLocation]
    $inst setLocation {*}$place
    set before [spare_distance $inst $centres]
    if {$before > $limit} {
      $inst setLocation {*}$now
      puts $report [format "%-48s %6.2f um from a group, %6.2f um before the repair: left" $name $distance $before]
      continue
    }
    incr moved
    puts $report [format "%-48s %6.2f um from a group, back to %6.2f um" $name $distance $before]
  }
  puts $report "$moved cells moved back within the spare reach"
  close $report
}

proc stage_report {stage} {
  set report $::flow_dir/${stage}_timing.rpt
  report_design_area > $report
  foreach corner {slow fast} {
    set out [open $report a]
    puts $out "\nCORNER $corner"
    close $out
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $report
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $report
    report_clock_skew -corner $corner >> $report
    report_clock_latency -corner $corner >> $report
  }
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
}

# HOLD CENSUS
# The hold slack of every endpoint at each corner, one line an endpoint, so that the estimate of a
# stage can be set against extraction endpoint by endpoint, and the endpoints that a repair was
# meant for can be counted.
proc hold_census {name} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -format end > $::flow_dir/${name}_hold_${corner}.rpt
  }
}
