// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // Chain count, chain lengths and check_chain_state(), from the chain report.
  `include "scan_chains.svh"

  localparam time TCK_PERIOD = 40ns;
  localparam int  SHIFTS     = 3 * SHIFT_LENGTH;
  localparam int  SHOW_LIMIT = 10;

  logic                   tck = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(TCK_PERIOD / 2) tck = ~tck;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Resets stay high, since the reset synchronizers are scanned and a low
  // reset pin would hold them. Functional inputs stay low. A partition's
  // ring_clk stays low too, because its ring registers must shift on clk.
`ifdef LEVEL_TOP
  forth_corr dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_data       (8'd0),
    .code_valid     (1'b0),
    .code_ready     (),
    .code_addr      (12'd0),
    .code_data      (64'd0),
    .dump_valid     (),
    .dump_ready     (1'b0),
    .dump_last      (),
    .dump_data      (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .jtag_tck       (tck),
    .jtag_trst_n    (1'b1),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  corr_part dut (
    .clk              (tck),
    .ring_clk         (1'b0),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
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
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        ()
  );
`endif

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Three loads back to back: a pseudo-random pattern of each chain's own
  // seed, the alternating load of the scan virus, and zeros. Each load
  // unloads the one before it.
  bit stream [CHAIN_COUNT][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic [31:0] lfsr = 32'h1D87_2B41 ^ (32'h0101_0101 * (chain + 1));
      for (int k = 0; k < SHIFT_LENGTH; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[chain][k]                    = lfsr[0];
        stream[chain][SHIFT_LENGTH + k]     = k[0];
        stream[chain][2 * SHIFT_LENGTH + k] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int load_end;
  int state_errors;
  int output_errors;

  // After load_end shifts, the flop at a position holds the bit that entered
  // that many shifts earlier.
  function automatic void check_flop(int chain, int position, logic value);
    automatic bit expected = stream[chain][load_end - 1 - position];
    if (value !== expected) begin
      state_errors++;
      if (state_errors <= SHOW_LIMIT) begin
        $display("state: chain %0d position %0d holds %b, expected %b after %0d shifts",
                 chain, position, value, expected, load_end);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
    end

    for (int k = 0; k < SHIFTS; k++) begin
      @(negedge tck);

      if (k == SHIFT_LENGTH || k == 2 * SHIFT_LENGTH) begin
        load_end = k;
        check_chain_state();
        $display("state after %0d shifts checked, %0d errors so far", k, state_errors);
      end

      // The last flop of a chain shows the bit that entered its length
      // shifts before.
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (k >= CHAIN_LENGTH[chain]) begin
          automatic bit expected = stream[chain][k - CHAIN_LENGTH[chain]];
          if (scan_out[chain] !== expected) begin
            output_errors++;
            if (output_errors <= SHOW_LIMIT) begin
              $display("scan_out[%0d] is %b at shift %0d, expected %b",
                       chain, scan_out[chain], k, expected);
            end
          end
        end
        scan_in[chain] = stream[chain][k];
      end
    end

    $display("%0d shifts on %0d chains: %0d state errors, %0d scan_out errors",
             SHIFTS, CHAIN_COUNT, state_errors, output_errors);
    if (state_errors != 0 || output_errors != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
