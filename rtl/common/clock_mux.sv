// ============================================================================
// clock_mux.sv
// Clock select on a kit multiplexer cell
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static in every mode (test_mode), so no glitch-free
  // switch is needed. The cell is instantiated to keep a known clock cell
  // on the root instead of whatever synthesis maps a mux to.
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
