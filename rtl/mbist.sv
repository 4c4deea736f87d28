// March C- memory BIST engine for the ten SRAM macros.
module mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CONTROL FROM THE TAP
  input  logic ctrl_start,
  input  logic [9:0] ctrl_mask,
  input  logic ctrl_invert,

  input  logic datapath_idle,

  // BLOCK CONTROL
  output logic bist_active,
  output logic bist_hold,
  output logic bist_abort,

  // BIST BUS
  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_compare,
  output logic bist_expect,
  output logic bist_clear,
  output logic [9:0] bist_enable,
  input  logic [9:0] bist_fail,

  // STATUS TO THE TAP
  output logic running,
  output logic done,
  output logic refused,
  output logic [9:0] fail
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    CHECK  = 3'd1,
    CLEAR  = 3'd2,
    RUN    = 3'd3,
    DRAIN  = 3'd4,
    FINISH = 3'd5
  } state_e;

  localparam logic [2:0] CHECK_CYCLES = 3'd4;
  localparam logic [2:0] CLEAR_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;  // wrapper input register, macro read, compare, sticky flag

  localparam logic [1:0] GROUP_BUFFER = 2'd0;  // macros 0 to 5, 64 words
  localparam logic [1:0] GROUP_INDEX = 2'd1;   // macros 6 and 7, 256 words
  localparam logic [1:0] GROUP_SELECT = 2'd2;  // macros 8 and 9, 128 words

  logic rst;
  logic start_sync;
  logic start_seen;
  logic start_rise;
  logic engine_enable;
  logic engine_clk;

  state_e state;
  logic [2:0] wait_count;
  logic idle_seen;
  logic [9:0] mask;
  logic invert;
  logic [2:0] groups_used;

  logic [1:0] group;
  logic [2:0] element;
  logic write_phase;
  logic [7:0] address;
  logic [7:0] last_address;
  logic two_operations;
  logic descending;
  logic element_end;
  logic is_write;
  logic write_value;
  logic read_value;
  logic last_of_group;
  logic more_groups;
  logic hold_delayed;

  assign rst = !rst_n;

  // START EDGE
  // The history register resets to 1, so a start bit that is already high when reset ends starts nothing.
  sync_bit #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start_rise = start_sync & !start_seen;

  // ENGINE CLOCK GATE
  assign engine_enable = rst | start_rise | (state != IDLE) | bist_abort;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // MARCH SEQUENCE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  assign groups_used = {|mask[9:8], |mask[7:6], |mask[5:0]};

  always_comb begin
    case (group)
      GROUP_INDEX: last_address = 8'd255;
      GROUP_SELECT: last_address = 8'd127;
      default: last_address = 8'd63;
    endcase
  end

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign is_write = (element == 3'd0) || write_phase;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  // CONTROL
  assign last_of_group = !(two_operations && !write_phase) && element_end && (element == 3'd5);
  assign more_groups = (group == GROUP_BUFFER && groups_used[2:1] != 2'b00) ||
                       (group == GROUP_INDEX && groups_used[2]);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= 3'd0;
      idle_seen <= 1'b0;
      mask <= 10'd0;
      invert <= 1'b0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      bist_abort <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= 10'd0;
    end else begin
      idle_seen <= datapath_idle;
      bist_abort <= 1'b0;

      // A start level that falls before the end aborts the run and releases the macros. An abort in
      // the idle check comes before the datapath reset of CLEAR, so it resets the datapath for one
      // cycle itself and keeps the ports closed for that cycle.
      if (state != IDLE && state != FINISH && !start_sync) begin
        state <= IDLE;
        bist_hold <= (state == CHECK);
        bist_active <= 1'b0;
        bist_abort <= (state == CHECK);
      end else begin
        case (state)
          IDLE: begin
            bist_hold <= 1'b0;
            if (start_rise) begin
              state <= CHECK;
              wait_count <= 3'd0;
              mask <= ctrl_mask;
              invert <= ctrl_invert;
              bist_hold <= 1'b1;
              done <= 1'b0;
              refused <= 1'b0;
              fail <= 10'd0;
            end
          end

          // The ports are closed from the start edge on, so the datapath can only drain while it is checked.
          CHECK: begin
            if (!idle_seen) begin
              state <= IDLE;
              bist_hold <= 1'b0;
              refused <= 1'b1;
            end else if (wait_count == CHECK_CYCLES - 3'd1) begin
              state <= CLEAR;
              wait_count <= 3'd0;
              bist_active <= 1'b1;
            end else begin
              wait_count <= wait_count + 3'd1;
            end
          end

          CLEAR: begin
            if (wait_count == CLEAR_CYCLES - 3'd1) begin
              state <= (groups_used == 3'b000) ? DRAIN : RUN;
              wait_count <= 3'd0;
            end else begin
              wait_count <= wait_count + 3'd1;
            end
          end

          RUN: begin
            if (last_of_group && !more_groups) begin
              state <= DRAIN;
            end
          end

          DRAIN: begin
            if (wait_count == DRAIN_CYCLES - 3'd1) begin
              state <= FINISH;
              fail <= bist_fail & mask;
            end else begin
              wait_count <= wait_count + 3'd1;
            end
          end

          // FINISH, and any unused code. Done rises a cycle after the fail bits, so they are stable
          // wherever done is seen.
          default: begin
            state <= IDLE;
            bist_hold <= 1'b0;
            bist_active <= 1'b0;
            done <= 1'b1;
          end
        endcase
      end
    end
  end

  // ADDRESS SEQUENCER
  always_ff @(posedge engine_clk) begin
    if (rst || state != RUN) begin
      group <= groups_used[0] ? GROUP_BUFFER : (groups_used[1] ? GROUP_INDEX : GROUP_SELECT);
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= 8'd0;
    end else if (two_operations && !write_phase) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      if (!element_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
      end else begin
        element <= 3'd0;
        address <= 8'd0;
        group <= (group == GROUP_BUFFER && groups_used[1]) ? GROUP_INDEX : GROUP_SELECT;
      end
    end
  end

  // BIST BUS
  assign bist_ce = (state == RUN);
  assign bist_we = is_write;
  assign bist_addr = address;
  assign bist_data = write_value;
  assign bist_compare = !is_write;
  assign bist_expect = read_value ^ invert;
  assign bist_clear = (state == CLEAR);

  always_comb begin
    bist_enable = 10'd0;
    case (group)
      GROUP_INDEX: bist_enable[7:6] = mask[7:6];
      GROUP_SELECT: bist_enable[9:8] = mask[9:8];
      default: bist_enable[5:0] = mask[5:0];
    endcase
  end

  // STATUS STRETCH
  // running rises a cycle after the engine takes the macros and falls two cycles after it releases
  // them, so that done and refused reach the tck synchronizers a whole cycle ahead of its fall. The
  // registers have no reset, since the held engine clears them in the two cycles after reset.
  always_ff @(posedge clk) begin
    hold_delayed <= bist_hold;
    running <= bist_hold | hold_delayed;
  end

endmodule
