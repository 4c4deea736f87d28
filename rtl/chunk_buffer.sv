// Three rotating chunk buffers with fill, walk and unpack ports.
module chunk_buffer
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // FILL SIDE
  output logic fill_ready,
  input  logic fill_we,
  input  logic [6:0] fill_word,
  input  logic [255:0] fill_data,
  input  logic fill_done,
  input  desc_t fill_desc,

  // WALK SIDE
  output logic walk_valid,
  output desc_t walk_desc,
  input  logic walk_rd_en,
  input  logic [6:0] walk_rd_word,
  output logic [255:0] walk_rd_lo,
  output logic [255:0] walk_rd_hi,
  input  logic walk_done,
  input  logic walk_share,

  // UNPACK SIDE
  output logic unpack_valid,
  output desc_t unpack_desc,
  input  logic unpack_rd_en,
  input  logic [6:0] unpack_rd_word,
  output logic [255:0] unpack_rd_lo,
  output logic [255:0] unpack_rd_hi,
  output logic unpack_rd_grant,
  input  logic unpack_release,

  output logic idle,

  // BIST BUS
  input  logic bist_sel,
  input  logic [5:0] bist_enable,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [5:0] bist_fail
);

  typedef enum logic [1:0] {
    BUFFER_FREE   = 2'd0,
    BUFFER_FULL   = 2'd1,
    BUFFER_SHARED = 2'd2,
    BUFFER_UNPACK = 2'd3
  } buffer_state_e;

  buffer_state_e state [3];
  logic [1:0] fill_ptr;
  logic [1:0] walk_ptr;
  logic [1:0] unpack_ptr;

  logic [2:0] desc_clk;

  logic [5:0] walk_even_row;
  logic [5:0] walk_odd_row;
  logic [5:0] unpack_even_row;
  logic [5:0] unpack_odd_row;
  logic [2:0] walk_hit;
  logic [2:0] unpack_hit;

  logic [5:0] macro_ce;
  logic [5:0] macro_we;
  logic [5:0] macro_addr [6];
  logic [255:0] macro_rdata [6];

  logic [1:0] walk_rd_buffer;
  logic walk_rd_odd;
  logic [1:0] unpack_rd_buffer;
  logic unpack_rd_odd;
  logic [255:0] walk_even_data;
  logic [255:0] walk_odd_data;
  logic [255:0] unpack_even_data;
  logic [255:0] unpack_odd_data;

  buffer_state_e fill_state;
  buffer_state_e walk_state;
  buffer_state_e unpack_state;

  function automatic logic [1:0] next_buffer(input logic [1:0] ptr);
    return (ptr == 2'd2) ? 2'd0 : ptr + 2'd1;
  endfunction

  function automatic buffer_state_e state_at(input logic [1:0] ptr);
    case (ptr)
      2'd1: return state[1];
      2'd2: return state[2];
      default: return state[0];
    endcase
  endfunction

  // BUFFER ROTATION
  assign fill_state = state_at(fill_ptr);
  assign walk_state = state_at(walk_ptr);
  assign unpack_state = state_at(unpack_ptr);

  assign fill_ready = (fill_state == BUFFER_FREE);
  assign walk_valid = (walk_state == BUFFER_FULL) | (walk_state == BUFFER_SHARED);
  assign unpack_valid = (unpack_state == BUFFER_SHARED) | (unpack_state == BUFFER_UNPACK);
  assign idle = (state[0] == BUFFER_FREE) & (state[1] == BUFFER_FREE) & (state[2] == BUFFER_FREE);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ptr <= 2'd0;
      walk_ptr <= 2'd0;
      unpack_ptr <= 2'd0;
      for (int b = 0; b < 3; b++) begin
        state[b] <= BUFFER_FREE;
      end
    end else begin
      if (fill_done && fill_ready) begin
        state[fill_ptr] <= BUFFER_FULL;
        fill_ptr <= next_buffer(fill_ptr);
      end
      if (walk_done && walk_valid) begin
        state[walk_ptr] <= BUFFER_UNPACK;
        walk_ptr <= next_buffer(walk_ptr);
      end else if (walk_share && walk_valid) begin
        state[walk_ptr] <= BUFFER_SHARED;
      end
      if (unpack_release && unpack_state == BUFFER_UNPACK) begin
        state[unpack_ptr] <= BUFFER_FREE;
        unpack_ptr <= next_buffer(unpack_ptr);
      end
    end
  end

  // DESCRIPTORS
  for (genvar b = 0; b < 3; b++) begin : g_desc
    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      ((fill_done & fill_ready & (fill_ptr == 2'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (desc_clk[b])
    );

    desc_t stored;

    always_ff @(posedge desc_clk[b]) begin
      stored <= fill_desc;
    end
  end

  always_comb begin
    case (walk_ptr)
      2'd1: walk_desc = g_desc[1].stored;
      2'd2: walk_desc = g_desc[2].stored;
      default: walk_desc = g_desc[0].stored;
    endcase
    case (unpack_ptr)
      2'd1: unpack_desc = g_desc[1].stored;
      2'd2: unpack_desc = g_desc[2].stored;
      default: unpack_desc = g_desc[0].stored;
    endcase
  end

  // MACRO ACCESS
  // Word w sits in row w/2 of the even or odd macro, so a read of w and w+1 takes row w/2 + w[0] of the even one.
  assign walk_even_row = walk_rd_word[6:1] + 6'(walk_rd_word[0]);
  assign walk_odd_row = walk_rd_word[6:1];
  assign unpack_even_row = unpack_rd_word[6:1] + 6'(unpack_rd_word[0]);
  assign unpack_odd_row = unpack_rd_word[6:1];

  // The walker takes a shared buffer first, and the unpacker repeats a read that loses.
  assign unpack_rd_grant = ~(walk_rd_en & (walk_ptr == unpack_ptr));

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    assign walk_hit[b] = walk_rd_en & (walk_ptr == 2'(b));
    assign unpack_hit[b] = unpack_rd_en & (unpack_ptr == 2'(b)) & ~walk_hit[b];

    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int M = 2 * b + h;
      logic fill_hit;

      assign fill_hit = fill_we & fill_ready & (fill_ptr == 2'(b)) & (fill_word[0] == 1'(h));
      assign macro_ce[M] = walk_hit[b] | unpack_hit[b] | fill_hit;
      assign macro_we[M] = fill_hit;

      always_comb begin
        if (walk_hit[b]) begin
          macro_addr[M] = (h == 0) ? walk_even_row : walk_odd_row;
        end else if (fill_hit) begin
          macro_addr[M] = fill_word[6:1];
        end else begin
          macro_addr[M] = (h == 0) ? unpack_even_row : unpack_odd_row;
        end
      end

      sram_64x256 u_sram (
        .clk          (clk),
        .ce           (macro_ce[M]),
        .we           (macro_we[M]),
        .addr         (macro_addr[M]),
        .wdata        (fill_data),
        .rdata        (macro_rdata[M]),
        .bist_sel     (bist_sel),
        .bist_enable  (bist_enable[M]),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[M])
      );
    end
  end

  // READ RETURN
  // Read data is used only in the cycle after a read, so the selects load on every edge.
  always_ff @(posedge clk) begin
    walk_rd_buffer <= walk_ptr;
    walk_rd_odd <= walk_rd_word[0];
    unpack_rd_buffer <= unpack_ptr;
    unpack_rd_odd <= unpack_rd_word[0];
  end

  always_comb begin
    case (walk_rd_buffer)
      2'd1: begin
        walk_even_data = macro_rdata[2];
        walk_odd_data = macro_rdata[3];
      end
      2'd2: begin
        walk_even_data = macro_rdata[4];
        walk_odd_data = macro_rdata[5];
      end
      default: begin
        walk_even_data = macro_rdata[0];
        walk_odd_data = macro_rdata[1];
      end
    endcase
  end

  always_comb begin
    case (unpack_rd_buffer)
      2'd1: begin
        unpack_even_data = macro_rdata[2];
        unpack_odd_data = macro_rdata[3];
      end
      2'd2: begin
        unpack_even_data = macro_rdata[4];
        unpack_odd_data = macro_rdata[5];
      end
      default: begin
        unpack_even_data = macro_rdata[0];
        unpack_odd_data = macro_rdata[1];
      end
    endcase
  end

  assign walk_rd_lo = walk_rd_odd ? walk_odd_data : walk_even_data;
  assign walk_rd_hi = walk_rd_odd ? walk_even_data : walk_odd_data;

  assign unpack_rd_lo = unpack_rd_odd ? unpack_odd_data : unpack_even_data;
  assign unpack_rd_hi = unpack_rd_odd ? unpack_even_data : unpack_odd_data;

endmodule
