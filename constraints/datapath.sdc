source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# CHUNK STREAM
set_input_delay {*}$clk_ref -max 400 [get_ports -filter "direction == input" s_chunk_*]
set_input_delay {*}$clk_ref -min 0 [get_ports -filter "direction == input" s_chunk_*]
set_output_delay {*}$clk_ref -max 400 [get_ports s_chunk_tready]
set_output_delay {*}$clk_ref -min 0 [get_ports s_chunk_tready]

# SELECTION LINK
# The predicate unit drives the link straight from its compare stage, so the specification gives
# its delays as 65% of the clk period: 650 ps at 1,000 ps and 541 ps at 833 ps. The chunk and value
# streams keep their delays in ps at both grades.
set sel_delay [expr {round(0.65 * $clk_period)}]
set_input_delay {*}$clk_ref -max $sel_delay [get_ports -filter "direction == input" sel_*]
set_input_delay {*}$clk_ref -min 0 [get_ports -filter "direction == input" sel_*]
set_output_delay {*}$clk_ref -max $sel_delay [get_ports sel_ready]
set_output_delay {*}$clk_ref -min 0 [get_ports sel_ready]

# VALUE STREAM
set_input_delay {*}$clk_ref -max 450 [get_ports m_val_tready]
set_input_delay {*}$clk_ref -min 0 [get_ports m_val_tready]
set_output_delay {*}$clk_ref -max 450 [get_ports -filter "direction == output" m_val_*]
set_output_delay {*}$clk_ref -min 0 [get_ports -filter "direction == output" m_val_*]

# SCAN PORTS
set_input_delay {*}$clk_ref -max [expr {0.5 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$clk_ref -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_ref -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_ref -min 0 [get_ports scan_out*]

source [file join [file dirname [info script]] tck_reset.sdc]
