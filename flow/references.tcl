# PORT REFERENCE REGISTERS
# Behind a built tree the constraints count each clock's port budgets from the register nearest the
# mean clock arrival at the registers. The sign-off times one corner a session, on the layout and its
# extraction, and so takes that register corner by corner. This session does the same for one corner
# of a routed stage, as OpenROAD, on the stage's DEF and SPEF, and writes for each clock the register
# that it takes, so that the layout tool's sessions with both corners loaded can count each corner's
# budgets from that corner's own register (flow/load_corners.tcl).
# Inputs: FLOW_DIR, STAGE, REFERENCE_CORNER (slow or fast) and REFERENCES, the file written.
source flow/platform.tcl
source flow/settings.tcl
set stage $::env(STAGE)
set corner $::env(REFERENCE_CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs [lmap lib $slow_libs {only_file [string map {_SS_ _FF_} $lib]}]
} else {
  error "REFERENCE_CORNER must be slow or fast, not $corner"
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# As the sign-off reads them: the parasitics, then the constraints behind a built tree.
read_spef $flow_dir/$stage.spef
set ::clock_tree_built 1
use_flow_grade
read_sdc constraints/func.sdc

# Every clock that the constraints count port budgets from gets its register; a clock without one
# (no register behind the tree) stops the session.
set out [open $::env(REFERENCES) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "no reference register for clock $clock: $reference"
  }
  puts $out "$corner $clock [get_full_name [lindex $reference $at+1]]"
}
close $out
