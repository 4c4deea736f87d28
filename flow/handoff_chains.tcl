source flow/platform.tcl
source flow/settings.tcl

read_db $flow_dir/fill.odb
set block [ord::get_db_block]

# STITCH REPORT
# The stitch stage gives each chain's length and its first and last register, which the trace in
# the final layout must repeat.
set reported [dict create]
set handle [open $::env(CHAIN_REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+) flops, (\S+) to (\S+)$} $line -> chain output length first last]} {
    if {$chain != $output} {
      error "the stitch report pairs scan_in\[$chain\] with scan_out\[$output\]"
    }
    dict set reported $chain [list $length $first $last]
  }
}
close $handle

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TRACE
# Each chain is walked back from its scan output through the port buffer, the output gate and any
# buffers or inverters that timing repair put in, and its registers are listed from scan input to
# scan output.
set faults {}
set chain_file [open $::env(CHAIN_FILE) w]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input "scan_in\[$chain\]"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  set seen [dict create]
  while {1} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $input] >= 0} {
      break
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set order [linsert $order 0 [$inst getName]]
      set next SI
    } elseif {[regexp {^(BUF|HB|INV)} $master] || ([string match AND2* $master] && [llength $order] == 0)} {
      set next A
    } else {
      error "chain $chain passes $master [$inst getName]"
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: pin $next of [$inst getName] is open"
    }
  }

  if {![dict exists $reported $chain]} {
    lappend faults "the stitch report has no line for chain $chain"
  } else {
    lassign [dict get $reported $chain] length first last
    if {$length != [llength $order] || $first ne [lindex $order 0] || $last ne [lindex $order end]} {
      lappend faults "chain $chain traces [llength $order] registers from [lindex $order 0] to [lindex $order end],\
        the stitch report $length from $first to $last"
    }
  }
  puts $chain_file "chain $chain: [llength $order] registers from $input to scan_out\[$chain\]"
  foreach name $order {
    puts $chain_file "  $name"
  }
  incr total [llength $order]
}
close $chain_file

if {[dict size $reported] != $scan_chains} {
  lappend faults "the stitch report gives [dict size $reported] chains, not $scan_chains"
}
foreach fault $faults {
  puts "CHAINS FAIL $fault"
}
if {[llength $faults]} {
  file delete $::env(CHAIN_FILE)
  exit 1
}
puts "CHAINS PASS $total registers on $scan_chains chains, each as the stitch report gives it"
