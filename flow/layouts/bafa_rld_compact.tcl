# COMPACT DERIVATIVE LAYOUT
# Signed off as bafa_rld_compact at 1.0 GHz, in both bump phases. The same RTL and synthesized
# netlist as the main layout, in the outline that the tallest macro stack allows.
set layout_name bafa_rld_compact

# OUTLINE
# The chunk buffer stacks are three macros high, 142.56 um with their gaps, so 530 rows leave two
# rows above them inside the top macros' halo. 4,000 sites make the die 1.5 times as wide as it is
# high: 218.700 x 145.800 um.
set frozen_core_width 216.000
set frozen_core_height 143.100
set target_utilization 56.0      ;# percent of the core, cells, taps and macros
set utilization_tolerance 1.0    ;# percent

# PINS
# Release 3.0's pins, placed from the data flow by the regions in the floorplan script and shipped
# in its pin table, which a later layout keeps so that it stays a drop-in for release 3.0.
set pin_plan doc/bafa_rld_compact_pins.txt

# GRID STRAPS
# M5 to M7 step down from the top straps to the rails: layer, width, pitch and offset in um.
set grid_straps {
  M5 0.12 10.8 2.7
  M6 0.288 10.8 2.7
  M7 0.544 10.8 5.4
}

# BUMP PHASES
# The phase names the rail of the bump at the lower-left corner: even is VDD, odd is VSS. Copies
# 225 um apart alternate, so the layout is signed off in both.
set bump_phases {even odd}

# SCAN
# Within each half band the chains take the flops of one clock gate after another, since shift
# links between gates took most of the scan inputs' hold cells in the first trial.
set scan_order_by_clock_gate 1

# CLOCK TREE
# Each SRAM's clock buffer hangs above its nearest register leaf buffer, so that the macro's 50 ps
# library hold time at its inputs is met with fewer hold cells: the chunk buffers one level above,
# since their address inputs are the tightest setup paths, and the run index pages and the selection
# FIFOs two, as in the main layout, since their inputs have over 160 ps of setup. The tree aims at
# 55 ps of clock slew at SS, as the main layout's does. On revision 3's netlist these took the hold
# cells from 3,433 to 2,629 and setup in the flow from +54 to +75 ps, with the pins placed afresh
# (run R25).
set sram_clock_level 2
set sram_clock_level_by_macro {{u_run_index.*} 3 {u_select_in.*} 3}
set clock_slew_limit 55      ;# ps at SS

# PLACEMENT
set place_density 0.62

# SPARE REACH
# A cell that a setup repair takes out of its spare group's reach goes back, as in the main layout.
set keep_spare_reach 1

# PORT REFERENCES
# The ECO round and the reports of the extracted stages time each corner in a mode of its own, whose
# port budgets count from the register that the sign-off takes at that corner (flow/load_corners.tcl,
# section Port references by corner). With one register for both corners the flow read hold on the
# ports scan_in[1] and scan_in[2] 1.25 ps (FF) and 3.16 ps (SS) better than the sign-off (run R25).
set port_reference_by_corner 1

# GRADE
# Built and signed off at the specification's 1.0 GHz alone.
set flow_clk_period_ps 1000

# HOLD MARGINS
# Measured against the sign-off's extraction at FF, over the endpoints within 60 ps of hold other
# than SRAM inputs, as the loss that 99% of them stay within; the tree stage's loss is counted with
# the global route repair's gain taken out. Trial 1 read 11.3 ps behind the tree and 5.6 ps after
# global routing, which these margins take rounded up. Trial 3 read 16.4 ps behind the tree, but
# trial 4, repaired at 16.5 ps, put a hold cell on nearly every shift link (2,441 scan inputs against
# 244) and closed with 10 ps less setup, while at 11.5 ps the ECO round mended what was left with 36
# cells. The ECO round reads the extraction itself and keeps 7 ps.
set hold_margin_placement 11.5    ;# ps
set hold_margin_global_route 6.0  ;# ps
set hold_margin_eco 7.0           ;# ps
