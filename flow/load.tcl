source flow/platform.tcl
source flow/settings.tcl
source flow/checks.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/$previous_stage.odb
source_hook opt_options
use_flow_grade
read_constraints constraints/func.sdc
source [file join $platform_dir setRC.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
