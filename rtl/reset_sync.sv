// Reset synchronizer that asserts at once and releases after two clk edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage_n;

  // The first stage is cleared (QN high) and the second is set (QN low) by the reset, so both
  // outputs already have the polarity that the next stage and the block need, with no inverter
  // between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_stage_n),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (rst_n_out),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .CLK    (clk)
  );

endmodule
