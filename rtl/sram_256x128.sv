// Wrapper of one fakeram_256x128 macro with its BIST access and compare.
module sram_256x128 (
  input  logic clk,

  // FUNCTIONAL PORT
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST BUS
  input  logic bist_sel,
  input  logic bist_enable,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic access_bist;
  logic write_bist;
  logic [7:0] addr_bist;
  logic data_bist;
  logic compare_bist;
  logic expect_bist;
  logic clear_bist;
  logic check_read;
  logic expect_read;
  logic mismatch;

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // BIST INPUT REGISTER
  // The BIST bus is registered here, next to the macro, because it spans the whole block.
  always_ff @(posedge clk) begin
    access_bist <= bist_ce & bist_enable;
    write_bist <= bist_we;
    addr_bist <= bist_addr[7:0];
    data_bist <= bist_data;
    compare_bist <= bist_compare & bist_ce & bist_enable;
    expect_bist <= bist_expect;
    clear_bist <= bist_clear;
  end

  // MACRO ACCESS
  assign macro_ce = bist_sel ? access_bist : ce;
  assign macro_we = bist_sel ? write_bist : we;
  assign macro_addr = bist_sel ? addr_bist : addr;
  assign macro_wdata = bist_sel ? {128{data_bist}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // READ COMPARE
  always_ff @(posedge clk) begin
    check_read <= compare_bist & bist_sel;
    expect_read <= expect_bist;
  end

  // Every BIST word is all zeros or all ones, so a reduction of the read word replaces a bitwise compare.
  assign mismatch = check_read & (expect_read ? ~&macro_rdata : |macro_rdata);

  always_ff @(posedge clk) begin
    if (clear_bist) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
