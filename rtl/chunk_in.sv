// Chunk stream input: beat registers, configuration decode and writes into the fill buffer.
module chunk_in
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // CHUNK STREAM
  input  logic s_chunk_tvalid,
  output logic s_chunk_tready,
  input  logic [255:0] s_chunk_tdata,
  input  logic [31:0] s_chunk_tkeep,
  input  logic s_chunk_tlast,
  input  logic s_chunk_tuser,

  // FILL BUFFER
  input  logic fill_ready,
  output logic fill_we,
  output logic [6:0] fill_word,
  output logic [255:0] fill_data,
  output logic fill_done,
  output desc_t fill_desc,

  output logic idle
);

  logic accept;
  logic beat_pop;
  logic beat_load;
  logic beat_from_skid;
  logic skid_load;
  logic skid_valid_next;

  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_last;
  logic beat_user;
  logic beat_clk;

  logic skid_valid;
  logic [255:0] skid_data;
  logic [31:0] skid_keep;
  logic skid_last;
  logic skid_user;
  logic skid_clk;

  logic configured;     // a configuration beat was seen since reset
  logic open;           // a chunk has beats in the fill buffer and no end yet
  logic dropping;       // rest of a cut or broken packet, discarded up to its tlast
  logic [7:0] word_count;

  logic full_beat;
  logic [5:0] byte_count;
  logic [12:0] written_bytes;
  logic [12:0] last_bytes;
  logic [32:0] column_end;

  logic end_open;
  logic take_column;
  logic take_cut;
  logic take_data;
  logic data_ends;

  // INPUT REGISTERS
  assign accept = s_chunk_tvalid & s_chunk_tready;
  assign beat_load = (accept & (~beat_valid | beat_pop)) | (skid_valid & beat_pop);
  assign beat_from_skid = skid_valid;
  assign skid_load = accept & beat_valid & ~beat_pop;
  assign skid_valid_next = skid_load | (skid_valid & ~beat_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_chunk_tready <= 1'b0;
    end else begin
      beat_valid <= beat_load | (beat_valid & ~beat_pop);
      skid_valid <= skid_valid_next;
      s_chunk_tready <= ~skid_valid_next;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (beat_from_skid) begin
      beat_data <= skid_data;
      beat_keep <= skid_keep;
      beat_last <= skid_last;
      beat_user <= skid_user;
    end else begin
      beat_data <= s_chunk_tdata;
      beat_keep <= s_chunk_tkeep;
      beat_last <= s_chunk_tlast;
      beat_user <= s_chunk_tuser;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_chunk_tdata;
    skid_keep <= s_chunk_tkeep;
    skid_last <= s_chunk_tlast;
    skid_user <= s_chunk_tuser;
  end

  // BEAT DECODE
  assign full_beat = &beat_keep;

  always_comb begin
    byte_count = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!beat_keep[i]) begin
        byte_count = 6'(i);
      end
    end
  end

  assign written_bytes = {word_count, 5'd0};
  assign last_bytes = written_bytes + 13'(byte_count);
  assign column_end = {1'b0, beat_data[63:32]} + {1'b0, beat_data[95:64]};

  // A configuration beat inside an open chunk first closes the chunk, flagged, and stays in the register for a second cycle.
  assign end_open = beat_valid & beat_user & open;
  assign take_column = beat_valid & beat_user & ~open;
  assign take_cut = beat_valid & ~beat_user & configured & ~dropping & word_count[7];
  assign take_data = beat_valid & ~beat_user & configured & ~dropping & ~word_count[7];
  assign data_ends = beat_last | ~full_beat;

  always_comb begin
    beat_pop = 1'b0;
    if (beat_valid) begin
      if (beat_user) begin
        beat_pop = take_column & fill_ready;
      end else if (!configured || dropping) begin
        beat_pop = 1'b1;
      end else begin
        beat_pop = fill_ready;
      end
    end
  end

  // FILL WRITE
  assign fill_we = take_data & fill_ready;
  assign fill_word = word_count[6:0];
  assign fill_data = beat_data;
  assign fill_done = fill_ready & (end_open | take_column | take_cut | (take_data & data_ends));

  // DESCRIPTOR
  // Column fields are filled from the beat on every descriptor because they are unused on a chunk's.
  always_comb begin
    fill_desc.is_column = take_column;
    fill_desc.width = beat_data[5:0];
    fill_desc.row_base = beat_data[63:32];
    fill_desc.column_end = column_end;
    fill_desc.column_error = (beat_data[5:0] > 6'd32) | column_end[32];
    if (take_column) begin
      fill_desc.length = 13'd0;
      fill_desc.error = 1'b0;
    end else if (end_open) begin
      fill_desc.length = written_bytes;
      fill_desc.error = 1'b1;
    end else if (take_cut) begin
      // A last beat with no valid byte adds nothing, so 128 full beats before it still make a whole chunk.
      fill_desc.length = written_bytes;
      fill_desc.error = ~(beat_last & ~beat_keep[0]);
    end else begin
      fill_desc.length = last_bytes;
      fill_desc.error = ~beat_last;
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
      open <= 1'b0;
      dropping <= 1'b0;
      word_count <= 8'd0;
    end else if (beat_valid && !beat_user && configured && dropping) begin
      dropping <= ~beat_last;
    end else if (fill_ready) begin
      if (end_open) begin
        open <= 1'b0;
        word_count <= 8'd0;
      end else if (take_column) begin
        configured <= 1'b1;
        dropping <= 1'b0;
      end else if (take_cut || (take_data && data_ends)) begin
        open <= 1'b0;
        dropping <= ~beat_last;
        word_count <= 8'd0;
      end else if (take_data) begin
        open <= 1'b1;
        word_count <= word_count + 8'd1;
      end
    end
  end

  assign idle = ~beat_valid & ~skid_valid & ~open & ~dropping;

endmodule
