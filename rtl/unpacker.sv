// Funnel shifter and lane expander that turn unpack commands into value beats.
module unpacker
  import bafa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  cmd_t         cmd,

  output logic         unpack_rd_en,
  output logic [6:0]   unpack_rd_word,
  input  logic [255:0] unpack_rd_lo,
  input  logic [255:0] unpack_rd_hi,
  input  logic         unpack_rd_grant,
  output logic         unpack_release,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [15:0]  beat_slots,
  output logic         beat_last,
  output logic         beat_error,

  output logic         idle
);

  localparam int MAX_WIDTH = 32;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = 32 * LANES;
  localparam int ALIGNED_BITS = WORD_BITS;
  localparam int COARSE_BITS = ALIGNED_BITS + 15;
  localparam int WINDOW_BITS = COARSE_BITS + 240;

  // PER-COMMAND CONSTANTS
  function automatic logic [COUNT_BITS-1:0] beat_values(input logic packed_run, input logic [5:0] width);
    beat_values = COUNT_BITS'(LANES);
    if (packed_run) begin
      for (int w = 1; w <= MAX_WIDTH; w++) begin
        if (width == 6'(w) && WORD_BITS / w < LANES) begin
          beat_values = COUNT_BITS'(WORD_BITS / w);
        end
      end
    end
  endfunction

  function automatic logic [8:0] beat_bits(input logic packed_run, input logic [5:0] width);
    beat_bits = '0;
    if (packed_run) begin
      for (int w = 1; w <= MAX_WIDTH; w++) begin
        if (width == 6'(w)) begin
          beat_bits = 9'((WORD_BITS / w < LANES ? WORD_BITS / w : LANES) * w);
        end
      end
    end
  endfunction

  function automatic logic [LANES-1:0] slot_mask(input logic [COUNT_BITS-1:0] count);
    for (int j = 0; j < LANES; j++) begin
      slot_mask[j] = COUNT_BITS'(j) < count;
    end
  endfunction

  logic advance;
  logic read_free;

  assign advance = beat_ready;

  // COMMAND SEQUENCER
  logic                  seq_clk;
  logic                  seq_valid;
  logic                  seq_end;
  logic                  seq_error;
  logic                  seq_packed;
  logic                  seq_reads;        // beat needs the two buffer words
  logic [5:0]            seq_width;
  logic [14:0]           seq_pos;
  logic [31:0]           seq_remaining;
  logic                  seq_final;        // beat is the last of its command
  logic [COUNT_BITS-1:0] seq_per_beat;
  logic [8:0]            seq_step;
  logic [31:0]           seq_value;
  logic                  seq_take;
  logic                  seq_move;
  logic                  seq_load;
  logic [COUNT_BITS-1:0] cmd_per_beat;
  logic [COUNT_BITS-1:0] seq_beat_values;

  assign seq_move = seq_valid && read_free && (!seq_reads || unpack_rd_grant);

  // An END command leaves the sequencer a cycle before the next command can enter, so that the
  // release reaches the buffer before the next chunk's first read.
  assign cmd_ready = !seq_valid || (seq_move && seq_final && !seq_end);
  assign seq_take = cmd_valid && cmd_ready;
  assign cmd_per_beat = beat_values(cmd.packed_run, cmd.width);

  // The register inputs choose between the command port and the next beat without the read
  // grant, which reaches only the clock gate, because a refused read keeps the gate shut.
  assign seq_load = !seq_valid || (seq_final && !seq_end);

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_take || seq_move || rst),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
    end else if (seq_load) begin
      seq_valid <= cmd_valid;
    end else begin
      seq_valid <= !seq_final;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (seq_load) begin
      seq_end <= cmd.last;
      seq_error <= cmd.error;
      seq_packed <= cmd.packed_run;
      seq_reads <= !cmd.last && cmd.packed_run && cmd.width != 6'd0;
      seq_width <= cmd.width;
      seq_pos <= cmd.bit_pos;
      seq_remaining <= cmd.last ? 32'd0 : cmd.count;
      seq_final <= cmd.last || cmd.count <= 32'(cmd_per_beat);
      seq_per_beat <= cmd_per_beat;
      seq_step <= beat_bits(cmd.packed_run, cmd.width);
      seq_value <= cmd.value;
    end else begin
      seq_pos <= seq_pos + 15'(seq_step);
      seq_remaining <= seq_remaining - 32'(seq_per_beat);
      seq_final <= seq_remaining <= 32'({seq_per_beat, 1'b0});
    end
  end

  assign seq_beat_values = seq_final ? seq_remaining[COUNT_BITS-1:0] : seq_per_beat;

  // BUFFER READ
  logic             read_clk;
  logic             read_valid;
  logic             read_granted;  // data of this beat is on the read bus
  logic             read_fill;
  logic             read_reads;
  logic [6:0]       read_word;
  logic [7:0]       read_offset;
  logic             read_packed;
  logic [5:0]       read_width;
  logic [LANES-1:0] read_slots;
  logic             read_end;
  logic             read_error;
  logic [31:0]      read_value;

  assign read_fill = read_valid && (read_granted || !read_reads);
  assign read_free = !read_valid || (read_fill && advance);

  // A beat held in this stage reads its words again every cycle, because the macro output is
  // valid only in the cycle after a read and the beat may wait here for a stall or a refused read.
  assign unpack_rd_en = read_free ? seq_valid && seq_reads : read_valid && read_reads;
  assign unpack_rd_word = read_free ? seq_pos[14:8] : read_word;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_free || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= seq_move;
    end
  end

  always_ff @(posedge read_clk) begin
    read_reads <= seq_reads;
    read_word <= seq_pos[14:8];
    read_offset <= seq_reads ? seq_pos[7:0] : 8'd0;
    read_packed <= seq_packed;
    read_width <= seq_width;
    read_slots <= slot_mask(seq_beat_values);
    read_end <= seq_end;
    read_error <= seq_error;
    read_value <= seq_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_granted <= 1'b0;
    end else begin
      read_granted <= read_free || unpack_rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_release <= 1'b0;
    end else begin
      unpack_release <= seq_move && seq_end;
    end
  end

  // WINDOW REGISTER
  logic                   window_clk;
  logic                   window_valid;
  logic [WINDOW_BITS-1:0] window;
  logic [7:0]             window_offset;
  logic                   window_repeat;
  logic [5:0]             window_width;
  logic [LANES-1:0]       window_slots;
  logic                   window_end;
  logic                   window_error;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // A repeated value enters the low word in place of buffer data and leaves through the
  // shifter unmoved, so the expander needs only one more select term to copy it.
  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_fill;
    end
  end

  always_ff @(posedge window_clk) begin
    window[WINDOW_BITS-1:256] <= unpack_rd_hi[WINDOW_BITS-257:0];
    window[255:32] <= unpack_rd_lo[255:32];
    window[31:0] <= read_reads ? unpack_rd_lo[31:0] : read_value;
    window_offset <= read_offset;
    window_repeat <= !read_packed && !read_end;
    window_width <= read_packed && !read_end ? read_width : 6'd0;
    window_slots <= read_slots;
    window_end <= read_end;
    window_error <= read_error;
  end

  // COARSE SHIFT
  logic                   coarse_clk;
  logic                   coarse_valid;
  logic [COARSE_BITS-1:0] coarse;
  logic [3:0]             coarse_offset;
  logic                   coarse_repeat;
  logic [5:0]             coarse_width;
  logic [LANES-1:0]       coarse_slots;
  logic                   coarse_end;
  logic                   coarse_error;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= window_valid;
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse <= window[{1'b0, window_offset[7:4], 4'b0000} +: COARSE_BITS];
    coarse_offset <= window_offset[3:0];
    coarse_repeat <= window_repeat;
    coarse_width <= window_width;
    coarse_slots <= window_slots;
    coarse_end <= window_end;
    coarse_error <= window_error;
  end

  // FINE SHIFT
  logic                    aligned_clk;
  logic                    aligned_valid;
  logic [ALIGNED_BITS-1:0] aligned;
  logic [LANES-1:0]        aligned_slots;
  logic                    aligned_end;
  logic                    aligned_error;

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= coarse_valid;
    end
  end

  always_ff @(posedge aligned_clk) begin
    aligned <= coarse[{5'd0, coarse_offset} +: ALIGNED_BITS];
    aligned_slots <= coarse_slots;
    aligned_end <= coarse_end;
    aligned_error <= coarse_error;
  end

  // SELECT COPIES
  // Each group of four slots has its own copy of the selects, which keeps every select net within a
  // quarter of the expander. A group holds only the widths at which its first slot can be filled.
  localparam int SELECT_GROUPS = (LANES + 3) / 4;

  logic [MAX_WIDTH:1]       group_width_select [SELECT_GROUPS];
  logic [SELECT_GROUPS-1:0] group_repeat;

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    localparam int WIDEST = ALIGNED_BITS / (4 * g + 1) < MAX_WIDTH ? ALIGNED_BITS / (4 * g + 1) : MAX_WIDTH;

    logic [WIDEST:1] width_select;
    logic            repeat_select;

    always_ff @(posedge aligned_clk) begin
      repeat_select <= coarse_repeat;
      for (int w = 1; w <= WIDEST; w++) begin
        width_select[w] <= coarse_width == 6'(w);
      end
    end

    assign group_width_select[g] = MAX_WIDTH'(width_select);
    assign group_repeat[g] = repeat_select;
  end

  // EXPANDER
  // Slot j takes bits [j*w, j*w+w) of the aligned word. Only widths that fit j+1 values in a word
  // are wired, and bit b of a slot only from widths above b, so the high bits come out zero.
  logic [LANE_BITS-1:0] field;

  always_comb begin
    field = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < MAX_WIDTH; b++) begin
        field[32*j+b] = group_repeat[j/4] && aligned[b];
        for (int w = b + 1; w <= MAX_WIDTH; w++) begin
          if ((j + 1) * w <= ALIGNED_BITS) begin
            field[32*j+b] = field[32*j+b] || (group_width_select[j/4][w] && aligned[j*w+b]);
          end
        end
      end
    end
  end

  logic                 expand_clk;
  logic                 expand_valid;
  logic [LANE_BITS-1:0] expand;
  logic [LANES-1:0]     expand_slots;
  logic                 expand_end;
  logic                 expand_error;

  clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    if (rst) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= aligned_valid;
    end
  end

  always_ff @(posedge expand_clk) begin
    expand <= field;
    expand_slots <= aligned_slots;
    expand_end <= aligned_end;
    expand_error <= aligned_error;
  end

  // SLOT MASK
  logic                 beat_clk;
  logic [LANE_BITS-1:0] beat_lanes;
  logic [LANES-1:0]     beat_lane_slots;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= expand_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    for (int j = 0; j < LANES; j++) begin
      beat_lanes[32*j +: 32] <= expand_slots[j] ? expand[32*j +: 32] : 32'd0;
    end
    beat_lane_slots <= expand_slots;
    beat_last <= expand_end;
    beat_error <= expand_error;
  end

  assign beat_data = 512'(beat_lanes);
  assign beat_slots = 16'(beat_lane_slots);

  assign idle = !seq_valid && !read_valid && !window_valid && !coarse_valid && !aligned_valid
             && !expand_valid && !beat_valid && !unpack_release;

endmodule
