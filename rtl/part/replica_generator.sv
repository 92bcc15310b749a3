// ============================================================================
// replica_generator.sv
// BOC tap signs and sideband phasors of one lane
// ============================================================================
module replica_generator (
  input  logic       clk,
  input  logic [2:0] chips,
  input  logic [1:0] quarter,
  output logic [4:0] boc_negative,
  output logic [2:0] side_negative,
  output logic [2:0] upper_swap
);

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  logic chip_before;
  logic chip_prompt;
  logic chip_after;
  logic [1:0] prompt_quarter;

  always_ff @(posedge clk) begin
    chip_before    <= chips[0];
    chip_prompt    <= chips[1];
    chip_after     <= chips[2];
    prompt_quarter <= quarter;
  end

  // --------------------------------------------------------------------------
  // Tap chips and quarters
  // --------------------------------------------------------------------------

  // Taps sit at -2, -1, 0, +1 and +2 quarter chips from prompt. Chip bit 1
  // is the value -1.
  logic [4:0]      tap_chip;
  logic [4:0][1:0] tap_quarter;

  always_comb begin
    tap_quarter[0] = prompt_quarter ^ 2'b10;
    tap_quarter[1] = prompt_quarter - 2'd1;
    tap_quarter[2] = prompt_quarter;
    tap_quarter[3] = prompt_quarter + 2'd1;
    tap_quarter[4] = prompt_quarter ^ 2'b10;

    tap_chip[0] = prompt_quarter[1] ? chip_prompt : chip_before;
    tap_chip[1] = (prompt_quarter == 2'd0) ? chip_before : chip_prompt;
    tap_chip[2] = chip_prompt;
    tap_chip[3] = (prompt_quarter == 2'd3) ? chip_after : chip_prompt;
    tap_chip[4] = prompt_quarter[1] ? chip_after : chip_prompt;
  end

  // --------------------------------------------------------------------------
  // Full-BOC signs
  // --------------------------------------------------------------------------

  for (genvar tap = 0; tap < 5; tap++) begin : g_boc
    assign boc_negative[tap] = tap_chip[tap] ^ tap_quarter[tap][1];
  end

  // --------------------------------------------------------------------------
  // Sideband phasors
  // --------------------------------------------------------------------------

  // Early, prompt and late use the -2, 0 and +2 taps. The phasor of quarter u
  // is (x, y) at -45 + 90u degrees, with x negative for u = 2, 3 and y
  // negative for u = 0, 3, so that both sideband prompts of a sine-phased
  // subcarrier lie on the full-BOC prompt. The product takes (A, -B) when
  // x = y and (B, A) otherwise, with A = WI + WQ and B = WI - WQ, times the
  // sign of c * x. The lower sideband swaps exactly when the upper does not,
  // since its phasor is the conjugate.
  for (genvar side = 0; side < 3; side++) begin : g_side
    localparam int TAP = 2 * side;
    logic x_negative;

    assign x_negative          = tap_quarter[TAP][1];
    assign side_negative[side] = tap_chip[TAP] ^ x_negative;
    assign upper_swap[side]    = ~tap_quarter[TAP][0];
  end

endmodule
