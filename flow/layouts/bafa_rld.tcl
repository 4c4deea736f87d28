# MAIN LAYOUT
# Signed off as bafa_rld at 1.0 GHz and bafa_rld_1g2 at 1.2 GHz, a drop-in replacement of releases
# 1.2 to 3.1: release 2.1's outline, pins, bumps and straps, with the settings found to spend fewer
# hold cells and less standard-cell power (run R23). On revision 3's netlist these settings build
# release 3.2's layout exactly (run R25); a change here moves a released layout.
set layout_name bafa_rld

# OUTLINE
# Frozen at RTL freeze from the synthesized area at 48% utilization: a die of 235.170 x 156.600 um.
set frozen_core_width 232.470
set frozen_core_height 153.900
set target_utilization 48.0      ;# percent of the core, cells, taps and macros
set utilization_tolerance 1.0    ;# percent

# PINS
# Release 1.2's pins, which a drop-in keeps.
set pin_plan tests/fixtures/bafa_rld_1.2_pins.txt

# GRID STRAPS
# M5 to M7 step down from the top straps to the rails: layer, width, pitch and offset in um.
set grid_straps {
  M5 0.12 10.8 2.7
  M6 0.288 10.8 2.7
  M7 0.544 10.8 5.4
}

# BUMP PHASES
# The phase names the rail of the bump at the lower-left corner: even is VDD.
set bump_phases {even}

# SCAN
# Within each half band the chains take the flops of one clock gate after another, as in the compact
# derivative, since shift links between gates took most of the scan inputs' hold cells (release 2.1
# ordered by location alone).
set scan_order_by_clock_gate 1

# CLOCK TREE
# Each SRAM's clock buffer hangs above its nearest register leaf buffer in the same branch, so that
# the macro's 50 ps library hold time at its inputs is met with fewer hold cells: the run index pages
# and the selection FIFOs two levels above, the chunk buffers three. Each level moves about 16 ps at
# SS from the macro's input setup to its hold. The levels are each macro's choice from its input
# setup at SS and its hold at FF in run R23 (doc/plan.rst, section Recovery of the main layout).
set sram_clock_level 3
set sram_clock_level_by_macro {{u_chunk_buffer.*} 4}
# The tree aims at 55 ps of clock slew at SS (about 40 ps at TT, against the sign-off's 60 ps), which
# built a lighter tree than 45 ps; 60 ps left the routed tree too uneven (run R23).
set clock_slew_limit 55      ;# ps at SS

# PLACEMENT
set place_density 0.62

# SPARE REACH
# The setup repair after global routing moved a cell of the walker 18.8 um, out of its spare group's
# 20 um reach (run R23), so a cell that a repair takes out of reach goes back.
set keep_spare_reach 1

# GRADE
# Built for the 1.2 GHz grade, as synthesis is, and signed off at both grades.
set flow_clk_period_ps 833

# HOLD MARGINS
# The compact derivative's margins, kept by trial (run R23). Measured against the sign-off's
# extraction at FF over the endpoints within 60 ps of hold other than SRAM inputs, the tree stage
# loses about 13 ps and global routing about 10 ps at the 1st percentile, and the ECO round, which
# reads the extraction itself, mends the rest with a few cells.
set hold_margin_placement 11.5    ;# ps
set hold_margin_global_route 6.0  ;# ps
set hold_margin_eco 7.0           ;# ps
