set stage $::env(FIGURES_STAGE)
set misses {}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc miss {text} {
  lappend ::misses $text
}

# Cells, taps and macros over the core, as the floorplan counts them. Fill and decap cells are
# left out.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {100.0 * $used / $core_area}]
}

# FLOORPLAN
# The band is the layout's: its target utilization and tolerance.
if {$stage eq "floorplan"} {
  source flow/platform.tcl
  source flow/settings.tcl
  read_db $::env(FLOW_DIR)/floorplan.odb
  set value [utilization [ord::get_db_block]]
  figure utilization_floorplan_pct [format %.2f $value]
  set low [expr {$target_utilization - $utilization_tolerance}]
  set high [expr {$target_utilization + $utilization_tolerance}]
  if {$value < $low || $value > $high} {
    miss "utilization at the floorplan is [format %.2f $value]%, outside [format %g $low] to [format %g $high]%"
  }
} elseif {$stage eq "final"} {
  set previous_stage fill
  set clock_tree_built 1
  source flow/load_corners.tcl
  constrain_on read_stage_spef $flow_dir/fill.spef

  # UTILIZATION
  figure utilization_final_pct [format %.2f [utilization $block]]

  # THRESHOLD SHARE
  # Every standard cell counts but fill, decap and taps, which have no function.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  figure slvt_cells $slvt
  figure standard_cells $cells
  figure slvt_share_pct [format %.2f $share]
  if {$share > 32.0} {
    miss "SLVT is [format %.2f $share]% of the cells, over 32%"
  }

  # PORT REGISTERS
  # The port budgets count from the mean clock arrival at the registers, so each register on a port
  # path spends its own offset from that mean out of its interface's budget. A register's arrival
  # is taken midway between its early and late arrival, as the constraints take the mean. Clock
  # gates on port paths stand upstream in the tree by design and are reported apart.
  source /opt/signoff/sdc.tcl
  set port_offset_limit 30.0   ;# ps, from the port budgets in the specification

  proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
    return [dict keys $found]
  }

  proc midway_arrival {pin scene} {
    sta::with_output_to_variable text {
      report_arrival -scene $scene -digits 3 [get_pins $pin]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at $pin: $text"
    }
    return [expr {($early + $late) / 2.0}]
  }

  # A damaged copy, for the self-test: one chunk register's clock comes two delay cells late.
  if {[info exists ::env(DAMAGE_PORT_CLOCK)]} {
    if {[llength [get_pins -quiet $::env(DAMAGE_PORT_CLOCK)]] != 1} {
      error "no pin $::env(DAMAGE_PORT_CLOCK) to damage"
    }
    foreach step {1 2} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $::env(DAMAGE_PORT_CLOCK)] \
        -buffer_name damage_clock_$step -net_name damage_clock_$step
    }
  }

  set groups {
    sel   {sel_valid sel_row_first* sel_row_last*}   {sel_ready}
    chunk {s_chunk_tvalid s_chunk_tdata* s_chunk_tkeep* s_chunk_tlast s_chunk_tuser}   {s_chunk_tready}
    value {m_val_tready}   {m_val_tvalid m_val_tdata* m_val_tkeep* m_val_tlast m_val_tuser}
  }
  set registers {}
  set gates {}
  foreach {group inputs outputs} $groups {
    set endpoints [get_fanout -from [get_ports $inputs] -endpoints_only]
    set startpoints [get_fanin -to [get_ports $outputs] -startpoints_only]
    set count 0
    foreach pin [lsort -unique [concat [clock_pins $endpoints] [clock_pins $startpoints]]] {
      if {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        dict set gates $pin $group
      } else {
        dict set registers $pin $group
        incr count
      }
    }
    if {$count == 0} {
      error "no port registers found on the $group ports"
    }
    figure port_registers_$group $count
  }
  figure port_registers [dict size $registers]
  figure port_clock_gates [dict size $gates]

  foreach {scene corner} {slow ss fast ff} {
    set mean [mean_clock_arrival clk $scene]
    figure clock_mean_arrival_${corner}_ps [format %.1f $mean]
    foreach {kind pins} [list register $registers gate $gates] {
      set earliest 1e9
      set latest -1e9
      dict for {pin group} $pins {
        set offset [expr {[midway_arrival $pin $scene] - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest [expr {max($latest, $offset)}]
        if {$kind eq "register" && abs($offset) > $port_offset_limit} {
          miss "port register $pin ($group) is clocked [format %+.1f $offset] ps from the mean at $corner, over $port_offset_limit ps"
        }
      }
      if {[dict size $pins] > 0} {
        figure port_${kind}_offset_earliest_${corner}_ps [format %.1f $earliest]
        figure port_${kind}_offset_latest_${corner}_ps [format %.1f $latest]
      }
    }
  }

  # BUMPS
  # Each line of the bump list is one feed point of a bump on an M9 strap. The bump must stand on
  # the checkerboard, with VDD where row and column add up to an even number, its landing must lie
  # wholly on the die, and the point must lie on a strap of its own rail.
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set reach [expr {$bump_landing / 2.0}]
  set bump_file [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "$flow_dir/bumps.csv"}]
  set lines [split [string trim [read [open $bump_file]]] "\n"]
  if {[lindex $lines 0] ne "rail,row,column,layer,x_um,y_um"} {
    error "unexpected heading in $bump_file: [lindex $lines 0]"
  }

  set fed {VDD {} VSS {}}
  foreach line [lrange $lines 1 end] {
    if {[llength [split $line ,]] != 6} {
      error "unparsed line in $bump_file: $line"
    }
    lassign [split $line ,] rail row column layer x y
    if {$rail ni {VDD VSS}} {
      error "unknown rail in $bump_file: $line"
    }
    set center_x [expr {($column + 0.5) * $bump_pitch}]
    set center_y [expr {($row + 0.5) * $bump_pitch}]
    set expected_rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    if {$rail ne $expected_rail} {
      miss "bump at row $row, column $column is listed on $rail, but the checkerboard puts $expected_rail there"
      continue
    }
    if {$center_x - $reach < 0 || $center_y - $reach < 0 ||
        $center_x + $reach > $die_width || $center_y + $reach > $die_height} {
      miss "the landing of the $rail bump at row $row, column $column leaves the die"
      continue
    }
    if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} {
      miss "feed point $x, $y lies outside the landing of the $rail bump at row $row, column $column"
      continue
    }
    set on_strap 0
    foreach swire [[$block findNet $rail] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer &&
            [microns [$shape xMin]] <= $x && $x <= [microns [$shape xMax]] &&
            [microns [$shape yMin]] <= $y && $y <= [microns [$shape yMax]]} {
          set on_strap 1
        }
      }
    }
    if {!$on_strap} {
      miss "feed point $x, $y of the $rail bump at row $row, column $column is on no $layer strap of $rail"
      continue
    }
    dict lappend fed $rail "$row,$column"
  }

  set on_die 0
  for {set row 0} {($row + 0.5) * $bump_pitch + $reach <= $die_height} {incr row} {
    for {set column 0} {($column + 0.5) * $bump_pitch + $reach <= $die_width} {incr column} {
      incr on_die
    }
  }
  figure bumps_on_die $on_die
  foreach rail {VDD VSS} {
    set bumps [llength [lsort -unique [dict get $fed $rail]]]
    figure bumps_[string tolower $rail] $bumps
    if {$bumps == 0} {
      miss "no bump feeds $rail"
    }
  }
} else {
  error "FIGURES_STAGE must be floorplan or final, not $stage"
}

# VERDICT
foreach text $misses {
  puts "MISS $text"
}
exit [expr {[llength $misses] > 0}]
