source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# CHUNK STREAM
set_input_delay {*}$clk_ref -max 400 [get_ports -filter "direction == input" s_chunk_*]
set_input_delay {*}$clk_ref -min 0 [get_ports -filter "direction == input" s_chunk_*]
set_output_delay {*}$clk_ref -max 400 [get_ports s_chunk_tready]
set_output_delay {*}$clk_ref -min 0 [get_ports s_chunk_tready]

# SELECTION LINK
set_input_delay {*}$clk_ref -max 650 [get_ports -filter "direction == input" sel_*]
set_input_delay {*}$clk_ref -min 0 [get_ports -filter "direction == input" sel_*]
set_output_delay {*}$clk_ref -max 650 [get_ports sel_ready]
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
