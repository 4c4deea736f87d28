set previous_stage $::env(STAGE)
set clock_tree_built 1
set reference_from_extraction 1
source flow/load_corners.tcl

# EXTRACTED TIMING
constrain_on read_stage_spef $flow_dir/$previous_stage.spef
stage_report $previous_stage
hold_census $previous_stage
