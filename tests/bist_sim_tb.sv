`timescale 1ns / 1ps
// Memory BIST over all ten macros, started and read through the TAP.
module bist_sim_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  STATUS_POLLS = 40;           // each poll takes about 1 us, a run over all macros about 5
  localparam logic [9:0] ALL_MACROS = 10'h3FF;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire          s_chunk_tready;
  wire          m_val_tvalid;
  wire  [511:0] m_val_tdata;
  wire  [63:0]  m_val_tkeep;
  wire          m_val_tlast;
  wire          m_val_tuser;
  wire          sel_ready;
  wire  [7:0]   scan_out;

  bafa_rld dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_chunk_tvalid (1'b0),
    .s_chunk_tready (s_chunk_tready),
    .s_chunk_tdata  (256'b0),
    .s_chunk_tkeep  (32'b0),
    .s_chunk_tlast  (1'b0),
    .s_chunk_tuser  (1'b0),
    .m_val_tvalid   (m_val_tvalid),
    .m_val_tready   (1'b1),
    .m_val_tdata    (m_val_tdata),
    .m_val_tkeep    (m_val_tkeep),
    .m_val_tlast    (m_val_tlast),
    .m_val_tuser    (m_val_tuser),
    .sel_valid      (1'b0),
    .sel_ready      (sel_ready),
    .sel_row_first  (32'b0),
    .sel_row_last   (32'b0),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out)
  );

  `include "tap_tasks.svh"

  // CLOCKS
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // One BIST run: start low, then high with the mask, and MBIST_STATUS polled until running is low.
  // That read holds the outcome, since running falls two clk cycles after done rises.
  task automatic run_bist(logic [9:0] mask, bit invert, logic [9:0] expected_fail, string what);
    logic [12:0] status;
    tap_write_control(1'b0, mask, invert);
    tap_write_control(1'b1, mask, invert);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      tap_read_status(status);
      if (status[0] === 1'b0) begin
        break;
      end
    end
    $display("%s: mask %b, MBIST_STATUS fail %b, refused %b, done %b, running %b", what, mask, status[12:3],
             status[2], status[1], status[0]);
    if (status !== {expected_fail, 3'b010}) begin
      $display("BIST FAIL %s: status %b, expected fail bits %b and done alone", what, status, expected_fail);
      $fatal(1, "BIST FAIL");
    end
  endtask

  initial begin
    int fail_macro;
    int invert_macro;
    logic [9:0] expected_fail;

    // RESETS
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    tap_reset_logic();

    // ALL MACROS
    // With no +expect_fail_macro every macro must pass.
    expected_fail = '0;
    if ($value$plusargs("expect_fail_macro=%d", fail_macro)) begin
      expected_fail[fail_macro] = 1'b1;
    end
    run_bist(ALL_MACROS, 1'b0, expected_fail, "all ten macros");

    // INVERTED EXPECTATION
    // The invert bit must fail the one macro selected, and no other.
    if ($value$plusargs("invert_macro=%d", invert_macro)) begin
      run_bist(10'(1 << invert_macro), 1'b1, 10'(1 << invert_macro), "inverted expectation");
    end

    $display("BIST PASS");
    $finish;
  end

endmodule
