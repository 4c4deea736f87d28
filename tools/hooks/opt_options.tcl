# laypnr prices power against cell area in placement, sizing and buffering where a layout sets
# power_weight, the percent of area that 1% of power is worth; from 1 its placement also lines the
# registers up for their clock.
if {[info exists ::power_weight]} {
  set_opt_config -area_per_power $::power_weight
}
