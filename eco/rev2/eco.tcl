source flow/platform.tcl
source flow/settings.tcl

set start_db $::env(ECO_START)
set out_dir $::env(ECO_DIR)
set revision $::env(ECO_REVISION)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $start_db
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Every net whose pins change is listed, so that its wires can be destroyed and routed again.
set changed_nets {}
proc touch {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set report [open $out_dir/eco.rpt w]

# STATUS REGISTERS
# The macros' hold register and the first stage of the running synchronizer keep their RTL names.
set hold_flop [find_inst {u_mbist.bist_hold$_SDFFE_PP0P_}]
set hold_n [[pin $hold_flop QN] getNet]
set running_sync [find_inst {u_tap.g_status_sync[0].u_sync.first_stage$_DFF_PN0_}]
set target [list [expr {([lindex [centre $hold_flop] 0] + [lindex [centre $running_sync] 0]) / 2}] \
  [expr {([lindex [centre $hold_flop] 1] + [lindex [centre $running_sync] 1]) / 2}]]
puts $report "hold register [$hold_flop getName] at [centre $hold_flop], QN on [$hold_n getName]"
puts $report "running synchronizer [$running_sync getName] at [centre $running_sync]"

# SPARE GROUPS
# A group is full while every member keeps its inputs on the group's tie net. Its place is the
# centre of its members' outline, as in the spare placement and its check.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_(\d+)$} [$inst getName] -> group member]} {
    dict lappend groups $group $inst
  }
}
set group_centre {}
dict for {group members} $groups {
  set left 1e9
  set bottom 1e9
  set right -1e9
  set top -1e9
  foreach inst $members {
    set box [$inst getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
    set top [expr {max($top, [microns [$box yMax]])}]
  }
  dict set group_centre $group [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# REACH AFTER THE CHANGE
# A group may be used only if every cell that it is the nearest full group to keeps another full
# group within its reach.
set weighted_pattern "^([join $spare_weighted_units |])\\."
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [regexp {^(fakeram|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set reach [expr {[regexp $weighted_pattern $name] ? $spare_reach_weighted : $spare_reach}]
  lappend cells [list $name [centre $inst] $reach]
}

proc reach_left {used} {
  set short 0
  set worst_excess -1e9
  foreach cell $::cells {
    lassign $cell name place reach
    set best 1e9
    dict for {group place_of_group} $::group_centre {
      if {$group ni $used} {
        set best [expr {min($best, [distance $place $place_of_group])}]
      }
    }
    if {$best > $reach} {
      incr short
    }
    set worst_excess [expr {max($worst_excess, $best - $reach)}]
  }
  return [list $short $worst_excess]
}

set candidates {}
dict for {group place} $group_centre {
  lappend candidates [list $group [distance $place $target]]
}
set chosen {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate group away
  lassign [reach_left [list $group]] short excess
  puts $report [format "spare group %s at %.1f um: %d cells out of reach without it, worst by %.2f um" $group $away $short $excess]
  if {$short == 0} {
    set chosen $group
    break
  }
}
if {$chosen eq ""} {
  error "no spare group can be used without leaving a cell out of reach"
}
puts $report "spare group $chosen is used"

# The members are taken by master, in their numbered order.
set free {}
foreach inst [lsort -command {apply {{a b} {
  regexp {_(\d+)$} [$a getName] -> first
  regexp {_(\d+)$} [$b getName] -> second
  expr {$first - $second}
}}} [dict get $groups $chosen]] {
  dict lappend free [[$inst getMaster] getName] $inst
}
proc take {master} {
  set members [dict get $::free $master]
  if {![llength $members]} {
    error "spare group $::chosen has no free $master"
  }
  dict set ::free $master [lrange $members 1 end]
  return [lindex $members 0]
}

set tie_net [$block findNet spare_${chosen}_low]
$tie_net setDoNotTouch 0
set inverter_hold [take INVx1_ASAP7_75t_R]
set inverter_running [take INVx1_ASAP7_75t_R]
set nand [take NAND2x1_ASAP7_75t_R]
set flop_delayed [take SDFHx1_ASAP7_75t_R]
set flop_running [take SDFHx1_ASAP7_75t_R]
foreach inst [list $inverter_hold $inverter_running $nand $flop_delayed $flop_running] {
  $inst setDoNotTouch 0
  puts $report "uses [$inst getName] ([[$inst getMaster] getName]) at [centre $inst]"
}

# CLOCK AND SCAN ENABLE
# The new registers take the free-running clk from the leaf of its tree that clocks the scan
# register nearest to them, a net that a chain of buffers alone joins to the clk port.
proc free_clk_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 20} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[pin $driver A] getNet]
    incr seen
  }
  return 0
}

set group_place [dict get $group_centre $chosen]
set clock_leaf ""
set best 1e9
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || ![free_clk_leaf $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set away [distance [centre [$iterm getInst]] $group_place]
      if {$away < $best} {
        set best $away
        set clock_leaf $net
      }
    }
  }
}
if {$clock_leaf eq ""} {
  error "no leaf net of the free clk tree was found"
}
puts $report [format "clock leaf %s, a sink %.1f um from the group" [$clock_leaf getName] $best]

