set previous_stage eco
set clock_tree_built 1
source flow/load_corners.tcl

# FILLERS
# Every gap in the rows gets a filler, so that wells and rails run through for the deck. A gap
# takes the threshold flavour of its neighbours, so fillers of all three are offered. Decap cells
# stay out: put in after routing, they can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $flow_dir/fill.odb
write_def $flow_dir/fill.def
