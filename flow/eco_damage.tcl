set previous_stage eco
set clock_tree_built 1
source flow/load_corners.tcl

# DAMAGE
# The hold cells in front of three port registers of the chunk stream are taken out, so that
# extraction shows three hold misses for the ECO round to repair.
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

set victims {}
foreach bit {0 1 2} {
  lappend victims {*}[hold_chain "u_chunk_in.skid_keep\[$bit\]\$_DFF_P_/D"]
}
if {[llength $victims] == 0} {
  error "no hold cells found in front of the chunk stream's port registers"
}
puts "hold cells taken out: [llength $victims]"
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -start_incremental
remove_buffers {*}$victims

# The joined nets are routed again, so that the damaged database is whole and extracts.
foreach bit {0 1 2} {
  set net [$block findNet [get_full_name [[get_pins "u_chunk_in.skid_keep\[$bit\]\$_DFF_P_/D"] net]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1

write_db $flow_dir/eco_damaged.odb
write_def $flow_dir/eco_damaged.def
