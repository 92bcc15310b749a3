// ============================================================================
// sg13g2_slgcp_1.sv
// Simulation model of the kit clock gate cell
// ============================================================================

// Written from the Liberty statetable: the enable latch is open while CLK is
// low and holds GATE | SCE, and GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
