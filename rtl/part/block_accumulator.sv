// ============================================================================
// block_accumulator.sv
// Block sums over a slot and the flush holding register
// ============================================================================
module block_accumulator #(
  parameter int WIDTH = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   stage_active,
  input  logic                   stage_first,
  input  logic                   stage_last,
  input  logic [3:0]             stage_channel,
  input  logic [10:0][WIDTH-1:0] sum_i,
  input  logic [10:0][WIDTH-1:0] sum_q,
  output logic [10:0][13:0]      hold_i,
  output logic [10:0][13:0]      hold_q,
  output logic                   flush_start,
  output logic [3:0]             flush_channel
);

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  // Two stages, matching the lane and adder tree registers.
  logic       lane_active;
  logic       lane_first;
  logic       lane_last;
  logic [3:0] lane_channel;
  logic       tree_active;
  logic       tree_first;
  logic       tree_last;
  logic [3:0] tree_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active  <= 1'b0;
      lane_first   <= 1'b0;
      lane_last    <= 1'b0;
      lane_channel <= '0;
      tree_active  <= 1'b0;
      tree_first   <= 1'b0;
      tree_last    <= 1'b0;
      tree_channel <= '0;
    end else begin
      lane_active  <= stage_active;
      lane_first   <= stage_first;
      lane_last    <= stage_last;
      lane_channel <= stage_channel;
      tree_active  <= lane_active;
      tree_first   <= lane_first;
      tree_last    <= lane_last;
      tree_channel <= lane_channel;
    end
  end

  assign flush_start   = tree_active & tree_last;
  assign flush_channel = tree_channel;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // A block sum is at most 64 x 80 in magnitude, so 14 bits hold it exactly.
  logic [10:0][13:0] total_i;
  logic [10:0][13:0] total_q;
  logic [10:0][13:0] accumulator_i;
  logic [10:0][13:0] accumulator_q;
  logic              accumulator_gclk;
  logic              hold_gclk;

  always_comb begin
    for (int tap = 0; tap < 11; tap++) begin
      total_i[tap] = (tree_first ? 14'h0 : accumulator_i[tap]) + 14'($signed(sum_i[tap]));
      total_q[tap] = (tree_first ? 14'h0 : accumulator_q[tap]) + 14'($signed(sum_q[tap]));
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tree_active),
    .test_enable (test_enable),
    .gclk        (accumulator_gclk)
  );

  always_ff @(posedge accumulator_gclk) begin
    accumulator_i <= total_i;
    accumulator_q <= total_q;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (flush_start),
    .test_enable (test_enable),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_i <= total_i;
    hold_q <= total_q;
  end

endmodule
