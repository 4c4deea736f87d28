// Skip unit that walks the run index against the selected ranges and issues unpack commands.
module skip_unit
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // UNPACK POSITION
  input  logic unpack_valid,
  input  desc_t unpack_desc,
  input  logic unpack_release,
  output logic column_release,

  // RANGE HEAD
  input  logic rng_valid,
  output logic rng_ready,
  input  logic [31:0] rng_first,
  input  logic [31:0] rng_last,

  // INDEX READ PORT
  output logic idx_rd_en,
  output logic [8:0] idx_rd_ptr,
  input  run_entry_t idx_rd_entry,
  input  logic [1:0] idx_page_ready,
  output logic [1:0] idx_page_release,

  // COMMANDS
  output logic cmd_valid,
  input  logic cmd_ready,
  output cmd_t cmd,

  output logic idle
);

  typedef enum logic [2:0] {
    WAIT_DESC    = 3'd0,
    DISCARD      = 3'd1,
    COLUMN_LOAD  = 3'd2,
    CHUNK        = 3'd3,
    WAIT_RELEASE = 3'd4
  } state_e;

  typedef struct packed {
    logic is_end;
    logic packed_run;
    logic error;
    logic [31:0] start;         // first row of a run, or the chunk's end row
    logic [31:0] rows;          // 0 for the END entry
    logic [31:0] payload;       // data offset of a packed run, value of a repeated one
  } slot_t;

  typedef struct packed {
    logic last;
    logic error;
    logic packed_run;
    logic [32:0] row_from;
    logic [32:0] row_to;        // first row after the command
    logic [31:0] payload;
    logic [14:0] offset;        // rows from the run start, low bits
  } stage_a_t;

  typedef struct packed {
    logic last;
    logic error;
    logic packed_run;
    logic [31:0] count;
    logic [31:0] payload;
    logic [14:0] product;
  } stage_b_t;

  state_e state;
  state_e state_next;
  logic in_chunk;
  logic column_load;

  logic column_open;
  logic [5:0] width;
  logic [32:0] column_end;
  logic column_clk;

  logic [32:0] row;             // row pointer
  logic [32:0] row_next;
  logic row_load;
  logic row_clk;

  slot_t arriving;
  slot_t cur;
  slot_t next;
  slot_t third;
  logic cur_valid;
  logic next_valid;
  logic third_valid;
  logic read_pending;
  logic [8:0] cur_ptr;          // index entry held in cur
  logic [8:0] read_ptr;
  logic [8:0] restart_ptr;
  logic cur_load;
  logic next_load;
  logic third_load;
  logic [1:0] held;
  logic [1:0] held_next;
  logic read_issue;
  logic cur_clk;
  logic next_clk;
  logic third_clk;

  logic [32:0] first_row;
  logic [32:0] last_row;
  logic [32:0] row_eff;
  logic [32:0] run_end;
  logic [32:0] row_after;
  logic [34:0] row_gap;
  logic [34:0] first_gap;
  logic [34:0] last_gap;
  logic passed;
  logic range_empty;
  logic closing;
  logic last_inside;
  logic run_here;
  logic step;
  logic overlap;
  logic end_go;
  logic issue;
  logic flush;
  logic drop;

  stage_a_t stage_a;
  stage_a_t stage_a_next;
  stage_b_t stage_b;
  logic [14:0] product;
  logic a_valid;
  logic b_valid;
  logic a_move;
  logic b_move;
  logic stage_free;
  logic a_clk;
  logic b_clk;

  cmd_t command;
  cmd_t queue_head;
  cmd_t queue_tail;
  logic [1:0] queue_valid;
  logic [1:0] queue_load;
  logic [1:0] queue_clk;
  logic queue_pop;

  // DESCRIPTOR STATE
  assign in_chunk = state == CHUNK;
  assign column_load = state == COLUMN_LOAD;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_DESC: begin
        if (unpack_valid & unpack_desc.is_column) begin
          state_next = column_open ? DISCARD : COLUMN_LOAD;
        end else if (unpack_valid) begin
          state_next = CHUNK;
        end
      end
      DISCARD: begin
        if (rng_valid & closing) begin
          state_next = COLUMN_LOAD;
        end
      end
      COLUMN_LOAD: begin
        state_next = WAIT_DESC;
      end
      CHUNK: begin
        if (flush) begin
          state_next = WAIT_RELEASE;
        end
      end
      WAIT_RELEASE: begin
        if (unpack_release) begin
          state_next = WAIT_DESC;
        end
      end
      default: begin
        state_next = WAIT_DESC;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_DESC;
      column_open <= 1'b0;
    end else begin
      state <= state_next;
      column_open <= column_open | column_load;
    end
  end

  // The buffer moves on at the edge that ends this state, so the descriptor is looked at again only a cycle later.
  assign column_release = column_load;

  // COLUMN
  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load | rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    width <= unpack_desc.width;
    column_end <= unpack_desc.column_end;
  end

  // RANGE AGAINST ROW AND ENTRY
  // The run end is never summed ahead of a compare. Each compare is the sign of a three-operand difference,
  // so the index read reaches the slots without an adder. The larger of the row pointer and the first row
  // is split into two compares, which all start from registers.
  assign first_row = {1'b0, rng_first};
  assign last_row = {1'b0, rng_last};
  assign row_gap = {2'b00, row} - {3'b000, cur.start} - {3'b000, cur.rows};
  assign first_gap = {3'b000, rng_first} - {3'b000, cur.start} - {3'b000, cur.rows};
  assign last_gap = {3'b000, rng_last} - {3'b000, cur.start} - {3'b000, cur.rows};
  assign run_end = {1'b0, cur.start} + {1'b0, cur.rows};

  assign row_eff = (rng_valid & (first_row > row)) ? first_row : row;
  assign passed = ~row_gap[34] | (rng_valid & ~first_gap[34]);
  assign range_empty = rng_valid & ((last_row < row) | (rng_last < rng_first));
  assign closing = (first_row >= column_end) | (&rng_first);
  assign last_inside = last_gap[34];
  assign row_after = last_inside ? last_row + 33'd1 : run_end;

  assign run_here = in_chunk & cur_valid & ~cur.is_end;
  assign step = run_here & passed;
  assign overlap = run_here & ~passed & rng_valid & ~range_empty;
  assign end_go = in_chunk & cur_valid & cur.is_end & passed;
  assign issue = (overlap | end_go) & stage_free;
  assign flush = end_go & stage_free;

  // A closing range stays at the head for the next column descriptor, even when it selects nothing.
  assign drop = in_chunk & range_empty & ~closing;
  assign rng_ready = drop | (overlap & stage_free & last_inside) | (state == DISCARD);

  // ROW POINTER
  // A new column starts the pointer at its row base rather than at 0, so a range that begins below the
  // base selects nothing there and no command reaches back before the first run.
  assign row_load = column_load | (in_chunk & (rng_valid | issue));

  always_comb begin
    if (column_load) begin
      row_next = {1'b0, unpack_desc.row_base};
    end else if (overlap) begin
      row_next = row_after;
    end else begin
      row_next = row_eff;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((row_load & (stage_free | ~overlap)) | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row <= 33'd0;
    end else begin
      row <= row_next;
    end
  end

  // INDEX ENTRIES
  // Entries are read ahead into three slots while cur is compared. A read is issued from registered
  // occupancy alone, when the slots could take it even if cur never moved, so the compare does not reach
  // the index macros. Reads past an END entry stay within ready pages and are dropped at the flush.
  assign arriving.is_end = idx_rd_entry.kind == RUN_END;
  assign arriving.packed_run = idx_rd_entry.kind == RUN_PACKED;
  assign arriving.error = idx_rd_entry.error;
  assign arriving.start = idx_rd_entry.start_row;
  assign arriving.rows = (idx_rd_entry.kind == RUN_END) ? 32'd0 : idx_rd_entry.rows;
  assign arriving.payload = (idx_rd_entry.kind == RUN_PACKED) ? {20'd0, idx_rd_entry.data_offset} : idx_rd_entry.value;

  assign read_issue = idx_page_ready[read_ptr[8]] & ~third_valid & ~(next_valid & read_pending);
  assign restart_ptr = {~cur_ptr[8], 8'd0};

  assign cur_load = (step & (next_valid | read_pending)) | (~cur_valid & read_pending);
  assign next_load = (step & (third_valid | (next_valid & read_pending))) | (~step & cur_valid & ~next_valid & read_pending);
  assign third_load = read_pending & ((step & third_valid) | (~step & next_valid & ~third_valid));

  assign held = {1'b0, cur_valid} + {1'b0, next_valid} + {1'b0, third_valid};
  assign held_next = held - step + read_pending;

  clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (cur_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load | rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third_load | rst),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur <= next_valid ? next : arriving;
  end

  always_ff @(posedge next_clk) begin
    next <= third_valid ? third : arriving;
  end

  always_ff @(posedge third_clk) begin
    third <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      third_valid <= 1'b0;
      read_pending <= 1'b0;
      cur_ptr <= 9'd0;
      read_ptr <= 9'd0;
    end else if (flush) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      third_valid <= 1'b0;
      read_pending <= 1'b0;
      cur_ptr <= restart_ptr;
      read_ptr <= restart_ptr;
    end else begin
      cur_valid <= held_next != 2'd0;
      next_valid <= held_next[1];
      third_valid <= held_next == 2'd3;
      read_pending <= read_issue;
      cur_ptr <= cur_ptr + step;
      read_ptr <= read_ptr + read_issue;
    end
  end

  assign idx_rd_en = read_issue;
  assign idx_rd_ptr = read_ptr;

  // PAGE RELEASE
  always_comb begin
    idx_page_release = 2'b00;
    if (flush | (step & (&cur_ptr[7:0]))) begin
      idx_page_release[cur_ptr[8]] = 1'b1;
    end
  end

  // COMMAND STAGES
  assign b_move = b_valid & ~queue_valid[1];
  assign a_move = a_valid & (~b_valid | b_move);
  assign stage_free = ~a_valid | a_move;

  assign stage_a_next.last = end_go;
  assign stage_a_next.error = end_go & cur.error;
  assign stage_a_next.packed_run = ~end_go & cur.packed_run;
  assign stage_a_next.row_from = row_eff;
  assign stage_a_next.row_to = row_after;
  assign stage_a_next.payload = cur.payload;
  assign stage_a_next.offset = row_eff[14:0] - cur.start[14:0];

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    stage_a <= stage_a_next;
  end

  assign product = 15'(stage_a.offset * width);

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_move | rst),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    stage_b.last <= stage_a.last;
    stage_b.error <= stage_a.error;
    stage_b.packed_run <= stage_a.packed_run;
    stage_b.count <= stage_a.last ? 32'd0 : 32'(stage_a.row_to - stage_a.row_from);
    stage_b.payload <= stage_a.payload;
    stage_b.product <= product;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= issue | (a_valid & ~a_move);
      b_valid <= a_move | (b_valid & ~b_move);
    end
  end

  // COMMAND QUEUE
  // Two entries let the stages run from registered occupancy alone, so cmd_ready reaches only the queue.
  assign command.last = stage_b.last;
  assign command.error = stage_b.error;
  assign command.packed_run = stage_b.packed_run;
  assign command.width = width;
  assign command.bit_pos = stage_b.packed_run ? {stage_b.payload[11:0], 3'b000} + stage_b.product : 15'd0;
  assign command.count = stage_b.count;
  assign command.value = (stage_b.packed_run | stage_b.last) ? 32'd0 : stage_b.payload;

  assign queue_pop = queue_valid[0] & cmd_ready;
  assign queue_load[0] = queue_pop | (b_move & ~queue_valid[0]);
  assign queue_load[1] = b_move & queue_valid[0] & ~queue_pop;

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[slot] | rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[slot])
    );
  end

  always_ff @(posedge queue_clk[0]) begin
    queue_head <= queue_valid[1] ? queue_tail : command;
  end

  always_ff @(posedge queue_clk[1]) begin
    queue_tail <= command;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= queue_valid[1] | b_move | (queue_valid[0] & ~queue_pop);
      queue_valid[1] <= (queue_valid[1] & ~queue_pop) | (b_move & queue_valid[0] & ~queue_pop);
    end
  end

  assign cmd_valid = queue_valid[0];
  assign cmd = queue_head;

  assign idle = (state == WAIT_DESC) & ~a_valid & ~b_valid & ~queue_valid[0];

endmodule
