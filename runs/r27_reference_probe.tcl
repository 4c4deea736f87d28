# Run R27's probe of the ports' reference register on a filled layout, one corner a session, as the
# sign-off times it. Run by the layout tool (tools/README.rst) from the repository's root, with
# FLOW_DIR and LAYOUT_SETTINGS naming the layout, PROBE_CORNER slow or fast, and PROBE_PINS the clock
# pins of the registers to compare, such as those that the sign-off's effective SDC names.
# It prints the register that the constraints take as the ports' reference at that corner, the early
# and late clock arrival at each register named, and the hold slack of the ports scan_in[1] and
# scan_in[2], whose paths the derivative's hold correlation failed on in run R25.
source flow/platform.tcl
source flow/settings.tcl
set corner $::env(PROBE_CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs [lmap lib $slow_libs {only_file [string map {_SS_ _FF_} $lib]}]
} else {
  error "PROBE_CORNER must be slow or fast, not $corner"
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/fill.odb
source [file join $platform_dir setRC.tcl]

# As in the flow's sessions behind the tree: parasitics, constraints, parasitics again.
set ::clock_tree_built 1
read_spef $flow_dir/fill.spef
use_flow_grade
read_sdc constraints/func.sdc
read_spef $flow_dir/fill.spef

source /opt/signoff/sdc.tcl
set reference [lindex [at_mean_arrival clk] end]
puts "PROBE $corner mean clk arrival [format %.3f [mean_clock_arrival clk]] ps"
puts "PROBE $corner reference [get_full_name $reference]"
foreach name [concat [list [get_full_name $reference]] $::env(PROBE_PINS)] {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts [format "PROBE %s arrival %-52s early %8.3f late %8.3f mid %8.3f" $corner $name $early $late \
    [expr {($early + $late) / 2.0}]]
}
foreach port {scan_in[1] scan_in[2]} {
  set path [find_timing_paths -path_delay min -from [get_ports $port]]
  puts [format "PROBE %s hold %-12s %-36s %8.3f ps" $corner $port [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
