// ============================================================================
// xprop_top_tb.sv
// Top netlist from an unknown start, control outputs known
// ============================================================================

`timescale 1ns/10ps

module xprop_top_tb;

  localparam time CLK_PERIOD  = 8.5ns;
  localparam time RING_PERIOD = 20ns;
  localparam time TCK_PERIOD  = 40ns;
  localparam int  BLOCKS      = 8;
  localparam int  SHOW_LIMIT  = 10;

  localparam logic [15:0] REG_ID    = 16'h0000;
  localparam logic [15:0] REG_START = 16'h0002;
  localparam logic [15:0] REG_NCO   = 16'h0100;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;

  always #(CLK_PERIOD / 2)  clk      = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2)  jtag_tck = ~jtag_tck;

  logic        rst_n         = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        jtag_trst_n   = 1'b0;
  logic        jtag_tms      = 1'b1;
  logic        jtag_tdi      = 1'b0;
  logic        smp_valid     = 1'b0;
  logic [7:0]  smp_data      = '0;
  logic        code_valid    = 1'b0;
  logic [11:0] code_addr     = '0;
  logic [63:0] code_data     = '0;
  logic        dump_ready    = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;

  wire         code_ready;
  wire         dump_valid;
  wire         dump_last;
  wire  [63:0] dump_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         jtag_tdo;
  wire  [19:0] scan_out;

  forth_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .code_valid     (code_valid),
    .code_ready     (code_ready),
    .code_addr      (code_addr),
    .code_data      (code_data),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_last      (dump_last),
    .dump_data      (dump_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  `include "ring_host.svh"
  `include "jtag_host.svh"

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  // Checks start at the release of each reset. A valid beat must also carry
  // known data.
  bit core_checked;
  bit ring_checked;
  bit jtag_checked;
  int unknown_count;
  int dump_beats;
  int dump_records;

  function automatic void unknown(string name, logic [63:0] value);
    unknown_count++;
    if (unknown_count <= SHOW_LIMIT) begin
      $display("%t: %s is unknown (%h)", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(code_ready)) unknown("code_ready", 64'(code_ready));
      if ($isunknown(dump_valid)) unknown("dump_valid", 64'(dump_valid));
      if ($isunknown(dump_last))  unknown("dump_last", 64'(dump_last));
      if (dump_valid === 1'b1) begin
        if ($isunknown(dump_data)) unknown("dump_data", dump_data);
        if (dump_ready) begin
          dump_beats++;
          if (dump_last === 1'b1) begin
            dump_records++;
            $display("%t: dump record ends with %h", $realtime, dump_data);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", 64'(ring_out_data));
    end
  end

  // TDO changes on the falling edge of the test clock.
  always @(posedge jtag_tck) begin
    if (jtag_checked && $isunknown(jtag_tdo)) unknown("jtag_tdo", 64'(jtag_tdo));
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // One sample every fourth cycle, as the decimator sends them.
  bit          samples_on;
  int          sample_phase;
  logic [31:0] lfsr = 32'h1357_9BDF;

  always @(posedge clk) begin
    if (samples_on) begin
      sample_phase <= (sample_phase + 1) % 4;
      smp_valid    <= sample_phase == 0;
      if (sample_phase == 0) begin
        lfsr     <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        smp_data <= lfsr[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value;
  int          code_words;
  bit          start_known;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (10) @(posedge jtag_tck);

    // The run must start from unknown SRAM contents, or it proves little.
    start_known = !$isunknown(dut.\u_epoch_processor.u_loop_state.u_macro .A_DOUT) ||
                  !$isunknown(dut.u_part0.\u_code_even.u_macro .A_DOUT);
    if (start_known) $error("SRAM read data known before any read");

    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    jtag_trst_n = 1'b1;
    fork
      begin @(negedge clk);      core_checked = 1'b1; end
      begin @(negedge ring_clk); ring_checked = 1'b1; end
      begin @(posedge jtag_tck); jtag_checked = 1'b1; end
    join

    jtag_reset();
    jtag_data(32, 32'h0, value);
    if (value !== 32'h1F0C_0001) $error("IDCODE reads %h", value);

    // channel 0 code, alternating chips, one word a handshake
    @(negedge clk);
    for (int word = 0; word < 64; word++) begin
      code_valid = 1'b1;
      code_addr  = {6'd0, 6'(word)};
      code_data  = 64'hAAAA_AAAA_AAAA_AAAA;
      while (code_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      code_words++;
    end
    code_valid = 1'b0;

    ring_read(4'd0, REG_ID, value);
    if (value !== 32'h46C0_0001) $error("top ID reads %h", value);
    ring_read(4'd1, REG_ID, value);
    if (value !== 32'h46C1_0000) $error("partition 0 ID reads %h", value);

    // channel 0 near the end of its code, so that it dumps in its third block
    ring_write(4'd1, REG_NCO + 16'd0, 32'h0000_0000);
    ring_write(4'd1, REG_NCO + 16'd1, 32'h0123_4567);
    ring_write(4'd1, REG_NCO + 16'd2, 32'd4000 << 20);
    ring_write(4'd1, REG_NCO + 16'd3, 32'h0200_0000);

    // A start is answered once blocks flow and it has taken effect.
    samples_on = 1'b1;
    ring_write(4'd1, REG_START, 32'h0000_0000);
    repeat ((BLOCKS - 1) * 256) @(posedge clk);

    // core reset alone, with samples and the ring still running
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (256) @(posedge clk);
    ring_read(4'd1, REG_ID, value);
    if (value !== 32'h46C1_0000) $error("partition 0 ID reads %h after the core reset", value);

    $display("%0d code words, %0d dump beats, %0d records, %0d unknown samples",
             code_words, dump_beats, dump_records, unknown_count);
    if (dump_records == 0) $error("no dump record came out, so the dump path went unchecked");
    if (unknown_count != 0 || ring_errors != 0 || start_known) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
