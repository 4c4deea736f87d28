# Scan shift runs clk at 10 ns at both grades. The crossing bounds keep the grade's period, since
# the status crossing is the same logic as at speed.
source [file join [file dirname [info script]] grade.sdc]
set clk_period 10000
source [file join [file dirname [info script]] common.sdc]

# MODE
# Scan shift: every clk register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set clk_half [expr {0.5 * $clk_period}]

# CLK PORTS
set clk_inputs [get_ports -filter "direction == input" {s_chunk_* sel_* m_val_tready scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {s_chunk_* sel_* m_val_* scan_out*}]
set_input_delay {*}$clk_ref -max $clk_half $clk_inputs
set_input_delay {*}$clk_ref -min 0 $clk_inputs
set_output_delay {*}$clk_ref -max $clk_half $clk_outputs
set_output_delay {*}$clk_ref -min 0 $clk_outputs

source [file join [file dirname [info script]] tck_reset.sdc]
