// ============================================================================
// mbist_top_tb.sv
// Memory BIST of all seventeen SRAMs through the TAP
// ============================================================================

`timescale 1ns/10ps

module mbist_top_tb;

  localparam time CLK_PERIOD  = 8.5ns;
  localparam time RING_PERIOD = 20ns;
  localparam time TCK_PERIOD  = 40ns;
  localparam int  POLLS       = 200;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk         = 1'b0;
  logic ring_clk    = 1'b0;
  logic jtag_tck    = 1'b0;
  logic rst_n       = 1'b0;
  logic ring_rst_n  = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms    = 1'b1;
  logic jtag_tdi    = 1'b0;

  always #(CLK_PERIOD / 2)  clk      = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2)  jtag_tck = ~jtag_tck;

  wire jtag_tdo;

  forth_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_data       (8'd0),
    .code_valid     (1'b0),
    .code_ready     (),
    .code_addr      (12'd0),
    .code_data      (64'd0),
    .dump_valid     (),
    .dump_ready     (1'b1),
    .dump_last      (),
    .dump_data      (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       ()
  );

  `include "jtag_host.svh"

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // Status bits: [0] busy, [5:1] done and [10:6] fail of engines 0 (loop
  // state SRAM) to 4 (partitions 0 to 3).
  logic [31:0] status;
  logic [31:0] ignored;
  int          polls;
  bit          seen_busy;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (10) @(posedge jtag_tck);
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge jtag_tck);

    jtag_reset();
    jtag_instruction(IR_MBIST_STATUS);
    jtag_data(11, 32'h0, status);
    $display("status before the run: %b", status[10:0]);
    if (status[0] !== 1'b0) $error("BIST busy before the start: %b", status[10:0]);

    jtag_instruction(IR_MBIST_CTRL);
    jtag_data(1, 32'h1, ignored);
    jtag_instruction(IR_MBIST_STATUS);

    for (polls = 0; polls < POLLS; polls++) begin
      repeat (200) @(posedge jtag_tck);
      jtag_data(11, 32'h0, status);
      if (status[0] === 1'b1) seen_busy = 1'b1;
      if (seen_busy && status[0] === 1'b0) break;
    end

    $display("status after %0d polls: fail %b done %b busy %b (%0t)",
             polls, status[10:6], status[5:1], status[0], $realtime);
    if (!seen_busy) begin
      $error("MBIST FAIL: the run never showed busy");
    end else if (status[0] !== 1'b0) begin
      $error("MBIST FAIL: still busy after %0d polls", POLLS);
    end else if (status[10:1] !== {5'b00000, 5'b11111}) begin
      $error("MBIST FAIL: status %b", status[10:0]);
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
