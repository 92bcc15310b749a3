// ============================================================================
// corr_part.sv
// Correlator partition of sixteen channels
// ============================================================================
module corr_part #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic [1:0]  part_id,
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [31:0] smp_data,
  input  logic [15:0] smp_block,

  input  logic        code_valid,
  input  logic [9:0]  code_addr,
  input  logic [63:0] code_data,

  input  logic        nco_valid,
  input  logic [3:0]  nco_channel,
  input  logic [31:0] nco_carrier_rate,
  input  logic [31:0] nco_code_rate,
  input  logic [1:0]  nco_correction,
  output logic        nco_done,

  output logic        dump_valid,
  output logic [3:0]  dump_channel,
  output logic [3:0]  dump_index,
  output logic [63:0] dump_data,
  output logic        dump_initial,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int SUM_WIDTH = 8 + $clog2(LANES);

  // --------------------------------------------------------------------------
  // Resets and test
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic node_rst_n;
  logic test_enable;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (node_rst_n)
  );

  // Clock gates open on scan_en alone, so capture cycles still test their
  // enable logic.
  assign test_enable = scan_en;

  // The chains are stitched after placement.
  assign scan_out = 4'h0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;

  // --------------------------------------------------------------------------
  // BIST start port register
  // --------------------------------------------------------------------------

  // The BIST engine and the register block are about 1.1 mm from the pin, so
  // the start pulse is registered at the pin and every user sees it one
  // cycle later.
  logic in_bist_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_bist_start <= 1'b0;
    end else begin
      in_bist_start <= bist_start;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  logic [31:0] beat_data;
  logic [7:0]  position;
  logic [7:0]  position_next;
  logic        frame_valid_next;
  logic [15:0] block_number;
  logic        prefetch_phase_read;
  logic        prefetch_rate_read;
  logic [3:0]  prefetch_channel;

  slot_sequencer u_slot_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .smp_valid           (smp_valid),
    .smp_start           (smp_start),
    .smp_data            (smp_data),
    .smp_block           (smp_block),
    .beat_data           (beat_data),
    .position            (position),
    .position_next       (position_next),
    .frame_valid_next    (frame_valid_next),
    .block_number        (block_number),
    .prefetch_phase_read (prefetch_phase_read),
    .prefetch_rate_read  (prefetch_rate_read),
    .prefetch_channel    (prefetch_channel)
  );

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic        bist_active;
  logic [15:0] enable;
  logic [15:0] mark;
  logic [15:0] initial_epoch;
  logic [15:0] update_expected;
  logic [15:0] correction_valid;
  logic [15:0] correction_back;
  logic        commit_start;
  logic        commit_load;
  logic [15:0] commit_block;
  logic [3:0]  commit_channel;
  logic        correction_clear;
  logic        stop_event;
  logic [3:0]  stop_channel;
  logic        flush_event;
  logic [3:0]  flush_event_channel;
  logic        flush_event_last;
  logic        update_event;
  logic [3:0]  update_channel;
  logic        update_apply;
  logic [1:0]  update_correction;

  channel_state u_channel_state (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_start         (in_bist_start),
    .bist_done          (bist_done),
    .bist_active        (bist_active),
    .start_event        (commit_start),
    .start_channel      (commit_channel),
    .stop_event         (stop_event),
    .stop_channel       (stop_channel),
    .flush_event        (flush_event),
    .flush_channel      (flush_event_channel),
    .flush_last         (flush_event_last),
    .update_event       (update_event),
    .update_channel     (update_channel),
    .update_apply       (update_apply),
    .update_correction  (update_correction),
    .correction_clear   (correction_clear),
    .correction_channel (commit_channel),
    .enable             (enable),
    .mark               (mark),
    .initial_epoch      (initial_epoch),
    .update_expected    (update_expected),
    .correction_valid   (correction_valid),
    .correction_back    (correction_back)
  );

  // --------------------------------------------------------------------------
  // Accumulator SRAMs
  // --------------------------------------------------------------------------

  logic        prefetch_busy;
  logic        flush_read_request;
  logic [7:0]  flush_read_address;
  logic        flush_write_request;
  logic [7:0]  flush_write_address;
  logic [31:0] flush_write_data_i;
  logic [31:0] flush_write_data_q;
  logic        update_write_request;
  logic [3:0]  update_write_channel;
  logic [31:0] update_write_carrier_rate;
  logic [31:0] update_write_code_rate;
  logic        update_write_grant;
  logic        host_read_request;
  logic        host_write_request;
  logic [7:0]  host_address;
  logic        host_select_q;
  logic [31:0] host_write_data;
  logic        host_read_grant;
  logic        host_write_grant;
  logic        acc_a_en;
  logic [7:0]  acc_a_addr;
  logic        acc_b_en_i;
  logic        acc_b_en_q;
  logic [7:0]  acc_b_addr;
  logic [31:0] acc_b_din_i;
  logic [31:0] acc_b_din_q;
  logic [31:0] acc_read_i;
  logic [31:0] acc_read_q;
  logic        data_prefetch_phase;
  logic        data_prefetch_rate;
  logic        data_host;

  acc_port u_acc_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bist_active          (bist_active),
    .prefetch_phase_read  (prefetch_phase_read),
    .prefetch_rate_read   (prefetch_rate_read),
    .prefetch_channel     (prefetch_channel),
    .prefetch_busy        (prefetch_busy),
    .flush_read_request   (flush_read_request),
    .flush_read_address   (flush_read_address),
    .flush_write_request  (flush_write_request),
    .flush_write_address  (flush_write_address),
    .flush_write_data_i   (flush_write_data_i),
    .flush_write_data_q   (flush_write_data_q),
    .update_write_request (update_write_request),
    .update_write_channel (update_write_channel),
    .update_write_data_i  (update_write_carrier_rate),
    .update_write_data_q  (update_write_code_rate),
    .update_write_grant   (update_write_grant),
    .host_read_request    (host_read_request),
    .host_write_request   (host_write_request),
    .host_address         (host_address),
    .host_select_q        (host_select_q),
    .host_write_data      (host_write_data),
    .host_read_grant      (host_read_grant),
    .host_write_grant     (host_write_grant),
    .a_en                 (acc_a_en),
    .a_addr               (acc_a_addr),
    .b_en_i               (acc_b_en_i),
    .b_en_q               (acc_b_en_q),
    .b_addr               (acc_b_addr),
    .b_din_i              (acc_b_din_i),
    .b_din_q              (acc_b_din_q),
    .data_prefetch_phase  (data_prefetch_phase),
    .data_prefetch_rate   (data_prefetch_rate),
    .data_host            (data_host)
  );

  logic [1:0]       ram2_bist_en;
  logic [1:0]       ram2_bist_a_ren;
  logic [1:0][7:0]  ram2_bist_a_addr;
  logic [1:0]       ram2_bist_b_wen;
  logic [1:0][7:0]  ram2_bist_b_addr;
  logic [1:0][31:0] ram2_bist_b_din;

  sram_2p_256x32 u_acc_i (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .a_en        (acc_a_en),
    .a_addr      (acc_a_addr),
    .a_dout      (acc_read_i),
    .b_en        (acc_b_en_i),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din_i),
    .bist_en     (ram2_bist_en[0]),
    .bist_a_ren  (ram2_bist_a_ren[0]),
    .bist_a_addr (ram2_bist_a_addr[0]),
    .bist_b_wen  (ram2_bist_b_wen[0]),
    .bist_b_addr (ram2_bist_b_addr[0]),
    .bist_b_din  (ram2_bist_b_din[0])
  );

  sram_2p_256x32 u_acc_q (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .a_en        (acc_a_en),
    .a_addr      (acc_a_addr),
    .a_dout      (acc_read_q),
    .b_en        (acc_b_en_q),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din_q),
    .bist_en     (ram2_bist_en[1]),
    .bist_a_ren  (ram2_bist_a_ren[1]),
    .bist_a_addr (ram2_bist_a_addr[1]),
    .bist_b_wen  (ram2_bist_b_wen[1]),
    .bist_b_addr (ram2_bist_b_addr[1]),
    .bist_b_din  (ram2_bist_b_din[1])
  );

  // --------------------------------------------------------------------------
  // Register block and ring node
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        load_valid;
  logic [3:0]  load_channel;
  logic [1:0]  load_word;
  logic [31:0] load_data;
  logic [15:0] start_mask;
  logic [15:0] start_block;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .node_id        ({2'b00, part_id} + 4'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .refuse         (bist_active),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  part_registers u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .part_id            (part_id),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .enable             (enable),
    .block_number       (block_number),
    .bist_start         (in_bist_start),
    .stop_event         (stop_event),
    .stop_channel       (stop_channel),
    .load_valid         (load_valid),
    .load_channel       (load_channel),
    .load_word          (load_word),
    .load_data          (load_data),
    .start_mask         (start_mask),
    .start_block        (start_block),
    .commit_load        (commit_load),
    .commit_start       (commit_start),
    .commit_block       (commit_block),
    .commit_channel     (commit_channel),
    .host_read_request  (host_read_request),
    .host_write_request (host_write_request),
    .host_address       (host_address),
    .host_select_q      (host_select_q),
    .host_write_data    (host_write_data),
    .host_read_grant    (host_read_grant),
    .host_write_grant   (host_write_grant),
    .data_host          (data_host),
    .read_i             (acc_read_i),
    .read_q             (acc_read_q)
  );

  // --------------------------------------------------------------------------
  // NCO unit
  // --------------------------------------------------------------------------

  logic                  code_read;
  logic [8:0]            code_address_even;
  logic [8:0]            code_address_odd;
  logic [1:0]            window_select;
  logic                  block_load;
  logic [LANES-1:0][8:0] lane_code;
  logic [LANES-1:0][2:0] lane_carrier;
  logic                  stage_active;
  logic                  stage_first;
  logic                  stage_last;
  logic [3:0]            stage_channel;
  logic [31:0]           flush_code_rate;
  logic [31:0]           flush_carrier_rate;
  logic [31:0]           flush_code_phase;
  logic [31:0]           flush_carrier_phase;
  logic                  flush_last;

  nco_unit #(
    .LANES (LANES)
  ) u_nco_unit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .position            (position),
    .position_next       (position_next),
    .frame_valid_next    (frame_valid_next),
    .block_number        (block_number),
    .data_prefetch_phase (data_prefetch_phase),
    .data_prefetch_rate  (data_prefetch_rate),
    .read_i              (acc_read_i),
    .read_q              (acc_read_q),
    .enable              (enable),
    .correction_valid    (correction_valid),
    .correction_back     (correction_back),
    .update_expected     (update_expected),
    .load_valid          (load_valid),
    .load_channel        (load_channel),
    .load_word           (load_word),
    .load_data           (load_data),
    .start_mask          (start_mask),
    .start_block         (start_block),
    .commit_load         (commit_load),
    .commit_start        (commit_start),
    .commit_block        (commit_block),
    .commit_channel      (commit_channel),
    .correction_clear    (correction_clear),
    .code_read           (code_read),
    .code_address_even   (code_address_even),
    .code_address_odd    (code_address_odd),
    .window_select       (window_select),
    .block_load          (block_load),
    .lane_code           (lane_code),
    .lane_carrier        (lane_carrier),
    .stage_active        (stage_active),
    .stage_first         (stage_first),
    .stage_last          (stage_last),
    .stage_channel       (stage_channel),
    .flush_code_rate     (flush_code_rate),
    .flush_carrier_rate  (flush_carrier_rate),
    .flush_code_phase    (flush_code_phase),
    .flush_carrier_phase (flush_carrier_phase),
    .flush_last          (flush_last)
  );

  // --------------------------------------------------------------------------
  // Code SRAMs and window
  // --------------------------------------------------------------------------

  logic        code_even_en;
  logic        code_even_we;
  logic [8:0]  code_even_addr;
  logic        code_odd_en;
  logic        code_odd_we;
  logic [8:0]  code_odd_addr;
  logic [63:0] code_write_data;
  logic [63:0] code_even_word;
  logic [63:0] code_odd_word;

  code_load u_code_load (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .bist_active       (bist_active),
    .code_valid        (code_valid),
    .code_addr         (code_addr),
    .code_data         (code_data),
    .read              (code_read),
    .read_address_even (code_address_even),
    .read_address_odd  (code_address_odd),
    .even_en           (code_even_en),
    .even_we           (code_even_we),
    .even_addr         (code_even_addr),
    .odd_en            (code_odd_en),
    .odd_we            (code_odd_we),
    .odd_addr          (code_odd_addr),
    .write_data        (code_write_data)
  );

  logic [1:0]       ram1_bist_en;
  logic [1:0]       ram1_bist_en_access;
  logic [1:0]       ram1_bist_we;
  logic [1:0][8:0]  ram1_bist_addr;
  logic [1:0][63:0] ram1_bist_din;

  sram_1p_512x64 u_code_even (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .en             (code_even_en),
    .we             (code_even_we),
    .addr           (code_even_addr),
    .din            (code_write_data),
    .dout           (code_even_word),
    .bist_en        (ram1_bist_en[0]),
    .bist_en_access (ram1_bist_en_access[0]),
    .bist_we        (ram1_bist_we[0]),
    .bist_addr      (ram1_bist_addr[0]),
    .bist_din       (ram1_bist_din[0])
  );

  sram_1p_512x64 u_code_odd (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .en             (code_odd_en),
    .we             (code_odd_we),
    .addr           (code_odd_addr),
    .din            (code_write_data),
    .dout           (code_odd_word),
    .bist_en        (ram1_bist_en[1]),
    .bist_en_access (ram1_bist_en_access[1]),
    .bist_we        (ram1_bist_we[1]),
    .bist_addr      (ram1_bist_addr[1]),
    .bist_din       (ram1_bist_din[1])
  );

  logic [LANES-1:0][6:0] lane_chip;
  logic [LANES-1:0][2:0] lane_chips;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_chip
    assign lane_chip[lane] = lane_code[lane][8:2];
  end

  code_window #(
    .LANES (LANES)
  ) u_code_window (
    .clk           (clk),
    .test_enable   (test_enable),
    .even_word     (code_even_word),
    .odd_word      (code_odd_word),
    .window_select (window_select),
    .block_load    (block_load),
    .lane_chip     (lane_chip),
    .lane_chips    (lane_chips)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][10:0][7:0] product_i;
  logic [LANES-1:0][10:0][7:0] product_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] boc_negative;
    logic [2:0] side_negative;
    logic [2:0] upper_swap;

    replica_generator u_replica (
      .clk           (clk),
      .chips         (lane_chips[lane]),
      .quarter       (lane_code[lane][1:0]),
      .boc_negative  (boc_negative),
      .side_negative (side_negative),
      .upper_swap    (upper_swap)
    );

    sample_lane u_sample_lane (
      .clk           (clk),
      .sample        (beat_data[8*lane +: 8]),
      .carrier_index (lane_carrier[lane]),
      .boc_negative  (boc_negative),
      .side_negative (side_negative),
      .upper_swap    (upper_swap),
      .product_i     (product_i[lane]),
      .product_q     (product_q[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Adder tree and block accumulators
  // --------------------------------------------------------------------------

  logic [10:0][SUM_WIDTH-1:0] sum_i;
  logic [10:0][SUM_WIDTH-1:0] sum_q;
  logic [10:0][13:0]          hold_i;
  logic [10:0][13:0]          hold_q;
  logic                       flush_start;
  logic [3:0]                 flush_channel;

  adder_tree #(
    .LANES (LANES),
    .WIDTH (SUM_WIDTH)
  ) u_adder_tree (
    .clk       (clk),
    .product_i (product_i),
    .product_q (product_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  block_accumulator #(
    .WIDTH (SUM_WIDTH)
  ) u_block_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .stage_active  (stage_active),
    .stage_first   (stage_first),
    .stage_last    (stage_last),
    .stage_channel (stage_channel),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .hold_i        (hold_i),
    .hold_q        (hold_q),
    .flush_start   (flush_start),
    .flush_channel (flush_channel)
  );

  // --------------------------------------------------------------------------
  // Flush unit
  // --------------------------------------------------------------------------

  flush_unit u_flush_unit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .bist_active         (bist_active),
    .flush_start         (flush_start),
    .flush_channel       (flush_channel),
    .hold_i              (hold_i),
    .hold_q              (hold_q),
    .block_last          (flush_last),
    .code_rate           (flush_code_rate),
    .carrier_rate        (flush_carrier_rate),
    .code_phase          (flush_code_phase),
    .carrier_phase       (flush_carrier_phase),
    .enable              (enable),
    .mark                (mark),
    .initial_epoch       (initial_epoch),
    .prefetch_busy       (prefetch_busy),
    .read_request        (flush_read_request),
    .read_address        (flush_read_address),
    .read_i              (acc_read_i),
    .read_q              (acc_read_q),
    .write_request       (flush_write_request),
    .write_address       (flush_write_address),
    .write_data_i        (flush_write_data_i),
    .write_data_q        (flush_write_data_q),
    .flush_event         (flush_event),
    .flush_event_channel (flush_event_channel),
    .flush_event_last    (flush_event_last),
    .dump_valid          (dump_valid),
    .dump_channel        (dump_channel),
    .dump_index          (dump_index),
    .dump_data           (dump_data),
    .dump_initial        (dump_initial)
  );

  // --------------------------------------------------------------------------
  // Epoch updates
  // --------------------------------------------------------------------------

  nco_update u_nco_update (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .nco_valid          (nco_valid),
    .nco_channel        (nco_channel),
    .nco_carrier_rate   (nco_carrier_rate),
    .nco_code_rate      (nco_code_rate),
    .nco_correction     (nco_correction),
    .nco_done           (nco_done),
    .enable             (enable),
    .update_expected    (update_expected),
    .write_request      (update_write_request),
    .write_channel      (update_write_channel),
    .write_carrier_rate (update_write_carrier_rate),
    .write_code_rate    (update_write_code_rate),
    .write_grant        (update_write_grant),
    .update_event       (update_event),
    .update_channel     (update_channel),
    .update_apply       (update_apply),
    .update_correction  (update_correction)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  mbist_engine #(
    .N1P (2),
    .N2P (2)
  ) u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start               (in_bist_start),
    .done                (bist_done),
    .fail                (bist_fail),
    .ram2_bist_en        (ram2_bist_en),
    .ram2_bist_a_ren     (ram2_bist_a_ren),
    .ram2_bist_a_addr    (ram2_bist_a_addr),
    .ram2_bist_b_wen     (ram2_bist_b_wen),
    .ram2_bist_b_addr    (ram2_bist_b_addr),
    .ram2_bist_b_din     (ram2_bist_b_din),
    .ram2_a_dout         ({acc_read_q, acc_read_i}),
    .ram1_bist_en        (ram1_bist_en),
    .ram1_bist_en_access (ram1_bist_en_access),
    .ram1_bist_we        (ram1_bist_we),
    .ram1_bist_addr      (ram1_bist_addr),
    .ram1_bist_din       (ram1_bist_din),
    .ram1_dout           ({code_odd_word, code_even_word})
  );

endmodule
