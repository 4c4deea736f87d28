// Shared sizes and record layouts of the Bafa-RLD column decoder.
package bafa_pkg;

  // SIZING
  localparam int LANES = 16;
  localparam int SLOTS = 16;
  localparam int WORD_BITS = 256;
  localparam int BUFFER_WORDS = 128;
  localparam int CHUNK_BYTES = 4096;
  localparam int PAGE_ENTRIES = 256;
  localparam int RANGE_ENTRIES = 256;

  // INDEX ENTRY
  typedef enum logic [1:0] {
    RUN_REPEAT = 2'd0,
    RUN_PACKED = 2'd1,
    RUN_END    = 2'd2
  } run_kind_e;

  typedef struct packed {
    logic [16:0] spare;
    run_kind_e   kind;
    logic        error;        // END entry only
    logic [31:0] start_row;    // END entry: the chunk's end row
    logic [31:0] rows;         // clamped to the column end
    logic [11:0] data_offset;  // first byte of the packed data
    logic [31:0] value;        // repeated value, masked to the width
  } run_entry_t;

  // BUFFER DESCRIPTOR
  typedef struct packed {
    logic        is_column;
    logic [12:0] length;
    logic        error;
    logic [5:0]  width;
    logic [31:0] row_base;
    logic [32:0] column_end;
    logic        column_error;
  } desc_t;

  // UNPACK COMMAND
  typedef struct packed {
    logic        last;
    logic        error;
    logic        packed_run;
    logic [5:0]  width;
    logic [14:0] bit_pos;
    logic [31:0] count;
    logic [31:0] value;
  } cmd_t;

endpackage
