set tck_ref [at_mean_arrival tck]
set tck_half [expr {0.5 * $tck_period}]

# TEST ACCESS PORT
set_input_delay {*}$tck_ref -max $tck_half [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_ref -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tck_ref -max $tck_half [get_ports tdo]
set_output_delay {*}$tck_ref -min 0 [get_ports tdo]

# The instruction and MBIST_CTRL registers take the falling edge of tck and change only in Update-IR
# and Update-DR, which the controller reaches no sooner than the fifth rising edge after a release of
# trst_n. At the falling edge next to the release they keep their reset values on either side of it,
# so the release is not timed to that edge. It stays timed at the rising-edge registers.
set_false_path -from [get_ports trst_n] -to [all_registers -fall_clock tck -async_pins]

# RESET
# rst_n takes clk only so that its removal paths exist to be cut. Its delay is set by the bound below.
set_input_delay {*}$clk_ref 0 [get_ports rst_n]

# rst_n is asynchronous and only reaches the two reset synchronizer stages, which take it on their
# set and clear pins. Its assertion is bounded instead of timed to an edge, and the release is
# resolved by the synchronizer, so removal is not checked. The bound is not a clock period: the
# assertion only has to reach both stages within 1,000 ps, at either grade.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# tck and clk are asynchronous. MBIST_CTRL crosses as levels from the falling edge of tck through
# two-stage synchronizers, with its configuration bits held while start is high, and the BIST status
# comes back the same way to the rising edge. Each crossing is bounded to one clk period of the grade
# (1,000 ps or 833 ps), so that the held bits settle before start is seen. On the way back, running
# falls two clk cycles after the engine's release, done and refused are set at the release, so done
# leads the fall of running by at least one period at the synchronizers: 1,000 ps at 1.0 GHz and
# 833 ps at 1.2 GHz.
set crossing_bound $grade_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The BIST fail bits are set one clk cycle before done. Their own bound of half a period keeps them
# settled at the synchronizers at least half a period before done can arrive there (500 ps at
# 1.0 GHz, 416 ps at 1.2 GHz), so that a tck edge that sees done also sees the fail bits of the
# same run.
set fail_bound [expr {$grade_period / 2}]
set_max_delay $fail_bound -ignore_clock_latency -from [get_cells {u_mbist.fail*}] -to [get_clocks tck]

# The synchronizers resolve the crossings, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
