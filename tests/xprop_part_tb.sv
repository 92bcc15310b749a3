// ============================================================================
// xprop_part_tb.sv
// Partition netlist from an unknown start, control outputs known
// ============================================================================

`timescale 1ns/10ps

module xprop_part_tb;

  localparam time CLK_PERIOD  = 8.5ns;
  localparam time RING_PERIOD = 20ns;
  localparam int  FRAMES      = 6;
  localparam int  SHOW_LIMIT  = 10;

  localparam logic [3:0]  NODE      = 4'd1;
  localparam logic [15:0] REG_ID    = 16'h0000;
  localparam logic [15:0] REG_START = 16'h0002;
  localparam logic [15:0] REG_NCO   = 16'h0100;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2)  clk      = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  logic        rst_n            = 1'b0;
  logic        ring_rst_n       = 1'b0;
  logic        smp_valid        = 1'b0;
  logic        smp_start        = 1'b0;
  logic [31:0] smp_data         = '0;
  logic [15:0] smp_block        = '0;
  logic        code_valid       = 1'b0;
  logic [9:0]  code_addr        = '0;
  logic [63:0] code_data        = '0;
  logic        nco_valid        = 1'b0;
  logic [3:0]  nco_channel      = '0;
  logic [31:0] nco_carrier_rate = '0;
  logic [31:0] nco_code_rate    = '0;
  logic [1:0]  nco_correction   = '0;
  logic        ring_in_valid    = 1'b0;
  logic [15:0] ring_in_data     = '0;
  logic        bist_start       = 1'b0;

  wire         nco_done;
  wire         dump_valid;
  wire  [3:0]  dump_channel;
  wire  [3:0]  dump_index;
  wire  [63:0] dump_data;
  wire         dump_initial;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         bist_done;
  wire         bist_fail;
  wire  [3:0]  scan_out;

  corr_part dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'h0),
    .scan_out         (scan_out),
    .part_id          (2'd0),
    .smp_valid        (smp_valid),
    .smp_start        (smp_start),
    .smp_data         (smp_data),
    .smp_block        (smp_block),
    .code_valid       (code_valid),
    .code_addr        (code_addr),
    .code_data        (code_data),
    .nco_valid        (nco_valid),
    .nco_channel      (nco_channel),
    .nco_carrier_rate (nco_carrier_rate),
    .nco_code_rate    (nco_code_rate),
    .nco_correction   (nco_correction),
    .nco_done         (nco_done),
    .dump_valid       (dump_valid),
    .dump_channel     (dump_channel),
    .dump_index       (dump_index),
    .dump_data        (dump_data),
    .dump_initial     (dump_initial),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  `include "ring_host.svh"

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  // Checks start at the release of each reset. A valid beat must also carry
  // known data.
  bit core_checked;
  bit ring_checked;
  int unknown_count;
  int dump_beats;
  int dump_records;
  int nco_answers;

  function automatic void unknown(string name, logic [63:0] value);
    unknown_count++;
    if (unknown_count <= SHOW_LIMIT) begin
      $display("%t: %s is unknown (%h)", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(dump_valid))   unknown("dump_valid", 64'(dump_valid));
      if ($isunknown(nco_done))     unknown("nco_done", 64'(nco_done));
      if ($isunknown(bist_done))    unknown("bist_done", 64'(bist_done));
      if ($isunknown(bist_fail))    unknown("bist_fail", 64'(bist_fail));
      if (dump_valid === 1'b1) begin
        dump_beats++;
        if ($isunknown({dump_channel, dump_index, dump_initial})) begin
          unknown("dump channel, index, initial", 64'({dump_channel, dump_index, dump_initial}));
        end
        if ($isunknown(dump_data)) unknown("dump_data", dump_data);
        if (dump_index == 4'd11) dump_records++;
      end
      if (nco_done === 1'b1) nco_answers++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", 64'(ring_out_data));
    end
  end

  // --------------------------------------------------------------------------
  // Sample broadcast
  // --------------------------------------------------------------------------

  // Every slot of a frame carries the block's 16 beats again.
  bit          samples_on;
  int          frame_cycle;
  logic [31:0] lfsr = 32'hACE1_2468;

  always @(posedge clk) begin
    if (samples_on) begin
      lfsr        <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      smp_valid   <= 1'b1;
      smp_start   <= frame_cycle == 0;
      smp_data    <= {lfsr[7:0], ~lfsr[7:0], lfsr[15:8], ~lfsr[15:8]};
      if (frame_cycle == 0) smp_block <= smp_block + 16'd1;
      frame_cycle <= (frame_cycle + 1) % 256;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value;
  bit          start_known;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (10) @(posedge ring_clk);

    // The run must start from unknown SRAM contents, or it proves little.
    start_known = !$isunknown(dut.\u_acc_i.u_macro .A_DOUT);
    if (start_known) $error("SRAM read data known before any read");

    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin @(negedge clk);      core_checked = 1'b1; end
      begin @(negedge ring_clk); ring_checked = 1'b1; end
    join
    repeat (8) @(posedge clk);

    // channel 0 code, alternating chips, written before frames run
    for (int word = 0; word < 64; word++) begin
      @(posedge clk);
      code_valid <= 1'b1;
      code_addr  <= {4'd0, 6'(word)};
      code_data  <= 64'hAAAA_AAAA_AAAA_AAAA;
      @(posedge clk);
      code_valid <= 1'b0;
    end

    ring_read(NODE, REG_ID, value);
    if (value !== 32'h46C1_0000) $error("partition ID reads %h", value);

    // channel 0 near the end of its code, so that it dumps in the third block
    ring_write(NODE, REG_NCO + 16'd0, 32'h0000_0000);
    ring_write(NODE, REG_NCO + 16'd1, 32'h0123_4567);
    ring_write(NODE, REG_NCO + 16'd2, 32'd4000 << 20);
    ring_write(NODE, REG_NCO + 16'd3, 32'h0200_0000);

    // A start is answered once blocks flow and it has taken effect.
    samples_on = 1'b1;
    ring_write(NODE, REG_START, 32'h0000_0000);
    repeat (2 * 256) @(posedge clk);

    // an epoch update for a stopped channel is answered too
    @(posedge clk);
    nco_valid        <= 1'b1;
    nco_channel      <= 4'd5;
    nco_carrier_rate <= 32'h0000_1000;
    nco_code_rate    <= 32'h0200_0000;
    nco_correction   <= 2'b00;
    @(posedge clk);
    nco_valid        <= 1'b0;

    repeat ((FRAMES - 3) * 256) @(posedge clk);

    // core reset alone, with samples and the ring still running
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (256) @(posedge clk);
    ring_read(NODE, REG_ID, value);
    if (value !== 32'h46C1_0000) $error("partition ID reads %h after the core reset", value);

    $display("%0d dump beats, %0d records, %0d epoch update answers, %0d unknown samples",
             dump_beats, dump_records, nco_answers, unknown_count);
    if (dump_records == 0) $error("no dump record came out, so the dump path went unchecked");
    if (nco_answers != 1)  $error("%0d nco_done pulses for one epoch update", nco_answers);
    if (unknown_count != 0 || ring_errors != 0 || start_known) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
