# RELEASE 2.1 LAYOUT
# Signed off as bafa_rld at 1.0 GHz and bafa_rld_1g2 at 1.2 GHz. These settings rebuild release 2.1's
# layout exactly; a change here moves a released layout.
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
# Chains by location alone, as released.
set scan_order_by_clock_gate 0

# CLOCK TREE
# Each SRAM's clock buffer is a sibling of its nearest register leaf buffer.
set sram_clock_level 1

# PLACEMENT
set place_density 0.62

# GRADE
# Built for the 1.2 GHz grade, as synthesis is, and signed off at both grades.
set flow_clk_period_ps 833

# HOLD MARGINS
# Each covers the loss of hold slack at FF between that stage's estimate and extraction for 99% of
# endpoints. The ECO round reads the sign-off's own extraction, and its margin covers the register
# that the port budgets count from, which two loaded corners choose apart from the sign-off's one, and
# the estimated wires of the cells that the round adds.
set hold_margin_placement 9.0     ;# ps
set hold_margin_global_route 8.0  ;# ps
set hold_margin_eco 7.0           ;# ps
