set previous_stage pdn
source flow/load.tcl

# SCAN TWINS
# Every flop on clk becomes the scan flop of the same drive and threshold, with the same QN output.
# Flops without a twin stay: the reset synchronizer and the level synchronizers have asynchronous
# set and clear pins, which no scan flop has, and the TAP registers run on tck.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

set clk_flops [get_cells [all_registers -clock [get_clocks clk] -edge_triggered -cells]]
set swapped 0
set kept {}
foreach cell $clk_flops {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }

  # Replace the instance under its own name, with D, CLK and QN on the same nets. SI and SE are
  # joined when the chains are stitched after global placement.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
check_supply_pins

set report [open $flow_dir/scan_swap.rpt w]
puts $report "clk flops swapped to scan twins: $swapped"
puts $report "clk flops left without scan: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $flow_dir/scan_swap.odb
write_def $flow_dir/scan_swap.def
