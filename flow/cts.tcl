set previous_stage spares
set clock_tree_built 0
source flow/load_corners.tcl

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform prices clock wire at about 51 ohm/um. The tree is routed on M5 and above, near
# 19 ohm/um, so its estimate takes M5's values.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the ten macros on a tree of their own, clocked well ahead of the
# registers. Their pins leave the clock net here and join the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# TREES
# clk and tck are built with buffers alone, so that every leaf keeps the polarity of its root. The
# buffers and the slew aim are the layout's (clock_tree_buffers, clock_slew_limit).
set clock_skew_limit 30      ;# ps, inside the 50 ps that port registers may stand off the mean
set tree_options {}
source_hook cts_options
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr root_only \
  {*}$tree_options

# SRAMS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its pin, a sibling of the register leaf buffer
# that stands nearest to it. That leaf must hang, through buffers alone, below the net that fed the
# macro before, so no gated leaf is taken. Hung on the leaf net itself, a macro in the east column
# drew 80 um of leaf wire and a 260 ps edge. A layout may hang the buffer a level or more higher in
# that leaf's branch (sram_clock_level above 1), so that the macro is clocked one buffer early; the
# branch never goes above the net that fed the macro. A layout may also give the level macro by
# macro in sram_clock_level_by_macro, as pairs of a pattern of the instance name, read without the
# database's escapes, and a level; the first pattern that matches decides, and a macro that none
# matches takes sram_clock_level.
proc macro_clock_level {name} {
  set name [string map {\\ {}} $name]
  if {[info exists ::sram_clock_level_by_macro]} {
    foreach {pattern level} $::sram_clock_level_by_macro {
      if {[string match $pattern $name]} {
        return $level
      }
    }
  }
  return $::sram_clock_level
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc nets_above {net} {
  set chain [list $net]
  while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    dict set leaves $net [center [$driver getBBox]]
  }
}

set macro_clock_buffer BUFx4_ASAP7_75t_L
set report [open $flow_dir/cts.rpt w]
foreach {pin source} $sram_clocks {
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_distance 0
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[lsearch -exact [nets_above $net] $source] < 0} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no register leaf below [$source getName] for [[$pin getInst] getName]"
  }
  set parent [[[driver_of $best] findITerm A] getNet]
  set above [nets_above $best]
  set macro_level [macro_clock_level [[$pin getInst] getName]]
  for {set level 1} {$level < $macro_level && [lindex $above [expr {$level + 1}]] ne ""} {incr level} {
    if {[lindex $above $level] eq $source} {
      break
    }
    set parent [lindex $above [expr {$level + 1}]]
  }
  $pin connect $parent

  # The buffer stands just outside the halo, on the side of the macro that holds its pins.
  set macro [$pin getInst]
  set macro_x [lindex [center [$macro getBBox]] 0]
  set step [expr {$macro_halo + 1.0}]
  set buffer_x [expr {[microns $x] + ($x < $macro_x ? -$step : $step)}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$macro getName]/clk] \
    -location [list $buffer_x [microns $y]] -buffer_name sram_clock -net_name sram_clock
  puts $report [format "%-56s level %d from %-24s beside leaf %-24s %5.1f um away" [$macro getName] $level \
    [$parent getName] [$best getName] [microns $best_distance]]
}
close $report

# REPAIR BEHIND THE TREE
# The constraints are read again on the tree's estimated wires. Setup is repaired at SS, and hold at
# both corners with the margin that covers the placement estimate's error against extraction.
set ::clock_tree_built 1
constrain_on estimate_parasitics -placement
repair_design
hold_census cts_before_repair
set places [cell_places]
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_options
repair_hold $hold_margin_placement
keep_spare_reach $places cts
detailed_placement
check_placement -verbose

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def

estimate_parasitics -placement
stage_report cts
hold_census cts
