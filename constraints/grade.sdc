# SPEED GRADE
# One layout is signed off at two grades of the clk period in func and mbist: 1,000 ps and 833 ps.
# The grade's period comes from the mode's variables as CLK_PERIOD_PS, which the sign-off
# configuration of each grade sets and the flow takes from make. The selection link's delays and the
# crossing bounds are derived from it, and the chunk and value streams keep their delays in ps.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is integer -strict $::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS must give the grade's clk period in ps"
}
set grade_period $::env(CLK_PERIOD_PS)
