// Column decode slice for RLE and bit-packed hybrid encoded chunks with selective skip.
module bafa_rld
  import bafa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CHUNK STREAM
  input  logic s_chunk_tvalid,
  output logic s_chunk_tready,
  input  logic [255:0] s_chunk_tdata,
  input  logic [31:0] s_chunk_tkeep,
  input  logic s_chunk_tlast,
  input  logic s_chunk_tuser,

  // VALUE STREAM
  output logic m_val_tvalid,
  input  logic m_val_tready,
  output logic [511:0] m_val_tdata,
  output logic [63:0] m_val_tkeep,
  output logic m_val_tlast,
  output logic m_val_tuser,

  // SELECTION LINK
  input  logic sel_valid,
  output logic sel_ready,
  input  logic [31:0] sel_row_first,
  input  logic [31:0] sel_row_last,

  // TEST ACCESS PORT
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // SCAN
  input  logic scan_en,
  input  logic [7:0] scan_in,   // chains are stitched in layout
  output logic [7:0] scan_out
);

  // RESET
  logic rst_sync_n;
  logic datapath_rst;
  logic ports_open;
  logic chunk_tvalid_open;
  logic sel_valid_open;

  // BIST
  logic bist_active;
  logic bist_hold;
  logic bist_abort;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [9:0] bist_enable;
  logic [9:0] bist_fail;
  logic datapath_idle;
  logic mbist_start;
  logic [9:0] mbist_mask;
  logic mbist_invert;
  logic mbist_running;
  logic mbist_done;
  logic mbist_refused;
  logic [9:0] mbist_fail;

  // CHUNK PATH
  logic chunk_tready;
  logic fill_ready;
  logic fill_we;
  logic [6:0] fill_word;
  logic [255:0] fill_data;
  logic fill_done;
  desc_t fill_desc;
  logic chunk_in_idle;
  logic walk_valid;
  desc_t walk_desc;
  logic walk_rd_en;
  logic [6:0] walk_rd_word;
  logic [255:0] walk_rd_lo;
  logic [255:0] walk_rd_hi;
  logic walk_done;
  logic walk_share;
  logic unpack_valid;
  desc_t unpack_desc;
  logic unpack_rd_en;
  logic [6:0] unpack_rd_word;
  logic [255:0] unpack_rd_lo;
  logic [255:0] unpack_rd_hi;
  logic unpack_rd_grant;
  logic unpack_release;
  logic column_release;
  logic buffer_release;
  logic buffer_idle;

  // INDEX PATH
  logic idx_wr_en;
  logic [8:0] idx_wr_ptr;
  run_entry_t idx_wr_entry;
  logic idx_page_done;
  logic [1:0] idx_page_free;
  logic idx_rd_en;
  logic [8:0] idx_rd_ptr;
  run_entry_t idx_rd_entry;
  logic [1:0] idx_page_release;
  logic [1:0] idx_page_ready;

  // SELECTION PATH
  logic selection_ready;
  logic rng_valid;
  logic rng_ready;
  logic [31:0] rng_first;
  logic [31:0] rng_last;
  logic select_idle;
  logic skip_idle;

  // VALUE PATH
  logic cmd_valid;
  logic cmd_ready;
  cmd_t cmd;
  logic beat_valid;
  logic beat_ready;
  logic [511:0] beat_data;
  logic [15:0] beat_slots;
  logic beat_last;
  logic beat_error;
  logic unpacker_idle;
  logic value_tvalid;
  logic value_idle;

  // RESET AND PORT GATES
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  assign datapath_rst = !rst_sync_n | bist_active | bist_abort;

  // The readies are also closed while BIST checks for an idle datapath and runs, so that no transfer is
  // taken in the cycle where the start is decided and then lost in the datapath reset. A run aborted
  // in its idle check resets the datapath for one cycle, which drops a waiting value beat as rst_n does.
  assign ports_open = rst_sync_n & !bist_hold;
  assign s_chunk_tready = chunk_tready & ports_open;
  assign sel_ready = selection_ready & ports_open;
  assign m_val_tvalid = value_tvalid & rst_sync_n & !bist_abort;

  // A sender sees ready low while the ports are closed, so its valid must not reach the units either.
  assign chunk_tvalid_open = s_chunk_tvalid & ports_open;
  assign sel_valid_open = sel_valid & ports_open;

  assign scan_out = 8'd0;

  // CHUNK INPUT
  chunk_in u_chunk_in (
    .clk            (clk),
    .rst            (datapath_rst),
    .scan_en        (scan_en),
    .s_chunk_tvalid (chunk_tvalid_open),
    .s_chunk_tready (chunk_tready),
    .s_chunk_tdata  (s_chunk_tdata),
    .s_chunk_tkeep  (s_chunk_tkeep),
    .s_chunk_tlast  (s_chunk_tlast),
    .s_chunk_tuser  (s_chunk_tuser),
    .fill_ready     (fill_ready),
    .fill_we        (fill_we),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_desc      (fill_desc),
    .idle           (chunk_in_idle)
  );

  // CHUNK BUFFERS
  assign buffer_release = unpack_release | column_release;

  chunk_buffer u_chunk_buffer (
    .clk             (clk),
    .rst             (datapath_rst),
    .scan_en         (scan_en),
    .fill_ready      (fill_ready),
    .fill_we         (fill_we),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .fill_desc       (fill_desc),
    .walk_valid      (walk_valid),
    .walk_desc       (walk_desc),
    .walk_rd_en      (walk_rd_en),
    .walk_rd_word    (walk_rd_word),
    .walk_rd_lo      (walk_rd_lo),
    .walk_rd_hi      (walk_rd_hi),
    .walk_done       (walk_done),
    .walk_share      (walk_share),
    .unpack_valid    (unpack_valid),
    .unpack_desc     (unpack_desc),
    .unpack_rd_en    (unpack_rd_en),
    .unpack_rd_word  (unpack_rd_word),
    .unpack_rd_lo    (unpack_rd_lo),
    .unpack_rd_hi    (unpack_rd_hi),
    .unpack_rd_grant (unpack_rd_grant),
    .unpack_release  (buffer_release),
    .idle            (buffer_idle),
    .bist_sel        (bist_active),
    .bist_enable     (bist_enable[5:0]),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5:0])
  );

  // RUN WALKER
  run_walker u_walker (
    .clk           (clk),
    .rst           (datapath_rst),
    .scan_en       (scan_en),
    .walk_valid    (walk_valid),
    .walk_desc     (walk_desc),
    .walk_rd_en    (walk_rd_en),
    .walk_rd_word  (walk_rd_word),
    .walk_rd_lo    (walk_rd_lo),
    .walk_rd_hi    (walk_rd_hi),
    .walk_done     (walk_done),
    .walk_share    (walk_share),
    .idx_wr_en     (idx_wr_en),
    .idx_wr_ptr    (idx_wr_ptr),
    .idx_wr_entry  (idx_wr_entry),
    .idx_page_done (idx_page_done),
    .idx_page_free (idx_page_free)
  );

  // RUN INDEX
  run_index u_run_index (
    .clk              (clk),
    .rst              (datapath_rst),
    .scan_en          (scan_en),
    .idx_wr_en        (idx_wr_en),
    .idx_wr_ptr       (idx_wr_ptr),
    .idx_wr_entry     (idx_wr_entry),
    .idx_page_done    (idx_page_done),
    .idx_page_free    (idx_page_free),
    .idx_rd_en        (idx_rd_en),
    .idx_rd_ptr       (idx_rd_ptr),
    .idx_rd_entry     (idx_rd_entry),
    .idx_page_release (idx_page_release),
    .idx_page_ready   (idx_page_ready),
    .bist_sel         (bist_active),
    .bist_enable      (bist_enable[7:6]),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7:6])
  );

  // SELECTION INPUT
  select_in u_select_in (
    .clk           (clk),
    .rst           (datapath_rst),
    .scan_en       (scan_en),
    .sel_valid     (sel_valid_open),
    .sel_ready     (selection_ready),
    .sel_row_first (sel_row_first),
    .sel_row_last  (sel_row_last),
    .rng_valid     (rng_valid),
    .rng_ready     (rng_ready),
    .rng_first     (rng_first),
    .rng_last      (rng_last),
    .idle          (select_idle),
    .bist_sel      (bist_active),
    .bist_enable   (bist_enable[9:8]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8])
  );

  // SKIP UNIT
  skip_unit u_skip (
    .clk              (clk),
    .rst              (datapath_rst),
    .scan_en          (scan_en),
    .unpack_valid     (unpack_valid),
    .unpack_desc      (unpack_desc),
    .unpack_release   (unpack_release),
    .column_release   (column_release),
    .rng_valid        (rng_valid),
    .rng_ready        (rng_ready),
    .rng_first        (rng_first),
    .rng_last         (rng_last),
    .idx_rd_en        (idx_rd_en),
    .idx_rd_ptr       (idx_rd_ptr),
    .idx_rd_entry     (idx_rd_entry),
    .idx_page_ready   (idx_page_ready),
    .idx_page_release (idx_page_release),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd              (cmd),
    .idle             (skip_idle)
  );

  // UNPACKER
  unpacker u_unpacker (
    .clk             (clk),
    .rst             (datapath_rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd             (cmd),
    .unpack_rd_en    (unpack_rd_en),
    .unpack_rd_word  (unpack_rd_word),
    .unpack_rd_lo    (unpack_rd_lo),
    .unpack_rd_hi    (unpack_rd_hi),
    .unpack_rd_grant (unpack_rd_grant),
    .unpack_release  (unpack_release),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_slots      (beat_slots),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .idle            (unpacker_idle)
  );

  // VALUE OUTPUT
  value_out u_value_out (
    .clk          (clk),
    .rst          (datapath_rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_slots   (beat_slots),
    .beat_last    (beat_last),
    .beat_error   (beat_error),
    .m_val_tvalid (value_tvalid),
    .m_val_tready (m_val_tready),
    .m_val_tdata  (m_val_tdata),
    .m_val_tkeep  (m_val_tkeep),
    .m_val_tlast  (m_val_tlast),
    .m_val_tuser  (m_val_tuser),
    .idle         (value_idle)
  );

  // MEMORY BIST
  assign datapath_idle = chunk_in_idle & buffer_idle & select_idle & skip_idle & unpacker_idle & value_idle;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .ctrl_start    (mbist_start),
    .ctrl_mask     (mbist_mask),
    .ctrl_invert   (mbist_invert),
    .datapath_idle (datapath_idle),
    .bist_active   (bist_active),
    .bist_hold     (bist_hold),
    .bist_abort    (bist_abort),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_enable   (bist_enable),
    .bist_fail     (bist_fail),
    .running       (mbist_running),
    .done          (mbist_done),
    .refused       (mbist_refused),
    .fail          (mbist_fail)
  );

  // TEST ACCESS PORT
  tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_mask    (mbist_mask),
    .mbist_invert  (mbist_invert),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_fail    (mbist_fail)
  );

endmodule
