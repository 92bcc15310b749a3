// ============================================================================
// jtag_host.svh
// Test access port driver for the netlist benches
// ============================================================================

// The including module declares jtag_tck, jtag_tms, jtag_tdi and jtag_tdo.
// TMS and TDI change on the falling edge, TDO is sampled on the rising one.

task automatic jtag_step(input logic tms, input logic tdi, output logic tdo);
  @(negedge jtag_tck);
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  tdo = jtag_tdo;
endtask

task automatic jtag_reset;
  logic tdo;
  repeat (6) jtag_step(1'b1, 1'b0, tdo);
  jtag_step(1'b0, 1'b0, tdo);
endtask

// From Run-Test/Idle through a shift of width bits and back to Run-Test/Idle.
task automatic jtag_shift(input bit instruction, input int width, input logic [31:0] data_in,
                          output logic [31:0] data_out);
  logic tdo;
  data_out = '0;
  jtag_step(1'b1, 1'b0, tdo);
  if (instruction) begin
    jtag_step(1'b1, 1'b0, tdo);
  end
  jtag_step(1'b0, 1'b0, tdo);
  jtag_step(1'b0, 1'b0, tdo);
  for (int bit_index = 0; bit_index < width; bit_index++) begin
    jtag_step(bit_index == width - 1, data_in[bit_index], tdo);
    data_out[bit_index] = tdo;
  end
  jtag_step(1'b1, 1'b0, tdo);
  jtag_step(1'b0, 1'b0, tdo);
endtask

task automatic jtag_instruction(input logic [3:0] code);
  logic [31:0] ignored;
  jtag_shift(1'b1, 4, {28'h0, code}, ignored);
endtask

task automatic jtag_data(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
  jtag_shift(1'b0, width, data_in, data_out);
endtask
