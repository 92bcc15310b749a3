// ============================================================================
// nco_unit.sv
// Prefetch, pending loads, window choice and lane phases
// ============================================================================
module nco_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [7:0]             position,
  input  logic [7:0]             position_next,
  input  logic                   frame_valid_next,
  input  logic [15:0]            block_number,

  input  logic                   data_prefetch_phase,
  input  logic                   data_prefetch_rate,
  input  logic [31:0]            read_i,
  input  logic [31:0]            read_q,

  input  logic [15:0]            enable,
  input  logic [15:0]            correction_valid,
  input  logic [15:0]            correction_back,
  input  logic [15:0]            update_expected,

  input  logic                   load_valid,
  input  logic [3:0]             load_channel,
  input  logic [1:0]             load_word,
  input  logic [31:0]            load_data,
  input  logic [15:0]            start_mask,
  input  logic [15:0]            start_block,

  output logic                   commit_load,
  output logic                   commit_start,
  output logic [15:0]            commit_block,
  output logic [3:0]             commit_channel,
  output logic                   correction_clear,

  output logic                   code_read,
  output logic [8:0]             code_address_even,
  output logic [8:0]             code_address_odd,
  output logic [1:0]             window_select,
  output logic                   block_load,

  output logic [LANES-1:0][8:0]  lane_code,
  output logic [LANES-1:0][2:0]  lane_carrier,
  output logic                   stage_active,
  output logic                   stage_first,
  output logic                   stage_last,
  output logic [3:0]             stage_channel,

  output logic [31:0]            flush_code_rate,
  output logic [31:0]            flush_carrier_rate,
  output logic [31:0]            flush_code_phase,
  output logic [31:0]            flush_carrier_phase,
  output logic                   flush_last
);

  localparam logic [32:0] EPOCH_CHIPS   = 33'(4092) << 20;
  localparam logic [31:0] HALF_CHIP     = 32'h0008_0000;
  localparam logic [31:0] FORWARD_LIMIT = 32'(4092 << 20) - HALF_CHIP;
  localparam logic [31:0] WRAP_OFFSET   = 32'(60) << 20;

  // --------------------------------------------------------------------------
  // Phase word commit
  // --------------------------------------------------------------------------

  logic [3:0]  prefetch_channel;
  logic        load_hit;
  logic        start_hit;
  logic        code_phase_load;
  logic [31:0] carrier_phase_in;
  logic [31:0] code_phase_in;
  logic [31:0] code_phase_corrected;
  logic        correction_applied;

  // The channel after the current slot; slot 15 prefetches channel 0 for the
  // next block.
  assign prefetch_channel = position[7:4] + 4'd1;
  assign commit_channel   = prefetch_channel;
  assign commit_block     = (prefetch_channel == 4'd0) ? block_number + 16'd1 : block_number;

  assign load_hit        = load_valid & (load_channel == prefetch_channel);
  assign start_hit       = start_mask[prefetch_channel]
                         & ((commit_block - start_block) < 16'h8000);
  assign code_phase_load = load_hit & (load_word == 2'd2);

  assign carrier_phase_in = (load_hit && load_word == 2'd0) ? load_data : read_i;
  assign code_phase_in    = code_phase_load ? load_data : read_q;

  always_comb begin
    code_phase_corrected = code_phase_in;
    correction_applied   = 1'b0;
    if (correction_valid[prefetch_channel] && !start_hit && !code_phase_load) begin
      if (correction_back[prefetch_channel]) begin
        if (code_phase_in >= HALF_CHIP) begin
          code_phase_corrected = code_phase_in - HALF_CHIP;
          correction_applied   = 1'b1;
        end
      end else begin
        if (code_phase_in < FORWARD_LIMIT) begin
          code_phase_corrected = code_phase_in + HALF_CHIP;
          correction_applied   = 1'b1;
        end
      end
    end
  end

  // A host code phase replaces any pending correction.
  assign correction_clear    = data_prefetch_phase & (correction_applied | code_phase_load);
  assign commit_start        = data_prefetch_phase & start_hit;
  assign commit_load         = (data_prefetch_phase & load_hit & ~load_word[0])
                             | (data_prefetch_rate  & load_hit &  load_word[0]);

  logic        phase_gclk;
  logic [31:0] prefetch_carrier_phase;
  logic [31:0] prefetch_code_phase;
  logic [3:0]  prefetch_slot_channel;
  logic        prefetch_active;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (data_prefetch_phase),
    .test_enable (test_enable),
    .gclk        (phase_gclk)
  );

  always_ff @(posedge phase_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_slot_channel <= '0;
      prefetch_active       <= 1'b0;
    end else begin
      prefetch_slot_channel <= prefetch_channel;
      prefetch_active       <= enable[prefetch_channel] | start_hit;
    end
  end

  always_ff @(posedge phase_gclk) begin
    prefetch_carrier_phase <= carrier_phase_in;
    prefetch_code_phase    <= code_phase_corrected;
  end

  // --------------------------------------------------------------------------
  // Rate word commit and window choice
  // --------------------------------------------------------------------------

  logic [31:0] carrier_rate_in;
  logic [31:0] code_rate_in;
  logic        below_zero;
  logic [5:0]  earliest_word;
  logic [5:0]  window_word;
  logic [4:0]  even_index;
  logic [31:0] window_base;
  logic [26:0] relative_phase;

  assign carrier_rate_in = (load_hit && load_word == 2'd1) ? load_data : read_i;
  assign code_rate_in    = (load_hit && load_word == 2'd3) ? load_data : read_q;

  // Words 63 and 0 serve both a start below chip 0 and word 63 itself, with
  // chips 4092 to 4095 left out, so the window runs on modulo 4092 chips.
  assign below_zero       = prefetch_code_phase < HALF_CHIP;
  assign earliest_word  = 6'((prefetch_code_phase - HALF_CHIP) >> 26);
  assign window_word    = below_zero ? 6'd63 : earliest_word;
  assign even_index     = 5'((window_word + 6'd1) >> 1);
  assign window_base    = {window_word, 26'h0};
  assign relative_phase = 27'(below_zero ? prefetch_code_phase + WRAP_OFFSET
                                         : prefetch_code_phase - window_base);

  logic        rate_gclk;
  logic [31:0] prefetch_carrier_rate;
  logic [31:0] prefetch_code_rate;
  logic [26:0] prefetch_relative_phase;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (data_prefetch_rate),
    .test_enable (test_enable),
    .gclk        (rate_gclk)
  );

  always_ff @(posedge rate_gclk) begin
    prefetch_carrier_rate   <= carrier_rate_in;
    prefetch_code_rate      <= code_rate_in;
    prefetch_relative_phase <= relative_phase;
    window_select           <= (window_word == 6'd63) ? 2'd2 : {1'b0, window_word[0]};
    code_address_even       <= {prefetch_slot_channel, even_index};
    code_address_odd        <= {prefetch_slot_channel, window_word[5:1]};
  end

  // The code address registers hold the same cycle as the rate commit, so the
  // code macros are read with the partition beat counter at 4.
  logic rate_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_read   <= 1'b0;
      rate_loaded <= 1'b0;
    end else begin
      code_read   <= data_prefetch_rate;
      rate_loaded <= data_prefetch_rate;
    end
  end

  // --------------------------------------------------------------------------
  // Block end and lane offsets
  // --------------------------------------------------------------------------

  logic [32:0] code_phase_end;
  logic        epoch_end;
  logic [31:0] code_phase_wrapped;

  assign code_phase_end     = {1'b0, prefetch_code_phase} + {1'b0, prefetch_code_rate};
  assign epoch_end          = code_phase_end >= EPOCH_CHIPS;
  assign code_phase_wrapped = 32'(code_phase_end - EPOCH_CHIPS);

  logic        derived_gclk;
  logic [32:0] prefetch_code_rate3;
  logic [31:0] prefetch_carrier_rate3;
  logic [31:0] prefetch_code_phase_end;
  logic [31:0] prefetch_carrier_phase_end;
  logic        prefetch_last;

  clock_gate u_derived_gate (
    .clk         (clk),
    .enable      (rate_loaded),
    .test_enable (test_enable),
    .gclk        (derived_gclk)
  );

  always_ff @(posedge derived_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_last <= 1'b0;
    end else begin
      prefetch_last <= epoch_end;
    end
  end

  always_ff @(posedge derived_gclk) begin
    prefetch_code_rate3        <= {1'b0, prefetch_code_rate} + {prefetch_code_rate, 1'b0};
    prefetch_carrier_rate3     <= prefetch_carrier_rate + {prefetch_carrier_rate[30:0], 1'b0};
    prefetch_code_phase_end    <= epoch_end ? code_phase_wrapped : code_phase_end[31:0];
    prefetch_carrier_phase_end <= prefetch_carrier_phase + {prefetch_carrier_rate[25:0], 6'h00};
  end

  // --------------------------------------------------------------------------
  // Block start
  // --------------------------------------------------------------------------

  logic [3:0] slot_next;

  assign block_load = (position_next[3:0] == 4'd0);
  assign slot_next  = position_next[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active  <= 1'b0;
      stage_channel <= '0;
    end else if (block_load) begin
      stage_active  <= frame_valid_next & prefetch_active & (prefetch_slot_channel == slot_next)
                     & enable[prefetch_slot_channel];
      stage_channel <= slot_next;
    end
  end

  assign stage_first = (position[3:0] == 4'd0);
  assign stage_last  = (position[3:0] == 4'd15);

  logic        current_gclk;
  logic [31:0] current_code_rate;
  logic [31:0] current_carrier_rate;
  logic [31:0] current_code_phase_end;
  logic [31:0] current_carrier_phase_end;
  logic        current_last;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gclk        (current_gclk)
  );

  always_ff @(posedge current_gclk or negedge rst_n) begin
    if (!rst_n) begin
      current_last <= 1'b0;
    end else begin
      current_last <= prefetch_last;
    end
  end

  always_ff @(posedge current_gclk) begin
    current_code_rate         <= prefetch_code_rate;
    current_carrier_rate      <= prefetch_carrier_rate;
    current_code_phase_end    <= prefetch_code_phase_end;
    current_carrier_phase_end <= prefetch_carrier_phase_end;
  end

  // --------------------------------------------------------------------------
  // Lane phases
  // --------------------------------------------------------------------------

  // Code phases run relative to the window base in 7.26 chips.
  logic [32:0] code_step;
  logic [31:0] carrier_step;

  assign code_step    = 33'(current_code_rate) * 33'(LANES);
  assign carrier_step = current_carrier_rate * 32'(LANES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [32:0] code_phase;
    logic [31:0] carrier_phase;
    logic [32:0] code_offset;
    logic [31:0] carrier_offset;

    if (lane == 0) begin : g_first
      assign code_offset    = '0;
      assign carrier_offset = '0;
    end else if (lane == 3) begin : g_third
      assign code_offset    = prefetch_code_rate3;
      assign carrier_offset = prefetch_carrier_rate3;
    end else begin : g_other
      assign code_offset    = 33'(prefetch_code_rate) * 33'(lane);
      assign carrier_offset = prefetch_carrier_rate * 32'(lane);
    end

    always_ff @(posedge clk) begin
      if (block_load) begin
        code_phase    <= {prefetch_relative_phase, 6'h00} + code_offset;
        carrier_phase <= prefetch_carrier_phase + carrier_offset;
      end else begin
        code_phase    <= code_phase + code_step;
        carrier_phase <= carrier_phase + carrier_step;
      end
    end

    assign lane_code[lane]    = code_phase[32:24];
    assign lane_carrier[lane] = carrier_phase[31:29];
  end

  // --------------------------------------------------------------------------
  // Flush copy
  // --------------------------------------------------------------------------

  // The flush of a block runs while the next block already holds the current
  // registers, so the words it writes back are copied at the last beat.
  logic flush_gclk;

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (stage_active & stage_last),
    .test_enable (test_enable),
    .gclk        (flush_gclk)
  );

  always_ff @(posedge flush_gclk or negedge rst_n) begin
    if (!rst_n) begin
      flush_last <= 1'b0;
    end else begin
      flush_last <= current_last;
    end
  end

  always_ff @(posedge flush_gclk) begin
    flush_code_rate     <= current_code_rate;
    flush_carrier_rate  <= current_carrier_rate;
    flush_code_phase    <= current_code_phase_end;
    flush_carrier_phase <= current_carrier_phase_end;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The epoch update of a block must be written before the channel's next
  // prefetch reads its rate words.
  update_before_prefetch : assert property (@(posedge clk) disable iff (!rst_n)
    data_prefetch_phase |-> !update_expected[prefetch_channel]);

  // A pending start is answered with a block whose prefetch is still ahead
  // for every channel in the mask, so no prefetch serves a later block.
  start_not_late : assert property (@(posedge clk) disable iff (!rst_n)
    data_prefetch_phase && start_mask[prefetch_channel] |-> (start_block - commit_block) < 16'h8000);

endmodule
