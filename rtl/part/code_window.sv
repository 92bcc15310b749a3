// ============================================================================
// code_window.sv
// 128-chip code window and per-lane chip select
// ============================================================================
module code_window #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic [63:0]           even_word,
  input  logic [63:0]           odd_word,
  input  logic [1:0]            window_select,
  input  logic                  block_load,
  input  logic [LANES-1:0][6:0] lane_chip,
  output logic [LANES-1:0][2:0] lane_chips
);

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------

  logic [127:0] assembled;
  logic [127:0] window;
  logic         window_gclk;

  // Select 2 takes word 63 without its last four chips, which repeat chips 0
  // to 3, followed by word 0.
  always_comb begin
    case (window_select)
      2'd0:    assembled = {odd_word, even_word};
      2'd1:    assembled = {even_word, odd_word};
      default: assembled = {4'h0, even_word, odd_word[59:0]};
    endcase
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    window <= assembled;
  end

  // --------------------------------------------------------------------------
  // Chip select
  // --------------------------------------------------------------------------

  // Each lane takes the chips before, at and after its prompt chip. The chip
  // before chip 0 is never used, so the index may wrap.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] chip;
    logic [6:0] chip_before;
    logic [6:0] chip_after;

    assign chip        = lane_chip[lane];
    assign chip_before = chip - 7'd1;
    assign chip_after  = chip + 7'd1;

    assign lane_chips[lane] = {window[chip_after], window[chip], window[chip_before]};
  end

endmodule
