// IEEE 1149.1 test access port with the memory BIST control and status registers.
module tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // BIST CONTROL
  output logic mbist_start,
  output logic [9:0] mbist_mask,
  output logic mbist_invert,

  // BIST STATUS FROM CLK
  input  logic mbist_running,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic [9:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_e;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] REVISION = 4'h3;          // set by tie cells, changed in metal only
  localparam logic [27:0] IDCODE_BASE = 28'hBAF_A001;     // part number, manufacturer, fixed 1

  tap_state_e state;
  tap_state_e state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [11:0] control;
  logic [12:0] status_clk;
  logic [12:0] status;
  logic [3:0] revision;

  // STATUS SYNCHRONIZERS
  assign status_clk = {mbist_fail, mbist_refused, mbist_done, mbist_running};

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_status_sync
    sync_bit #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status_clk[bit_index]),
      .q     (status[bit_index])
    );
  end

  // REVISION FIELD
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    revision_bit #(.VALUE(REVISION[bit_index])) u_revision (
      .value (revision[bit_index])
    );
  end

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // SHIFT REGISTERS
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift_next = {revision, IDCODE_BASE};
        MBIST_CTRL: dr_shift_next = {20'd0, control};
        MBIST_STATUS: dr_shift_next = {19'd0, status};
        default: dr_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift_next = {tdi, dr_shift[31:1]};
        MBIST_CTRL: dr_shift_next[11:0] = {tdi, dr_shift[11:1]};
        MBIST_STATUS: dr_shift_next[12:0] = {tdi, dr_shift[12:1]};
        default: dr_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      dr_shift <= 32'd0;
    end else begin
      ir_shift <= ir_shift_next;
      dr_shift <= dr_shift_next;
    end
  end

  // INSTRUCTION AND CONTROL REGISTERS
  // These act on the falling edge of tck in Update-IR, Update-DR and Test-Logic-Reset, so that an update
  // or a reset takes effect even when tck stops low in that state. The BIST configuration bits are
  // loaded only while start is low, so they stay stable for the clk side for as long as it may copy them.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      control <= 12'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      control <= 12'd0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      control[0] <= dr_shift[0];
      if (!control[0]) begin
        control[11:1] <= dr_shift[11:1];
      end
    end
  end

  assign mbist_start = control[0];
  assign mbist_mask = control[10:1];
  assign mbist_invert = control[11];

  // TEST DATA OUTPUT
  // tdo is launched on the rising edge of tck, not on the falling edge of IEEE 1149.1, so that the
  // tester has half a period more to capture it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo <= dr_shift_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
