// Output register and skid buffer of the value stream.
module value_out
  import bafa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic [15:0]  beat_slots,
  input  logic         beat_last,
  input  logic         beat_error,

  output logic         m_val_tvalid,
  input  logic         m_val_tready,
  output logic [511:0] m_val_tdata,
  output logic [63:0]  m_val_tkeep,
  output logic         m_val_tlast,
  output logic         m_val_tuser,

  output logic         idle
);

  logic       accept;
  logic       out_open;
  logic       out_from_skid;
  logic       out_from_beat;
  logic       out_load;
  logic       skid_push;
  logic       skid_empty;
  logic [1:0] skid_count;
  logic       skid_head;
  logic       skid_tail;
  logic [1:0] held;

  assign accept = beat_valid && beat_ready;
  assign skid_empty = skid_count == 2'd0;
  assign out_open = !m_val_tvalid || m_val_tready;
  assign out_from_skid = out_open && !skid_empty;
  assign out_from_beat = out_open && skid_empty && accept;
  assign out_load = out_from_skid || out_from_beat;
  assign skid_push = accept && !out_from_beat;

  // READY
  // Ready is taken from the beats held and the beat arriving, never from m_val_tready, so the
  // second skid entry covers the beat accepted in the cycle after the port stops.
  assign held = 2'(m_val_tvalid) + skid_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= 3'(held) + 3'(accept) <= 3'd2;
    end
  end

  // SKID BUFFER
  // Slots beyond LANES are never valid, so they are tied to zero at the port instead of stored.
  localparam int LANE_BITS = 32 * LANES;

  logic [1:0]           skid_clk;
  logic [LANE_BITS-1:0] skid_data [2];
  logic [LANES-1:0]     skid_slots [2];
  logic [1:0]           skid_last;
  logic [1:0]           skid_user;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_push && skid_tail == 1'(entry)) || rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [LANE_BITS-1:0] data;
    logic [LANES-1:0]     slots;
    logic                 last;
    logic                 user;

    always_ff @(posedge skid_clk[entry]) begin
      data <= beat_data[LANE_BITS-1:0];
      slots <= beat_slots[LANES-1:0];
      last <= beat_last;
      user <= beat_last && beat_error;
    end

    assign skid_data[entry] = data;
    assign skid_slots[entry] = slots;
    assign skid_last[entry] = last;
    assign skid_user[entry] = user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(out_from_skid);
      skid_head <= skid_head ^ out_from_skid;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  // OUTPUT REGISTER
  logic                 out_clk;
  logic [LANE_BITS-1:0] out_data;
  logic [LANES-1:0]     out_slots;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The selects look only at the skid, so m_val_tready reaches the clock gate and no data mux.
  always_ff @(posedge out_clk) begin
    if (!skid_empty) begin
      out_data <= skid_data[skid_head];
    end else begin
      out_data <= beat_data[LANE_BITS-1:0];
    end
  end

  // Keep, last and user are reset so that they are known before the first beat.
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_slots <= '0;
      m_val_tlast <= 1'b0;
      m_val_tuser <= 1'b0;
    end else if (!skid_empty) begin
      out_slots <= skid_slots[skid_head];
      m_val_tlast <= skid_last[skid_head];
      m_val_tuser <= skid_user[skid_head];
    end else begin
      out_slots <= beat_slots[LANES-1:0];
      m_val_tlast <= beat_last;
      m_val_tuser <= beat_last && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_val_tvalid <= 1'b0;
    end else if (out_open) begin
      m_val_tvalid <= out_load;
    end
  end

  assign m_val_tdata = 512'(out_data);

  always_comb begin
    m_val_tkeep = '0;
    for (int j = 0; j < LANES; j++) begin
      m_val_tkeep[4*j +: 4] = {4{out_slots[j]}};
    end
  end

  assign idle = !m_val_tvalid && skid_empty;

endmodule
