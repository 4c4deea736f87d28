set flow_dir $::env(FLOW_DIR)

# FLOORPLAN
set core_margin 1.35         ;# five rows, so the core corner stays on the site grid
set west_strip_width 50.0    ;# index pages, selection FIFO, TAP and BIST west of the even-word column
set macro_halo 2.16          ;# eight rows of keep-out around every macro
set macro_gap 2.16           ;# between the west strip's macros and the even-word column
set tap_distance 25.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M1-M7

# POWER GRID
set bump_pitch 45.0
set bump_landing 20.0

# SCAN
set scan_chains 8
set scan_enable_fanout 24

# SETUP MARGIN
# Setup is repaired 40 ps past zero behind the tree and after global routing, and hold repair keeps
# that margin, since extracted wires take back part of it.
set setup_margin 40.0             ;# ps

# HOLD MARGINS
# Each layout sets the margins of its stages. The flow adds the SRAM margin to every stage's margin
# at the SRAM inputs, since their views are typical only. The constraints' hold uncertainty is
# repeated here, because the pins' own uncertainty replaces it.
set hold_margin_sram 20.0         ;# ps
set hold_uncertainty 8.0          ;# ps

# SPARE CELLS
# A group holds the flop, inverter, buffers and gates that the netlist uses most, and one tie cell
# that holds every input low, the spare flops' clocks too.
set spare_group {
  SDFHx1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AO32x1_ASAP7_75t_R 1
  OA332x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 30.0                 ;# um, Manhattan, from any standard cell to a full group
set spare_reach_weighted 20.0        ;# um, for the units most likely to change
set spare_weighted_units {u_walker u_skip u_value_out u_tap u_mbist}
set spare_bin 3.0                    ;# um, the grid on which group sites are chosen
set spare_spread 5.0                 ;# um, how far legalization and later repairs may move a group or a cell
set spare_bin_fill 0.80              ;# most cell area in a bin that takes a group
# At 0.75 the TAP and BIST cells between release 1.2's west pins and the macros found no bin with
# room within their 20 um, once the pins stood where release 1.2 has them.
set spare_crossbar_unit u_unpacker
set spare_crossbar_share 0.25        ;# crossbar cell area above which a bin takes no group

# CLOCK TREE
# The register trees' buffers and the clock slew that the tree builder aims at, at SS, unless a layout
# sets its own. 45 ps at SS reads about 32 ps at TT, against the 60 ps that the sign-off allows.
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_limit 45      ;# ps at SS

# LAYOUT
# Each layout has a file of its own settings in flow/layouts, which LAYOUT_SETTINGS names: its
# outline, pins, grid straps, placement density, hold margins and the grade that it is built at.
if {![info exists ::env(LAYOUT_SETTINGS)] || ![file isfile $::env(LAYOUT_SETTINGS)]} {
  error "LAYOUT_SETTINGS must name a layout's settings in flow/layouts"
}
source $::env(LAYOUT_SETTINGS)
