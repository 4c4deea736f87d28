set previous_stage detail
source flow/load.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set columns [expr {int(ceil(([microns [$core xMax]] - $core_left) / $spare_bin))}]
set rows [expr {int(ceil(([microns [$core yMax]] - $core_bottom) / $spare_bin))}]

proc bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - $::core_left) / $::spare_bin)))}]
  set row [expr {min($::rows - 1, max(0, int(($y - $::core_bottom) / $::spare_bin)))}]
  return [list $column $row]
}

proc bin_center {column row} {
  return [list [expr {$::core_left + ($column + 0.5) * $::spare_bin}] [expr {$::core_bottom + ($row + 0.5) * $::spare_bin}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELLS BY BIN
# Every bin counts its standard cells, those of the weighted units apart, and the area that they
# and the crossbar's cells take.
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set weighted($column,$row) 0
    set other($column,$row) 0
    set used($column,$row) 0.0
    set crossbar($column,$row) 0.0
    set blocked($column,$row) 0
    set in_halo($column,$row) 0
  }
}

set weighted_pattern "^([join $spare_weighted_units |])\\."
set crossbar_pattern "^$spare_crossbar_unit\\."
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set bin [join [bin_of {*}[inst_center $inst]] ,]
  set name [$inst getName]
  if {[regexp $weighted_pattern $name]} {
    incr weighted($bin)
  } else {
    incr other($bin)
  }
  set area [inst_area $inst]
  set used($bin) [expr {$used($bin) + $area}]
  if {[regexp $crossbar_pattern $name]} {
    set crossbar($bin) [expr {$crossbar($bin) + $area}]
  }
  incr cell_count
}

# The signal pins of the macros and of the block count as cells too, because hold repair and the
# port buffers put cells beside them after this stage.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK} || [$pin getNet] eq "NULL"} {
      continue
    }
    set box [$pin getBBox]
    incr other([join [bin_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] ,])
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$port getBBox]
  incr other([join [bin_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] ,])
}

# KEEP-OUTS
# No group stands in a macro or its halo, nor where the crossbar's cells fill a bin, since the
# funnel shifter and expander need every track there.
set bin_area [expr {$spare_bin * $spare_bin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [bin_of [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}]] first_column first_row
  lassign [bin_of [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set blocked($column,$row) 1
      set in_halo($column,$row) 1
    }
  }
}

set crossbar_bins 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$crossbar($column,$row) > $spare_crossbar_share * $bin_area} {
      set blocked($column,$row) 1
      incr crossbar_bins
    }
  }
}

# A group needs room for its cells beside those already in the bin.
set group_area 0.0
foreach {master_name count} $spare_group {
  set group_area [expr {$group_area + $count * [microns [[$db findMaster $master_name] getWidth]] *
    [microns [[$db findMaster $master_name] getHeight]]}]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$used($column,$row) + $group_area > $spare_bin_fill * $bin_area} {
      set blocked($column,$row) 1
    }
  }
}

# GROUP SITES
# A cell is covered by a group whose bin centre lies within its reach, less a bin for the cell's
# place in its bin and the spread that legalization gives the group. Sites are picked greedily,
# each time the free bin that covers the most cells not yet covered, until none is left.
set slack [expr {$spare_bin + $spare_spread}]
set reach_bins [expr {int(floor(($spare_reach - $slack) / $spare_bin))}]
set reach_bins_weighted [expr {int(floor(($spare_reach_weighted - $slack) / $spare_bin))}]
if {$reach_bins_weighted < 0} {
  error "the weighted reach of $spare_reach_weighted um is shorter than a bin and the spread"
}

proc covered_by {column row reach} {
  set found {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set span [expr {$reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set x [expr {$column + $dx}]
      set y [expr {$row + $dy}]
      if {$x >= 0 && $x < $::columns && $y >= 0 && $y < $::rows} {
        lappend found $x,$y
      }
    }
  }
  return $found
}

set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {!$blocked($column,$row)} {
      lappend candidates [list $column $row]
      set near_weighted($column,$row) [covered_by $column $row $reach_bins_weighted]
      set near_other($column,$row) [covered_by $column $row $reach_bins]
    }
  }
}

