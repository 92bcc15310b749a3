// ============================================================================
// mbist_part_tb.sv
// Memory BIST of the four partition SRAMs on the netlist
// ============================================================================

`timescale 1ns/10ps

module mbist_part_tb;

  localparam time CLK_PERIOD  = 8.5ns;
  localparam time RING_PERIOD = 20ns;
  localparam int  TIMEOUT     = 100_000;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bist_start = 1'b0;

  always #(CLK_PERIOD / 2)  clk      = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  wire bist_done;
  wire bist_fail;

  corr_part dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'h0),
    .scan_out         (),
    .part_id          (2'd0),
    .smp_valid        (1'b0),
    .smp_start        (1'b0),
    .smp_data         (32'd0),
    .smp_block        (16'd0),
    .code_valid       (1'b0),
    .code_addr        (10'd0),
    .code_data        (64'd0),
    .nco_valid        (1'b0),
    .nco_channel      (4'd0),
    .nco_carrier_rate (32'd0),
    .nco_code_rate    (32'd0),
    .nco_correction   (2'd0),
    .nco_done         (),
    .dump_valid       (),
    .dump_channel     (),
    .dump_index       (),
    .dump_data        (),
    .dump_initial     (),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // The SRAM models start unknown, so a read before its write in the march
  // would show as a failure too.
  int cycles;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (10) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;

    // done and fail are cleared by the start, after the input register
    repeat (4) @(negedge clk);
    if (bist_done !== 1'b0) $error("bist_done is %b after the start", bist_done);

    for (cycles = 0; cycles < TIMEOUT && bist_done !== 1'b1; cycles++) begin
      @(negedge clk);
    end

    $display("bist_done %b, bist_fail %b, %0d cycles after the start", bist_done, bist_fail, cycles + 6);
    if (bist_done !== 1'b1) begin
      $error("MBIST FAIL: no done within %0d cycles", TIMEOUT);
    end else if (bist_fail !== 1'b0) begin
      $error("MBIST FAIL: fail is %b", bist_fail);
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
