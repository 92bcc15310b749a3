// ============================================================================
// sram_1p_512x64.sv
// Single-port 512x64 SRAM wrapper with BIST access
// ============================================================================

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  input  logic        bist_en,
  input  logic        bist_en_access,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // --------------------------------------------------------------------------
  // BIST_EN guard
  // --------------------------------------------------------------------------

  // The macro pin sees bist_en one cycle late. No access of either side is
  // allowed in the cycle before or after a pin change, so a side may only
  // access when bist_en has been steady for three samples.
  logic bist_en_pin;
  logic bist_en_last;

  // Reset keeps the macro's BIST_EN pins low from the first cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin  <= 1'b0;
      bist_en_last <= 1'b0;
    end else begin
      bist_en_pin  <= bist_en;
      bist_en_last <= bist_en_pin;
    end
  end

  logic functional_free;
  logic bist_free;
  logic guard;

  assign functional_free = ~(bist_en | bist_en_pin | bist_en_last);
  assign bist_free       = bist_en & bist_en_pin & bist_en_last;
  assign guard           = ~functional_free & ~bist_free;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Read enable is the inverse of write enable, so a write never turns into
  // a write-through and the output keeps the last read word.
  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & functional_free),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_en_access & bist_free),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture register
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each check fires only on a known 1, so that unknown values before the
  // first reset edge do not stop a four-state simulation.

  functional_access_in_guard : assert property (@(posedge clk) disable iff (!rst_n)
    ((guard && en) !== 1'b1));

  bist_access_in_guard : assert property (@(posedge clk) disable iff (!rst_n)
    ((guard && bist_en_access) !== 1'b1));

endmodule
