source flow/platform.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# Wires and straps hide the floorplan at this size, so the picture shows cells, macros and pins.
save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $flow_dir/$stage.png
