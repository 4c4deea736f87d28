source flow/platform.tcl
source flow/settings.tcl

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF, so both are loaded.
# Each FF view is taken from the same release as its SS view.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [only_file [string map {_SS_ _FF_} $lib]]
}

# The registers of STAGE_references.txt, one line a corner and clock, as a dict of corner and clock.
# A missing file, an unparsed line or a corner without a register for each clock stops the session.
proc read_port_references {file} {
  if {![file exists $file]} {
    error "no port reference registers $file"
  }
  set references {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(slow|fast) (\S+) (\S+)$} $line -> corner clock pin]} {
      error "$file: unparsed line: $line"
    }
    dict set references $corner $clock $pin
  }
  close $handle
  foreach corner {slow fast} {
    if {![dict exists $references $corner] ||
        [lsort [dict keys [dict get $references $corner]]] ne {clk tck}} {
      error "$file: corner $corner lacks a register for clk or tck"
    }
  }
  return $references
}

# PORT REFERENCES BY CORNER
# Behind a built tree the port budgets count from the register nearest the mean clock arrival, which
# the sign-off takes at each corner in a session of its own. With both corners in one mode, the
# constraints take one register for both, and registers whose mean arrival lies within 0.05 ps of
# each other can differ by over 1 ps in the early arrival that hold counts from (run R27). Where a
# layout sets port_reference_by_corner, a session on an extracted routed stage (one that sets
# reference_from_extraction) therefore times each corner in a mode of its own, whose constraints
# count from the register that OpenROAD took at that corner on the stage's DEF and SPEF, as the
# sign-off does (flow/references.tcl, written to STAGE_references.txt). Other sessions, and every
# session of a layout without the setting, load both corners in one mode.
set port_references {}
if {[info exists port_reference_by_corner] && $port_reference_by_corner &&
    [info exists reference_from_extraction] && $reference_from_extraction} {
  set port_references [read_port_references $flow_dir/${previous_stage}_references.txt]
}
if {[dict size $port_references]} {
  # Both corners' libraries are read alike, and each corner's scene names its own once the
  # parasitics are read (read_stage_spef).
  foreach lib [concat $slow_libs $macro_libs $fast_libs] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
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
  if {[info exists ::reference_pins]} {
    trace add execution source leave take_reference_pins
    read_sdc constraints/func.sdc
    trace remove execution source leave take_reference_pins
  } else {
    read_sdc constraints/func.sdc
  }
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
# With a mode for each corner, the parasitics are read once, by name, before the scenes and their
# constraints.
proc constrain_on {args} {
  if {[dict size $::port_references]} {
    uplevel #0 $args
    foreach corner {slow fast} {
      set_mode $corner
      set ::reference_pins [dict get $::port_references $corner]
      read_flow_constraints
    }
    unset ::reference_pins
    return
  }
  uplevel #0 $args
  read_flow_constraints
  uplevel #0 $args
}

# Each corner reads the extraction by name. With one read for both, OpenROAD's timer read hold at
# FF 1.4 ps worse than the sign-off on the skip unit's worst path.
proc read_stage_spef {file} {
  if {[dict size $::port_references]} {
    if {[info exists ::corner_scenes]} {
      error "the extraction of a session with a mode for each corner is read once"
    }
    read_spef -name extraction $file
    set_mode slow
    define_scene slow -mode slow -liberty [concat $::slow_libs $::macro_libs] -spef extraction
    set_mode fast
    define_scene fast -mode fast -liberty [concat $::fast_libs $::macro_libs] -spef extraction
    set ::corner_scenes 1
    return
  }
  read_spef -corner slow $file
  read_spef -corner fast $file
}

# The constraints source the sign-off's helper, whose at_mean_arrival takes the register nearest the
# mean arrival across every loaded corner. In a corner's own mode it is replaced, once the helper
# has been read, by the corner's register from the references; as the helper does, it first has
# every clock propagate through the tree.
proc take_reference_pins {command code result op} {
  if {[lindex $command 0] ne "source" || [file tail [lindex $command end]] ne "sdc.tcl"} {
    return
  }
  proc ::at_mean_arrival {clock} {
    foreach other [all_clocks] {
      if {![$other is_virtual] && ![$other is_propagated]} {
        set_propagated_clock $other
      }
    }
    if {![dict exists $::reference_pins $clock]} {
      error "no port reference register for clock $clock"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::reference_pins $clock]]]
  }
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