# The scan enable comes from the nearest net of its buffer tree.
set enable_net ""
set best 1e9
foreach net [$block getNets] {
  if {![string match scan_en_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set away [distance [centre [$iterm getInst]] $group_place]
      if {$away < $best} {
        set best $away
        set enable_net $net
      }
    }
  }
}
if {$enable_net eq ""} {
  error "no scan enable net was found"
}
puts $report [format "scan enable %s, a sink %.1f um from the group" [$enable_net getName] $best]

# SCAN CHAIN
# The two registers join the chain before that nearest scan register on their clock leaf, which
# gives its scan input to the first of them and takes the second's output.
set next_flop ""
set best 1e9
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set away [distance [centre $inst] $group_place]
  if {$away < $best} {
    set best $away
    set next_flop $inst
  }
}
if {$next_flop eq ""} {
  error "no scan register on [$clock_leaf getName]"
}
set chain_net [[pin $next_flop SI] getNet]
puts $report [format "chain: joins before %s (%.1f um), whose scan input was %s" [$next_flop getName] $best [$chain_net getName]]

# NEW NETS
# The edits stand in one incremental session of the global router, which then routes only the
# nets that they touched.
global_route -start_incremental
foreach name {rev2_bist_hold rev2_hold_delayed_n rev2_running_next rev2_running_n rev2_running} {
  if {[$block findNet $name] ne "NULL"} {
    error "the net $name exists already"
  }
  set new_net($name) [odb::dbNet_create $block $name]
}

# STRETCH LOGIC
# hold_delayed <= bist_hold and running <= bist_hold | hold_delayed. The scan registers have QN
# only, so each stores the RTL register's value and the NAND takes both complements.
attach [pin $inverter_hold A] $hold_n
attach [pin $inverter_hold Y] $new_net(rev2_bist_hold)

attach [pin $flop_delayed D] $new_net(rev2_bist_hold)
attach [pin $flop_delayed CLK] $clock_leaf
attach [pin $flop_delayed SE] $enable_net
attach [pin $flop_delayed SI] $chain_net
attach [pin $flop_delayed QN] $new_net(rev2_hold_delayed_n)

attach [pin $nand A] $hold_n
attach [pin $nand B] $new_net(rev2_hold_delayed_n)
attach [pin $nand Y] $new_net(rev2_running_next)

attach [pin $flop_running D] $new_net(rev2_running_next)
attach [pin $flop_running CLK] $clock_leaf
attach [pin $flop_running SE] $enable_net
attach [pin $flop_running SI] $new_net(rev2_hold_delayed_n)
attach [pin $flop_running QN] $new_net(rev2_running_n)

