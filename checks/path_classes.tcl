source flow/platform.tcl
source flow/settings.tcl
set stage $::env(STAGE)
set report_file $::env(REPORT)

# LAYOUT AT SS
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan_swap place scan_stitch detail spares}}]
source [file join $platform_dir setRC.tcl]

# The port budgets follow the parasitics, so they come before the constraints and again after.
proc parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
parasitics
read_sdc constraints/func.sdc
parasitics

# PATH CLASSES
# The tight classes of the specification's timing plan, each with its worst setup path at SS.
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
    lappend macro_inputs $pin
  }
}
set gate_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set classes [list \
  walker_address [list -from [get_cells u_walker.*] -to [get_pins u_chunk_buffer.*u_macro/addr_in*]] \
  walker_loop [list -from [get_cells u_walker.*] -to [get_cells u_walker.*]] \
  skip_cursor [list -from [get_cells u_skip.*] -to [get_cells {u_skip.cur* u_skip.next* u_skip.third* u_skip.row*}]] \
  skip_multiply [list -from [get_cells u_skip.stage_a*] -to [get_cells u_skip.stage_b*]] \
  select_fifo [list -to [get_cells u_select_in.*]] \
  tready_gate [list -from [get_ports m_val_tready] -to $gate_enables] \
  sel_ready [list -to [get_ports sel_ready]] \
  sel_capture [list -from [get_ports -filter "direction == input" sel_*]] \
  chunk_ports [list -through [get_ports s_chunk_*]] \
  value_ports [list -through [get_ports m_val_*]] \
  sram_inputs [list -to $macro_inputs] \
  sram_read [list -from [get_cells * -filter "ref_name =~ fakeram*"]] \
  any [list] \
]

set out [open $report_file w]
puts $out [format "%-15s %9s  %s" class slack_ps "start -> end"]
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    puts $out [format "%-15s %9s  %s" $name none "no path"]
    puts "MISS class $name has no path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-15s %9.1f  %s -> %s" $name $slack $start $end]
}
close $out
puts "PATH CLASSES written to $report_file"
