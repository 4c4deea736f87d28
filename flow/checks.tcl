# CONSTRAINTS
# A constraint whose objects match nothing is only warned about, so any warning while the file is
# read fails the stage.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  if {$warnings > 0} {
    error "reading $file gave $warnings warnings"
  }
}

# Every endpoint must be timed, every port must have its delays, and every register must see one
# clock. The report stays beside the stage's database. The spare flops are the only registers
# allowed without a clock, since their clock pins are tied low on purpose, and each one listed must
# be a spare whose clock net is driven by a tie cell.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  set gaps {}
  set tied 0
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      set heading $line
      continue
    }
    if {![regexp {^\s} $line]} {
      set heading ""
    } elseif {$heading ne ""} {
      if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [tied_spare_flop $name]} {
        incr tied
        continue
      }
      lappend gaps $heading
      set heading ""
    }
    if {$line ne ""} {
      lappend gaps $line
    }
  }
  if {[llength $gaps] > 0} {
    puts [join [lrange $gaps 0 20] "\n"]
    error "the constraints leave gaps, listed in $report"
  }
  puts "constraints checked: no gap, $tied spare flops with tied clocks"
}

proc tied_spare_flop {name} {
  if {![regexp {^spare_\d+_\d+$} $name]} {
    return 0
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# MACROS
# Every macro must be fixed, inside the core, on the manufacturing grid and clear of every other
# macro.
proc check_macros {} {
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$::block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend faults "$name is $status, not fixed"
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $edges left bottom right top
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
      lappend faults [format "%s at (%.3f %.3f) (%.3f %.3f) um is not inside the core" $name \
        {*}[lmap edge $edges {microns $edge}]]
    }
    foreach edge $edges {
      if {$edge % $grid != 0} {
        lappend faults [format "%s has an edge at %.4f um, off the manufacturing grid" $name [microns $edge]]
        break
      }
    }
    foreach other $macros {
      lassign $other other_name other_left other_bottom other_right other_top
      if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend macros [concat [list $name] $edges]
  }
  if {[llength $macros] == 0 && [llength $faults] == 0} {
    lappend faults "no macro is placed"
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "macros checked: [llength $macros] fixed inside the core, on the grid, with no overlap"
}

# SUPPLIES
# The grid check sees only instances whose pins are on a supply net, so every supply pin is also
# checked to be on the net of its kind.
proc check_supply_pins {} {
  set faults 0
  set pins 0
  foreach inst [$::block getInsts] {
    foreach pin [$inst getITerms] {
      set kind [[$pin getMTerm] getSigType]
      if {$kind eq "POWER"} {
        set wanted VDD
      } elseif {$kind eq "GROUND"} {
        set wanted VSS
      } else {
        continue
      }
      incr pins
      set net [$pin getNet]
      set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$name ne $wanted} {
        incr faults
        if {$faults <= 10} {
          puts "supply fault: [$inst getName]/[[$pin getMTerm] getName] is on $name, not $wanted"
        }
      }
    }
  }
  if {$pins == 0} {
    error "no supply pin found"
  }
  if {$faults > 0} {
    error "$faults of $pins supply pins are not on their supply net"
  }
  puts "supply pins checked: $pins on their nets"
}
