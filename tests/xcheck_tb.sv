`timescale 1ns / 1ps
// Four-state check that no control output is unknown once both resets have been applied.
module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  EXPECTED_VALUES = 19;        // rows 2 to 20 of the chunk below
  localparam int  TRAFFIC_CYCLES = 2000;       // the chunk leaves in about 100
  localparam logic [31:0] IDCODE_VALUE = 32'h3BAF_A001;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         s_chunk_tvalid = 1'b0;
  wire          s_chunk_tready;
  logic [255:0] s_chunk_tdata = '0;
  logic [31:0]  s_chunk_tkeep = '0;
  logic         s_chunk_tlast = 1'b0;
  logic         s_chunk_tuser = 1'b0;
  wire          m_val_tvalid;
  logic         m_val_tready = 1'b0;
  wire  [511:0] m_val_tdata;
  wire  [63:0]  m_val_tkeep;
  wire          m_val_tlast;
  wire          m_val_tuser;
  logic         sel_valid = 1'b0;
  wire          sel_ready;
  logic [31:0]  sel_row_first = '0;
  logic [31:0]  sel_row_last = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  bafa_rld dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_chunk_tvalid (s_chunk_tvalid),
    .s_chunk_tready (s_chunk_tready),
    .s_chunk_tdata  (s_chunk_tdata),
    .s_chunk_tkeep  (s_chunk_tkeep),
    .s_chunk_tlast  (s_chunk_tlast),
    .s_chunk_tuser  (s_chunk_tuser),
    .m_val_tvalid   (m_val_tvalid),
    .m_val_tready   (m_val_tready),
    .m_val_tdata    (m_val_tdata),
    .m_val_tkeep    (m_val_tkeep),
    .m_val_tlast    (m_val_tlast),
    .m_val_tuser    (m_val_tuser),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .sel_row_first  (sel_row_first),
    .sel_row_last   (sel_row_last),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "tap_tasks.svh"

  // CLOCKS
  // tck starts off the clk grid so that the two clocks never share an edge.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // CONTROL OUTPUTS
  bit          checking = 1'b0;
  int          samples = 0;
  int          unknown_cycles [string];
  realtime     first_unknown [string];
  logic [63:0] unknown_bits [string];

  task automatic check_known(string name, logic [63:0] value);
    logic [63:0] bits;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      unknown_bits[name] = '0;
    end
    if ($isunknown(value)) begin
      for (int index = 0; index < 64; index++) begin
        bits[index] = $isunknown(value[index]);
      end
      if (unknown_cycles[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
      unknown_bits[name] |= bits;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_known("s_chunk_tready", 64'(s_chunk_tready));
      check_known("sel_ready", 64'(sel_ready));
      check_known("m_val_tvalid", 64'(m_val_tvalid));
      check_known("m_val_tlast", 64'(m_val_tlast));
      check_known("m_val_tuser", 64'(m_val_tuser));
      check_known("m_val_tkeep", m_val_tkeep);
      check_known("tdo", 64'(tdo));
      check_known("scan_out", 64'(scan_out));
    end
  end

  function automatic bit report_unknowns();
    bit    failed = 1'b0;
    string bits;
    foreach (unknown_cycles[name]) begin
      if (unknown_cycles[name] != 0) begin
        bits = "";
        for (int index = 63; index >= 0; index--) begin
          if (unknown_bits[name][index]) begin
            bits = {bits, $sformatf(" %0d", index)};
          end
        end
        $display("XCHECK FAIL %s unknown in %0d of %0d cycles from %0.1f ns, bits%s", name, unknown_cycles[name],
                 samples, first_unknown[name], bits);
        failed = 1'b1;
      end
    end
    return failed;
  endfunction

  // A port that never opens would stall the stimulus, so the run has a time limit.
  initial begin
    #(CLK_PERIOD_NS * (2 * TRAFFIC_CYCLES + 100));
    void'(report_unknowns());
    $fatal(1, "XCHECK FAIL the traffic did not finish");
  end

  // VALUE SINK
  int values = 0;
  int last_beats = 0;

  always @(posedge clk) begin
    if (checking && m_val_tvalid === 1'b1 && m_val_tready === 1'b1) begin
      values += $countones(m_val_tkeep) / 4;
      last_beats += (m_val_tlast === 1'b1);
    end
  end

  // STIMULUS
  task automatic send_beat(logic [255:0] data, logic [31:0] keep, bit user);
    @(negedge clk);
    s_chunk_tvalid = 1'b1;
    s_chunk_tdata = data;
    s_chunk_tkeep = keep;
    s_chunk_tlast = 1'b1;
    s_chunk_tuser = user;
    do @(posedge clk); while (s_chunk_tready !== 1'b1);
    #(CLK_PERIOD_NS * 0.2);
    s_chunk_tvalid = 1'b0;
  endtask

  task automatic send_range(logic [31:0] first, logic [31:0] last);
    @(negedge clk);
    sel_valid = 1'b1;
    sel_row_first = first;
    sel_row_last = last;
    do @(posedge clk); while (sel_ready !== 1'b1);
    #(CLK_PERIOD_NS * 0.2);
    sel_valid = 1'b0;
  endtask

  initial begin
    int seed;
    bit failed;
    bit idcode_failed;
    seed = 1;
    idcode_failed = 1'b1;
    failed = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // RESETS
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    fork
      // Width 4, rows 0 to 23: one packed group of eight values, then a run of 16 repeated values.
      begin
        send_beat({160'b0, 32'd24, 32'd0, 32'd4}, '0, 1'b1);
        send_beat({200'b0, 56'h07_20_87_65_43_21_03}, 32'h7F, 1'b0);
      end
      begin
        send_range(32'd2, 32'd20);
        send_range(32'd24, 32'd24);
      end
      begin
        logic [31:0] idcode;
        logic [63:0] captured;
        tap_reset_logic();
        tap_scan(1'b0, 32, 64'b0, captured);
        idcode = captured[31:0];
        $display("IDCODE %h", idcode);
        // A lost or moved tie cell of the version field shows here.
        idcode_failed = (idcode !== IDCODE_VALUE);
        if (idcode_failed) begin
          $display("XCHECK FAIL IDCODE %h, expected %h (version field %h, expected %h)", idcode, IDCODE_VALUE,
                   idcode[31:28], IDCODE_VALUE[31:28]);
        end
      end
      begin
        for (int cycle = 0; cycle < TRAFFIC_CYCLES && last_beats == 0; cycle++) begin
          @(negedge clk);
          m_val_tready = 1'($urandom_range(0, 2) != 0);
        end
        m_val_tready = 1'b1;
      end
    join
    repeat (50) @(posedge clk);

    // VERDICT
    failed = report_unknowns() | idcode_failed;
    if (values != EXPECTED_VALUES || last_beats != 1) begin
      $display("XCHECK FAIL %0d values and %0d last beats, expected %0d and 1", values, last_beats, EXPECTED_VALUES);
      failed = 1'b1;
    end
    if (failed) begin
      $fatal(1, "XCHECK FAIL after %0d cycles", samples);
    end
    $display("%0d cycles after reset with every control output known", samples);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
