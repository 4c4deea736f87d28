source flow/platform.tcl

# LIBRARIES
# CORNERS names ss, ff or both. With both, the session is built as the flow's, with the slow and
# the fast corner side by side.
set corners $::env(CORNERS)
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [only_file [string map {_SS_ _FF_} $lib]]
}
if {$corners eq "both"} {
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
  set timed {slow fast}
} elseif {$corners in {ss ff}} {
  foreach lib [concat [expr {$corners eq "ss" ? $slow_libs : $fast_libs}] $macro_libs] {
    read_liberty $lib
  }
  set timed [list $corners]
} else {
  error "CORNERS must be ss, ff or both"
}

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# PARASITICS AND CONSTRAINTS
# ORDER gives the order of the two: spef_first reads the SPEF, the constraints and the SPEF again,
# as the sign-off does, and sdc_first reads the constraints first. SPEF_BY_CORNER reads the file
# for each corner by name.
proc parasitics {} {
  if {$::corners eq "both" && $::env(SPEF_BY_CORNER)} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
  } else {
    read_spef $::env(SPEF)
  }
}

proc constraints {} {
  set ::clock_tree_built 1
  source constraints/func.sdc
}

if {$::env(ORDER) eq "spef_first"} {
  parasitics
  constraints
  parasitics
} elseif {$::env(ORDER) eq "sdc_first"} {
  constraints
  parasitics
} else {
  error "ORDER must be spef_first or sdc_first"
}

# ENDPOINTS
# The worst hold slack at each named endpoint and corner, or the worst setup slack where CHECK is
# setup, and the register that each clock's port budgets count from. FROM, where given, names the
# path's start.
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "hold"}]
if {$check ni {hold setup}} {
  error "CHECK must be hold or setup"
}
set path_delay [expr {$check eq "hold" ? "min" : "max"}]
set from_args [expr {[info exists ::env(FROM)] && $::env(FROM) ne "" ? [list -from [get_ports $::env(FROM)]] : {}}]
set out [open $::env(REPORT) w]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $out "reference [lindex [split $name ,] 0] [lindex [split $name ,] 1]"
}
foreach corner $timed {
  set corner_args [expr {$corners eq "both" ? [list -corner $corner] : {}}]
  foreach endpoint $::env(ENDPOINTS) {
    set path [lindex [sta::find_timing_paths -path_delay $path_delay {*}$from_args -to [get_pins $endpoint] \
      -group_path_count 1 {*}$corner_args] 0]
    if {$path eq ""} {
      error "no $check path to $endpoint"
    }
    puts $out [format "%s %-4s %-56s %8.2f ps" $check $corner $endpoint [expr {[$path slack] * 1e12}]]
    if {[info exists ::env(DETAIL)] && $::env(DETAIL)} {
      close $out
      report_checks -path_delay $path_delay {*}$from_args -to [get_pins $endpoint] {*}$corner_args \
        -fields {slew cap input_pins} -digits 2 >> $::env(REPORT)
      set out [open $::env(REPORT) a]
    }
  }
}
close $out
