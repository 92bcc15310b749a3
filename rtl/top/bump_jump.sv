// ============================================================================
// bump_jump.sv
// One-cycle bump-jump and lock decision
// ============================================================================

module bump_jump
  import epoch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  threshold,
  input  logic [7:0]  lock_count,
  input  logic [15:0] lock_threshold,

  input  logic        in_valid,
  input  logic [31:0] in_mag_very_early,
  input  logic [31:0] in_mag_prompt,
  input  logic [31:0] in_mag_very_late,
  input  logic [31:0] in_counters,
  input  logic        in_mode,
  input  logic [16:0] in_code_magnitude,

  output logic        out_valid,
  output logic [31:0] out_counters,
  output logic        out_mode,
  output logic [1:0]  out_correction
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        decide;
  logic [31:0] mag_very_early;
  logic [31:0] mag_prompt;
  logic [31:0] mag_very_late;
  logic [7:0]  epoch_count;
  logic [7:0]  lock;
  logic [7:0]  late_count;
  logic [7:0]  early_count;
  logic        mode;
  logic [16:0] code_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide         <= 1'b0;
      mag_very_early <= 32'd0;
      mag_prompt     <= 32'd0;
      mag_very_late  <= 32'd0;
      epoch_count    <= 8'd0;
      lock           <= 8'd0;
      late_count     <= 8'd0;
      early_count    <= 8'd0;
      mode           <= 1'b0;
      code_magnitude <= 17'd0;
    end else begin
      decide <= in_valid;
      if (in_valid) begin
        mag_very_early <= in_mag_very_early;
        mag_prompt     <= in_mag_prompt;
        mag_very_late  <= in_mag_very_late;
        epoch_count    <= in_counters[31:24];
        lock           <= in_counters[23:16];
        late_count     <= in_counters[15:8];
        early_count    <= in_counters[7:0];
        mode           <= in_mode;
        code_magnitude <= in_code_magnitude;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [7:0] early_step;
  logic [7:0] late_step;
  logic [7:0] early_next;
  logic [7:0] late_next;
  logic [1:0] correction_next;
  logic [7:0] lock_step;
  logic [7:0] lock_next;
  logic       mode_next;

  assign early_step = (mag_very_early > mag_prompt) ? inc_sat8(early_count) : dec_floor8(early_count);
  assign late_step  = (mag_very_late > mag_prompt) ? inc_sat8(late_count) : dec_floor8(late_count);

  always_comb begin
    early_next      = 8'd0;
    late_next       = 8'd0;
    correction_next = 2'b00;
    if (mode && threshold != 8'd0) begin
      if (early_step >= threshold) begin
        correction_next = 2'b11;
      end else if (late_step >= threshold) begin
        correction_next = 2'b01;
      end else begin
        early_next = early_step;
        late_next  = late_step;
      end
    end
  end

  assign lock_step = ({1'b0, code_magnitude} < {2'b00, lock_threshold}) ? inc_sat8(lock) : 8'd0;

  always_comb begin
    lock_next = 8'd0;
    mode_next = mode;
    if (!mode) begin
      lock_next = lock_step;
      if (lock_count != 8'd0 && lock_step >= lock_count) begin
        mode_next = 1'b1;
        lock_next = 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_counters   <= 32'd0;
      out_mode       <= 1'b0;
      out_correction <= 2'b00;
    end else begin
      out_valid <= decide;
      if (decide) begin
        out_counters   <= {epoch_count + 8'd1, lock_next, late_next, early_next};
        out_mode       <= mode_next;
        out_correction <= correction_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Registered inputs in one cycle, registered result in the next.
  decision_one_cycle : assert property (@(posedge clk)
    rst_n && decide |=> !rst_n || out_valid);

  decision_from_inputs : assert property (@(posedge clk)
    rst_n && out_valid |-> $past(decide));

endmodule
