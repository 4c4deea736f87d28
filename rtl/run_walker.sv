// Run-header walker that writes one run index entry per run of the walk buffer.
module run_walker
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // WALK BUFFER
  input  logic walk_valid,
  input  desc_t walk_desc,
  output logic walk_rd_en,
  output logic [6:0] walk_rd_word,
  input  logic [255:0] walk_rd_lo,
  input  logic [255:0] walk_rd_hi,
  output logic walk_done,
  output logic walk_share,

  // RUN INDEX
  output logic idx_wr_en,
  output logic [8:0] idx_wr_ptr,
  output run_entry_t idx_wr_entry,
  output logic idx_page_done,
  input  logic [1:0] idx_page_free
);

  typedef enum logic [2:0] {
    WALK_IDLE   = 3'd0,
    WALK_READ   = 3'd1,  // header bytes from the two words read
    WALK_SELECT = 3'd2,  // continuation masks, header length, value
    WALK_ADD    = 3'd3,  // next position, which addresses the macros
    WALK_FINISH = 3'd4,  // end entry after a whole last run
    WALK_EMPTY  = 3'd5   // end entry of a chunk that is not walked
  } walk_state_e;

  walk_state_e state;
  logic column_bad;     // column error, or a flagged chunk earlier in the column
  logic shared;         // walk_share already sent for this chunk

  logic column_load;
  logic take_chunk;
  logic start;
  logic advance;
  logic slot_open;
  logic commit_run;
  logic end_write;
  logic end_error;
  logic page_full;
  logic run_bad;
  logic commit_error;
  logic commit_last;
  logic [31:0] next_cursor;
  logic [31:0] entry_rows;

  // COLUMN STATE
  logic column_clk;
  logic [5:0] width;
  logic [2:0] value_bytes;
  logic [31:0] column_end;

  // CHUNK DESCRIPTOR
  logic chunk_clk;
  logic [12:0] chunk_length;
  logic chunk_error;

  // INDEX POSITION
  logic place_clk;
  logic [31:0] cursor;
  logic [31:0] room;        // rows left in the column
  logic [8:0] slot;

  // STEP 1 REGISTERS
  logic window_clk;
  logic [127:0] window;     // 16 bytes from the 8-byte boundary below the position
  logic [2:0] shift;        // position within the window

  // STEP 2 REGISTERS
  logic select_clk;
  logic run_valid;
  logic [3:0] head_bytes;  // header bytes, and value bytes of a repeated run
  logic [2:0] header_length;
  logic [11:0] groups_low;
  logic [36:0] rows;
  logic packed_run;
  logic header_bad;
  logic [31:0] value;

  // STEP 3 REGISTERS
  logic add_clk;
  logic [12:0] pos;
  logic pos_high;           // position of 8,192 or more
  logic commit_valid;
  logic over;               // run end past the column end by more than 7 rows
  logic clamp;              // run end past the column end
  logic [31:0] run_end;
  logic [31:0] room_after;
  logic [11:0] data_offset;

  // CONTROL
  assign column_load = (state == WALK_IDLE) & walk_valid & walk_desc.is_column;
  assign take_chunk = (state == WALK_IDLE) & walk_valid & ~walk_desc.is_column;
  assign start = take_chunk & ~column_bad & (walk_desc.length != 13'd0);

  // Entry 0 of a page is written only into a page that the skip unit has freed. A run whose entry is
  // the first of its page waits before its read, so the previous page is handed over without delay.
  assign slot_open = (slot[7:0] != 8'd0) | idx_page_free[slot[8]];
  assign advance = (state == WALK_ADD) & slot_open;

  assign commit_error = header_bad | pos_high | (pos > chunk_length);
  assign commit_last = (pos == chunk_length);
  assign run_bad = commit_error | over;
  assign commit_run = (state == WALK_READ) & commit_valid & ~run_bad;
  assign page_full = commit_run & (slot[7:0] == 8'hFF);

  always_comb begin
    end_write = 1'b0;
    end_error = 1'b1;
    case (state)
      WALK_READ: begin
        end_write = commit_valid & run_bad;
      end
      WALK_FINISH: begin
        end_write = slot_open;
        end_error = chunk_error;
      end
      WALK_EMPTY: begin
        end_write = slot_open;
        end_error = column_bad | chunk_error;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      column_bad <= 1'b0;
      shared <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (column_load) begin
            column_bad <= walk_desc.column_error;
          end else if (start) begin
            state <= WALK_ADD;
          end else if (walk_valid) begin
            state <= WALK_EMPTY;
          end
        end
        WALK_ADD: begin
          if (advance) begin
            state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (!commit_valid) begin
            state <= WALK_SELECT;
          end else if (run_bad) begin
            state <= WALK_IDLE;
          end else if (commit_last) begin
            state <= WALK_FINISH;
          end else begin
            state <= WALK_SELECT;
          end
        end
        WALK_SELECT: begin
          state <= WALK_ADD;
        end
        WALK_FINISH, WALK_EMPTY: begin
          if (end_write) begin
            state <= WALK_IDLE;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase

      if (end_write && end_error) begin
        column_bad <= 1'b1;
      end

      if (start) begin
        shared <= 1'b0;
      end else if (page_full) begin
        shared <= 1'b1;
      end
    end
  end

  assign walk_done = column_load | end_write;
  assign walk_share = page_full & ~shared;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load | rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    width <= walk_desc.width;
    value_bytes <= 3'((walk_desc.width + 6'd7) >> 3);
    column_end <= walk_desc.column_end[31:0];
  end

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (take_chunk | rst),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_length <= walk_desc.length;
    chunk_error <= walk_desc.error;
  end

  // STEP 1: WINDOW
  // The window holds every byte of a header and its value. The final byte select waits for step 2,
  // so the position bits drive only a four-way select here.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((state == WALK_READ) | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    case (pos[4:3])
      2'd0: window <= walk_rd_lo[127:0];
      2'd1: window <= walk_rd_lo[191:64];
      2'd2: window <= walk_rd_lo[255:128];
      default: window <= {walk_rd_hi[63:0], walk_rd_lo[255:192]};
    endcase
    shift <= pos[2:0];
  end

  // STEP 2: HEADER
  logic [39:0] header_bytes;
  logic [3:0] value_start;
  logic [31:0] value_raw;
  logic [31:0] value_mask;
  logic [4:0] continues;
  logic [4:0] kept;
  logic [2:0] length;
  logic [34:0] header;
  logic [2:0] repeat_bytes;

  assign header_bytes = 40'(window >> {shift, 3'b000});

  for (genvar i = 0; i < 5; i++) begin : g_header_byte
    assign continues[i] = header_bytes[8 * i + 7];
    assign header[7 * i +: 7] = header_bytes[8 * i +: 7] & {7{kept[i]}};
  end

  assign kept[0] = 1'b1;
  assign kept[1] = continues[0];
  assign kept[2] = kept[1] & continues[1];
  assign kept[3] = kept[2] & continues[2];
  assign kept[4] = kept[3] & continues[3];

  assign length = 3'(kept[0]) + 3'(kept[1]) + 3'(kept[2]) + 3'(kept[3]) + 3'(kept[4]);
  assign repeat_bytes = header[0] ? 3'd0 : value_bytes;
  assign value_start = 4'(shift) + 4'(length);
  assign value_raw = 32'(window >> {value_start, 3'b000});
  assign value_mask = width[5] ? 32'hFFFF_FFFF : ((32'd1 << width[4:0]) - 32'd1);

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((state == WALK_SELECT) | start | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // The first read of a chunk goes through the adder with every operand zero, so it needs no address mux.
  always_ff @(posedge select_clk) begin
    if (rst || start) begin
      run_valid <= 1'b0;
      head_bytes <= 4'd0;
      groups_low <= 12'd0;
    end else begin
      run_valid <= 1'b1;
      head_bytes <= 4'(length) + 4'(repeat_bytes);
      groups_low <= header[0] ? header[12:1] : 12'd0;
    end
    header_length <= length;
    rows <= header[0] ? {header[34:1], 3'd0} : {3'd0, header[34:1]};
    packed_run <= header[0];
    header_bad <= (kept[4] & continues[4]) | (header[0] & (|header[34:13]) & (width != 6'd0));
    value <= header[0] ? 32'd0 : value_raw & value_mask;
  end

  // STEP 3: NEXT POSITION
  // The width of a walked column is at most 32, so bit 5 of the width never meets a lower bit and its
  // partial product shares a row with bit 0. The header bytes fill the four empty low bits of the bit 4 row,
  // so six rows reach the tree. Groups of 4,096 or more are flagged in step 2, so the sum never wraps.
  logic [17:0] partial [5];
  logic [17:0] tree_sum [4];
  logic [17:0] tree_carry [4];
  logic [13:0] low_sum;
  logic [12:0] next_pos;

  always_comb begin
    partial[0] = (width[0] ? 18'(groups_low) : 18'd0) | (width[5] ? 18'(groups_low) << 5 : 18'd0);
    for (int j = 1; j < 4; j++) begin
      partial[j] = width[j] ? 18'(groups_low) << j : 18'd0;
    end
    partial[4] = (width[4] ? 18'(groups_low) << 4 : 18'd0) | 18'(head_bytes);
  end

  // Carry-save tree
  always_comb begin
    tree_sum[0] = partial[0] ^ partial[1] ^ partial[2];
    tree_carry[0] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    tree_sum[1] = partial[3] ^ partial[4] ^ 18'(pos);
    tree_carry[1] = ((partial[3] & partial[4]) | (partial[3] & 18'(pos)) | (partial[4] & 18'(pos))) << 1;
    tree_sum[2] = tree_sum[0] ^ tree_carry[0] ^ tree_sum[1];
    tree_carry[2] = ((tree_sum[0] & tree_carry[0]) | (tree_sum[0] & tree_sum[1]) | (tree_carry[0] & tree_sum[1])) << 1;
    tree_sum[3] = tree_sum[2] ^ tree_carry[2] ^ tree_carry[1];
    tree_carry[3] = ((tree_sum[2] & tree_carry[2]) | (tree_sum[2] & tree_carry[1]) | (tree_carry[2] & tree_carry[1])) << 1;
  end

  // Single carry-propagate adder
  assign low_sum = {1'b0, tree_sum[3][12:0]} + {1'b0, tree_carry[3][12:0]};
  assign next_pos = low_sum[12:0];
  assign walk_rd_word = next_pos[11:5];
  assign walk_rd_en = advance;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (advance | start | rst),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // ROW CHECKS
  logic [37:0] excess;      // rows of the run beyond the column end

  assign excess = {1'b0, rows} - {6'd0, room};

  always_ff @(posedge add_clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= run_valid;
    end
    if (start) begin
      pos <= 13'd0;
    end else begin
      pos <= next_pos;
    end
    // The sum stays below 2^18, so its bits from 13 up are zero exactly when both tree outputs and the carry are.
    pos_high <= low_sum[13] | (|tree_sum[3][17:13]) | (|tree_carry[3][17:13]);
    over <= ~excess[37] & (|excess[36:3]);
    clamp <= ~excess[37] & (|excess[36:0]);
    run_end <= cursor + rows[31:0];
    room_after <= room - rows[31:0];
    data_offset <= packed_run ? pos[11:0] + 12'(header_length) : 12'd0;
  end

  // INDEX WRITE
  assign next_cursor = clamp ? column_end : run_end;
  assign entry_rows = clamp ? room : rows[31:0];

  assign idx_wr_en = commit_run | end_write;
  assign idx_wr_ptr = slot;
  assign idx_page_done = page_full | end_write;

  always_comb begin
    idx_wr_entry.spare = 17'd0;
    idx_wr_entry.error = end_write & end_error;
    idx_wr_entry.start_row = cursor;
    if (end_write) begin
      idx_wr_entry.kind = RUN_END;
      idx_wr_entry.rows = 32'd0;
      idx_wr_entry.data_offset = 12'd0;
      idx_wr_entry.value = 32'd0;
    end else begin
      idx_wr_entry.kind = packed_run ? RUN_PACKED : RUN_REPEAT;
      idx_wr_entry.rows = entry_rows;
      idx_wr_entry.data_offset = data_offset;
      idx_wr_entry.value = value;
    end
  end

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      ((state == WALK_IDLE) | commit_run | end_write | rst),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  // The rows left in a column are computed afresh in every idle cycle, which includes the cycle that takes a
  // chunk, so a new column's figure is ready before its first run.
  always_ff @(posedge place_clk) begin
    if (rst) begin
      cursor <= 32'd0;
      slot <= 9'd0;
    end else if (column_load) begin
      cursor <= walk_desc.row_base;
    end else if (commit_run) begin
      cursor <= next_cursor;
      room <= clamp ? 32'd0 : room_after;
      slot <= slot + 9'd1;
    end else if (end_write) begin
      slot <= {~slot[8], 8'd0};
    end else begin
      room <= column_end - cursor;
    end
  end

endmodule
