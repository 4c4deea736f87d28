set previous_stage eco
set clock_tree_built 1
source flow/load_corners.tcl

# DAMAGE
# The hold cells in front of three port registers of the chunk stream are taken out, so that
# extraction shows three hold misses for the ECO round to repair. The registers are the first three
# of skid_keep, from bit 0 up, that have hold cells in front of them. A layout where fewer of them
# have hold cells takes the rest from the other registers' data inputs, in the order of their names.
proc hold_chain {pin_name} {
  set chain {}
  set net [[get_pins $pin_name] net]
  while {1} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $pin]
    }
    if {$driver eq "" || ![string match hold* [get_full_name $driver]]} {
      break
    }
    lappend chain [get_full_name $driver]
    set net [[get_pins [get_full_name $driver]/A] net]
  }
  return $chain
}

set candidates {}
for {set bit 0} {1} {incr bit} {
  set pin [get_pins -quiet "u_chunk_in.skid_keep\[$bit\]\$_DFF_P_/D"]
  if {$pin eq ""} {
    break
  }
  lappend candidates [get_full_name $pin]
}
lappend candidates {*}[lsort [lmap pin [get_pins -quiet */D] {get_full_name $pin}]]
set victims {}
set targets {}
foreach name $candidates {
  if {[llength $targets] == 3} {
    break
  }
  if {$name in $targets} {
    continue
  }
  set chain [hold_chain $name]
  if {[llength $chain]} {
    lappend victims {*}$chain
    lappend targets $name
  }
}
if {[llength $targets] < 3} {
  error "hold cells found in front of only [llength $targets] register data inputs"
}
puts "registers: [join $targets {, }]"
puts "hold cells taken out: [llength $victims]"
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -start_incremental
remove_buffers {*}$victims

# The joined nets are routed again, so that the damaged database is whole and extracts.
foreach name $targets {
  set net [$block findNet [get_full_name [[get_pins $name] net]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1

write_db $flow_dir/eco_damaged.odb
write_def $flow_dir/eco_damaged.def
