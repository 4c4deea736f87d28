set previous_stage floorplan
source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bumps land on M9, so M9 and M8 carry wide interleaved straps that pass both rails under every
# landing. No signal routes there, so their width is set by the drop alone, at 1.8 um per rail every
# 6 um within the kit's 2 um limit. M7 to M5 only step down to the rails, and stay sparse since the
# unpacker's crossbar routes on them; each layout sets their widths and pitches.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# A VDD strap every 6 um stands under the centre of each bump in an even column, and a VSS strap
# under each in an odd one, since the bump pitch is seven and a half strap pitches. Every 20 um
# landing then covers three or four straps of its own rail.
set top_strap_pitch 6.0
set core_left [microns [[$block getCoreArea] xMin]]
set top_strap_offset [expr {fmod($bump_pitch / 2 - $core_left, $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider spacing between V6 and V8 cuts than the vias that pdngen picks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The deck passes a V7 cut only where it ends an M8 wire, so every cut under these straps is
# flagged, whatever its size or pitch. The arrays stay full, since fewer cuts would only raise the drop.
add_pdn_connect -grid core -layers {M7 M8}

# MACRO GRID
# The SRAM supply pins are M4 bands across each macro, joined from the M5 straps above. The halo keeps
# the core straps clear of the pin edge, whose M4 tracks are all taken by signal pins. The drop
# analysis charges each selection FIFO macro 4.8 mW on 361 um2, so each rail has a strap every 2.7 um.
# The straps are 0.408 um wide, the widest in the LEF's width table within the deck's 0.48 um M5
# limit, and each join to a band or to an M6 strap takes seven cuts. The M4 pads of these joins pass
# the deck's M4 width rule only when merged with the bands, so a GDS for the deck must draw the SRAM
# black boxes with their LEF pins.
# Every master gets a grid of its own, so that its straps stand centred and at least 2 um from both
# edges, which holds in either orientation.
set sram_strap_width 0.408
set sram_strap_spacing 1.35   ;# VDD to VSS, centre to centre
set sram_strap_margin 2.0     ;# strap centre to macro edge
foreach master $macro_masters {
  set macro_width [microns [[$db findMaster $master] getWidth]]
  set pairs [expr {int(($macro_width - 2 * $sram_strap_margin) / $sram_strap_spacing + 1) / 2}]
  set offset [expr {($macro_width - (2 * $pairs - 1) * $sram_strap_spacing) / 2}]
  define_pdn_grid -name $master -macro -cells "^$master\$" -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $master -layer M5 -width $sram_strap_width -pitch [expr {2 * $sram_strap_spacing}] \
    -offset $offset -number_of_straps $pairs
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
