// ============================================================================
// epoch_processor.sv
// Discriminators, loop filters and bump-jump test per epoch
// ============================================================================

module epoch_processor
  import epoch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_active,

  input  logic [7:0]          bumpjump_threshold,
  input  logic [7:0]          lock_count,
  input  logic [15:0]         lock_threshold,
  input  logic [4:0]          carrier_prop_shift,
  input  logic [4:0]          carrier_int_shift,
  input  logic [4:0]          code_prop_shift,
  input  logic [4:0]          code_int_shift,
  output logic [15:0]         cycle_count,

  input  logic [3:0]          record_valid,
  input  epoch_record_t [3:0] records,
  output logic [3:0]          record_take,

  input  logic [3:0][1:0]     nco_occupancy,
  output logic                update_valid,
  output logic [1:0]          update_partition,
  output logic [3:0]          update_channel,
  output logic [31:0]         update_carrier_rate,
  output logic [31:0]         update_code_rate,
  output logic [1:0]          update_correction,
  output logic [15:0]         update_stamp,
  output logic                update_contended,

  output logic                dump_push,
  output logic [127:0]        dump_record,

  input  logic                host_req,
  input  logic                host_write,
  input  logic [7:0]          host_addr,
  input  logic [31:0]         host_wdata,
  output logic                host_done,
  output logic [31:0]         host_rdata,

  input  logic                bist_en,
  input  logic                bist_a_ren,
  input  logic [7:0]          bist_a_addr,
  input  logic                bist_b_wen,
  input  logic [7:0]          bist_b_addr,
  input  logic [31:0]         bist_b_din,
  output logic [31:0]         loop_dout
);

  // --------------------------------------------------------------------------
  // Latency time base
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage timing
  // --------------------------------------------------------------------------

  // A record enters every four cycles at most and spends 12 in the pipeline.
  // Three banks (stage 0, 4 and 8) each hold it for four cycles, which is
  // the time the loop state SRAM ports need for its four words. Stage valid
  // bits mark the cycle, and the registers loaded in stage k sit behind the
  // clock gate of that stage.
  logic [11:0] stage_valid;
  logic [7:0]  stage_clk;
  logic        grant;
  logic        bank0_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 12'd0;
    end else begin
      stage_valid <= {stage_valid[10:0], grant};
    end
  end

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gclk        (bank0_clk)
  );

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Record arbiter
  // --------------------------------------------------------------------------

  // A partition's record is taken only if its NCO queue has room for it and
  // for every update of that partition still in the pipeline.
  logic [3:0][1:0] in_flight;
  logic [3:0]      eligible;
  logic [1:0]      search_start;
  logic [1:0]      grant_partition;
  logic            port_a_free;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      eligible[part] = record_valid[part] & ((3'(nco_occupancy[part]) + 3'(in_flight[part])) < 3'd2);
    end
  end

  assign port_a_free = ~|stage_valid[2:0] & ~bist_active;

  always_comb begin
    grant_partition = search_start;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(search_start + 2'(offset))]) begin
        grant_partition = 2'(search_start + 2'(offset));
      end
    end
  end

  assign grant = port_a_free & |eligible;

  always_comb begin
    record_take = 4'd0;
    if (grant) begin
      record_take[grant_partition] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 2'd0;
    end else if (grant) begin
      search_start <= grant_partition + 2'd1;
    end
  end

  logic [1:0] done_partition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (grant && grant_partition == 2'(part) && !(stage_valid[8] && done_partition == 2'(part))) begin
          in_flight[part] <= in_flight[part] + 2'd1;
        end else if (!(grant && grant_partition == 2'(part)) && stage_valid[8] && done_partition == 2'(part)) begin
          in_flight[part] <= in_flight[part] - 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank 0 and loop state reads
  // --------------------------------------------------------------------------

  epoch_record_t bank0;

  always_ff @(posedge bank0_clk) begin
    bank0 <= records[grant_partition];
  end

  // Words are read in the order they are needed: mode, counters, then the
  // two integrators. A first epoch reads nothing and takes initial state.
  logic       reading;
  logic [1:0] read_word;

  assign reading = |stage_valid[3:0];

  always_comb begin
    if (stage_valid[0]) begin
      read_word = 2'd3;
    end else if (stage_valid[1]) begin
      read_word = 2'd2;
    end else if (stage_valid[2]) begin
      read_word = 2'd0;
    end else begin
      read_word = 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Loop state SRAM
  // --------------------------------------------------------------------------

  logic        host_issue;
  logic        writing;
  logic [1:0]  write_word;
  logic [31:0] write_data;

  logic        port_a_en;
  logic [7:0]  port_a_addr;
  logic        port_b_en;
  logic [7:0]  port_b_addr;
  logic [31:0] port_b_din;

  assign port_a_en   = (reading & ~bank0.first_epoch) | (host_issue & ~host_write);
  assign port_a_addr = reading ? {bank0.channel, read_word} : host_addr;
  assign port_b_en   = writing | (host_issue & host_write);

  sram_2p_256x32 u_loop_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_en        (port_a_en),
    .a_addr      (port_a_addr),
    .a_dout      (loop_dout),
    .b_en        (port_b_en),
    .b_addr      (port_b_addr),
    .b_din       (port_b_din),
    .bist_en     (bist_en),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_b_wen  (bist_b_wen),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din)
  );

  // The wrapper's own capture register drives loop_dout, so a word read in
  // cycle t is here in cycle t + 2.
  logic [31:0] loop_capture;

  assign loop_capture = loop_dout;

  // The mode word is read first and arrives in stage 2.
  logic mode_read;
  logic mode;

  assign mode_read = ~bank0.first_epoch & loop_capture[0];

  always_ff @(posedge stage_clk[2]) begin
    mode <= mode_read;
  end

  // --------------------------------------------------------------------------
  // Carrier discriminator
  // --------------------------------------------------------------------------

  // The sideband prompt terms come ready from the front end. The mode word
  // picks the shift in stage 2, and the mode register picks the term in
  // stage 3.
  logic [31:0] carrier_abs_i;
  logic [31:0] carrier_abs_q;
  logic [32:0] carrier_x;
  logic [32:0] carrier_sum;
  logic [4:0]  carrier_shift;
  logic [33:0] carrier_x_chosen;
  logic [16:0] carrier_disc;

  always_ff @(posedge stage_clk[0]) begin
    carrier_abs_i <= abs32(bank0.i_prompt);
    carrier_abs_q <= abs32(bank0.q_prompt);
    if (bank0.i_prompt[31]) begin
      carrier_x <= 33'd0 - {bank0.q_prompt[31], bank0.q_prompt};
    end else begin
      carrier_x <= {bank0.q_prompt[31], bank0.q_prompt};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    carrier_sum <= {1'b0, carrier_abs_i} + {1'b0, carrier_abs_q};
  end

  always_ff @(posedge stage_clk[2]) begin
    carrier_shift <= mode_read ? norm_shift({1'b0, carrier_sum}) : bank0.sideband_carrier_shift;
  end

  assign carrier_x_chosen = mode ? {carrier_x[32], carrier_x} : bank0.sideband_carrier_x;

  always_ff @(posedge stage_clk[3]) begin
    carrier_disc <= sat17($signed(carrier_x_chosen) >>> carrier_shift);
  end

  // --------------------------------------------------------------------------
  // Code discriminator
  // --------------------------------------------------------------------------

  // The mode word picks full-BOC magnitudes or sideband envelopes.
  logic [33:0] code_diff;
  logic [32:0] code_sum;
  logic [4:0]  code_shift;
  logic [16:0] code_disc;
  logic [31:0] disc_early;
  logic [31:0] disc_late;

  assign disc_early = mode_read ? bank0.mag_early : bank0.env_early;
  assign disc_late  = mode_read ? bank0.mag_late : bank0.env_late;

  always_ff @(posedge stage_clk[2]) begin
    code_diff <= {2'b00, disc_late} - {2'b00, disc_early};
    code_sum  <= {1'b0, disc_late} + {1'b0, disc_early};
  end

  always_ff @(posedge stage_clk[3]) begin
    code_shift <= norm_shift({1'b0, code_sum});
  end

  always_ff @(posedge stage_clk[4]) begin
    code_disc <= sat17($signed(code_diff) >>> code_shift);
  end

  // --------------------------------------------------------------------------
  // Bank 4
  // --------------------------------------------------------------------------

  logic [5:0]  bank4_channel;
  logic        bank4_first;
  logic [31:0] bank4_mag_very_early;
  logic [31:0] bank4_mag_prompt;
  logic [31:0] bank4_mag_very_late;
  logic [31:0] bank4_i_prompt;
  logic [31:0] bank4_q_prompt;
  logic [31:0] bank4_carrier_rate;
  logic [31:0] bank4_code_rate;
  logic [15:0] bank4_stamp;
  logic        bank4_contended;
  logic        bank4_mode;
  logic [31:0] bank4_counters;

  always_ff @(posedge stage_clk[3]) begin
    bank4_channel        <= bank0.channel;
    bank4_first          <= bank0.first_epoch;
    bank4_mag_very_early <= bank0.mag_very_early;
    bank4_mag_prompt     <= bank0.mag_prompt;
    bank4_mag_very_late  <= bank0.mag_very_late;
    bank4_i_prompt       <= bank0.i_prompt;
    bank4_q_prompt       <= bank0.q_prompt;
    bank4_carrier_rate   <= bank0.carrier_rate;
    bank4_code_rate      <= bank0.code_rate;
    bank4_stamp          <= bank0.stamp;
    bank4_contended      <= bank0.contended;
    bank4_mode           <= mode;
    bank4_counters       <= bank0.first_epoch ? 32'd0 : loop_capture;
  end

  // --------------------------------------------------------------------------
  // Loop filters
  // --------------------------------------------------------------------------

  logic [31:0] carrier_int_term;
  logic [31:0] carrier_prop_term;
  logic [31:0] carrier_integrator;
  logic [31:0] carrier_integrator_next;
  logic [31:0] carrier_rate_next;

  logic [31:0] code_int_term;
  logic [31:0] code_prop_term;
  logic [31:0] code_integrator;
  logic [31:0] code_integrator_next;

  always_ff @(posedge stage_clk[4]) begin
    carrier_int_term   <= loop_term(carrier_disc, carrier_int_shift);
    carrier_prop_term  <= loop_term(carrier_disc, carrier_prop_shift);
    carrier_integrator <= bank4_first ? bank4_carrier_rate : loop_capture;
  end

  always_ff @(posedge stage_clk[5]) begin
    code_int_term           <= loop_term(code_disc, code_int_shift);
    code_prop_term          <= loop_term(code_disc, code_prop_shift);
    code_integrator         <= bank4_first ? bank4_code_rate : loop_capture;
    carrier_integrator_next <= carrier_integrator + carrier_int_term;
  end

  always_ff @(posedge stage_clk[6]) begin
    carrier_rate_next    <= carrier_integrator_next + carrier_prop_term;
    code_integrator_next <= code_integrator + code_int_term;
  end

  // --------------------------------------------------------------------------
  // Bump-jump decision
  // --------------------------------------------------------------------------

  logic        decision_valid;
  logic [31:0] counters_next;
  logic        mode_next;
  logic [1:0]  correction;

  bump_jump u_bump_jump (
    .clk               (clk),
    .rst_n             (rst_n),
    .threshold         (bumpjump_threshold),
    .lock_count        (lock_count),
    .lock_threshold    (lock_threshold),
    .in_valid          (stage_valid[5]),
    .in_mag_very_early (bank4_mag_very_early),
    .in_mag_prompt     (bank4_mag_prompt),
    .in_mag_very_late  (bank4_mag_very_late),
    .in_counters       (bank4_counters),
    .in_mode           (bank4_mode),
    .in_code_magnitude (abs17(code_disc)),
    .out_valid         (decision_valid),
    .out_counters      (counters_next),
    .out_mode          (mode_next),
    .out_correction    (correction)
  );

  // --------------------------------------------------------------------------
  // Bank 8
  // --------------------------------------------------------------------------

  logic [5:0]  bank8_channel;
  logic [31:0] bank8_i_prompt;
  logic [31:0] bank8_q_prompt;
  logic [15:0] bank8_stamp;
  logic        bank8_contended;
  logic [31:0] bank8_carrier_integrator;
  logic [31:0] bank8_code_integrator;
  logic [31:0] bank8_counters;
  logic        bank8_mode;
  logic [1:0]  bank8_correction;
  logic [31:0] bank8_carrier_rate;
  logic [31:0] bank8_code_rate;
  logic [16:0] bank8_code_disc;
  logic [16:0] bank8_carrier_disc;

  always_ff @(posedge stage_clk[7]) begin
    bank8_channel            <= bank4_channel;
    bank8_i_prompt           <= bank4_i_prompt;
    bank8_q_prompt           <= bank4_q_prompt;
    bank8_stamp              <= bank4_stamp;
    bank8_contended          <= bank4_contended;
    bank8_carrier_integrator <= carrier_integrator_next;
    bank8_code_integrator    <= code_integrator_next;
    bank8_counters           <= counters_next;
    bank8_mode               <= mode_next;
    bank8_correction         <= correction;
    bank8_carrier_rate       <= carrier_rate_next;
    bank8_code_rate          <= code_integrator_next + code_prop_term;
    bank8_code_disc          <= code_disc;
    bank8_carrier_disc       <= carrier_disc;
  end

  // --------------------------------------------------------------------------
  // Write-back, update and dump record
  // --------------------------------------------------------------------------

  assign writing = |stage_valid[11:8];

  decision_in_step : assert property (@(posedge clk)
    !rst_n || (decision_valid == stage_valid[7]));

  always_comb begin
    if (stage_valid[8]) begin
      write_word = 2'd0;
      write_data = bank8_carrier_integrator;
    end else if (stage_valid[9]) begin
      write_word = 2'd1;
      write_data = bank8_code_integrator;
    end else if (stage_valid[10]) begin
      write_word = 2'd2;
      write_data = bank8_counters;
    end else begin
      write_word = 2'd3;
      write_data = {31'd0, bank8_mode};
    end
  end

  assign port_b_addr = writing ? {bank8_channel, write_word} : host_addr;
  assign port_b_din  = writing ? write_data : host_wdata;

  assign done_partition      = bank8_channel[5:4];
  assign update_valid        = stage_valid[8];
  assign update_partition    = bank8_channel[5:4];
  assign update_channel      = bank8_channel[3:0];
  assign update_carrier_rate = bank8_carrier_rate;
  assign update_code_rate    = bank8_code_rate;
  assign update_correction   = bank8_correction;
  assign update_stamp        = bank8_stamp;
  assign update_contended    = bank8_contended;

  assign dump_push   = stage_valid[8];
  assign dump_record = {bank8_i_prompt,
                        bank8_q_prompt,
                        bank8_channel,
                        bank8_mode,
                        bank8_correction,
                        bank8_counters[31:24],
                        13'd0,
                        bank8_code_disc,
                        bank8_carrier_disc};

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------

  // A host access waits until no record is held or in flight, so it never
  // meets the processor on a port or on a channel.
  logic host_active;
  logic host_read_wait;
  logic host_read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_active       <= 1'b0;
      host_issue        <= 1'b0;
      host_read_wait    <= 1'b0;
      host_read_capture <= 1'b0;
      host_done         <= 1'b0;
      host_rdata        <= 32'd0;
    end else begin
      host_issue        <= 1'b0;
      host_done         <= 1'b0;
      host_read_wait    <= host_issue & ~host_write;
      host_read_capture <= host_read_wait;
      if (host_req && !host_active && !(|record_valid) && !(|stage_valid[10:0]) && !bist_active) begin
        host_active <= 1'b1;
        host_issue  <= 1'b1;
      end
      if (host_issue && host_write) begin
        host_done <= 1'b1;
      end
      if (host_read_capture) begin
        host_rdata <= loop_capture;
        host_done  <= 1'b1;
      end
      if (host_done) begin
        host_active <= 1'b0;
      end
    end
  end

endmodule
