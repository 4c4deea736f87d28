// TAP DRIVER
// tms and tdi change on the falling edge of tck. tdo is launched on the rising edge, so it is
// sampled on the falling edge before the rising edge that shifts the next bit.
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;

task automatic tap_step(bit next_tms, bit next_tdi = 1'b0);
  @(negedge tck);
  tms = next_tms;
  tdi = next_tdi;
endtask

task automatic tap_reset_logic();
  repeat (5) tap_step(1'b1);
  tap_step(1'b0);
endtask

// One scan from Run-Test/Idle back to it. Bit 0 goes in and comes out first.
task automatic tap_scan(bit instruction, int length, logic [63:0] data, output logic [63:0] captured);
  captured = '0;
  tap_step(1'b1);
  if (instruction) begin
    tap_step(1'b1);
  end
  tap_step(1'b0);
  tap_step(1'b0);
  for (int index = 0; index < length; index++) begin
    @(negedge tck);
    captured[index] = tdo;
    tms = (index == length - 1);
    tdi = data[index];
  end
  tap_step(1'b1);
  tap_step(1'b0);
endtask

task automatic tap_instruction(logic [3:0] code);
  logic [63:0] captured;
  tap_scan(1'b1, 4, {60'b0, code}, captured);
  if (captured[3:0] !== 4'b0001) begin
    $fatal(1, "the instruction register captured %b, expected 0001", captured[3:0]);
  end
endtask

task automatic tap_write_control(bit start, logic [9:0] mask, bit invert);
  logic [63:0] captured;
  tap_instruction(IR_MBIST_CTRL);
  tap_scan(1'b0, 12, {52'b0, invert, mask, start}, captured);
endtask

task automatic tap_read_status(output logic [12:0] status);
  logic [63:0] captured;
  tap_instruction(IR_MBIST_STATUS);
  tap_scan(1'b0, 13, 64'b0, captured);
  status = captured[12:0];
endtask
