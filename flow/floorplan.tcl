source flow/platform.tcl
source flow/settings.tcl
source flow/checks.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design bafa_rld
use_flow_grade
read_constraints constraints/func.sdc
check_constraints $flow_dir/floorplan_constraints.rpt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline was frozen at RTL freeze from the synthesized area at 48% utilization, with the die
# 1.5 times as wide as it is high and the core inset by the margin on every side. Utilization
# counts cells, taps and macros over the core; taps stand every two distances along a row,
# staggered by one distance from row to row, with one at each end.
set site_width [microns [[[$db findMaster $tap_master] getSite] getWidth]]
set row_height [microns [[[$db findMaster $tap_master] getSite] getHeight]]
set tap_width [microns [[$db findMaster $tap_master] getWidth]]
set core_width $frozen_core_width
set core_height $frozen_core_height
set rows [expr {round($core_height / $row_height)}]
set taps_per_row [expr {2 + int($core_width / (2 * $tap_distance))}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Stacked macros stand four rows apart. Abutted, the pins at a macro's lower and upper edges
# (rd_out[0], we_in, ce_in, clk) could only be reached across the neighbour's obstruction, which
# left M4 spacing faults and shorts after detailed routing.
set stack_gap 1.08

# Chunk buffers: two stacks of three, flush with the south edge so that no short rows are left
# under them, buffer 0 at the bottom. The even-word macros stand at the east edge of the west
# strip with their pins facing east (MY, which DEF calls FN). The odd-word macros stand against the
# core's east edge with their pins facing west. A buffer's two macros sit at the same height, so the
# unpacker between the columns takes 256 bits from each side.
set chunk_width [microns [[$db findMaster fakeram7_64x256] getWidth]]
set chunk_height [microns [[$db findMaster fakeram7_64x256] getHeight]]
set stack_bottom $core_bottom
set even_column_left [snap [expr {$core_left + $west_strip_width}] $site_width]
set odd_column_left [expr {$core_right - $chunk_width}]
foreach inst [instances_of fakeram7_64x256] {
  if {![regexp {g_buffer\\?\[(\d)\\?\].*g_half\\?\[(\d)\\?\]} [$inst getName] -> buffer half]} {
    error "cannot tell the buffer and word half of [$inst getName]"
  }
  set y [expr {$stack_bottom + $buffer * ($chunk_height + $stack_gap)}]
  if {$half == 0} {
    place_at $inst $even_column_left $y MY
  } else {
    place_at $inst $odd_column_left $y R0
  }
}

# Run index pages: a facing pair flush with the south edge of the west strip, their pins towards the
# channel between them. The west page is flipped (pins east), the east page upright (pins west).
set page_width [microns [[$db findMaster fakeram_256x128] getWidth]]
set page_height [microns [[$db findMaster fakeram_256x128] getHeight]]
set pages [instances_of fakeram_256x128]
set east_page_left [snap [expr {$even_column_left - $macro_gap - $page_width}] $site_width]
place_at [lindex $pages 0] $core_left $core_bottom MY
place_at [lindex $pages 1] $east_page_left $core_bottom R0

# Selection FIFO: both halves stacked north of the east page, their pins facing west to the sel_*
# pins. The rows between them and the west edge hold the capture registers and select_in.
set fifo_height [microns [[$db findMaster fakeram7_128x64] getHeight]]
set fifo_left $east_page_left
set fifo_bottom [snap [expr {$core_bottom + $page_height + 2 * $macro_halo}] $row_height]
set fifo_top [expr {$fifo_bottom + 2 * $fifo_height + $stack_gap}]
set fifo_index 0
foreach inst [instances_of fakeram7_128x64] {
  place_at $inst $fifo_left [expr {$fifo_bottom + $fifo_index * ($fifo_height + $stack_gap)}] R0
  incr fifo_index
}

# KEEP-OUTS
# Every macro gets a halo that the placer keeps clear and the rows are cut around.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
check_macros

# PINS
# Chunk beats enter from the south and value beats leave to the north, both between the chunk
# columns. The selection link faces the selection FIFO on the west edge, with the test, clock and
# reset pins north of it. A layout that is a drop-in for an earlier release names that release's
# pin table in its settings, and every signal pin takes the layer and rectangle that the table gives
# it. Otherwise the pins are placed afresh inside these regions, each where its logic stands.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

if {$pin_plan ne ""} {
  set plan [open $pin_plan]
  set planned {}
  while {[gets $plan line] >= 0} {
    if {[lindex $line 0] ne "pin"} {
      continue
    }
    lassign $line - order name direction use layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend planned $name
  }
  close $plan
  set ports [lsort [port_names *]]
  if {[lsort $planned] ne $ports} {
    error "the pin plan names [llength $planned] pins, the netlist has [llength $ports] ports, and the two differ"
  }
} else {
  # REGIONS
  # | pins                               | edge  | from                    | to                     |
  # | s_chunk_*                          | south | even column's halo      | odd column's halo      |
  # | m_val_*                            | north | even column's halo      | odd column's halo      |
  # | sel_*                              | west  | east page's halo        | selection FIFO's top   |
  # | clk rst_n tck tms tdi tdo trst_n   | west  | selection FIFO's top    | core top               |
  # | scan_in*, scan_out*                | west  | selection FIFO's top    | core top               |
  set stream_left [expr {$even_column_left + $chunk_width + $macro_halo}]
  set stream_right [expr {$odd_column_left - $macro_halo}]
  set west_pins_bottom [expr {$core_bottom + $page_height + $macro_halo}]
  set_io_pin_constraint -pin_names [port_names s_chunk_*] -region bottom:$stream_left-$stream_right
  set_io_pin_constraint -pin_names [port_names m_val_*] -region top:$stream_left-$stream_right
  set_io_pin_constraint -pin_names [port_names sel_*] -region left:$west_pins_bottom-$fifo_top
  set_io_pin_constraint -pin_names [port_names clk rst_n tck tms tdi tdo trst_n scan_*] \
    -region left:$fifo_top-$core_top

  # The scan pins go in chain order, each input beside its output, since chain k is stitched in the
  # k-th band from the south.
  set scan_pins {}
  foreach input [lsort -dictionary [port_names scan_in*]] output [lsort -dictionary [port_names scan_out*]] {
    lappend scan_pins $input $output
  }
  set_io_pin_constraint -pin_names $scan_pins -group -order
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers

# REPORT
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set report [open $flow_dir/floorplan.rpt w]
puts $report [format "die           %.3f x %.3f um (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core          %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells         %.1f um2" $cell_area]
puts $report [format "macros        %.1f um2" $macro_area]
puts $report [format "taps          %.1f um2" $tap_area]
puts $report [format "utilization   %.2f %%" [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
close $report

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
