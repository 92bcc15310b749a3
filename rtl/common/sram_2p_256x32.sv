// ============================================================================
// sram_2p_256x32.sv
// Two-port 256x32 SRAM wrapper with BIST access
// ============================================================================

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_en,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,

  input  logic        b_en,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,

  input  logic        bist_en,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_b_wen,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  // --------------------------------------------------------------------------
  // BIST_EN guard
  // --------------------------------------------------------------------------

  // The macro pins see bist_en one cycle late. No access of either side is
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

  logic [31:0] macro_a_dout;

  // Port B only writes, so its read data goes nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_b_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en & functional_free),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_ren & bist_free),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'hFFFF_FFFF),
    .B_CLK       (clk),
    .B_MEN       (b_en & functional_free),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_wen & bist_free),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

  // Capture register at the macro pins. It loads every cycle with no logic in
  // front, because the macro output already holds the last read word.
  always_ff @(posedge clk) begin
    a_dout <= macro_a_dout;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each check fires only on a known 1, so that unknown values before the
  // first reset edge do not stop a four-state simulation.

  // The macro has no conflict handling between its ports.
  same_address_read_write : assert property (@(posedge clk) disable iff (!rst_n)
    ((a_en && b_en && (a_addr == b_addr)) !== 1'b1));

  functional_access_in_guard : assert property (@(posedge clk) disable iff (!rst_n)
    ((guard && (a_en || b_en)) !== 1'b1));

  bist_access_in_guard : assert property (@(posedge clk) disable iff (!rst_n)
    ((guard && (bist_a_ren || bist_b_wen)) !== 1'b1));

endmodule
