source flow/platform.tcl
source flow/settings.tcl

set eco_dir $::env(ECO_DIR)
set sdc_file $::env(ECO_SDC)

# DESIGN
# The routed DEF with the held wires put back is the layout of revision 2.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [only_file [string map {_SS_ _FF_} $lib]]
}
foreach lib $macro_libs {
  read_liberty -corner fast $lib
}
read_def $eco_dir/fill.def
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]

set report [open $eco_dir/finish.rpt w]

# ROUTING CHECKS
# The router counts the rule violations of the wires as they stand. The held pieces whose lower
# ends lost their pins are stubs, which the wiring check reports as dead ends.
detailed_route -check_only -output_drc $eco_dir/fill_drc.rpt
set markers [dict create]
set handle [open $eco_dir/fill_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    dict incr markers $kind
  }
}
close $handle
puts $report "router markers [expr {[dict size $markers] ? $markers : 0}]"
puts $report "wiring faults [check_wiring -verbose]"

write_db $eco_dir/fill.odb

# SCAN CHAINS
# Each chain is walked back from its scan output, through buffers, inverters and the output gate,
# and its registers are listed from scan input to scan output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_file [open $eco_dir/scan_chains.txt w]
set stitch [open $eco_dir/scan_stitch.rpt w]
set flop_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  while {1} {
    set bterms [$net getBTerms]
    if {[llength [lsearch -all -inline -exact [lmap bterm $bterms {$bterm getName}] "scan_in\[$chain\]"]]} {
      break
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      error "chain $chain: [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set order [linsert $order 0 [$inst getName]]
      set next SI
    } elseif {[regexp {^(BUF|HB|INV|AND2)} $master]} {
      set next A
    } else {
      error "chain $chain passes $master [$inst getName]"
    }
    set net [[$inst findITerm $next] getNet]
  }
  puts $stitch [format "%-12s %-12s %5d flops, %s to %s" "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $order] \
    [lindex $order 0] [lindex $order end]]
  puts $chain_file "chain $chain: [llength $order] registers from scan_in\[$chain\] to scan_out\[$chain\]"
  foreach name $order {
    puts $chain_file "  $name"
  }
  incr flop_count [llength $order]
}
puts $stitch "scan flops: $flop_count in $scan_chains chains"
close $stitch
close $chain_file

# NETLIST AND PARASITICS
write_verilog $eco_dir/fill.v
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $eco_dir/fill.spef
read_spef $eco_dir/fill.spef

# TIMING OF THE CHANGE
# Setup and hold through every pin that the change connected, at both corners, with the flow's
# own reading of the constraints and scan_en free, so that the shift paths are timed too.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach name [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
      if {[llength $path]} {
        puts $report [format "%-4s %-5s %8.1f ps  %s" $delay $corner [expr {[get_property $path slack] * 1.0}] [get_full_name $pin]]
      }
    }
  }
}
close $report
