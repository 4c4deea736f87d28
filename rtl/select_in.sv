// Selection link capture and the range FIFO that feeds the skip unit.
module select_in
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // SELECTION LINK
  input  logic sel_valid,
  output logic sel_ready,
  input  logic [31:0] sel_row_first,
  input  logic [31:0] sel_row_last,

  // RANGE HEAD
  output logic rng_valid,
  input  logic rng_ready,
  output logic [31:0] rng_first,
  output logic [31:0] rng_last,

  output logic idle,

  // BIST BUS
  input  logic bist_sel,
  input  logic [1:0] bist_enable,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [1:0] bist_fail
);

  logic ready_q;
  logic capture_valid;
  logic [63:0] capture_range;
  logic capture_clk;

  logic [8:0] stored_count;     // entries held in the macros
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic read_pending;
  logic read_bank;
  logic [9:0] committed;

  logic bypass;
  logic store;
  logic head_blocked;
  logic read_conflict;
  logic read_issue;

  logic even_ce;
  logic even_we;
  logic [6:0] even_addr;
  logic [63:0] even_rdata;
  logic odd_ce;
  logic odd_we;
  logic [6:0] odd_addr;
  logic [63:0] odd_rdata;

  logic [2:0] head_valid;       // thermometer code of the head slots in use
  logic [63:0] head_range_0;
  logic [63:0] head_range_1;
  logic [63:0] head_range_2;
  logic [2:0] head_load;
  logic [2:0] head_clk;
  logic push;
  logic pop;
  logic [63:0] push_range;
  logic [1:0] head_count;
  logic [1:0] head_count_next;

  // CAPTURE REGISTER
  // The range is loaded in every cycle with ready high, so that the pins see no logic ahead of the flops.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ready_q | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_range <= {sel_row_first, sel_row_last};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= sel_valid & ready_q;
    end
  end

  // READY A CYCLE AHEAD
  // The range taken at the next edge is stored two edges later. Until then the capture register and a
  // transfer in this cycle may each add one entry, and a transfer is assumed whenever ready is high.
  assign committed = stored_count + capture_valid + ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < 10'd256;
    end
  end

  assign sel_ready = ready_q;

  // WRITE OR BYPASS
  assign head_blocked = head_valid[2] | (head_valid[1] & read_pending);
  assign bypass = capture_valid & (stored_count == 9'd0) & ~read_pending & ~head_valid[2];
  assign store = capture_valid & ~bypass;

  // READ
  // A write always wins its macro. Writes alternate between the macros, so a read held back once
  // falls out of step with the writes and then runs every cycle.
  assign read_conflict = store & (write_ptr[0] == read_ptr[0]);
  assign read_issue = (stored_count != 9'd0) & ~read_conflict & ~head_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= 9'd0;
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      stored_count <= stored_count + store - read_issue;
      write_ptr <= write_ptr + store;
      read_ptr <= read_ptr + read_issue;
      read_pending <= read_issue;
      read_bank <= read_ptr[0];
    end
  end

  // FIFO MACROS
  assign even_we = store & ~write_ptr[0];
  assign even_ce = even_we | (read_issue & ~read_ptr[0]);
  assign even_addr = even_we ? write_ptr[7:1] : read_ptr[7:1];
  assign odd_we = store & write_ptr[0];
  assign odd_ce = odd_we | (read_issue & read_ptr[0]);
  assign odd_addr = odd_we ? write_ptr[7:1] : read_ptr[7:1];

  sram_128x64 u_fifo_even (
    .clk          (clk),
    .ce           (even_ce),
    .we           (even_we),
    .addr         (even_addr),
    .wdata        (capture_range),
    .rdata        (even_rdata),
    .bist_sel     (bist_sel),
    .bist_enable  (bist_enable[0]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_128x64 u_fifo_odd (
    .clk          (clk),
    .ce           (odd_ce),
    .we           (odd_we),
    .addr         (odd_addr),
    .wdata        (capture_range),
    .rdata        (odd_rdata),
    .bist_sel     (bist_sel),
    .bist_enable  (bist_enable[1]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // HEAD SLOTS
  // A read and a bypass never meet, since a bypass needs an empty FIFO with no read in flight.
  assign push = read_pending | bypass;
  assign push_range = ~read_pending ? capture_range : (read_bank ? odd_rdata : even_rdata);
  assign pop = head_valid[0] & rng_ready;

  assign head_load[0] = pop | (push & ~head_valid[0]);
  assign head_load[1] = (pop & head_valid[1]) | (push & ~pop & head_valid[0] & ~head_valid[1]);
  assign head_load[2] = (push & ~pop & head_valid[1] & ~head_valid[2]) | (push & pop & head_valid[2]);

  for (genvar slot = 0; slot < 3; slot++) begin : g_head
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[slot] | rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk[slot])
    );
  end

  always_ff @(posedge head_clk[0]) begin
    head_range_0 <= (pop & head_valid[1]) ? head_range_1 : push_range;
  end

  always_ff @(posedge head_clk[1]) begin
    head_range_1 <= (pop & head_valid[2]) ? head_range_2 : push_range;
  end

  always_ff @(posedge head_clk[2]) begin
    head_range_2 <= push_range;
  end

  assign head_count = {1'b0, head_valid[0]} + {1'b0, head_valid[1]} + {1'b0, head_valid[2]};
  assign head_count_next = head_count + push - pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 3'b000;
    end else begin
      head_valid[0] <= head_count_next != 2'd0;
      head_valid[1] <= head_count_next[1];
      head_valid[2] <= head_count_next == 2'd3;
    end
  end

  assign rng_valid = head_valid[0];
  assign rng_first = head_range_0[63:32];
  assign rng_last = head_range_0[31:0];

  assign idle = ~capture_valid & (stored_count == 9'd0) & ~read_pending & ~head_valid[0];

endmodule
