// ============================================================================
// forth_corr.sv
// Forth-CORR top level
// ============================================================================

module forth_corr
  import epoch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_data,

  input  logic        code_valid,
  output logic        code_ready,
  input  logic [11:0] code_addr,
  input  logic [63:0] code_data,

  output logic        dump_valid,
  input  logic        dump_ready,
  output logic        dump_last,
  output logic [63:0] dump_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // A partition reads its code macros one cycle after its pins carry
  // broadcast beat 5, so no code write may reach the pins with that beat.
  // Its last flush read of an epoch leads dump beat 0 by three cycles.
  localparam logic [3:0] PART_CODE_READ_BEAT = 4'd5;
  localparam int         PART_FLUSH_TO_DUMP  = 3;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic node_clk;

  // The assertions sample the core reset so that they stay quiet while it
  // is asserted.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic node_rst_n;
  logic tap_rst_n;

  clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (jtag_tck),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (jtag_tck),
    .select  (test_mode),
    .clk_out (node_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (node_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (node_rst_n)
  );

  reset_sync u_jtag_reset_sync (
    .clk       (jtag_tck),
    .rst_in_n  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // --------------------------------------------------------------------------
  // Test access and memory BIST
  // --------------------------------------------------------------------------

  logic        mbist_start_request;
  logic [10:0] mbist_status;
  logic        bist_active;
  logic [3:0]  part_bist_start;
  logic [3:0]  part_bist_done;
  logic [3:0]  part_bist_fail;

  logic        loop_bist_en;
  logic        loop_bist_a_ren;
  logic [7:0]  loop_bist_a_addr;
  logic        loop_bist_b_wen;
  logic [7:0]  loop_bist_b_addr;
  logic [31:0] loop_bist_b_din;
  logic [31:0] loop_dout;

  tap_controller u_tap (
    .jtag_tck           (jtag_tck),
    .jtag_rst_n         (tap_rst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .mbist_start_request (mbist_start_request),
    .mbist_status       (mbist_status)
  );

  mbist_sequencer u_mbist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .start_request    (mbist_start_request),
    .status           (mbist_status),
    .bist_active      (bist_active),
    .part_bist_start  (part_bist_start),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .loop_bist_en     (loop_bist_en),
    .loop_bist_a_ren  (loop_bist_a_ren),
    .loop_bist_a_addr (loop_bist_a_addr),
    .loop_bist_b_wen  (loop_bist_b_wen),
    .loop_bist_b_addr (loop_bist_b_addr),
    .loop_bist_b_din  (loop_bist_b_din),
    .loop_dout        (loop_dout)
  );

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  logic [4:0]        ring_link_valid;
  logic [4:0][15:0]  ring_link_data;

  ring_node u_ring_node (
    .ring_clk       (node_clk),
    .ring_rst_n     (node_rst_n),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .node_id        (4'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_link_valid[0]),
    .ring_out_data  (ring_link_data[0]),
    .refuse         (bist_active),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  assign ring_out_valid = ring_link_valid[4];
  assign ring_out_data  = ring_link_data[4];

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------

  logic        dump_drop;
  logic        sample_overrun;
  logic [15:0] block_number;
  logic [3:0]  latency_valid;
  logic [3:0][15:0] latency_value;
  logic        latency_seen;
  logic [15:0] latency_latest;
  logic [7:0]  bumpjump_threshold;
  logic [7:0]  lock_count;
  logic [15:0] lock_threshold;
  logic [4:0]  carrier_prop_shift;
  logic [4:0]  carrier_int_shift;
  logic [4:0]  code_prop_shift;
  logic [4:0]  code_int_shift;

  logic        host_req;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;

  // Two answers in one cycle are rare; the lower partition is kept.
  always_comb begin
    latency_seen   = |latency_valid;
    latency_latest = latency_value[3];
    for (int part = 3; part >= 0; part--) begin
      if (latency_valid[part]) begin
        latency_latest = latency_value[part];
      end
    end
  end

  top_registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .dump_drop       (dump_drop),
    .sample_overrun  (sample_overrun),
    .block_number    (block_number),
    .latency_valid   (latency_seen),
    .latency_value   (latency_latest),
    .bumpjump_threshold (bumpjump_threshold),
    .lock_count         (lock_count),
    .lock_threshold     (lock_threshold),
    .carrier_prop_shift (carrier_prop_shift),
    .carrier_int_shift  (carrier_int_shift),
    .code_prop_shift    (code_prop_shift),
    .code_int_shift     (code_int_shift),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata)
  );

  // --------------------------------------------------------------------------
  // Sample buffer
  // --------------------------------------------------------------------------

  logic        bc_valid;
  logic        bc_start;
  logic [31:0] bc_data;
  logic [15:0] bc_block;
  logic [3:0]  bc_beat;
  logic [3:0]  next_beat;

  sample_buffer u_sample_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .bc_valid     (bc_valid),
    .bc_start     (bc_start),
    .bc_data      (bc_data),
    .bc_block     (bc_block),
    .bc_beat      (bc_beat),
    .next_beat    (next_beat),
    .block_number (block_number),
    .overrun      (sample_overrun)
  );

  // --------------------------------------------------------------------------
  // Code router
  // --------------------------------------------------------------------------

  logic [3:0]  part_code_valid;
  logic [9:0]  part_code_addr;
  logic [63:0] part_code_data;

  code_router #(
    .DEPTH          (4),
    .CODE_READ_BEAT (PART_CODE_READ_BEAT)
  ) u_code_router (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (~bist_active),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_addr       (code_addr),
    .code_data       (code_data),
    .beat            (bc_beat),
    .next_beat       (next_beat),
    .part_code_valid (part_code_valid),
    .part_code_addr  (part_code_addr),
    .part_code_data  (part_code_data)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [15:0]      cycle_count;

  logic [3:0]       part_dump_valid;
  logic [3:0][3:0]  part_dump_channel;
  logic [3:0][3:0]  part_dump_index;
  logic [3:0][63:0] part_dump_data;
  logic [3:0]       part_dump_initial;

  logic [3:0]       nco_valid;
  logic [3:0][3:0]  nco_channel;
  logic [3:0][31:0] nco_carrier_rate;
  logic [3:0][31:0] nco_code_rate;
  logic [3:0][1:0]  nco_correction;
  logic [3:0]       nco_done;

  logic [3:0]                record_valid;
  epoch_record_t [3:0]       records;
  logic [3:0]                record_take;
  logic [3:0]                record_lost;

  logic [3:0][1:0] nco_occupancy;
  logic            update_valid;
  logic [1:0]      update_partition;
  logic [3:0]      update_channel;
  logic [31:0]     update_carrier_rate;
  logic [31:0]     update_code_rate;
  logic [1:0]      update_correction;
  logic [15:0]     update_stamp;
  logic            update_contended;

  corr_part u_part0 (
    .clk              (core_clk),
    .ring_clk         (node_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .part_id          (2'd0),
    .scan_out         (scan_out[7:4]),
    .smp_valid        (bc_valid),
    .smp_start        (bc_start),
    .smp_data         (bc_data),
    .smp_block        (bc_block),
    .code_valid       (part_code_valid[0]),
    .code_addr        (part_code_addr),
    .code_data        (part_code_data),
    .nco_valid        (nco_valid[0]),
    .nco_channel      (nco_channel[0]),
    .nco_carrier_rate (nco_carrier_rate[0]),
    .nco_code_rate    (nco_code_rate[0]),
    .nco_correction   (nco_correction[0]),
    .nco_done         (nco_done[0]),
    .dump_valid       (part_dump_valid[0]),
    .dump_channel     (part_dump_channel[0]),
    .dump_index       (part_dump_index[0]),
    .dump_data        (part_dump_data[0]),
    .dump_initial     (part_dump_initial[0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_in_data     (ring_link_data[0]),
    .ring_out_valid   (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[1]),
    .bist_start       (part_bist_start[0]),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0])
  );

  corr_part u_part1 (
    .clk              (core_clk),
    .ring_clk         (node_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .part_id          (2'd1),
    .scan_out         (scan_out[11:8]),
    .smp_valid        (bc_valid),
    .smp_start        (bc_start),
    .smp_data         (bc_data),
    .smp_block        (bc_block),
    .code_valid       (part_code_valid[1]),
    .code_addr        (part_code_addr),
    .code_data        (part_code_data),
    .nco_valid        (nco_valid[1]),
    .nco_channel      (nco_channel[1]),
    .nco_carrier_rate (nco_carrier_rate[1]),
    .nco_code_rate    (nco_code_rate[1]),
    .nco_correction   (nco_correction[1]),
    .nco_done         (nco_done[1]),
    .dump_valid       (part_dump_valid[1]),
    .dump_channel     (part_dump_channel[1]),
    .dump_index       (part_dump_index[1]),
    .dump_data        (part_dump_data[1]),
    .dump_initial     (part_dump_initial[1]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_in_data     (ring_link_data[1]),
    .ring_out_valid   (ring_link_valid[2]),
    .ring_out_data    (ring_link_data[2]),
    .bist_start       (part_bist_start[1]),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1])
  );

  corr_part u_part2 (
    .clk              (core_clk),
    .ring_clk         (node_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .part_id          (2'd2),
    .scan_out         (scan_out[15:12]),
    .smp_valid        (bc_valid),
    .smp_start        (bc_start),
    .smp_data         (bc_data),
    .smp_block        (bc_block),
    .code_valid       (part_code_valid[2]),
    .code_addr        (part_code_addr),
    .code_data        (part_code_data),
    .nco_valid        (nco_valid[2]),
    .nco_channel      (nco_channel[2]),
    .nco_carrier_rate (nco_carrier_rate[2]),
    .nco_code_rate    (nco_code_rate[2]),
    .nco_correction   (nco_correction[2]),
    .nco_done         (nco_done[2]),
    .dump_valid       (part_dump_valid[2]),
    .dump_channel     (part_dump_channel[2]),
    .dump_index       (part_dump_index[2]),
    .dump_data        (part_dump_data[2]),
    .dump_initial     (part_dump_initial[2]),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_in_data     (ring_link_data[2]),
    .ring_out_valid   (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[3]),
    .bist_start       (part_bist_start[2]),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2])
  );

  corr_part u_part3 (
    .clk              (core_clk),
    .ring_clk         (node_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .part_id          (2'd3),
    .scan_out         (scan_out[19:16]),
    .smp_valid        (bc_valid),
    .smp_start        (bc_start),
    .smp_data         (bc_data),
    .smp_block        (bc_block),
    .code_valid       (part_code_valid[3]),
    .code_addr        (part_code_addr),
    .code_data        (part_code_data),
    .nco_valid        (nco_valid[3]),
    .nco_channel      (nco_channel[3]),
    .nco_carrier_rate (nco_carrier_rate[3]),
    .nco_code_rate    (nco_code_rate[3]),
    .nco_correction   (nco_correction[3]),
    .nco_done         (nco_done[3]),
    .dump_valid       (part_dump_valid[3]),
    .dump_channel     (part_dump_channel[3]),
    .dump_index       (part_dump_index[3]),
    .dump_data        (part_dump_data[3]),
    .dump_initial     (part_dump_initial[3]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_in_data     (ring_link_data[3]),
    .ring_out_valid   (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[4]),
    .bist_start       (part_bist_start[3]),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3])
  );

  // --------------------------------------------------------------------------
  // Epoch front ends and NCO update ports
  // --------------------------------------------------------------------------

  for (genvar part = 0; part < 4; part++) begin : g_epoch_port

    epoch_front_end #(
      .PARTITION (2'(part))
    ) u_front_end (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .dump_valid   (part_dump_valid[part]),
      .dump_channel (part_dump_channel[part]),
      .dump_index   (part_dump_index[part]),
      .dump_data    (part_dump_data[part]),
      .dump_initial (part_dump_initial[part]),
      .cycle_count  (cycle_count),
      .record_valid (record_valid[part]),
      .record       (records[part]),
      .record_take  (record_take[part]),
      .bist_active  (bist_active),
      .record_lost  (record_lost[part])
    );

    nco_update_port #(
      .PART_FLUSH_TO_DUMP (PART_FLUSH_TO_DUMP)
    ) u_nco_port (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .push              (update_valid && update_partition == 2'(part)),
      .push_channel      (update_channel),
      .push_carrier_rate (update_carrier_rate),
      .push_code_rate    (update_code_rate),
      .push_correction   (update_correction),
      .push_stamp        (update_stamp),
      .push_contended    (update_contended),
      .occupancy         (nco_occupancy[part]),
      .nco_valid         (nco_valid[part]),
      .nco_channel       (nco_channel[part]),
      .nco_carrier_rate  (nco_carrier_rate[part]),
      .nco_code_rate     (nco_code_rate[part]),
      .nco_correction    (nco_correction[part]),
      .nco_done          (nco_done[part]),
      .cycle_count       (cycle_count),
      .latency_valid     (latency_valid[part]),
      .latency           (latency_value[part])
    );

  end

  // The top's own chains are stitched after placement.
  assign scan_out[3:0] = 4'd0;

  // --------------------------------------------------------------------------
  // Epoch processor
  // --------------------------------------------------------------------------

  logic         dump_push;
  logic [127:0] dump_record;
  logic         dump_fifo_drop;

  epoch_processor u_epoch_processor (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .bumpjump_threshold  (bumpjump_threshold),
    .lock_count          (lock_count),
    .lock_threshold      (lock_threshold),
    .carrier_prop_shift  (carrier_prop_shift),
    .carrier_int_shift   (carrier_int_shift),
    .code_prop_shift     (code_prop_shift),
    .code_int_shift      (code_int_shift),
    .cycle_count         (cycle_count),
    .record_valid        (record_valid),
    .records             (records),
    .record_take         (record_take),
    .nco_occupancy       (nco_occupancy),
    .update_valid        (update_valid),
    .update_partition    (update_partition),
    .update_channel      (update_channel),
    .update_carrier_rate (update_carrier_rate),
    .update_code_rate    (update_code_rate),
    .update_correction   (update_correction),
    .update_stamp        (update_stamp),
    .update_contended    (update_contended),
    .dump_push           (dump_push),
    .dump_record         (dump_record),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .bist_en             (loop_bist_en),
    .bist_a_ren          (loop_bist_a_ren),
    .bist_a_addr         (loop_bist_a_addr),
    .bist_b_wen          (loop_bist_b_wen),
    .bist_b_addr         (loop_bist_b_addr),
    .bist_b_din          (loop_bist_b_din),
    .loop_dout           (loop_dout)
  );

  // --------------------------------------------------------------------------
  // Dump output
  // --------------------------------------------------------------------------

  // A record lost at a front end is counted with the FIFO's drops.
  assign dump_drop = dump_fifo_drop | |record_lost;

  dump_output #(
    .RECORDS (8)
  ) u_dump_output (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (dump_push),
    .push_record (dump_record),
    .drop        (dump_fifo_drop),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_last   (dump_last),
    .dump_data   (dump_data)
  );

endmodule