attach [pin $inverter_running A] $new_net(rev2_running_n)
attach [pin $inverter_running Y] $new_net(rev2_running)

attach [pin $running_sync D] $new_net(rev2_running)
attach [pin $next_flop SI] $new_net(rev2_running_n)

# REVISION FIELD
# The loads of each version bit are those that synthesis gave it, read from its netlist.
set bit_loads [dict create 0 {} 1 {} 2 {} 3 {}]
set handle [open $::env(ECO_SYNTH_NETLIST)]
set inst_name ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+\w+\s+\\?(\S+)\s+\($} $line -> name]} {
    set inst_name $name
  } elseif {[regexp {^\s+\.(\w+)\(\\u_tap\.revision\[(\d)\] \)} $line -> pin_name bit]} {
    if {![string match *.u_tie $inst_name] && ![string match *.u_spare_tie $inst_name]} {
      dict lappend bit_loads $bit [list $inst_name $pin_name]
    }
  }
}
close $handle
dict for {bit loads} $bit_loads {
  if {![llength $loads]} {
    error "synthesis gave version bit $bit no load"
  }
}

# Each version bit whose value changes moves from its tie to the unused tie of the other value
# beside it, which gives its own empty net to the first.
for {set bit 0} {$bit < 4} {incr bit} {
  set used ""
  set unused ""
  foreach inst [$block getInsts] {
    if {[regexp [format {^u_tap\.g_revision\\?\[%d\\?\]\.u_revision\..*\.u_(spare_)?tie$} $bit] [$inst getName] -> spare]} {
      if {$spare eq ""} {
        set used $inst
      } else {
        set unused $inst
      }
    }
  }
  if {$used eq "" || $unused eq ""} {
    error "version bit $bit has no pair of ties"
  }
  set used_pin [lindex [$used getITerms] [lsearch -exact [lmap iterm [$used getITerms] {$iterm isOutputSignal}] 1]]
  set unused_pin [lindex [$unused getITerms] [lsearch -exact [lmap iterm [$unused getITerms] {$iterm isOutputSignal}] 1]]
  set bit_net [$used_pin getNet]
  set spare_net [$unused_pin getNet]
  set current [string match TIEHI* [[$used getMaster] getName]]
  set wanted [expr {($revision >> $bit) & 1}]
  puts $report "version bit $bit: [$bit_net getName] from [$used getName] is $current, wanted $wanted"
  if {$current == $wanted} {
    continue
  }
  foreach object [list $used $unused $bit_net $spare_net] {
    $object setDoNotTouch 0
  }
  $used_pin disconnect
  attach $unused_pin $bit_net
  attach $used_pin $spare_net
  puts $report "version bit $bit: [$bit_net getName] moves to [$unused getName]"

  # Timing repair gave some loads of a constant net a tie cell of their own. Every pin that
  # synthesis put on the bit's net is brought back to it, and its own tie is left without load.
  foreach load [dict get $bit_loads $bit] {
    lassign $load inst_name pin_name
    set iterm [pin [find_inst $inst_name] $pin_name]
    if {[$iterm getNet] ne $bit_net} {
      puts $report "version bit $bit: $inst_name/$pin_name comes back from [[$iterm getNet] getName]"
      attach $iterm $bit_net
    }
  }
}

# ROUTING
# The touched nets keep what is left of their wires and stay on M1 to M4, so that the masks above
# are held where the router allows.
set changed_file [open $out_dir/changed_nets.txt w]
foreach net $changed_nets {
  puts $changed_file [$net getName]
  puts $report "net [$net getName]: [llength [$net getITerms]] pins"
}
close $changed_file
set_net_routing -layers M1-M4 [lmap name [array names new_net] {set new_net($name)}]
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts $report "wiring faults [check_wiring]"
close $report

write_db $out_dir/routed.odb
write_def $out_dir/routed.def
