source flow/platform.tcl
source flow/settings.tcl
lassign $::env(HANDOFF_NETLISTS) netlist lvs_netlist
set work_dir $::env(HANDOFF_WORK)

read_db $flow_dir/fill.odb

# NETLISTS
# Fill, decap and tap cells have no function, so the functional netlist leaves them out. The LVS
# netlist keeps every cell with its supply pins.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $netlist
write_verilog -include_pwr_gnd $lvs_netlist

# ABSTRACT
# The signal pins are taken from the layout tool's abstract. The supply pins and obstructions are
# written afresh from the DEF afterwards, with a gap of each layer's minimum spacing around a pin.
write_abstract_lef $work_dir/abstract.lef

set tech [[ord::get_db] getTech]
set out [open $work_dir/spacings.txt w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "[$layer getName] [expr {double([$layer getSpacing]) / [$tech getDbUnitsPerMicron]}]"
  }
}
close $out
