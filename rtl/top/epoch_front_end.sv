// ============================================================================
// epoch_front_end.sv
// Magnitudes, envelopes and prompt terms of one partition's dumps
// ============================================================================

module epoch_front_end
  import epoch_pkg::*;
#(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          dump_valid,
  input  logic [3:0]    dump_channel,
  input  logic [3:0]    dump_index,
  input  logic [63:0]   dump_data,
  input  logic          dump_initial,

  input  logic [15:0]   cycle_count,

  output logic          record_valid,
  output epoch_record_t record,
  input  logic          record_take,
  input  logic          bist_active,
  output logic          record_lost
);

  // Every data register group below loads only on its own clock gate, so it
  // needs no load multiplexer. The valid flags stay on the free clock.

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The dump returns cross the die, so they are registered before any logic.
  logic        in_valid;
  logic [3:0]  in_channel;
  logic [3:0]  in_index;
  logic [63:0] in_data;
  logic        in_initial;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dump_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_channel <= dump_channel;
    in_index   <= dump_index;
    in_data    <= dump_data;
    in_initial <= dump_initial;
  end

  // --------------------------------------------------------------------------
  // Magnitude pipeline
  // --------------------------------------------------------------------------

  logic        abs_valid;
  logic [3:0]  abs_index;
  logic [31:0] abs_i;
  logic [31:0] abs_q;
  logic        abs_negate;
  logic        abs_clk;

  logic        order_valid;
  logic [3:0]  order_index;
  logic [31:0] larger;
  logic [30:0] smaller_half;
  logic        order_clk;

  logic        mag_valid;
  logic [3:0]  mag_index;
  logic [31:0] mag;
  logic        mag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid   <= 1'b0;
      order_valid <= 1'b0;
      mag_valid   <= 1'b0;
    end else begin
      abs_valid   <= in_valid;
      order_valid <= abs_valid;
      mag_valid   <= order_valid;
    end
  end

  // absolute values
  clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (abs_clk)
  );

  // The Costas term of a beat is -|Q| where I and Q differ in sign.
  always_ff @(posedge abs_clk) begin
    abs_index  <= in_index;
    abs_i      <= abs32(in_data[63:32]);
    abs_q      <= abs32(in_data[31:0]);
    abs_negate <= in_data[63] ^ in_data[31];
  end

  // larger and smaller
  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (abs_valid),
    .test_enable (scan_en),
    .gclk        (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_index <= abs_index;
    if (abs_i >= abs_q) begin
      larger       <= abs_i;
      smaller_half <= abs_q[31:1];
    end else begin
      larger       <= abs_q;
      smaller_half <= abs_i[31:1];
    end
  end

  // max + min / 2 stays below 2^32, so it needs no saturation
  clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (order_valid),
    .test_enable (scan_en),
    .gclk        (mag_clk)
  );

  always_ff @(posedge mag_clk) begin
    mag_index <= order_index;
    mag       <= larger + {1'b0, smaller_half};
  end

  // --------------------------------------------------------------------------
  // Sideband prompt carrier terms
  // --------------------------------------------------------------------------

  // USB_P (tap 6) starts the Costas sum and the absolute sum, and LSB_P
  // (tap 9) adds to both in place. The shift follows one cycle later.
  logic        sideband_upper;
  logic [33:0] sideband_x_base;
  logic [33:0] sideband_sum_base;
  logic [33:0] sideband_x;
  logic [33:0] sideband_sum;
  logic [4:0]  sideband_shift;
  logic        sideband_clk;
  logic        sideband_shift_clk;

  assign sideband_upper    = (abs_index == 4'd6);
  assign sideband_x_base   = sideband_upper ? 34'd0 : sideband_x;
  assign sideband_sum_base = sideband_upper ? 34'd0 : sideband_sum;

  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (abs_valid && (sideband_upper || abs_index == 4'd9)),
    .test_enable (scan_en),
    .gclk        (sideband_clk)
  );

  // -|Q| is taken as the inverted word plus a carry in, so one adder serves
  // both signs.
  always_ff @(posedge sideband_clk) begin
    sideband_x   <= sideband_x_base + ({2'b00, abs_q} ^ {34{abs_negate}}) + 34'(abs_negate);
    sideband_sum <= sideband_sum_base + {2'b00, abs_i} + {2'b00, abs_q};
  end

  clock_gate u_sideband_shift_gate (
    .clk         (clk),
    .enable      (order_valid && order_index == 4'd9),
    .test_enable (scan_en),
    .gclk        (sideband_shift_clk)
  );

  always_ff @(posedge sideband_shift_clk) begin
    sideband_shift <= norm_shift(sideband_sum);
  end

  // --------------------------------------------------------------------------
  // Working record
  // --------------------------------------------------------------------------

  logic [31:0] work_mag [5];
  logic [31:0] work_envelope [2];
  logic [31:0] work_i_prompt;
  logic [31:0] work_q_prompt;
  logic [31:0] work_carrier_rate;
  logic [31:0] work_code_rate;
  logic [3:0]  work_channel;
  logic        work_initial;
  logic [15:0] work_stamp;

  // raw words straight from the port registers
  logic stamp_clk;
  logic prompt_clk;
  logic rates_clk;

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (in_valid && in_index == 4'd0),
    .test_enable (scan_en),
    .gclk        (stamp_clk)
  );

  clock_gate u_prompt_gate (
    .clk         (clk),
    .enable      (in_valid && in_index == 4'd2),
    .test_enable (scan_en),
    .gclk        (prompt_clk)
  );

  clock_gate u_rates_gate (
    .clk         (clk),
    .enable      (in_valid && in_index == 4'd11),
    .test_enable (scan_en),
    .gclk        (rates_clk)
  );

  always_ff @(posedge stamp_clk) begin
    work_stamp <= cycle_count;
  end

  always_ff @(posedge prompt_clk) begin
    work_i_prompt <= in_data[63:32];
    work_q_prompt <= in_data[31:0];
  end

  always_ff @(posedge rates_clk) begin
    work_carrier_rate <= in_data[63:32];
    work_code_rate    <= in_data[31:0];
    work_channel      <= in_channel;
    work_initial      <= in_initial;
  end

  // Taps 0 to 4 keep their magnitude. USB_E and USB_L (taps 5 and 7) park
  // theirs, and LSB_E and LSB_L (taps 8 and 10) add to it in place, which
  // leaves the envelopes.
  for (genvar tap = 0; tap < 5; tap++) begin : g_tap

    logic tap_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (mag_valid && mag_index == 4'(tap)),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    logic [31:0] tap_mag;

    always_ff @(posedge tap_clk) begin
      tap_mag <= mag;
    end

    assign work_mag[tap] = tap_mag;

  end

  for (genvar side = 0; side < 2; side++) begin : g_envelope

    logic envelope_clk;
    logic upper;

    assign upper = (mag_index == 4'(2 * side + 5));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (mag_valid && (upper || mag_index == 4'(2 * side + 8))),
      .test_enable (scan_en),
      .gclk        (envelope_clk)
    );

    logic [31:0] envelope;

    always_ff @(posedge envelope_clk) begin
      envelope <= upper ? mag : add_sat32(envelope, mag);
    end

    assign work_envelope[side] = envelope;

  end

  // --------------------------------------------------------------------------
  // Finished record
  // --------------------------------------------------------------------------

  // Beat 11 leaves the magnitude pipeline last, so it marks a whole record.
  // From the cycle of a memory BIST start the back end takes no record, while
  // beats already sent by a partition still finish records here. A record
  // that finishes into a full holding register during the run is cut: the
  // held record stays and is processed after the run.
  logic          record_done;
  logic          record_full;
  logic          record_cut;
  logic          record_load;
  logic          record_clk;
  logic          record_contended;
  epoch_record_t held;

  assign record_done = mag_valid & (mag_index == 4'd11);
  assign record_full = record_valid & ~record_take;
  assign record_cut  = record_done & record_full & bist_active;
  assign record_load = record_done & ~record_cut;
  assign record_lost = record_done & record_full & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid     <= 1'b0;
      record_contended <= 1'b0;
    end else if (record_load) begin
      record_valid     <= 1'b1;
      record_contended <= 1'b0;
    end else if (record_take) begin
      record_valid <= 1'b0;
    end else if (record_valid) begin
      record_contended <= 1'b1;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    held <= '{channel:                {PARTITION, work_channel},
              first_epoch:            work_initial,
              mag_very_early:         work_mag[0],
              mag_early:              work_mag[1],
              mag_prompt:             work_mag[2],
              mag_late:               work_mag[3],
              mag_very_late:          work_mag[4],
              env_early:              work_envelope[0],
              env_late:               work_envelope[1],
              i_prompt:               work_i_prompt,
              q_prompt:               work_q_prompt,
              sideband_carrier_x:     sideband_x,
              sideband_carrier_shift: sideband_shift,
              carrier_rate:           work_carrier_rate,
              code_rate:              work_code_rate,
              stamp:                  work_stamp,
              contended:              1'b0};
  end

  always_comb begin
    record           = held;
    record.contended = record_contended;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The back end takes one record every four cycles and a partition ends at
  // most one epoch per 16-cycle slot, so outside a memory BIST run a held
  // record is always gone in time.
  record_not_lost : assert property (@(posedge clk)
    !rst_n || !record_lost);

endmodule
