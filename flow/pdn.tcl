set previous_stage floorplan
source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bumps land on M9, so M9 and M8 carry wide interleaved straps that pass both rails under every
# landing. 1.6 um per rail every 8 um is the sheet estimate's 2 um every 10 um, at the strap width
# that the kit's deck was seen to pass. M7 to M5 only step down to the rails, and stay sparse since
# the unpacker's crossbar routes on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider spacing between V6 and V8 cuts than the vias that pdngen picks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bands across each macro, joined from the M5 straps above. The halo keeps
# the core straps clear of the pin edge, whose M4 tracks are all taken by signal pins.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 4.32
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# BUMPS
# Bumps stand on a 45 um checkerboard from half a pitch in at the lower-left corner, VDD where row and
# column add up to an even number. A bump feeds the block only where its whole landing lies on the
# die, and then through the M9 straps of its own rail under the landing. Each such strap gives one
# feed point, at the bump's height, for the sign-off drop analysis.
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set reach [expr {$bump_landing / 2}]
set straps {VDD {} VSS {}}
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend straps $rail [list [microns [$shape xMin]] [microns [$shape xMax]]]
      }
    }
  }
}

set bumps [open $flow_dir/bumps.csv w]
puts $bumps "rail,row,column,layer,x_um,y_um"
set fed {VDD 0 VSS 0}
for {set row 0} {($row + 0.5) * $bump_pitch + $reach <= $die_height} {incr row} {
  for {set column 0} {($column + 0.5) * $bump_pitch + $reach <= $die_width} {incr column} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set points 0
    foreach strap [dict get $straps $rail] {
      lassign $strap left right
      if {$left >= $x - $reach && $right <= $x + $reach} {
        puts $bumps [format "%s,%d,%d,M9,%.3f,%.3f" $rail $row $column [expr {($left + $right) / 2}] $y]
        incr points
      }
    }
    if {$points == 0} {
      error "the $rail bump at row $row, column $column has no $rail strap under its landing"
    }
    dict incr fed $rail
  }
}
close $bumps
puts "bumps feeding the block: VDD [dict get $fed VDD], VSS [dict get $fed VSS]"

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