set sites {}
while {1} {
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    set bin [join $candidate ,]
    set gain 0
    foreach near $near_weighted($bin) {
      incr gain $weighted($near)
    }
    foreach near $near_other($bin) {
      incr gain $other($near)
    }
    if {$gain > $best_gain} {
      set best $bin
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    break
  }
  lappend sites [split $best ,]
  foreach near $near_weighted($best) {
    set weighted($near) 0
  }
  foreach near $near_other($best) {
    set other($near) 0
  }
}

# CROWDED SITES
# Cells that no free bin reaches take a group in a bin that the fill or the crossbar keeps out, but
# not a halo: the bin that reaches the most of them, the least filled of equals. Legalization then
# finds the group room next to the cells already there.
set crowded_sites {}
while {1} {
  set best ""
  set best_gain 0
  set best_used 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {!$blocked($column,$row) || $in_halo($column,$row)} {
        continue
      }
      set gain 0
      foreach near [covered_by $column $row $reach_bins_weighted] {
        incr gain $weighted($near)
      }
      foreach near [covered_by $column $row $reach_bins] {
        incr gain $other($near)
      }
      if {$gain > $best_gain || ($gain > 0 && $gain == $best_gain && $used($column,$row) < $best_used)} {
        set best $column,$row
        set best_gain $gain
        set best_used $used($column,$row)
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign [split $best ,] column row
  lappend sites [list $column $row]
  lappend crowded_sites [list $column $row]
  foreach near [covered_by $column $row $reach_bins_weighted] {
    set weighted($near) 0
  }
  foreach near [covered_by $column $row $reach_bins] {
    set other($near) 0
  }
}

set uncovered 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    incr uncovered [expr {$weighted($column,$row) + $other($column,$row)}]
  }
}
if {$uncovered > 0} {
  error "$uncovered cells lie beyond the reach of every free bin"
}

# GROUPS
# Each group stands at the centre of its bin, with every input on its own tie net. Cells and nets
# are kept from repair, so that nothing takes them away or buffers them.
set report [open $flow_dir/spares.rpt w]
set group 0
set spare_count 0
foreach site $sites {
  lassign [bin_center {*}$site] x y
  set prefix [format spare_%02d $group]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  set members [list $tie]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $low
    }
  }
  set member 0
  foreach {master_name count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$member]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
          $pin connect $low
        }
      }
      lappend members $inst
      incr member
      incr spare_count
    }
  }
  foreach inst $members {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  set crowded [expr {[lsearch -exact $crowded_sites $site] >= 0 ? " in a crowded bin" : ""}]
  puts $report [format "%s at (%.1f, %.1f) um, %d cells and a tie%s" $prefix $x $y $member $crowded]
  incr group
}
global_connect

# REVISION FIELD
# The unused tie of each revision bit stands beside the tie that drives it, so that a metal-only
# change needs only a short wire.
set revision_bits 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_tap\.g_revision\\?\[\d\\?\]\.u_revision\.g_\w+)\.u_tie$} [$inst getName] -> path]} {
    continue
  }
  set spare_tie_inst [$block findInst $path.u_spare_tie]
  if {$spare_tie_inst eq "NULL"} {
    error "no unused tie beside [$inst getName]"
  }
  $spare_tie_inst setLocation {*}[$inst getLocation]
  $spare_tie_inst setPlacementStatus PLACED
  foreach tie [list $inst $spare_tie_inst] {
    $tie setDoNotTouch 1
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
  incr revision_bits
}
if {$revision_bits != 4} {
  error "found $revision_bits revision bits, not 4"
}

set share [expr {100.0 * ($spare_count + $group) / ($cell_count + $spare_count + $group)}]
puts $report [format "groups %d, spare cells %d and %d ties, %.2f%% of %d standard cells" $group $spare_count \
  $group $share [expr {$cell_count + $spare_count + $group}]]
puts $report [format "bins of %.1f um, %d in the crossbar, reach %d bins and %d bins for the weighted units" \
  $spare_bin $crossbar_bins $reach_bins $reach_bins_weighted]
puts $report "groups in crowded bins: [llength $crowded_sites]"
close $report

# LEGALIZATION
# The cells placed before stay where they are, so that only the spares and the unused ties move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]] &&
      ![string match *u_spare_tie [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supply_pins
check_constraints $flow_dir/spares_constraints.rpt

write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
write_verilog -remove_cells [list $tap_master] $flow_dir/spares.v
