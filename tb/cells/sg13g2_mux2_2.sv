// ============================================================================
// sg13g2_mux2_2.sv
// Simulation model of the kit two-input multiplexer
// ============================================================================

// Function from Liberty: X = (!S & A0) | (S & A1).
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
