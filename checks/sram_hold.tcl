source flow/platform.tcl
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set margin $::env(HOLD_MARGIN)   ;# ps
if {![string is double -strict $margin]} {
  error "HOLD_MARGIN must be a number of ps, not $margin"
}

# CORNER
# One corner a session, as the sign-off times them, so that no clock latency of the other corner
# leaks into this one.
switch $corner {
  SS {
    set libs $slow_libs
  }
  FF {
    set libs {}
    foreach lib $slow_libs {
      lappend libs [only_file [string map {_SS_ _FF_} $lib]]
    }
  }
  default {
    error "CORNER must be SS or FF, not $corner"
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/fill.odb

# A damaged copy, for the self-test: one macro input loses its net.
if {[info exists ::env(DAMAGE_SRAM_PIN)]} {
  lassign [split $::env(DAMAGE_SRAM_PIN) /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $::env(DAMAGE_SRAM_PIN) to damage"
  }
  $iterm disconnect
}

# The port budgets follow the parasitics, so they come before the constraints and again after.
set ::clock_tree_built 1
read_spef $::env(FLOW_DIR)/fill.spef
read_sdc constraints/$mode.sdc
read_spef $::env(FLOW_DIR)/fill.spef

# SRAM INPUT PINS
# A macro input of no known class stops the run, so that a new pin can't drop out of the report.
set classes {wd_in data addr_in address ce_in enables we_in enables}
set class_order {data address enables}
set pin_class {}
set pin_macro {}
set pins {}
set clock_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      regsub {\[[0-9]+\]$} $port {} base
      if {$base eq "clk"} {
        lappend clock_pins $pin
        continue
      }
      if {![dict exists $classes $base]} {
        error "pin $port of $master has no class"
      }
      set name [get_full_name $pin]
      dict set pin_class $name [dict get $classes $base]
      dict set pin_macro $name [get_full_name $cell]
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "no input pin of $macro_masters found in [file tail $::env(FLOW_DIR)]/fill.odb"
}

# HOLD PATHS
set ends [find_timing_paths -to $pins -path_delay min -group_path_count [expr {2 * [llength $pins]}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set slack {}
set start {}
set hold_times {}
foreach path_end $ends {
  set name [get_full_name [$path_end pin]]
  if {![dict exists $pin_class $name] || [$path_end check_role] ne "hold"} {
    continue
  }
  dict set slack $name [expr {[$path_end slack] * 1e12}]
  dict set start $name [get_full_name [$path_end startpoint]]
  dict set hold_times [format %.1f [expr {[$path_end margin] * 1e12}]] 1
}
set missing {}
foreach name [dict keys $pin_class] {
  if {![dict exists $slack $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "no hold path to [llength $missing] SRAM pins in mode $mode at $corner: [lrange $missing 0 9]"
}

# SLEWS
# The largest slew at the macro pins bounds the table points that the margin's derivation may read.
proc largest_slew {pins} {
  set largest 0.0
  set largest_pin ""
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {$value > $largest} {
      set largest $value
      set largest_pin [get_full_name $pin]
    }
  }
  return [list $largest $largest_pin]
}
lassign [largest_slew $pins] data_slew data_slew_pin
lassign [largest_slew $clock_pins] clock_slew clock_slew_pin

# GROUPS
# Each pin counts in its macro and class, in its class over every macro, and in the total.
set groups {}
dict for {name value} $slack {
  set class [dict get $pin_class $name]
  foreach key [list [list [dict get $pin_macro $name] $class] [list all $class] {all overall}] {
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 1e9 "" 0]
    }
    lassign [dict get $groups $key] count worst worst_pin under
    incr count
    if {$value < $worst} {
      set worst $value
      set worst_pin $name
    }
    if {$value < $margin} {
      incr under
    }
    dict set groups $key [list $count $worst $worst_pin $under]
  }
}

proc group_line {label key} {
  lassign [dict get $::groups $key] count worst worst_pin under
  set pin [lindex [split $worst_pin /] end]
  return [format "%-64s %5d %9.1f %7d   %s <- %s" $label $count $worst $under $pin [dict get $::start $worst_pin]]
}

# REPORT
set macros [lsort -unique [dict values $pin_macro]]
set pin_macro_classes {}
dict for {name macro} $pin_macro {
  dict set pin_macro_classes [list $macro [dict get $pin_class $name]] 1
}
set heading [format "%-64s %5s %9s %7s   %s" "" pins "worst ps" "< [format %g $margin] ps" "worst pin <- startpoint"]
set out [open $report_file w]
puts $out "SRAM input hold, mode $mode, corner $corner, $::env(FLOW_DIR)/fill.odb with fill.spef"
puts $out "[dict size $slack] pins on [llength $macros] macros,\
  library hold time [join [dict keys $hold_times] {, }] ps"
puts $out [format "largest slew %.1f ps at an input pin (%s), %.1f ps at a clock pin (%s)" \
  $data_slew $data_slew_pin $clock_slew $clock_slew_pin]

puts $out "\nBY CLASS"
puts $out $heading
foreach class [concat $class_order overall] {
  set key [expr {$class eq "overall" ? {all overall} : [list all $class]}]
  if {[dict exists $groups $key]} {
    set line [group_line $class $key]
    puts $out $line
    puts "$mode $corner $line"
  }
}

puts $out "\nBY MACRO"
puts $out $heading
foreach macro $macros {
  foreach class $class_order {
    if {[dict exists $groups [list $macro $class]]} {
      puts $out [group_line "$macro $class" [list $macro $class]]
    }
  }
}

# SETUP BY MACRO
# At SS the report also gives each macro's worst input setup slack by class, the figure that a
# change of the macro's clock level trades against its hold.
if {$corner eq "SS"} {
  set setup_ends [find_timing_paths -to $pins -path_delay max -group_path_count [expr {2 * [llength $pins]}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set setup {}
  foreach path_end $setup_ends {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $pin_class $name] || [$path_end check_role] ne "setup"} {
      continue
    }
    set key [list [dict get $pin_macro $name] [dict get $pin_class $name]]
    set value [expr {[$path_end slack] * 1e12}]
    if {![dict exists $setup $key] || $value < [lindex [dict get $setup $key] 0]} {
      dict set setup $key [list $value $name [get_full_name [$path_end startpoint]]]
    }
  }
  puts $out "\nSETUP BY MACRO"
  puts $out [format "%-64s %9s   %s" "" "worst ps" "worst pin <- startpoint"]
  foreach macro $macros {
    foreach class $class_order {
      set key [list $macro $class]
      if {[dict exists $pin_macro_classes $key]} {
        if {![dict exists $setup $key]} {
          error "no setup path to the $class pins of $macro in mode $mode at $corner"
        }
        lassign [dict get $setup $key] value name startpoint
        puts $out [format "%-64s %9.1f   %s <- %s" "$macro $class" $value [lindex [split $name /] end] $startpoint]
      }
    }
  }
}

puts $out "\nPINS"
foreach macro $macros {
  foreach class $class_order {
    set rows {}
    dict for {name value} $slack {
      if {[dict get $pin_macro $name] eq $macro && [dict get $pin_class $name] eq $class} {
        lappend rows [list $value $name]
      }
    }
    foreach row [lsort -real -index 0 $rows] {
      lassign $row value name
      puts $out [format "%-8s %9.1f  %s <- %s" $class $value $name [dict get $start $name]]
    }
  }
}
close $out
puts "SRAM hold of $mode at $corner written to $report_file"
