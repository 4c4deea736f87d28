// Test-only SRAM models that can hold one read bit stuck, around the project's own models.

module stuck_read_bit #(
  parameter int BITS = 64
) (
  input  logic [BITS-1:0] core_out,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] mask = '0;
  logic            level = 1'b0;

  function automatic int find(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return start;
      end
    end
    return -1;
  endfunction

  // The BIST number follows from the generate scopes in the instance path, in RTL and netlist alike.
  function automatic int macro_number(string path);
    int buffer_at = find(path, "g_buffer[");
    int half_at = find(path, "g_half[");
    int page_at = find(path, "g_page[");
    if (buffer_at >= 0 && half_at >= 0) begin
      return 2 * (path[buffer_at + 9] - "0") + (path[half_at + 7] - "0");
    end
    if (page_at >= 0) begin
      return 6 + (path[page_at + 7] - "0");
    end
    if (find(path, "u_fifo_even") >= 0) begin
      return 8;
    end
    if (find(path, "u_fifo_odd") >= 0) begin
      return 9;
    end
    return -1;
  endfunction

  // +stuck_macro takes the BIST numbering, and +stuck_bit and +stuck_value choose the bit and its level.
  initial begin
    int chosen;
    int bit_index;
    int value;
    string path;
    path = $sformatf("%m");
    bit_index = 0;
    value = 0;
    if ($value$plusargs("stuck_macro=%d", chosen) && chosen == macro_number(path)) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      if (bit_index < 0 || bit_index >= BITS) begin
        $fatal(1, "stuck bit %0d is outside the %0d-bit word", bit_index, BITS);
      end
      mask[bit_index] = 1'b1;
      level = 1'(value);
      $display("macro %0d (%s): read bit %0d stuck at %0d", chosen, path, bit_index, value);
    end
  end

  assign rd_out = (core_out & ~mask) | (level ? mask : '0);

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] core_out;

  fakeram7_64x256_core u_core (
    .rd_out  (core_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  stuck_read_bit #(.BITS(256)) u_stuck (
    .core_out (core_out),
    .rd_out   (rd_out)
  );

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] core_out;

  fakeram_256x128_core u_core (
    .rd_out  (core_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  stuck_read_bit #(.BITS(128)) u_stuck (
    .core_out (core_out),
    .rd_out   (rd_out)
  );

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] core_out;

  fakeram7_128x64_core u_core (
    .rd_out  (core_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  stuck_read_bit #(.BITS(64)) u_stuck (
    .core_out (core_out),
    .rd_out   (rd_out)
  );

endmodule
