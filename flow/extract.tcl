source flow/platform.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. Each takes the platform's figure, which its RC
# file states in kohm, as the sign-off's extraction does.
set rc_file [open [file join $platform_dir setRC.tcl]]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no cut resistance found in the platform's RC file"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $flow_dir/$stage.spef
