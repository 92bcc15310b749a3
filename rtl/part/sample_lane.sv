// ============================================================================
// sample_lane.sv
// Carrier wipe-off and tap products of one lane
// ============================================================================
module sample_lane (
  input  logic                   clk,
  input  logic [7:0]             sample,
  input  logic [2:0]             carrier_index,
  input  logic [4:0]             boc_negative,
  input  logic [2:0]             side_negative,
  input  logic [2:0]             upper_swap,
  output logic [10:0][7:0]        product_i,
  output logic [10:0][7:0]        product_q
);

  // --------------------------------------------------------------------------
  // Carrier wipe-off
  // --------------------------------------------------------------------------

  // cos = 5, 2, -2, -5, -5, -2, 2, 5 and sin = 2, 5, 5, 2, -2, -5, -5, -2 over
  // the index. One of the two has magnitude 5 and the other 2.
  function automatic logic signed [6:0] scale(input logic signed [3:0] value,
                                              input logic five,
                                              input logic negative);
    logic signed [6:0] wide;
    logic signed [6:0] magnitude;
    wide      = 7'(value);
    magnitude = five ? (wide <<< 2) + wide : wide <<< 1;
    return negative ? -magnitude : magnitude;
  endfunction

  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic              cos_five;
  logic              cos_negative;
  logic              sin_negative;
  logic signed [6:0] wiped_i;
  logic signed [6:0] wiped_q;

  assign sample_i     = sample[7:4];
  assign sample_q     = sample[3:0];
  assign cos_five     = ~(carrier_index[1] ^ carrier_index[0]);
  assign cos_negative = carrier_index[2] ^ carrier_index[1];
  assign sin_negative = carrier_index[2];

  assign wiped_i = scale(sample_i, cos_five, cos_negative) + scale(sample_q, ~cos_five, sin_negative);
  assign wiped_q = scale(sample_q, cos_five, cos_negative) - scale(sample_i, ~cos_five, sin_negative);

  logic signed [6:0] stage_i;
  logic signed [6:0] stage_q;

  always_ff @(posedge clk) begin
    stage_i <= wiped_i;
    stage_q <= wiped_q;
  end

  // --------------------------------------------------------------------------
  // Tap products
  // --------------------------------------------------------------------------

  // |WI| and |WQ| stay within 56 and |A| and |B| within 80, so eight bits
  // hold every product.
  logic signed [7:0] wide_i;
  logic signed [7:0] wide_q;
  logic signed [7:0] sum_a;
  logic signed [7:0] sum_b;

  assign wide_i = 8'(stage_i);
  assign wide_q = 8'(stage_q);
  assign sum_a  = wide_i + wide_q;
  assign sum_b  = wide_i - wide_q;

  for (genvar tap = 0; tap < 5; tap++) begin : g_boc
    assign product_i[tap] = boc_negative[tap] ? -wide_i : wide_i;
    assign product_q[tap] = boc_negative[tap] ? -wide_q : wide_q;
  end

  // Upper sideband taps 5 to 7, lower sideband taps 8 to 10.
  for (genvar side = 0; side < 6; side++) begin : g_side
    logic              swap;
    logic              negative;
    logic signed [7:0] value_i;
    logic signed [7:0] value_q;

    assign swap     = (side < 3) ? upper_swap[side % 3] : ~upper_swap[side % 3];
    assign negative = side_negative[side % 3];
    assign value_i  = swap ? sum_b : sum_a;
    assign value_q  = swap ? sum_a : sum_b;

    assign product_i[5 + side] = negative ? -value_i : value_i;
    assign product_q[5 + side] = (negative ^ ~swap) ? -value_q : value_q;
  end

endmodule
