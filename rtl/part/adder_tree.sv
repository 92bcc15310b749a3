// ============================================================================
// adder_tree.sv
// Sum of the tap products over the lanes
// ============================================================================
module adder_tree #(
  parameter int LANES = 4,
  parameter int WIDTH = 8 + $clog2(LANES)
) (
  input  logic                         clk,
  input  logic [LANES-1:0][10:0][7:0]  product_i,
  input  logic [LANES-1:0][10:0][7:0]  product_q,
  output logic [10:0][WIDTH-1:0]       sum_i,
  output logic [10:0][WIDTH-1:0]       sum_q
);

  // --------------------------------------------------------------------------
  // Lane sums
  // --------------------------------------------------------------------------

  logic [10:0][WIDTH-1:0] total_i;
  logic [10:0][WIDTH-1:0] total_q;

  always_comb begin
    for (int tap = 0; tap < 11; tap++) begin
      total_i[tap] = '0;
      total_q[tap] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        total_i[tap] = total_i[tap] + WIDTH'($signed(product_i[lane][tap]));
        total_q[tap] = total_q[tap] + WIDTH'($signed(product_q[lane][tap]));
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
