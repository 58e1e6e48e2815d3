// IEEE 1149.1 driver on jtag_tck

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // drive on the falling edge and sample on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // reach Run-Test/Idle, where every scan starts and ends
  bit tap_idle = 1'b0;

  task automatic tap_reset();
    logic ignored;
    repeat (5) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_idle = 1'b1;
  endtask

  task automatic tap_to_idle();
    if (!tap_idle) begin
      tap_reset();
    end
  endtask

  // leave Test-Logic-Reset after a TAP reset
  // TMS stays high on the two edges of the release synchronizer.
  task automatic tap_leave_reset();
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_idle = 1'b1;
  endtask

  // shift the instruction register
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    tap_to_idle();
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("TAP instruction register captured %b, the two low bits must be 01", captured));
    end
  endtask

  task automatic tap_check_idcode(input string where);
    logic [63:0] value;
    tap_shift_dr(64'h0, 32, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s read %h", where, value[31:0]));
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [63:0] value;
    tap_instruction(instruction);
    tap_shift_dr(64'h00A5, 9, value);
    // The single bypass stage puts its captured zero out first.
    if (value[8:0] !== {8'hA5, 1'b0}) begin
      fail($sformatf("bypass with instruction %h shifted out %b", instruction, value[8:0]));
    end
  endtask

  task automatic tap_mbist_status(output logic [2:0] status);
    logic [63:0] value;
    tap_shift_dr(64'h0, 3, value);
    status = value[2:0];
  endtask

  task automatic tap_mbist_start();
    logic [63:0] value;
    tap_instruction(IR_MBIST_START);
    tap_shift_dr(64'h1, 1, value);
  endtask
