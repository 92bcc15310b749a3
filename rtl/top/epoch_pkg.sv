// ============================================================================
// epoch_pkg.sv
// Record type and arithmetic of the epoch processor
// ============================================================================

package epoch_pkg;

  // --------------------------------------------------------------------------
  // Front-end record
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]  channel;
    logic        first_epoch;
    logic [31:0] mag_very_early;
    logic [31:0] mag_early;
    logic [31:0] mag_prompt;
    logic [31:0] mag_late;
    logic [31:0] mag_very_late;
    logic [31:0] env_early;
    logic [31:0] env_late;
    logic [31:0] i_prompt;
    logic [31:0] q_prompt;
    logic [33:0] sideband_carrier_x;
    logic [4:0]  sideband_carrier_shift;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [15:0] stamp;
    logic        contended;
  } epoch_record_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // The most negative word gives 2^31, which still fits the unsigned result.
  function automatic logic [31:0] abs32(input logic [31:0] value);
    abs32 = value[31] ? (~value + 32'd1) : value;
  endfunction

  function automatic logic [16:0] abs17(input logic [16:0] value);
    abs17 = value[16] ? (~value + 17'd1) : value;
  endfunction

  function automatic logic [31:0] add_sat32(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_sat32 = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Shift that brings a sum of up to 34 bits down to 16: bit length less 16,
  // never below zero.
  function automatic logic [4:0] norm_shift(input logic [33:0] sum);
    logic [4:0] shift;
    shift = 5'd0;
    for (int bit_index = 16; bit_index <= 33; bit_index++) begin
      if (sum[bit_index]) begin
        shift = 5'(bit_index - 15);
      end
    end
    norm_shift = shift;
  endfunction

  function automatic logic [16:0] sat17(input logic signed [33:0] value);
    if (value > 34'sd65535) begin
      sat17 = 17'h0FFFF;
    end else if (value < -34'sd65536) begin
      sat17 = 17'h10000;
    end else begin
      sat17 = value[16:0];
    end
  endfunction

  function automatic logic [7:0] inc_sat8(input logic [7:0] value);
    inc_sat8 = (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  function automatic logic [7:0] dec_floor8(input logic [7:0] value);
    dec_floor8 = (value == 8'd0) ? value : value - 8'd1;
  endfunction

  // Loop filter term: the discriminator scaled by 2^16, shifted right
  // arithmetically, low 32 bits kept.
  function automatic logic [31:0] loop_term(input logic [16:0] disc, input logic [4:0] shift);
    logic signed [47:0] wide;
    wide = {{15{disc[16]}}, disc, 16'd0};
    loop_term = 32'(wide >>> shift);
  endfunction

endpackage
