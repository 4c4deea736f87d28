// Binds the random-resolution model to the first-stage flop of each status synchronizer in the final
// netlist, where the TAP is flat and the flops keep their RTL names.
bind bafa_rld_tb.dut.\u_tap.g_status_sync[0].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(0))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[1].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(1))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[2].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(2))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[3].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(3))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[4].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(4))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[5].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(5))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[6].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(6))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[7].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(7))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[8].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(8))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[9].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(9))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[10].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(10))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[11].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(11))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
bind bafa_rld_tb.dut.\u_tap.g_status_sync[12].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(12))
  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
