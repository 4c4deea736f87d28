source flow/platform.tcl
source flow/settings.tcl
set mode $::env(MODE)
set report_file $::env(REPORT)

# CORNERS
define_corners slow fast
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [only_file [string map {_SS_ _FF_} $lib]]
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/fill.odb

# The port budgets follow the parasitics, so they come before the constraints and again after.
proc parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/fill.spef
  }
}
set ::clock_tree_built 1
parasitics
read_sdc constraints/$mode.sdc
parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATH SUMMARY
# Each path is described by the units whose cells it passes, its cells, the straight distance from
# its first cell to its last, and the distance that its wires must cover from cell to cell.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}

proc describe {path_end} {
  set places {}
  set units {}
  set cells {}
  # The path's pins run from the endpoint back through the launching clock; the clock's part is
  # left out.
  set start [get_full_name [$path_end startpoint]]
  set data_pins {}
  foreach pin [[$path_end path] pins] {
    set data_pins [linsert $data_pins 0 $pin]
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  foreach pin $data_pins {
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
      set bterm [$::block findBTerm $name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend places [list [$box xCenter] [$box yCenter]]
      set unit "port $name"
    } else {
      set inst_name [get_full_name [$pin instance]]
      set inst [$::block findInst $inst_name]
      set box [$inst getBBox]
      lappend places [list [$box xCenter] [$box yCenter]]
      dict set cells $inst_name 1
      set unit [unit_of $inst_name]
    }
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  lassign [lindex $places 0] x0 y0
  lassign [lindex $places end] x1 y1
  set straight [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set covered 0.0
  for {set index 1} {$index < [llength $places]} {incr index} {
    lassign [lindex $places [expr {$index - 1}]] xa ya
    lassign [lindex $places $index] xb yb
    set covered [expr {$covered + (abs($xb - $xa) + abs($yb - $ya)) / double($::dbu)}]
  }
  return [format "%8.1f ps  %4d cells  %6.1f um apart  %6.1f um of wire  %s -> %s\n%19s%s" \
    [expr {[$path_end slack] * 1e12}] [dict size $cells] $straight $covered \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] "" [join $units " > "]]
}

# REPORT
# The ten worst setup paths at SS and the ten worst hold paths at SS and FF, over every path group.
set out [open $report_file w]
puts $out "mode $mode, [file tail $::env(FLOW_DIR)]/fill.odb with fill.spef"
foreach {side corner label} {max slow "setup at SS" min slow "hold at SS" min fast "hold at FF"} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $label paths in mode $mode"
  }
  puts $out "\n[string toupper $label]"
  foreach path_end [lrange $ends 0 9] {
    puts $out [describe $path_end]
  }
}
puts $out "\nWORST SETUP PATH AT SS"
close $out
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $report_file
puts "worst paths of $mode written to $report_file"
