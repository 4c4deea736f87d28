# laypnr pads ends that already meet the hold margin unless told not to, and behind the tree its
# setup repair may move cells and place a crowded die again, which a routed database can't afford.
set hold_options {-hold_missed_only}
set routed_setup_options {-skip_cell_moves -skip_placing_again}
# Where a layout keeps its cells in place behind the tree (tree_repair_keeps_cells), the tree stage's
# setup repair moves no cell, neither along late paths nor off sagging supply rails, so that every
# cell stays within the reach of the spare groups placed before it.
if {[info exists ::tree_repair_keeps_cells] && $::tree_repair_keeps_cells} {
  lappend tree_setup_options -skip_cell_moves
}
