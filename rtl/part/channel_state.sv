// ============================================================================
// channel_state.sv
// Per-channel enable, flush marks and pending corrections
// ============================================================================
module channel_state (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_start,
  input  logic        bist_done,
  output logic        bist_active,

  input  logic        start_event,
  input  logic [3:0]  start_channel,
  input  logic        stop_event,
  input  logic [3:0]  stop_channel,

  input  logic        flush_event,
  input  logic [3:0]  flush_channel,
  input  logic        flush_last,

  input  logic        update_event,
  input  logic [3:0]  update_channel,
  input  logic        update_apply,
  input  logic [1:0]  update_correction,

  input  logic        correction_clear,
  input  logic [3:0]  correction_channel,

  output logic [15:0] enable,
  output logic [15:0] mark,
  output logic [15:0] initial_epoch,
  output logic [15:0] update_expected,
  output logic [15:0] correction_valid,
  output logic [15:0] correction_back
);

  // --------------------------------------------------------------------------
  // BIST run flag
  // --------------------------------------------------------------------------

  logic bist_done_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active    <= 1'b0;
      bist_done_last <= 1'b0;
    end else begin
      bist_done_last <= bist_done;
      if (bist_start) begin
        bist_active <= 1'b1;
      end else if (bist_done && !bist_done_last) begin
        bist_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel flags
  // --------------------------------------------------------------------------

  // Later statements win: a stop or a BIST start overrides every other event
  // on the same channel in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable           <= '0;
      mark             <= '0;
      initial_epoch    <= '0;
      update_expected  <= '0;
      correction_valid <= '0;
      correction_back  <= '0;
    end else begin
      for (int channel = 0; channel < 16; channel++) begin
        if (flush_event && flush_channel == 4'(channel)) begin
          mark[channel] <= flush_last;
          if (flush_last) begin
            initial_epoch[channel]   <= 1'b0;
            update_expected[channel] <= 1'b1;
          end
        end

        if (update_event && update_channel == 4'(channel)) begin
          update_expected[channel] <= 1'b0;
          if (update_apply) begin
            correction_valid[channel] <= update_correction[0];
            correction_back[channel]  <= update_correction[1];
          end
        end

        if (correction_clear && correction_channel == 4'(channel)) begin
          correction_valid[channel] <= 1'b0;
        end

        if (start_event && start_channel == 4'(channel)) begin
          enable[channel]           <= 1'b1;
          mark[channel]             <= 1'b1;
          initial_epoch[channel]    <= 1'b1;
          update_expected[channel]  <= 1'b0;
          correction_valid[channel] <= 1'b0;
        end

        if (bist_start || (stop_event && stop_channel == 4'(channel))) begin
          enable[channel]           <= 1'b0;
          update_expected[channel]  <= 1'b0;
          correction_valid[channel] <= 1'b0;
        end
      end
    end
  end

endmodule
