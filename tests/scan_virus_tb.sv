// ============================================================================
// scan_virus_tb.sv
// Scan shift with alternating chain loads, for the power virus
// ============================================================================

`timescale 1ns/1ps

module scan_virus_tb;

  // Chain count, chain lengths and check_chain_state(), from the chain report.
  `include "scan_chains.svh"

  localparam time TCK_PERIOD = 40ns;
  localparam int  SHOW_LIMIT = 10;

  logic                   tck = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(TCK_PERIOD / 2) tck = ~tck;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Resets stay high, since the reset synchronizers are scanned and a low
  // reset pin would hold them. Functional inputs stay low.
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
    .ring_clk         (tck),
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
  // Checks
  // --------------------------------------------------------------------------

  // Every chain takes 0101... from its first shift on, so after k shifts the
  // flop at a position holds bit (k - 1 - position) of that count.
  int load_end;
  int state_errors;
  int output_errors;

  function automatic void check_flop(int chain, int position, logic value);
    automatic bit expected = (load_end - 1 - position) % 2;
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

  // The window runs from a falling edge of the test clock for a whole number
  // of shifts, and the run ends at its last falling edge, so the activity
  // that the simulator records from virus_from_ns to the end covers exactly
  // that window.
  longint virus_from_ns;
  int     virus_shifts;
  int     fill_shifts;

  initial begin
    if (!$value$plusargs("virus_from_ns=%d", virus_from_ns) || !$value$plusargs("virus_shifts=%d", virus_shifts)) begin
      $error("SCAN VIRUS FAIL: +virus_from_ns and +virus_shifts must be given");
      $finish;
    end
    fill_shifts = virus_from_ns / (TCK_PERIOD / 1ns) - 1;
    if (virus_from_ns % (TCK_PERIOD / 1ns) != 0 || fill_shifts < SHIFT_LENGTH || virus_shifts < 1) begin
      $error("SCAN VIRUS FAIL: a window from %0d ns for %0d shifts does not start on a falling edge after %0d shifts",
             virus_from_ns, virus_shifts, SHIFT_LENGTH);
      $finish;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
    end

    for (int k = 0; k < fill_shifts + virus_shifts; k++) begin
      @(negedge tck);

      if (k == fill_shifts) begin
        load_end = k;
        check_chain_state();
        $display("%0t: window opens, state after %0d shifts checked, %0d errors", $time, k, state_errors);
      end

      // Once a chain is full its output alternates on every shift.
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (k >= CHAIN_LENGTH[chain] && scan_out[chain] !== 1'((k - CHAIN_LENGTH[chain]) % 2)) begin
          output_errors++;
          if (output_errors <= SHOW_LIMIT) begin
            $display("scan_out[%0d] is %b at shift %0d", chain, scan_out[chain], k);
          end
        end
        scan_in[chain] = k % 2;
      end
    end

    @(negedge tck);
    $display("FIGURE virus_from_ns %0d", virus_from_ns);
    $display("FIGURE virus_to_ns %0d", longint'($time / 1ns));
    $display("%0d shifts on %0d chains, %0d in the window: %0d state errors, %0d scan_out errors",
             fill_shifts + virus_shifts, CHAIN_COUNT, virus_shifts, state_errors, output_errors);
    if (state_errors != 0 || output_errors != 0) begin
      $error("SCAN VIRUS FAIL");
    end else begin
      $display("SCAN VIRUS PASS");
    end
    $finish;
  end

endmodule
