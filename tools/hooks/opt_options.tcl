# laypnr prices power against cell area in placement, sizing and buffering where a layout sets
# power_weight, the percent of area that 1% of power is worth; from 1 its placement also lines the
# registers up for their clock. Where a layout sets slack_for_power to 1, timing-driven placement
# and setup repair give the slack beyond their target for area and power.
if {[info exists ::power_weight]} {
  set_opt_config -area_per_power $::power_weight
}
if {[info exists ::slack_for_power] && $::slack_for_power} {
  set_opt_config -spend_slack 1
}
