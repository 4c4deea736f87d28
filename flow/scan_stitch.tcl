set previous_stage place
source flow/load.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [concat [center $inst] [list $inst]]
  }
}
set flop_count [llength $scan_flops]

# CLOCK GATE GROUPS
# A shift path between flops under different clock gates crosses the skew between their branches of
# the tree, and on the compact layout half of those links took hold cells, against one in a hundred
# of the links under one gate. Where the layout's settings ask for it, each half band therefore
# takes the flops of one gate after another, each gate's flops in their order along the band, and
# the gates in the order of their flops' mean place in it.
proc by_clock_gate {items} {
  set groups [dict create]
  set places [dict create]
  set index 0
  foreach item $items {
    set key [[[lindex $item 2] findITerm CLK] getNet]
    dict lappend groups $key $item
    dict set places $key [expr {[dict exists $places $key] ? [dict get $places $key] + $index : $index}]
    incr index
  }
  set ranked {}
  dict for {key members} $groups {
    lappend ranked [list [expr {double([dict get $places $key]) / [llength $members]}] $key]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend ordered {*}[dict get $groups [lindex $entry 1]]
  }
  return $ordered
}

# CHAINS BY LOCATION
# The flops are cut into eight bands of equal count from south to north, chain k in band k. Each
# chain runs east along the lower half of its band and back west along the upper half, so that it
# starts and ends near the west edge, where the floorplan puts its scan pins in the same order.
set by_height [lsort -integer -index 1 $scan_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  if {$scan_order_by_clock_gate} {
    set outward [by_clock_gate $outward]
    set homeward [by_clock_gate $homeward]
  }
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" [lmap item [concat $outward $homeward] {lindex $item 2}]
}

# A chain that ends on the first stage of a synchronizer would shift into a crossing.
foreach {input output order} $chains {
  set tail [[lindex $order end] getName]
  if {[string match *first_stage* $tail] || [string match *u_reset_sync.u_first* $tail]} {
    error "chain would end on the synchronizer stage $tail"
  }
}

# STITCH
# SDFH has only QN, so each stage inverts. The shift pattern accounts for that.
set report [open $flow_dir/scan_stitch.rpt w]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_index 0
foreach {input output order} $chains {
  set net [port_net $input]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output_pin [$inst findITerm QN]
    if {[$output_pin getNet] eq "NULL"} {
      $output_pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output_pin getNet]
  }

  # The RTL ties the scan output low, through a port buffer after synthesis. The port leaves that
  # net, and the buffer and tie cell left driving nothing go with their nets.
  set output_port [$block findBTerm $output]
  set tied [$output_port getNet]
  if {$tied ne "NULL"} {
    $output_port disconnect
  }
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set next "NULL"
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        error "scan output $output is driven by [$driver getName] ($master), not by a tie"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  # The chain's last flop is a data register that reset need not clear, so the port is gated with
  # scan_en and stays low outside shift instead of showing an unknown value.
  set last_flop [lindex $order end]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain_index]
  $gate setLocation {*}[center $last_flop]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_en]
  set gated [odb::dbNet_create $block scan_out_gated_$chain_index]
  [$gate findITerm Y] connect $gated

  # The port buffering of the detail stage skips an output that the flow's constraints hold
  # constant, so the port gets its buffer here.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain_index]
  $buffer setLocation {*}[center $last_flop]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block scan_out_buffered_$chain_index]
  [$buffer findITerm Y] connect $buffered
  $output_port connect $buffered
  incr chain_index
  puts $report [format "%-12s %-12s %5d flops, %s to %s" $input $output [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# SCAN ENABLE TREE
# Buffers are put by recursive bisection of the flops by location, into groups of at most
# scan_enable_fanout loads, level by level up to the port. Each cut falls where both sides fill
# whole groups, so the groups come out near the limit.
proc groups {items limit} {
  set count [llength $items]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [groups [lrange $sorted $cut end] $limit]]
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set loads [lmap item $scan_flops {list [lindex $item 0] [lindex $item 1] [[lindex $item 2] findITerm SE]}]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set upper {}
  set index 0
  foreach group [groups $loads $scan_enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend upper [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $upper
  incr level
}
set enable [port_net scan_en]
foreach item $loads {
  [lindex $item 2] connect $enable
}
global_connect

# CHECKS
check_supply_pins
check_constraints $flow_dir/scan_stitch_constraints.rpt

puts $report "scan flops: $flop_count in $scan_chains chains"
puts $report "scan enable: $buffers buffers on $level levels"
close $report

write_db $flow_dir/scan_stitch.odb
write_def $flow_dir/scan_stitch.def
