// Two run index pages used as a 512-entry ring between the walker and the skip unit.
module run_index
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // WALKER SIDE
  input  logic idx_wr_en,
  input  logic [8:0] idx_wr_ptr,
  input  run_entry_t idx_wr_entry,
  input  logic idx_page_done,
  output logic [1:0] idx_page_free,

  // SKIP UNIT SIDE
  input  logic idx_rd_en,
  input  logic [8:0] idx_rd_ptr,
  output run_entry_t idx_rd_entry,
  input  logic [1:0] idx_page_release,
  output logic [1:0] idx_page_ready,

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

  logic write_valid;
  logic [8:0] write_ptr;
  run_entry_t write_entry;
  logic write_clk;
  logic last_write_page;
  logic done_page;
  logic done_valid;
  logic done_page_q;
  logic read_page;

  logic [1:0] page_free;
  logic [1:0] page_ready;

  logic [1:0] page_ce;
  logic [1:0] page_we;
  logic [7:0] page_addr [2];
  logic [127:0] page_rdata [2];

  // WRITE REGISTER
  // The walker's entry is registered next to the macros because the walker sits across the west column.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (idx_wr_en | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_ptr <= idx_wr_ptr;
    write_entry <= idx_wr_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      last_write_page <= 1'b0;
    end else begin
      write_valid <= idx_wr_en;
      last_write_page <= idx_wr_en ? idx_wr_ptr[8] : last_write_page;
    end
  end

  // PAGE HANDOVER
  // A page leaves the walker at once but reaches the skip unit a cycle later, after its last registered
  // write, so that no read meets that write.
  assign done_page = idx_wr_en ? idx_wr_ptr[8] : last_write_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_page_q <= 1'b0;
    end else begin
      done_valid <= idx_page_done;
      done_page_q <= done_page;
    end
  end

  for (genvar page = 0; page < 2; page++) begin : g_flags
    always_ff @(posedge clk) begin
      if (rst) begin
        page_free[page] <= 1'b1;
        page_ready[page] <= 1'b0;
      end else begin
        if (idx_page_release[page]) begin
          page_free[page] <= 1'b1;
        end else if (idx_page_done & (done_page == 1'(page))) begin
          page_free[page] <= 1'b0;
        end
        if (idx_page_release[page]) begin
          page_ready[page] <= 1'b0;
        end else if (done_valid & (done_page_q == 1'(page))) begin
          page_ready[page] <= 1'b1;
        end
      end
    end
  end

  assign idx_page_free = page_free;
  assign idx_page_ready = page_ready;

  // PAGE MACROS
  for (genvar page = 0; page < 2; page++) begin : g_page
    assign page_we[page] = write_valid & (write_ptr[8] == 1'(page));
    assign page_ce[page] = page_we[page] | (idx_rd_en & (idx_rd_ptr[8] == 1'(page)));
    assign page_addr[page] = page_we[page] ? write_ptr[7:0] : idx_rd_ptr[7:0];

    sram_256x128 u_page (
      .clk          (clk),
      .ce           (page_ce[page]),
      .we           (page_we[page]),
      .addr         (page_addr[page]),
      .wdata        (write_entry),
      .rdata        (page_rdata[page]),
      .bist_sel     (bist_sel),
      .bist_enable  (bist_enable[page]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[page])
    );
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_page <= 1'b0;
    end else if (idx_rd_en) begin
      read_page <= idx_rd_ptr[8];
    end
  end

  assign idx_rd_entry = read_page ? page_rdata[1] : page_rdata[0];

endmodule
