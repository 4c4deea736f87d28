`timescale 1ns / 1ps
// Scan shift through all eight chains of the final netlist.
module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  MARGIN = 300;                // pattern bits beyond the longest chain

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          s_chunk_tready;
  wire          m_val_tvalid;
  wire  [511:0] m_val_tdata;
  wire  [63:0]  m_val_tkeep;
  wire          m_val_tlast;
  wire          m_val_tuser;
  wire          sel_ready;
  wire          tdo;

  // rst_n stays high, so every clock gate sees the enable that the unknown start state gives it,
  // and only scan_en at its test pin can open it.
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
    .m_val_tready   (1'b0),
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
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // EXPECTED CHAINS
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int mismatches [CHAINS];
  int failures = 0;

  function automatic void fail(string reason);
    if (failures < 20) begin
      $display("SCAN FAIL %s", reason);
    end
    failures++;
  endfunction

  initial begin
    foreach (lengths[chain]) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN FAIL no length or inversion given for chain %0d", chain);
      end
      if (lengths[chain] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, lengths[chain]);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  end

  // SHIFT
  // pattern[k][i] is the bit on scan_in[k] before rising edge i + 1. After edge e, the last flop of a
  // chain of length L holds bit e - L, so scan_out shows it inverted or not. The flops start
  // unknown, so scan_out must stay unknown until edge L and follow the pattern from then on.
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int edges;

  initial begin
    int   seed;
    logic out;
    logic expected;
    bit   value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
    end

    for (edges = 0; edges <= longest + MARGIN; edges++) begin
      if (edges > 0) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          out = scan_out[chain];
          if (first_known[chain] < 0 && !$isunknown(out)) begin
            first_known[chain] = edges;
          end
          if (edges >= lengths[chain]) begin
            expected = pattern[chain][edges - lengths[chain]] ^ inverted[chain];
            if (out !== expected) begin
              mismatches[chain]++;
              fail($sformatf("chain %0d: scan_out is %b after edge %0d, expected %b", chain, out, edges, expected));
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // LENGTHS
    foreach (first_known[chain]) begin
      if (first_known[chain] < 0) begin
        $display("SCAN FAIL chain %0d: scan_out still unknown after %0d edges", chain, edges - 1);
        failures++;
      end else if (first_known[chain] != lengths[chain]) begin
        $display("SCAN FAIL chain %0d: first known bit after edge %0d, so %0d flops against %0d in the report",
                 chain, first_known[chain], first_known[chain], lengths[chain]);
        failures++;
      end else if (mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d pattern bits came out wrong", chain, mismatches[chain],
                 edges - lengths[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d pattern bits intact%s", chain, lengths[chain],
                 edges - lengths[chain], inverted[chain] ? ", inverted" : "");
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL %0d faults", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
