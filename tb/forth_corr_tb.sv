// =============================================================================
// forth_corr_tb.sv    Self-checking top-level testbench of forth_corr
// =============================================================================

`timescale 1ns/1ps

module forth_corr_tb;

  import corr_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int CHANNELS = 64;

  localparam logic [31:0] TOP_ID         = 32'h46C0_0001;
  localparam logic [31:0] PART_ID        = 32'h46C1_0000;
  localparam logic [31:0] IDCODE         = 32'h1F0C_0001;
  localparam logic [31:0] BUMPJUMP_RESET = 32'h0800_0404;
  localparam logic [31:0] GAINS_RESET    = 32'h0A0E_080C;
  localparam logic [31:0] GAINS_MASK     = 32'h1F1F_1F1F;

  // Shifts of 31 leave the loop filters almost still, so that directed
  // phase arithmetic holds over a whole epoch.
  localparam logic [31:0] GAINS_FROZEN   = 32'h1F1F_1F1F;

  // top registers (node 0)
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0001;
  localparam logic [15:0] REG_DROPS      = 16'h0002;
  localparam logic [15:0] REG_BLOCK      = 16'h0003;
  localparam logic [15:0] REG_BUMPJUMP   = 16'h0004;
  localparam logic [15:0] REG_GAINS      = 16'h0005;
  localparam logic [15:0] REG_LATENCY    = 16'h0006;
  localparam logic [15:0] REG_LOOP       = 16'h0100;

  // partition registers (nodes 1 to 4)
  localparam logic [15:0] REG_ENABLE     = 16'h0001;
  localparam logic [15:0] REG_START      = 16'h0002;
  localparam logic [15:0] REG_STOP       = 16'h0003;
  localparam logic [15:0] REG_PART_BLOCK = 16'h0004;
  localparam logic [15:0] REG_NCO        = 16'h0100;

  // ring packets
  localparam logic [3:0] RING_READ       = 4'd1;
  localparam logic [3:0] RING_WRITE      = 4'd2;
  localparam logic [7:0] STATUS_DONE     = 8'd0;
  localparam logic [7:0] STATUS_REFUSED  = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN  = 8'd2;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // code phase in 12.20 chips; a code rate in 2^-26 chips per sample is also
  // the phase step of one block in 12.20
  localparam longint CHIP      = 64'd1 << 20;
  localparam longint HALF_CHIP = 64'd1 << 19;
  localparam longint EPOCH     = 64'd4092 << 20;
  localparam longint RATE_085  = 64'd57042534;
  localparam longint RATE_089  = 64'd59726151;
  localparam longint RATE_045  = 64'd30198989;
  localparam longint RATE_NOMINAL = 64'd2334221;

  // sample sources
  localparam int SMP_RANDOM    = 0;
  localparam int SMP_ALTERNATE = 1;
  localparam int SMP_SIGNAL    = 2;
  localparam int SMP_CARRIER   = 3;

  // code images
  localparam int CODE_RANDOM    = 0;
  localparam int CODE_ALTERNATE = 1;
  localparam int CODE_WRAP      = 2;

  // dump_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // model operations, applied in block order
  localparam int OP_CODE     = 0;
  localparam int OP_NCO      = 1;
  localparam int OP_START    = 2;
  localparam int OP_STOP     = 3;
  localparam int OP_BUMPJUMP = 4;
  localparam int OP_GAINS    = 5;
  localparam int OP_LOOP     = 6;

  // The model runs this many blocks behind the stream, so that every ring
  // response that names a block has arrived before that block is modelled.
  localparam int MODEL_LAG = 3;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [7:0]  smp_data;
  logic        code_valid;
  logic        code_ready;
  logic [11:0] code_addr;
  logic [63:0] code_data;
  logic        dump_valid;
  logic        dump_ready;
  logic        dump_last;
  logic [63:0] dump_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        jtag_tck;
  logic        jtag_trst_n;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  forth_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .code_valid     (code_valid),
    .code_ready     (code_ready),
    .code_addr      (code_addr),
    .code_data      (code_data),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_last      (dump_last),
    .dump_data      (dump_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring and test clocks start off the core edges and stay asynchronous
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // A run can stretch one low phase of jtag_tck by tck_pause, which the
  // TAP allows, to move its edges against ring_clk.
  realtime tck_pause;

  initial begin
    jtag_tck  = 1'b0;
    tck_pause = 0.0;
    #7.3;
    forever begin
      #20.0 jtag_tck = 1'b1;
      #20.0 jtag_tck = 1'b0;
      if (tck_pause > 0.0) begin
        #(tck_pause);
        tck_pause = 0.0;
      end
    end
  end

  // ===========================================================================
  // Run state and failures
  // ===========================================================================

  // Loop bounds held in variables keep the simulator from unrolling and
  // inlining every 64-way loop, which made the compiled bench 20 MB.
  int          channel_count = CHANNELS;
  int          word_count    = 64;

  corr_model   model;
  string       test_name;
  int unsigned seed;
  int          errors;
  longint      cycle;
  longint      watchdog_cycles;
  int          rst_low_cycles;
  int          records_matched;
  int          stop_lead;
  bit          record_trace;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("records matched against the model: %0d", records_matched);
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("%0t ns  ERROR  %s", $time, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n)
      rst_low_cycles = 0;
    else
      rst_low_cycles++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (errors >= 10) begin
      $display("too many errors, run stopped");
      finish_bench();
    end
  end

  // ===========================================================================
  // Sample driver
  // ===========================================================================

  bit           smp_run;
  int           smp_mode;
  int           smp_gap;
  int           smp_stretch;
  longint       smp_index;
  int           blocks_done;
  logic [511:0] block_fill;
  logic [511:0] block_data [int];
  longint       block_end_cycle [int];
  realtime      block_end_time [int];

  // signal source: one BOC(1,1) satellite at zero Doppler
  logic [63:0]  sig_code [64];
  longint       sig_origin;
  longint       sig_rate;
  int           sig_amplitude;
  int           sig_noise;

  // carrier source: the same code on a carrier, with Gaussian noise
  real          sig_level;
  real          sig_sigma;
  longint       sig_carrier_origin;
  longint       sig_carrier_rate;

  function automatic logic [3:0] clamp4(int value);
    if (value > 7)
      return 4'sd7;
    if (value < -8)
      return -4'sd8;
    return 4'(value);
  endfunction

  function automatic int noise();
    if (sig_noise == 0)
      return 0;
    return int'($urandom_range(2 * sig_noise)) - sig_noise;
  endfunction

  function automatic real gauss();
    real u1;
    real u2;
    u1 = (real'($urandom) + 1.0) / 4294967296.0;
    u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic logic [7:0] make_sample(longint index);
    longint      phase;
    int          chip;
    int          value;
    bit          code_bit;
    logic [31:0] carrier;
    real         level;
    real         angle;
    case (smp_mode)
      SMP_ALTERNATE:
        return index[0] ? 8'h88 : 8'h77;
      SMP_SIGNAL: begin
        phase = (sig_origin + index * sig_rate) % (EPOCH << 6);
        if (phase < 0)
          phase += EPOCH << 6;
        chip     = int'(phase >> 26);
        code_bit = sig_code[chip / 64][chip % 64];
        value    = code_bit ? -sig_amplitude : sig_amplitude;
        if (phase[25])
          value = -value;
        return {clamp4(value + noise()), clamp4(noise())};
      end
      SMP_CARRIER: begin
        phase = (sig_origin + index * sig_rate) % (EPOCH << 6);
        if (phase < 0)
          phase += EPOCH << 6;
        chip     = int'(phase >> 26);
        code_bit = sig_code[chip / 64][chip % 64];
        level    = code_bit ? -sig_level : sig_level;
        if (phase[25])
          level = -level;
        carrier = 32'(sig_carrier_origin + index * sig_carrier_rate);
        angle   = 6.283185307179586 * real'(carrier) / 4294967296.0;
        return {clamp4(int'(level * $cos(angle) + sig_sigma * gauss())),
                clamp4(int'(level * $sin(angle) + sig_sigma * gauss()))};
      end
      default:
        return 8'($urandom);
    endcase
  endfunction

  // A core reset restarts the block count. Samples that reach the port in the
  // first two cycles after rst_n rises are ignored by the design, so the
  // driver offers one there and leaves it out of the block.
  int edges_since_release;

  always @(posedge clk) begin
    logic [7:0] sample;
    bit         counted;
    if (!rst_n)
      edges_since_release = 0;
    else
      edges_since_release++;
    smp_valid <= 1'b0;
    if (smp_run) begin
      if (edges_since_release == 1)
        smp_gap = 0;
      if (smp_gap == 0) begin
        sample  = make_sample(smp_index);
        counted = rst_n && edges_since_release >= 2;
        smp_valid <= 1'b1;
        smp_data  <= sample;
        if (counted) begin
          block_fill[8 * int'(smp_index % 64) +: 8] = sample;
          smp_index++;
          if (smp_index % 64 == 0) begin
            block_data[blocks_done]      = block_fill;
            block_end_cycle[blocks_done] = cycle;
            block_end_time[blocks_done]  = $realtime;
            blocks_done++;
          end
        end
        smp_gap = 3 + smp_stretch;
        smp_stretch = 0;
      end else begin
        smp_gap--;
      end
    end
  end

  // ===========================================================================
  // Block numbers
  // ===========================================================================

  // The DUT numbers blocks itself; the bench learns the offset from the
  // BLOCK register once the stream runs.
  bit offset_known;
  int block_offset;

  function automatic int current_block();
    return blocks_done - 1 + block_offset;
  endfunction

  function automatic int next_block();
    return blocks_done + block_offset;
  endfunction

  function automatic int unwrap_block(logic [15:0] value);
    int                 base;
    logic signed [15:0] distance;
    base     = next_block();
    distance = value - base[15:0];
    return base + int'(distance);
  endfunction

  // ===========================================================================
  // Model feed and record matching
  // ===========================================================================

  typedef struct {
    int          kind;
    int          ch;
    int          word;
    logic [63:0] data;
    int          at_block;
    int          apply_block;
  } model_op_t;

  typedef struct {
    int          ch;
    int          word;
    logic [31:0] value;
    logic [31:0] written;
    bit          has_written;
    int          first;
    int          last;
  } readback_t;

  model_op_t    model_ops [$];
  readback_t    readbacks [$];
  int           model_fed;
  bit           watch [CHANNELS];
  logic [31:0]  nco_history [longint];
  logic [31:0]  phase_before [longint];
  logic [31:0]  carrier_offset [CHANNELS];

  // carrier discriminator cases met by the model's epochs
  bit           carrier_watch [CHANNELS];
  int unsigned  carrier_epochs [CHANNELS];
  int           carrier_cases [string];

  logic [127:0] dut_records [CHANNELS][$];
  int           rec_count [CHANNELS];
  logic [127:0] last_record [CHANNELS];
  longint       last_record_cycle [CHANNELS];
  bit           allow_drops;
  int           dropped_records;

  function automatic longint history_key(int ch, int word, int number);
    return (longint'(ch * 4 + word) << 32) | longint'(number);
  endfunction

  function automatic string describe(logic [127:0] record);
    return $sformatf("I_P %0d Q_P %0d ch %0d mode %0b corr %b epoch %0d code_disc %0d carr_disc %0d",
                     $signed(record[127:96]), $signed(record[95:64]), record[63:58], record[57],
                     record[56:55], record[54:47], $signed(record[33:17]), $signed(record[16:0]));
  endfunction

  function automatic void queue_op(int kind, int ch, int word, logic [63:0] data, int at_block,
                                   int apply_block);
    model_op_t op;
    op.kind        = kind;
    op.ch          = ch;
    op.word        = word;
    op.data        = data;
    op.at_block    = at_block;
    op.apply_block = apply_block;
    model_ops.push_back(op);
  endfunction

  function automatic void apply_op(model_op_t op);
    case (op.kind)
      OP_CODE:     model.code_write(op.ch, op.word, op.data);
      OP_NCO:      model.nco_write(op.ch, op.word, op.data[31:0], op.at_block);
      OP_START:    model.channel_start(op.ch, op.at_block);
      OP_STOP:     model.channel_stop(op.ch);
      OP_BUMPJUMP: model.set_bumpjump(op.data[31:0]);
      OP_GAINS:    model.set_gains(op.data[31:0]);
      OP_LOOP:     model.loop_state_write(op.ch, op.word, op.data[31:0]);
      default:     ;
    endcase
  endfunction

  function automatic void match_channel(int ch);
    logic [127:0] expected;
    logic [127:0] seen;
    while (dut_records[ch].size() > 0 && model.records_pending(ch) > 0) begin
      seen     = dut_records[ch][0];
      expected = model.pop_record(ch);
      if (allow_drops && expected[54:47] != seen[54:47]) begin
        dropped_records++;
        continue;
      end
      void'(dut_records[ch].pop_front());
      if (seen !== expected) begin
        fail($sformatf("dump record of channel %0d differs from the model", ch));
        $display("    model: %s", describe(expected));
        $display("    dut:   %s", describe(seen));
      end else begin
        records_matched++;
      end
    end
  endfunction

  function automatic void check_readbacks(int fed_number);
    readback_t keep [$];
    bit        found;
    foreach (readbacks[i]) begin
      if (readbacks[i].last >= fed_number) begin
        keep.push_back(readbacks[i]);
        continue;
      end
      found = readbacks[i].has_written && readbacks[i].value == readbacks[i].written;
      for (int number = readbacks[i].first; number <= readbacks[i].last + 1; number++) begin
        longint key = history_key(readbacks[i].ch, readbacks[i].word, number);
        if (nco_history.exists(key) && nco_history[key] == readbacks[i].value)
          found = 1;
        if (phase_before.exists(key) && phase_before[key] == readbacks[i].value)
          found = 1;
      end
      if (!found)
        fail($sformatf("NCO word %0d of channel %0d read %h, which the model never held in blocks %0d to %0d",
                       readbacks[i].word, readbacks[i].ch, readbacks[i].value, readbacks[i].first,
                       readbacks[i].last + 1));
    end
    readbacks = keep;
  endfunction

  function automatic void count_case(string name);
    if (carrier_cases.exists(name))
      carrier_cases[name]++;
    else
      carrier_cases[name] = 1;
  endfunction

  // Counts the cases of the carrier discriminator that the channel's latest
  // epoch met, in the form of the mode it ran in.
  function automatic void tally_carrier(int ch);
    logic [31:0]     sums_i [TAPS];
    logic [31:0]     sums_q [TAPS];
    logic [16:0]     sideband;
    logic [16:0]     full;
    logic [16:0]     used;
    longint unsigned total;
    sums_i   = model.epoch_i[ch];
    sums_q   = model.epoch_q[ch];
    sideband = corr_model::carrier_disc(1'b0, sums_i, sums_q);
    full     = corr_model::carrier_disc(1'b1, sums_i, sums_q);
    used     = model.epoch_mode[ch] ? full : sideband;
    if (model.epoch_mode[ch]) begin
      count_case("full-BOC lock");
      count_case(sums_i[TAP_P][31] ? "full-BOC I_P < 0" : "full-BOC I_P >= 0");
    end else begin
      total = corr_model::abs32(sums_i[TAP_USB_P]) + corr_model::abs32(sums_q[TAP_USB_P]) +
              corr_model::abs32(sums_i[TAP_LSB_P]) + corr_model::abs32(sums_q[TAP_LSB_P]);
      count_case("pull-in");
      count_case(sums_i[TAP_USB_P][31] ? "I_USB_P < 0" : "I_USB_P >= 0");
      count_case(sums_i[TAP_LSB_P][31] ? "I_LSB_P < 0" : "I_LSB_P >= 0");
      count_case(corr_model::bit_length(total) > 16 ? "sideband sum shifted" : "sideband sum not shifted");
      if (sideband != full) begin
        count_case("prompts disagree");
        count_case($sformatf("prompts disagree in partition %0d", ch / 16));
      end
    end
    if (used != 17'h0)
      count_case(used[16] ? "discriminator < 0" : "discriminator > 0");
  endfunction

  function automatic void feed_one();
    model_op_t    keep [$];
    logic [7:0]   samples [64];
    logic [511:0] packed_samples;
    int           number;

    number = model_fed + block_offset;
    foreach (model_ops[i])
      if (model_ops[i].apply_block <= number)
        apply_op(model_ops[i]);
      else
        keep.push_back(model_ops[i]);
    model_ops = keep;

    for (int ch = 0; ch < channel_count; ch++)
      if (watch[ch])
        phase_before[history_key(ch, 2, number)] = model.code_phase(ch);

    packed_samples = block_data[model_fed];
    for (int k = 0; k < word_count; k++)
      samples[k] = packed_samples[8 * k +: 8];
    model.block(samples, number);
    model_fed++;

    for (int ch = 0; ch < channel_count; ch++) begin
      if (watch[ch])
        for (int word = 0; word < 4; word++)
          nco_history[history_key(ch, word, number + 1)] = model.nco_read(ch, word);
      if (carrier_watch[ch] && model.epochs_ended[ch] != carrier_epochs[ch]) begin
        carrier_epochs[ch] = model.epochs_ended[ch];
        tally_carrier(ch);
      end
      match_channel(ch);
    end
    check_readbacks(number);
  endfunction

  always @(posedge clk)
    if (offset_known)
      while (model_fed + MODEL_LAG < blocks_done)
        feed_one();

  // Feeds every finished block and matches the records that both sides
  // have. Records still in flight stay queued.
  task automatic feed_model(int leave_out);
    while (model_fed + leave_out < blocks_done)
      feed_one();
    for (int ch = 0; ch < CHANNELS; ch++)
      match_channel(ch);
  endtask

  // Feeds every block that the stream has finished and checks that nothing
  // is left unmatched on either side.
  task automatic drain_model(int leave_out);
    while (model_fed + leave_out < blocks_done)
      feed_one();
    for (int ch = 0; ch < channel_count; ch++) begin
      match_channel(ch);
      if (allow_drops)
        while (model.records_pending(ch) > 0) begin
          void'(model.pop_record(ch));
          dropped_records++;
        end
      if (dut_records[ch].size() > 0)
        fail($sformatf("channel %0d sent %0d dump records that the model does not expect, first: %s",
                       ch, dut_records[ch].size(), describe(dut_records[ch][0])));
      if (model.records_pending(ch) > 0)
        fail($sformatf("channel %0d did not send %0d records that the model expects, first: %s",
                       ch, model.records_pending(ch), describe(model.pop_record(ch))));
    end
  endtask

  // ===========================================================================
  // Dump monitor
  // ===========================================================================

  int          dump_ready_mode;
  int          dump_ready_percent;
  bit          dump_second;
  logic [63:0] dump_first;
  bit          dump_stalled;
  logic [64:0] dump_stall_value;
  int          dump_beats;

  always @(posedge clk) begin
    logic [127:0] record;
    int           ch;
    if (!rst_n) begin
      dump_second  = 1'b0;
      dump_stalled = 1'b0;
      if (dump_valid && rst_low_cycles > 1)
        fail("dump_valid high while rst_n is low");
    end else begin
      if (dump_stalled && (!dump_valid || {dump_last, dump_data} !== dump_stall_value))
        fail("dump output changed while dump_ready was low");
      if (dump_valid && dump_ready) begin
        dump_beats++;
        if (!dump_second) begin
          if (dump_last)
            fail("dump_last on the first beat of a record");
          dump_first  = dump_data;
          dump_second = 1'b1;
        end else begin
          if (!dump_last)
            fail("dump_last missing on the second beat of a record");
          record = {dump_first, dump_data};
          ch     = int'(dump_data[63:58]);
          dut_records[ch].push_back(record);
          if (record_trace)
            $display("%0t ns  record in block %0d: %s", $time, current_block(), describe(record));
          rec_count[ch]++;
          last_record[ch]       = record;
          last_record_cycle[ch] = cycle;
          dump_second           = 1'b0;
          if (offset_known)
            match_channel(ch);
        end
      end
      dump_stalled     = dump_valid && !dump_ready;
      dump_stall_value = {dump_last, dump_data};
    end
    case (dump_ready_mode)
      READY_RANDOM: dump_ready <= ($urandom_range(99) < dump_ready_percent);
      READY_LOW:    dump_ready <= 1'b0;
      default:      dump_ready <= 1'b1;
    endcase
  end

  // ===========================================================================
  // Code loader
  // ===========================================================================

  logic [63:0] code_image [CHANNELS][64];
  logic [75:0] code_queue [$];
  int          code_accepted;
  longint      code_last_cycle;

  always @(posedge clk) begin
    bit          taken;
    logic [75:0] beat;
    int          ch;
    taken = 1'b0;
    if (!rst_n && code_ready && rst_low_cycles > 1)
      fail("code_ready high while rst_n is low");
    if (code_valid && code_ready) begin
      ch = int'(code_addr[11:6]);
      queue_op(OP_CODE, ch, int'(code_addr[5:0]), code_data, 0, offset_known ? next_block() : -1);
      code_accepted++;
      code_last_cycle = cycle;
      taken = 1'b1;
    end
    if (!code_valid || taken) begin
      if (code_queue.size() > 0) begin
        beat = code_queue.pop_front();
        code_valid <= 1'b1;
        code_addr  <= beat[75:64];
        code_data  <= beat[63:0];
      end else begin
        code_valid <= 1'b0;
      end
    end
  end

  function automatic void make_code(int ch, int kind);
    logic [1022:0] base;
    int            chip;
    for (int w = 0; w < word_count; w++)
      code_image[ch][w] = {$urandom, $urandom};
    case (kind)
      CODE_ALTERNATE:
        for (int w = 0; w < word_count; w++)
          code_image[ch][w] = 64'hAAAA_AAAA_AAAA_AAAA;
      CODE_WRAP: begin
        // chips 4088 to 4091 are the opposite of chips 0 to 3, so a block
        // that reads the wrong word pair near chip 0 gives other sums
        for (int k = 0; k < 4; k++) begin
          code_image[ch][0][k]       = k[0] ^ k[1];
          code_image[ch][63][56 + k] = !(k[0] ^ k[1]);
        end
      end
      default: begin
        for (int k = 0; k < 1023; k++)
          base[k] = $urandom_range(1);
        for (chip = 0; chip < 4092; chip++)
          code_image[ch][chip / 64][chip % 64] = base[chip % 1023];
      end
    endcase
    for (int k = 0; k < 4; k++)
      code_image[ch][63][60 + k] = code_image[ch][0][k];
  endfunction

  function automatic void load_code(int ch);
    for (int w = 0; w < word_count; w++)
      code_queue.push_back({ch[5:0], w[5:0], code_image[ch][w]});
  endfunction

  task automatic wait_code_loaded();
    longint limit = cycle + 20000;
    while ((code_queue.size() > 0 || code_valid) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail("code load did not finish");
    repeat (32) @(posedge clk);
  endtask

  // ===========================================================================
  // Ring host
  // ===========================================================================

  bit          ring_busy;
  bit          ring_abort;
  bit          ring_cut_allowed;
  logic [63:0] ring_packets [$];
  logic [63:0] ring_beats;
  int          ring_beat_count;
  int          ring_requests;

  bit ring_trace;

  always @(posedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid))
      $display("%0t ns  ring in %0b %h  out %0b %h  ring_rst_n %0b", $time, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data, ring_rst_n);
    if (!ring_rst_n) begin
      if (ring_out_valid)
        fail("ring_out_valid high while ring_rst_n is low");
      ring_beat_count = 0;
    end else if (ring_out_valid) begin
      ring_beats = {ring_beats[47:0], ring_out_data};
      ring_beat_count++;
      if (ring_beat_count == 4) begin
        if (!ring_busy)
          fail($sformatf("ring packet %h with no request outstanding", ring_beats));
        ring_packets.push_back(ring_beats);
        ring_beat_count = 0;
      end
    end else if (ring_beat_count != 0) begin
      if (!ring_cut_allowed)
        fail($sformatf("ring packet cut after %0d beats", ring_beat_count));
      ring_beat_count = 0;
    end
  end

  // One request at a time: the next goes out only after the response has
  // left ring_out.
  task automatic ring_access(input logic [3:0] kind, input int node, input logic [15:0] address,
                             input logic [31:0] data, output logic [7:0] status,
                             output logic [31:0] value, output bit answered,
                             input int timeout = 1000);
    logic [63:0] request;
    logic [63:0] response;
    int          waited;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_requests++;
    ring_packets.delete();
    request = {kind, 4'(node), 8'h00, address, data};
    for (int beat = 3; beat >= 0; beat--) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= request[16 * beat +: 16];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 16'h0000;
    waited = 0;
    while (ring_packets.size() == 0 && waited < timeout && !ring_abort) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = ring_packets.size() > 0;
    status   = 8'hFF;
    value    = 32'h0;
    if (answered) begin
      response = ring_packets.pop_front();
      status   = response[55:48];
      value    = response[31:0];
      if (node > 4) begin
        if (response !== request)
          fail($sformatf("packet for unknown node %0d came back as %h, sent %h", node, response, request));
      end else if (response[63:60] != (kind | 4'd8) || response[59:56] != 4'(node) ||
                   response[47:32] != address) begin
        fail($sformatf("ring response %h does not answer request %h", response, request));
      end
    end
    ring_busy = 1'b0;
  endtask

  task automatic reg_read(input int node, input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit         answered;
    ring_access(RING_READ, node, address, 32'h0, status, value, answered);
    if (!answered)
      fail($sformatf("no response to a read of node %0d address %h", node, address));
    else if (status != STATUS_DONE)
      fail($sformatf("read of node %0d address %h answered status %0d", node, address, status));
  endtask

  task automatic reg_write(input int node, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] response);
    logic [7:0] status;
    bit         answered;
    ring_access(RING_WRITE, node, address, data, status, response, answered);
    if (!answered)
      fail($sformatf("no response to a write of node %0d address %h", node, address));
    else if (status != STATUS_DONE)
      fail($sformatf("write of node %0d address %h answered status %0d", node, address, status));
  endtask

  task automatic reg_expect(input int node, input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(node, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: node %0d address %h read %h, expected %h (mask %h)", what, node, address,
                     value, expected, mask));
  endtask

  task automatic reg_status(input logic [3:0] kind, input int node, input logic [15:0] address,
                            input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] value;
    bit          answered;
    ring_access(kind, node, address, 32'h0, status, value, answered);
    if (!answered)
      fail($sformatf("%s: no response from node %0d address %h", what, node, address));
    else if (status != expected)
      fail($sformatf("%s: node %0d address %h answered status %0d, expected %0d", what, node,
                     address, status, expected));
  endtask

  // ===========================================================================
  // Register helpers
  // ===========================================================================

  bit started [CHANNELS];
  int start_at [CHANNELS];

  // A register write reaches the design inside the current block period,
  // after the updates of epochs ended there, so the model takes it before
  // the next block.
  task automatic write_top(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] response;
    reg_write(0, address, data, response);
    if (response !== 32'h0)
      fail($sformatf("write of top register %h answered data %h, expected 0", address, response));
    if (address == REG_BUMPJUMP)
      queue_op(OP_BUMPJUMP, 0, 0, 64'(data), 0, current_block() + 1);
    if (address == REG_GAINS)
      queue_op(OP_GAINS, 0, 0, 64'(data), 0, current_block() + 1);
  endtask

  task automatic write_loop_state(input int ch, input int word, input logic [31:0] data);
    logic [31:0] response;
    reg_write(0, REG_LOOP + 16'(ch * 4 + word), data, response);
    if (response !== 32'h0)
      fail($sformatf("loop state write answered data %h, expected 0", response));
    queue_op(OP_LOOP, ch, word, 64'(data), 0, current_block() + 1);
  endtask

  // Returns the block that first uses the word. The response tells a
  // pending load (the block number) from a write straight to the SRAM (0).
  task automatic write_nco(input int ch, input int word, input logic [31:0] data,
                           output int at_block);
    logic [31:0] response;
    int          issued;
    issued = current_block();
    reg_write(1 + ch / 16, REG_NCO + 16'((ch % 16) * 4 + word), data, response);
    if (response != 32'h0) begin
      at_block = unwrap_block(response[15:0]);
      if (!started[ch])
        fail($sformatf("NCO write to stopped channel %0d answered %h, expected 0", ch, response));
      if (at_block < issued || at_block > issued + 2)
        fail($sformatf("NCO write to running channel %0d sent in block %0d applies at block %0d",
                       ch, issued, at_block));
    end else begin
      if (started[ch] && issued > start_at[ch])
        fail($sformatf("NCO write to running channel %0d answered 0", ch));
      at_block = next_block();
    end
    queue_op(OP_NCO, ch, word, 64'(data), at_block, at_block);
  endtask

  task automatic setup_nco(input int ch, input logic [31:0] carrier_phase,
                           input logic [31:0] carrier_rate, input logic [31:0] code_phase,
                           input logic [31:0] code_rate);
    int at_block;
    write_nco(ch, 0, carrier_phase, at_block);
    write_nco(ch, 1, carrier_rate, at_block);
    write_nco(ch, 2, code_phase, at_block);
    write_nco(ch, 3, code_rate, at_block);
  endtask

  // A start is answered at once, unless starts for another block are
  // pending in that partition, so the time-out covers the wait for them.
  task automatic start_channel(input int ch, input int at_block, input bit exact = 1);
    logic [31:0] response;
    logic [7:0]  status;
    bit          answered;
    int          used;
    int          ahead;
    ahead = at_block - current_block();
    if (ahead < 2)
      ahead = 2;
    ring_access(RING_WRITE, 1 + ch / 16, REG_START, {at_block[15:0], 12'h000, 4'(ch % 16)}, status,
                response, answered, 600 + 120 * (ahead + 4));
    if (!answered || status != STATUS_DONE) begin
      fail($sformatf("START of channel %0d at block %0d: answered %0b status %0d", ch, at_block,
                     answered, status));
      return;
    end
    used = unwrap_block(response[15:0]);
    if (exact && used != at_block)
      fail($sformatf("START of channel %0d at block %0d answered block %0d", ch, at_block, used));
    queue_op(OP_START, ch, 0, 64'h0, used, used);
    started[ch]  = 1'b1;
    start_at[ch] = used;
  endtask

  // A stop also clears a start still pending for a later block, so the
  // model must not see that start either.
  task automatic stop_channel(input int ch);
    logic [31:0] response;
    model_op_t   keep [$];
    int          number;
    reg_write(1 + ch / 16, REG_STOP, 32'(ch % 16), response);
    if (response !== 32'h0)
      fail($sformatf("STOP of channel %0d answered data %h, expected 0", ch, response));
    number = current_block() + 1;
    foreach (model_ops[i])
      if (!(model_ops[i].kind == OP_START && model_ops[i].ch == ch && model_ops[i].apply_block > number))
        keep.push_back(model_ops[i]);
    model_ops = keep;
    queue_op(OP_STOP, ch, 0, 64'h0, 0, number);
    started[ch] = 1'b0;
  endtask

  task automatic readback_nco(input int ch, input int word, input bit has_written = 0,
                              input logic [31:0] written = 32'h0);
    readback_t check;
    check.ch          = ch;
    check.word        = word;
    check.first       = current_block();
    check.has_written = has_written;
    check.written     = written;
    reg_read(1 + ch / 16, REG_NCO + 16'((ch % 16) * 4 + word), check.value);
    check.last = current_block();
    readbacks.push_back(check);
  endtask

  // ===========================================================================
  // Stream control
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_blocks(input int count);
    int target = blocks_done + count;
    while (blocks_done < target)
      @(posedge clk);
  endtask

  // waits until the stream is at sample index 'position' of a block
  task automatic wait_block_position(input int position);
    do
      @(posedge clk);
    while (!(blocks_done >= 1 && smp_index % 64 == position));
  endtask

  task automatic wait_for_block(input int number);
    while (current_block() < number)
      @(posedge clk);
  endtask

  task automatic wait_records(input int ch, input int count, input int max_blocks);
    int limit = blocks_done + max_blocks;
    while (rec_count[ch] < count && blocks_done < limit)
      @(posedge clk);
    if (rec_count[ch] < count)
      fail($sformatf("channel %0d sent %0d dump records in %0d blocks, expected %0d",
                     ch, rec_count[ch], max_blocks, count));
  endtask

  // Reads BLOCK early in a block period, so that the read cannot straddle a
  // block start, and returns the number of the block being broadcast.
  task automatic read_block_number(output int number, output bit clean);
    logic [31:0] value;
    int          start_count;
    clean = 1'b0;
    for (int attempt = 0; attempt < 6 && !clean; attempt++) begin
      wait_block_position(4);
      start_count = blocks_done;
      reg_read(0, REG_BLOCK, value);
      number = int'(value[15:0]);
      clean  = blocks_done == start_count && smp_index % 64 < 62;
      if (clean)
        number = offset_known ? unwrap_block(value[15:0]) : int'(value[15:0]);
    end
    if (!clean)
      fail("BLOCK could not be read inside one block period");
  endtask

  task automatic sync_block_number();
    int number;
    bit clean;
    read_block_number(number, clean);
    if (clean) begin
      block_offset = number - (blocks_done - 1);
      offset_known = 1'b1;
      $display("%0t ns  block %0d is the stream's block %0d", $time, number, blocks_done - 1);
    end
  endtask

  task automatic start_stream(input int mode);
    smp_mode  = mode;
    smp_gap   = 0;
    smp_run   = 1'b1;
  endtask

  // places the signal so that its code phase at the start of a block is
  // 'phase' (12.20 chips)
  function automatic void align_signal(int number, longint phase, longint rate);
    longint index;
    index      = longint'(number - block_offset) * 64;
    sig_rate   = rate;
    sig_origin = (phase << 6) - index * rate;
  endfunction

  function automatic void reset_bench_state(bit keep_stream);
    smp_run      = keep_stream && smp_run;
    smp_index    = 0;
    blocks_done  = 0;
    block_data.delete();
    block_end_cycle.delete();
    block_end_time.delete();
    offset_known = 1'b0;
    model_fed    = 0;
    model_ops.delete();
    readbacks.delete();
    model.core_reset();
    carrier_cases.delete();
    for (int ch = 0; ch < channel_count; ch++) begin
      dut_records[ch].delete();
      rec_count[ch]      = 0;
      started[ch]        = 1'b0;
      watch[ch]          = 1'b0;
      carrier_offset[ch] = 32'h0;
      carrier_watch[ch]  = 1'b0;
      carrier_epochs[ch] = 0;
    end
  endfunction

  // Asserts rst_n alone, 0.3 of a period after an edge. The caller settles
  // the model first; records of epochs cut by the reset are not judged.
  task automatic pulse_core_reset(input int low_cycles, input realtime release_delay,
                                  input bit keep_stream = 0);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_bench_state(keep_stream);
    repeat (low_cycles) @(posedge clk);
    #(release_delay);
    rst_n = 1'b1;
  endtask

  // Matches what has arrived before a reset. Records of epochs that the
  // reset cuts are not judged.
  task automatic settle_before_reset();
    dump_ready_mode = READY_ALWAYS;
    wait_cycles(300);
    feed_model(1);
  endtask

  // ===========================================================================
  // TAP driver
  // ===========================================================================

  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // The TAP reset is released through two jtag_tck flops, so TMS stays high
  // for two rising edges after jtag_trst_n rises. The next edge leaves
  // Test-Logic-Reset for Run-Test/Idle.
  task automatic tap_release(input realtime low_ns);
    bit tdo;
    @(negedge jtag_tck);
    jtag_tms    = 1'b1;
    jtag_trst_n = 1'b0;
    #(low_ns);
    jtag_trst_n = 1'b1;
    repeat (2) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_cycle(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (captured[1:0] != 2'b01)
      fail($sformatf("TAP captured IR %b, the low bits must be 01", captured));
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out);
    bit tdo;
    data_out = 64'h0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // Scans a register of 'length' bits from Run-Test/Idle with a stop in
  // Pause after bit 'pause' (IR when 'ir' is set, else DR).
  task automatic tap_scan_paused(input bit ir, input int length, input int pause,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = 64'h0;
    tap_cycle(1'b1, 1'b0, tdo);
    if (ir)
      tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == pause || k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
      if (k == pause) begin
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b1, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
      end
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_scan_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE read %h, expected %h", what, value[31:0], IDCODE));
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_scan_ir(instruction, captured);
  endtask

  // returns the 11-bit MBIST_STATUS after the run ends
  task automatic mbist_wait(output logic [10:0] status, input int max_scans = 2000);
    logic [63:0] value;
    int          scans;
    tap_instruction(IR_MBIST_STATUS);
    scans = 0;
    do begin
      tap_scan_dr(11, 64'h0, value);
      scans++;
    end while (value[0] && scans < max_scans);
    status = value[10:0];
    if (value[0])
      fail("memory BIST still busy at the end of the wait");
  endtask

  // A run starts on a rise of the MBIST_CTRL level, so 0 is written first.
  task automatic mbist_start();
    logic [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr(1, 64'h0, value);
    tap_scan_dr(1, 64'h1, value);
  endtask

  task automatic mbist_expect_busy();
    logic [63:0] value;
    int          scans;
    tap_instruction(IR_MBIST_STATUS);
    scans = 0;
    do begin
      tap_scan_dr(11, 64'h0, value);
      scans++;
    end while (!value[0] && scans < 4);
    if (!value[0])
      fail($sformatf("memory BIST not busy after a start, status %b", value[10:0]));
  endtask

  task automatic mbist_expect_pass(input logic [10:0] status, input string what);
    if (status[5:1] !== 5'b11111 || status[10:6] !== 5'b00000)
      fail($sformatf("%s: MBIST_STATUS %b, expected done 11111 and fail 00000", what, status));
    else
      $display("%0t ns  %s: memory BIST passed on all five engines", $time, what);
  endtask

  // ===========================================================================
  // Common set-ups
  // ===========================================================================

  // The resets rise and fall before the first clock edge, so that every
  // asynchronous reset acts whatever state the registers start in.
  task automatic power_up();
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    jtag_trst_n   = 1'b1;
    #1.0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    jtag_trst_n   = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 20'h0;
    smp_valid     = 1'b0;
    smp_data      = 8'h00;
    code_valid    = 1'b0;
    code_addr     = 12'h000;
    code_data     = 64'h0;
    dump_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
    jtag_tms      = 1'b1;
    jtag_tdi      = 1'b0;
    #94.0;
    jtag_trst_n = 1'b1;
    #20.0;
    ring_rst_n = 1'b1;
    #17.0;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  function automatic longint wrap_phase(longint phase);
    longint wrapped = phase % EPOCH;
    if (wrapped < 0)
      wrapped += EPOCH;
    return wrapped;
  endfunction

  task automatic check_enables(input logic [15:0] expected [4], input string what);
    for (int part = 0; part < 4; part++)
      reg_expect(1 + part, REG_ENABLE, 32'(expected[part]), 32'h0000_FFFF, what);
  endtask

  task automatic read_latency(output int latency);
    logic [31:0] value;
    reg_read(0, REG_LATENCY, value);
    latency = int'(value[15:0]);
  endtask

  // ===========================================================================
  // Channel groups on one code phase track
  // ===========================================================================

  // A group shares one track: its code phase at block 'reference' is
  // 'track_phase' and it advances by 'track_rate' per block, wrapping at
  // 4092 chips. Every channel starts at a block of its own, with the phase
  // of the track there (plus its own offset), so their epochs end together.
  longint track_phase;
  longint track_rate;
  int     track_reference;

  function automatic void set_track(int reference, longint phase, longint rate);
    track_reference = reference;
    track_phase     = phase;
    track_rate      = rate;
  endfunction

  function automatic longint track_at(int number);
    return wrap_phase(track_phase + longint'(number - track_reference) * track_rate);
  endfunction

  // block at which the track's current epoch ends (the last block of it)
  function automatic int track_epoch_end(int from);
    int number = from;
    while (track_at(number) + track_rate < EPOCH)
      number++;
    return number;
  endfunction

  task automatic write_on_track(input int ch, input int number, input longint offset,
                                input logic [31:0] carrier_rate);
    logic [31:0] carrier_phase;
    carrier_phase = 32'(longint'(number - track_reference) * 64 * longint'(carrier_rate)) +
                    carrier_offset[ch];
    setup_nco(ch, carrier_phase, carrier_rate, 32'(wrap_phase(track_at(number) + offset)),
              32'(track_rate));
    watch[ch] = 1'b1;
  endtask

  // Writes every channel's NCO words first, then sends the starts one block
  // apart. A start that the design answers with another block is stopped
  // and started again with words for a block named afresh.
  // Plans one start block for the group, far enough ahead for its NCO
  // writes (about a block for four) and its starts (about three a block).
  function automatic void plan_group(int list [$], output int blocks [$]);
    int number;
    blocks.delete();
    number = next_block() + 4 + (list.size() * 14) / 10;
    foreach (list[k])
      blocks.push_back(number);
  endfunction

  // Writes every channel's NCO words, then starts the channels. A start
  // answered with a later block gets its words again for that block, which
  // still go to the SRAM because the channel is not yet enabled. The task
  // returns once every channel is enabled.
  task automatic start_group(input int list [$], input longint offsets [$],
                             input logic [31:0] carriers [$], input int blocks [$]);
    longint      offset;
    logic [31:0] carrier;
    logic [31:0] value;
    int          latest;
    foreach (list[k]) begin
      offset  = (k < offsets.size()) ? offsets[k] : 0;
      carrier = (k < carriers.size()) ? carriers[k] : 32'h0;
      write_on_track(list[k], blocks[k], offset, carrier);
    end
    wait_code_loaded();
    latest = 0;
    foreach (list[k]) begin
      offset  = (k < offsets.size()) ? offsets[k] : 0;
      carrier = (k < carriers.size()) ? carriers[k] : 32'h0;
      start_channel(list[k], blocks[k], 1'b0);
      if (start_at[list[k]] != blocks[k]) begin
        $display("%0t ns  start of channel %0d at block %0d answered block %0d", $time, list[k],
                 blocks[k], start_at[list[k]]);
        write_on_track(list[k], start_at[list[k]], offset, carrier);
      end
      if (start_at[list[k]] > latest)
        latest = start_at[list[k]];
    end
    wait_for_block(latest + 1);
    for (int part = 0; part < 4; part++) begin
      bit in_part = 1'b0;
      foreach (list[k])
        in_part |= (list[k] / 16 == part);
      if (in_part) begin
        reg_read(1 + part, REG_ENABLE, value);
        foreach (list[k])
          if (list[k] / 16 == part && !value[list[k] % 16])
            fail($sformatf("ENABLE bit of channel %0d clear after its start block", list[k]));
      end
    end
  endtask

  // Starts one channel a few blocks ahead with the given phase there and
  // returns the block. The group track is kept.
  task automatic start_one(input int ch, input longint phase, input longint rate,
                           input logic [31:0] carrier_rate, output int number);
    int          list [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    longint      saved_phase;
    longint      saved_rate;
    int          saved_reference;
    saved_phase     = track_phase;
    saved_rate      = track_rate;
    saved_reference = track_reference;
    list.push_back(ch);
    carriers.push_back(carrier_rate);
    plan_group(list, blocks);
    set_track(blocks[0], phase, rate);
    start_group(list, offsets, carriers, blocks);
    number = start_at[ch];
    set_track(saved_reference, saved_phase, saved_rate);
  endtask

  task automatic wait_all_records(input int list [$], input int count, input int max_blocks);
    foreach (list[k])
      wait_records(list[k], count, max_blocks);
  endtask

  // Phase that a running channel will start block 'number' from, found from
  // the model once every finished block is fed. Rate changes of the frozen
  // loop filters are far below what the directed runs depend on.
  task automatic phase_ahead(input int ch, input int number, output longint phase);
    feed_model(0);
    phase = longint'(model.code_phase(ch)) +
            longint'(number - next_block()) * longint'(model.nco_read(ch, 3));
    phase = wrap_phase(phase);
  endtask

  // Writes a running channel's code phase so that block 'number' starts
  // 'jump' (12.20) further on. The write is sent just after the channel's
  // slot, so its next prefetch is the one for the next block.
  task automatic jump_phase(input int ch, input longint jump);
    int     number;
    int     at_block;
    longint phase;
    wait_block_position(4 * (ch % 16) + 2);
    number = next_block();
    phase_ahead(ch, number, phase);
    write_nco(ch, 2, 32'(wrap_phase(phase + jump)), at_block);
    if (at_block != number)
      fail($sformatf("code phase of channel %0d written for block %0d applied at block %0d",
                     ch, number, at_block));
  endtask

  // last block of the channel's current epoch, from the model
  task automatic epoch_end_ahead(input int ch, output int number);
    longint phase;
    longint rate;
    feed_model(0);
    phase  = longint'(model.code_phase(ch));
    rate   = longint'(model.nco_read(ch, 3));
    number = next_block();
    while (phase + rate < EPOCH) begin
      phase += rate;
      number++;
    end
  endtask

  // loop state words against the model, read mid-epoch one block after any
  // host write
  task automatic check_loop_state(input int ch, input string what);
    logic [31:0] value;
    wait_blocks(1);
    feed_model(0);
    for (int w = 0; w < 4; w++) begin
      reg_read(0, REG_LOOP + 16'(ch * 4 + w), value);
      if (value !== model.loop_state_read(ch, w))
        fail($sformatf("%s: word %0d of channel %0d read %h, the model holds %h", what, w, ch, value,
                       model.loop_state_read(ch, w)));
    end
  endtask

  function automatic bit nco_seen(int ch, int word, int number, logic [31:0] value);
    longint key = history_key(ch, word, number);
    return nco_history.exists(key) && nco_history[key] == value;
  endfunction

  // ===========================================================================
  // Run: workload (power virus and throughput)
  // ===========================================================================

  task automatic test_workload();
    int          list [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    logic [15:0] all_on [4];
    logic [31:0] value;
    int          end_first;
    int          end_second;
    int          block_from;
    int          block_to;
    int          part_from [4];
    longint      first_cycle;
    longint      last_cycle;
    longint      cycles;
    longint      channel_samples;
    longint      figure;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_ALTERNATE);
    sync_block_number();

    // lock after one epoch; the bump-jump counters run but never reach 255
    write_top(REG_BUMPJUMP, {16'hFFFF, 8'd1, 8'd255});
    write_top(REG_GAINS, GAINS_FROZEN);

    // codes load while the NCO words are written
    for (int ch = 0; ch < channel_count; ch++) begin
      make_code(ch, CODE_ALTERNATE);
      load_code(ch);
      list.push_back(ch);
      carriers.push_back(32'h2000_0000);
    end

    // The first epoch of every channel ends two blocks after the last start.
    plan_group(list, blocks);
    end_first = blocks[$] + 3;
    set_track(end_first, EPOCH - RATE_089 / 2, RATE_089);
    start_group(list, offsets, carriers, blocks);
    for (int part = 0; part < 4; part++)
      all_on[part] = 16'hFFFF;
    check_enables(all_on, "workload");

    // first epoch: sideband pull-in, then full-BOC lock for every channel
    wait_all_records(list, 1, end_first - current_block() + 8);
    foreach (list[k])
      if (!last_record[list[k]][57])
        fail($sformatf("workload: channel %0d not in full-BOC lock after its first epoch", list[k]));

    // measured window: whole block periods with an aligned epoch end inside
    end_second = track_epoch_end(end_first + 1);
    block_from = end_first + 2;
    block_to   = end_second + 2;
    wait_for_block(block_from);
    for (int part = 0; part < 4; part++) begin
      reg_read(1 + part, REG_PART_BLOCK, value);
      part_from[part] = unwrap_block(value[15:0]);
    end
    wait_all_records(list, 2, block_to - current_block() + 4);
    first_cycle = last_record_cycle[0];
    last_cycle  = last_record_cycle[0];
    foreach (list[k]) begin
      if (last_record[list[k]][54:47] != 8'd2 || !last_record[list[k]][57])
        fail($sformatf("workload: channel %0d second record %s", list[k], describe(last_record[list[k]])));
      if (last_record_cycle[list[k]] < first_cycle)
        first_cycle = last_record_cycle[list[k]];
      if (last_record_cycle[list[k]] > last_cycle)
        last_cycle = last_record_cycle[list[k]];
    end
    $display("workload: 64 second epochs ended within %0d cycles", last_cycle - first_cycle);
    if (last_cycle - first_cycle > 256)
      fail("workload: the second epochs did not end in one block period");
    wait_for_block(block_to);
    for (int part = 0; part < 4; part++) begin
      reg_read(1 + part, REG_PART_BLOCK, value);
      if (unwrap_block(value[15:0]) - part_from[part] != block_to - block_from)
        fail($sformatf("workload: partition %0d correlated %0d blocks while %0d were sent", part,
                       unwrap_block(value[15:0]) - part_from[part], block_to - block_from));
    end
    check_enables(all_on, "workload");
    reg_expect(0, REG_STATUS, 32'h0, 32'h3, "workload: no overflow or overrun");
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "workload: no dropped records");

    cycles          = block_end_cycle[block_to - block_offset] - block_end_cycle[block_from - block_offset];
    channel_samples = longint'(CHANNELS) * 64 * (block_to - block_from);
    figure          = channel_samples * 1000 / cycles;
    $display("workload: blocks %0d to %0d, %0d cycles, %0d channel-samples", block_from, block_to,
             cycles, channel_samples);
    $display("FIGURE virus_from_ns %0d", longint'(block_end_time[block_from - block_offset]));
    $display("FIGURE virus_to_ns %0d", longint'(block_end_time[block_to - block_offset]));
    $display("FIGURE channel_samples_per_kcycle %0d", figure);
    if (figure < 16000)
      fail($sformatf("workload: %0d channel-samples per 1000 cycles, the target is 16000", figure));
  endtask

  // ===========================================================================
  // Run: epoch_latency (update latency without contention)
  // ===========================================================================

  // One channel at a time, so no update waits for another. Each partition
  // gets one channel with three short epochs, each ended early by a code
  // phase write.
  task automatic test_epoch_latency();
    int list [4] = '{15, 31, 47, 63};
    int latency;
    int worst;
    int first_block;
    int at_block;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    reg_expect(0, REG_LATENCY, 32'h0, 32'hFFFF, "LATENCY before any update");
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
    end

    worst = 0;
    foreach (list[i]) begin
      start_one(list[i], EPOCH - 3 * RATE_085, RATE_085, 32'h0123_4567 * (i + 1), first_block);
      for (int epoch = 1; epoch <= 3; epoch++) begin
        wait_records(list[i], epoch, 12);
        wait_cycles(64);
        read_latency(latency);
        $display("epoch_latency: channel %0d update %0d took %0d cycles", list[i], epoch, latency);
        if (latency < 4 || latency > 100)
          fail($sformatf("epoch_latency: channel %0d update %0d took %0d cycles, the limit is 100",
                         list[i], epoch, latency));
        if (latency > worst)
          worst = latency;
        if (epoch < 3)
          write_nco(list[i], 2, 32'(EPOCH - 2 * RATE_085 - longint'(epoch) * CHIP), at_block);
      end
      stop_channel(list[i]);
    end
    $display("FIGURE epoch_update_cycles %0d", worst);
  endtask

  // ===========================================================================
  // Run: update_read (ring read of a rate word against its epoch update)
  // ===========================================================================

  // Channels 6 and 54 hold slot 6 of partitions 0 and 3 and end their epochs
  // in the same block. The back end takes partition 3's record first, so
  // channel 6's update meets port A in a cycle with no prefetch. A read of
  // channel 6's code rate is swept across that cycle in 4 ns steps. The
  // block period is 16 ns short of a whole number of ring_clk periods, so
  // end blocks five apart in number give five phases of ring_clk against
  // the partition. Exactly the reads that meet the update delay it by one
  // cycle, and LATENCY shows it.
  task automatic test_update_read();
    localparam int CH      = 6;
    localparam int PARTNER = 54;
    localparam int TRIALS  = 20;

    // Reads launched 53 to 56 ring_clk periods after the end block's last
    // sample reach port A from a few cycles before the update to a few after
    // it. The read that meets it lies one ring_clk period later in Verilator
    // than in the four-state simulator, so the sweep spans four periods.
    localparam int FIRST_EDGE = 53;
    int          pair [$] = '{CH, PARTNER};
    int          blocks [$];
    longint      offsets [$] = '{0, RATE_085};
    logic [31:0] carriers [$] = '{32'h0012_3456, 32'hFFE0_0000};
    int          latency [TRIALS];
    int          at_block;
    int          number;
    int          lowest;
    int          highest;
    int          delayed;
    realtime     reference;
    realtime     launch;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (pair[i]) begin
      make_code(pair[i], CODE_RANDOM);
      load_code(pair[i]);
    end

    // Channel 54 ends its first epoch one block before channel 6, which
    // leaves the back end's turn after partition 0 for every later pair.
    plan_group(pair, blocks);
    set_track(blocks[0], EPOCH - 3 * RATE_085 + CHIP / 3, RATE_085);
    start_group(pair, offsets, carriers, blocks);
    wait_records(PARTNER, 1, 12);
    wait_records(CH, 1, 12);

    for (int trial = 0; trial < TRIALS; trial++) begin

      // both epochs end in block 'number', of ring phase class trial mod 5
      do
        wait_block_position(4 * CH + 2);
      while ((next_block() + 2) % 5 != trial % 5);
      write_nco(CH, 2, 32'(EPOCH - 2 * RATE_085 - CHIP / 4), at_block);
      number = at_block + 2;
      write_nco(PARTNER, 2, 32'(EPOCH - RATE_085 - CHIP / 4), at_block);
      if (at_block != number - 1)
        fail($sformatf("update_read: code phase of channel %0d applied at block %0d, expected %0d",
                       PARTNER, at_block, number - 1));

      // read on a ring_clk edge counted from the end of the block's last sample
      wait_for_block(number);
      reference = block_end_time[number - block_offset];
      do
        @(posedge ring_clk);
      while ($realtime < reference + 20.0 * (FIRST_EDGE + trial / 5));
      launch = $realtime - reference;
      readback_nco(CH, 3);

      wait_records(CH, trial + 2, 8);
      wait_records(PARTNER, trial + 2, 8);
      wait_cycles(64);
      read_latency(latency[trial]);
      $display("update_read: end block %0d, read launched %0.1f ns after its last sample, LATENCY %0d",
               number, launch, latency[trial]);
    end

    // every update takes the same time, or one cycle more where the read met it
    lowest  = latency[0];
    highest = latency[0];
    foreach (latency[i]) begin
      if (latency[i] < lowest)
        lowest = latency[i];
      if (latency[i] > highest)
        highest = latency[i];
    end
    delayed = 0;
    foreach (latency[i])
      if (latency[i] == lowest + 1)
        delayed++;
    if (highest > lowest + 1 || highest > 100)
      fail($sformatf("update_read: LATENCY ranged from %0d to %0d", lowest, highest));
    if (delayed == 0)
      fail($sformatf("update_read: no read delayed the update, LATENCY %0d in all %0d trials",
                     lowest, TRIALS));
    $display("update_read: %0d of %0d reads met the update and delayed it by one cycle", delayed,
             TRIALS);
  endtask

  // ===========================================================================
  // Run: flush_meet (requests that meet a flush on one accumulator word)
  // ===========================================================================

  typedef struct {
    int          ch;
    int          word;
    int          number;
    realtime     launch;
    logic [31:0] value;
  } timed_read_t;

  timed_read_t timed_reads [$];

  // Reads an NCO word on the first ring_clk edge at least 'delay' after the
  // last sample of block 'number', from which the broadcast of that block
  // starts a fixed number of cycles later.
  task automatic read_in_frame(input int ch, input int word, input int number, input realtime delay);
    timed_read_t entry;
    realtime     reference;
    wait_for_block(number);
    reference = block_end_time[number - block_offset];
    if ($realtime > reference + delay)
      fail($sformatf("read of channel %0d word %0d sent %0.1f ns after block %0d, planned at %0.1f ns",
                     ch, word, $realtime - reference, number, delay));
    do
      @(posedge ring_clk);
    while ($realtime < reference + delay);
    entry.ch     = ch;
    entry.word   = word;
    entry.number = number;
    entry.launch = $realtime - reference;
    reg_read(1 + ch / 16, REG_NCO + 16'((ch % 16) * 4 + word), entry.value);
    timed_reads.push_back(entry);
  endtask

  // Every timed read of the given words returns the word as the model held
  // it before or after its block, and reads that return the new word were
  // launched no earlier than those that return the old one, give or take
  // one ring_clk period. Words that the block left unchanged are not
  // counted.
  task automatic judge_timed_reads(input string what, input bit words [4], output int olds,
                                   output int news, output realtime latest_old,
                                   output realtime earliest_new);
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint      key;
    feed_model(0);
    olds         = 0;
    news         = 0;
    latest_old   = -1.0e9;
    earliest_new = 1.0e9;
    foreach (timed_reads[i]) begin
      if (!words[timed_reads[i].word])
        continue;
      key = history_key(timed_reads[i].ch, timed_reads[i].word, timed_reads[i].number);
      if (!nco_history.exists(key) || !nco_history.exists(key + 1)) begin
        fail($sformatf("%s: the model has no word %0d of channel %0d around block %0d", what,
                       timed_reads[i].word, timed_reads[i].ch, timed_reads[i].number));
        continue;
      end
      old_word = nco_history[key];
      new_word = nco_history[key + 1];
      if (timed_reads[i].value === new_word && new_word !== old_word) begin
        news++;
        if (timed_reads[i].launch < earliest_new)
          earliest_new = timed_reads[i].launch;
      end else if (timed_reads[i].value === old_word && new_word !== old_word) begin
        olds++;
        if (timed_reads[i].launch > latest_old)
          latest_old = timed_reads[i].launch;
      end else if (timed_reads[i].value !== old_word) begin
        fail($sformatf("%s: word %0d of channel %0d read %h in block %0d, %0.1f ns after its last sample; the model held %h before the block and %h after",
                       what, timed_reads[i].word, timed_reads[i].ch, timed_reads[i].value,
                       timed_reads[i].number, timed_reads[i].launch, old_word, new_word));
      end
    end
    if (latest_old > earliest_new + 20.0)
      fail($sformatf("%s: a read launched at %0.1f ns returned the old word after one at %0.1f ns returned the new",
                     what, latest_old, earliest_new));
    $display("%s: %0d reads returned the old word (latest launched at %0.1f ns), %0d the new (earliest at %0.1f ns)",
             what, olds, latest_old, news, earliest_new);
  endtask

  // Ends a running channel's epoch at block 'number'. The code phase write
  // is sent after the channel's slot, so it applies at the next block.
  task automatic end_epoch_at(input int ch, input int number);
    int first;
    int at_block;
    wait_block_position(4 * (ch % 16) + 2);
    first = next_block();
    if (number - first < 2) begin
      fail($sformatf("epoch end of channel %0d at block %0d asked for in block %0d", ch, number, first));
      return;
    end
    write_nco(ch, 2, 32'(EPOCH - longint'(number - first) * RATE_085 - CHIP / 4), at_block);
    if (at_block != first)
      fail($sformatf("code phase of channel %0d written for block %0d applied at block %0d", ch,
                     first, at_block));
  endtask

  // Channel 23 holds slot 7 of partition 1. Its phase words (word 11 of
  // both accumulator SRAMs) are read in one block after another, at launch
  // times swept across its phase write-back: first in 40 ns steps over most
  // of the block, then in 4 ns steps around the point where the old word
  // gives way to the new. Each read must return the phase before or after
  // the write-back, in launch order.
  //
  // Then channels 21, 23 and 31 of partition 1 end their epochs in one
  // block, six times, and so do up to three slot-5 channels of the other
  // partitions. The back end takes the slot-5 records in turn, starting
  // after partition 1, so each of them delays the update of channel 21 by
  // four cycles and moves it across the flush writes of channel 23. A
  // phase or rate word of channel 23 is read across its write-back or its
  // own update, and a stopped channel's words are written and read back.
  // The block after each epoch end follows an idle frame of 3 to 13 cycles,
  // so the epoch-ending flush of channel 31 in slot 0 waits for the
  // prefetch at a different step each time.
  task automatic test_flush_meet();
    localparam int TARGET  = 23;
    localparam int STOPPED = 24;
    localparam int COARSE  = 24;
    localparam int FINE    = 24;
    localparam int TRIALS  = 6;
    int          list [$] = '{21, 23, 31, 37, 53, 5};
    int          rivals [6] = '{0, 1, 2, 3, 1, 2};
    int          ending [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    int          expected [$];
    bit          phases [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    bit          rates [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
    int          olds;
    int          news;
    realtime     latest_old;
    realtime     earliest_new;
    realtime     centre;
    int          number;
    logic [31:0] data;
    int          at_block;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_BUMPJUMP, 32'h0000_0000);
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
      offsets.push_back(longint'(i) * 300 * CHIP);
      carriers.push_back(32'h0135_7000 * (i + 1));
    end
    plan_group(list, blocks);
    set_track(blocks[0], 40 * CHIP, RATE_085);
    start_group(list, offsets, carriers, blocks);

    // Phase words against the write-back, coarse then fine. Every block
    // follows an idle frame, so the flush of channel 31 waits at a step that
    // changes from block to block.
    for (int k = 0; k < COARSE; k++) begin
      smp_stretch = 2 + k % 12;
      read_in_frame(TARGET, 2 * (k % 2), next_block(), 600.0 + 40.0 * k);
    end
    judge_timed_reads("flush_meet, coarse sweep", phases, olds, news, latest_old, earliest_new);
    if (olds == 0 || news == 0) begin
      fail("flush_meet: the coarse sweep did not cross the phase write-back");
      return;
    end
    centre = (latest_old + earliest_new) / 2.0;
    for (int k = 0; k < FINE; k++) begin
      smp_stretch = 2 + k % 12;
      read_in_frame(TARGET, 2 * (k % 2), next_block(), centre - 48.0 + 4.0 * k);
    end
    judge_timed_reads("flush_meet, fine sweep", phases, olds, news, latest_old, earliest_new);
    if (news < 4 || olds < 4)
      fail("flush_meet: the fine sweep did not straddle the phase write-back");

    // epoch ends that meet the flush of channel 23
    timed_reads.delete();
    for (int trial = 0; trial < TRIALS; trial++) begin
      ending = list[0:2 + rivals[trial]];
      ending.sort() with (item % 16);
      expected.delete();
      foreach (ending[i])
        expected.push_back(rec_count[ending[i]] + 1);
      number = next_block() + 2 + 2 * ending.size();
      foreach (ending[i])
        end_epoch_at(ending[i], number);
      wait_for_block(number);
      smp_stretch = 3 + 2 * trial;
      if (trial % 2 == 0)
        read_in_frame(TARGET, trial % 4, number, centre - 60.0 + 20.0 * trial);
      else
        read_in_frame(TARGET, trial % 4, number, centre + 40.0 * trial);
      data = $urandom;
      write_nco(STOPPED, trial % 4, data, at_block);
      readback_nco(STOPPED, trial % 4, 1'b1, data);
      foreach (ending[i])
        wait_records(ending[i], expected[i], 4);
    end
    judge_timed_reads("flush_meet, phase words at epoch ends", phases, olds, news, latest_old,
                      earliest_new);
    judge_timed_reads("flush_meet, rate words at epoch ends", rates, olds, news, latest_old,
                      earliest_new);
  endtask

  // ===========================================================================
  // Run: window (word pair at chip 0 and past 4092, high rates)
  // ===========================================================================

  // Each channel ends its first epoch after three blocks, so the next block
  // starts below half a chip with its earliest tap below chip 0. The code
  // images differ at chips 4088 to 4095 and 0 to 3, so a wrong word pair
  // changes the sums. Channel 60 then runs a whole epoch at 0.89 chip per
  // sample, through every base word.
  task automatic test_window();
    int     list  [4] = '{5, 22, 39, 60};
    longint rates [4] = '{64'd33554432, RATE_NOMINAL, 64'd46976204, RATE_089};
    longint start [4] = '{0, HALF_CHIP / 3, HALF_CHIP - 1, HALF_CHIP / 2};
    int     first [4];
    int     at_block;
    int     below;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_WRAP);
      load_code(list[i]);
    end
    foreach (list[i])
      begin
        start_one(list[i], EPOCH - 3 * rates[i] + start[i], rates[i], 32'(i) << 26, first[i]);
      end

    // second epochs end soon, except for channel 60
    foreach (list[i])
      wait_records(list[i], 1, 12);
    wait_blocks(2);
    for (int i = 0; i < 3; i++)
      write_nco(list[i], 2, 32'(EPOCH - 2 * rates[i] - CHIP * i), at_block);
    for (int i = 0; i < 3; i++)
      wait_records(list[i], 2, 8);
    wait_records(60, 2, 80);
    wait_blocks(2);

    feed_model(0);
    below = 0;
    foreach (list[i])
      if (nco_seen(list[i], 2, first[i] + 3, 32'(start[i])))
        below++;
    if (below != 4)
      fail($sformatf("window: %0d of 4 channels started a block below half a chip", below));
    if (model.window_overruns != 0)
      fail($sformatf("window: %0d blocks reached past the 128-chip window", model.window_overruns));
  endtask

  // ===========================================================================
  // Run: epochs (exact epoch end, corrections at chip 0, one record per epoch)
  // ===========================================================================

  // One channel on a signal. Its first epoch ends exactly on chip 4092
  // (p0 + rate = 4092 chips). The code repeats every 1023 chips, so a jump
  // of 3069 chips shortens an epoch without moving the replica against the
  // signal. The second epoch ends a quarter chip past 4092 with a backward
  // correction, which must wait one block; the third gives a forward one.
  task automatic test_epochs();
    localparam int CH = 47;
    int          single [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    longint rate;
    longint phase;
    int     first_block;
    int     end_block;
    int     waited;
    longint key;

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    code_image[CH] = code_image[0];
    sig_code       = code_image[0];
    sig_amplitude  = 3;
    sig_noise      = 1;
    load_code(CH);
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'hFFFF, 8'd1, 8'd1});
    write_top(REG_GAINS, GAINS_FROZEN);

    // replica half a chip late against the signal
    rate  = ((64'd1023 << 20) + (64'd1 << 18)) / 19;
    phase = EPOCH - 3 * rate;
    single.push_back(CH);
    plan_group(single, blocks);
    first_block = blocks[0];
    set_track(first_block, phase, rate);
    align_signal(first_block, phase - HALF_CHIP, rate);
    start_group(single, offsets, carriers, blocks);
    if (first_block != start_at[CH])
      fail("epochs: the channel did not start at the block the signal is placed for");

    // epoch 1 ends exactly on chip 4092
    wait_records(CH, 1, 8);
    feed_model(0);
    if (!nco_seen(CH, 2, first_block + 3, 32'h0))
      fail("epochs: the first epoch did not end exactly on chip 4092");

    // epoch 2: full-BOC, ends a quarter chip past 4092 with a correction back
    wait_blocks(1);
    jump_phase(CH, 64'd3069 << 20);
    wait_records(CH, 2, 24);
    end_block = current_block();
    if (last_record[CH][56:55] != 2'b11)
      fail($sformatf("epochs: second epoch gave correction %b, the case needs 11",
                     last_record[CH][56:55]));
    wait_blocks(3);
    feed_model(0);
    waited = 0;
    for (int number = end_block - 1; number <= end_block + 2; number++) begin
      key = history_key(CH, 2, number);
      if (nco_history.exists(key) && nco_history[key] < 32'(HALF_CHIP) && nco_history[key] != 0 &&
          phase_before.exists(key) && phase_before[key] == nco_history[key]) begin
        waited++;
        $display("epochs: block %0d starts %0d/2^20 chip past chip 0 and its correction waits",
                 number, nco_history[key]);
      end
    end
    if (waited != 1)
      fail("epochs: no block started below half a chip with a backward correction waiting");

    // epoch 3: replica now half a chip early, so the correction is forward
    jump_phase(CH, (64'd3069 << 20) - HALF_CHIP);
    wait_records(CH, 3, 24);
    if (last_record[CH][56:55] != 2'b01)
      fail($sformatf("epochs: third epoch gave correction %b, the case needs 01",
                     last_record[CH][56:55]));
    wait_blocks(3);
    if (rec_count[CH] != 3)
      fail($sformatf("epochs: %0d records for 3 epochs", rec_count[CH]));
  endtask

  // ===========================================================================
  // Run: pullin (sideband pull-in, lock, bump-jump both ways)
  // ===========================================================================

  // Eight channels on one signal, offset from it in quarter chips, pull in
  // on the sideband discriminator, and the lock counter switches the
  // channels near the main peak to full-BOC. The loop filters are then
  // frozen, and channels 3 and 12 start again half a chip late and early.
  // After one sideband epoch they are put into full-BOC through their loop
  // state, and their next epoch must give a bump-jump correction towards
  // the main peak.
  task automatic test_pullin();
    int          list    [$] = '{3, 12, 19, 28, 35, 44, 51, 60};
    int          quarter [8] = '{2, -2, 0, 1, -1, 2, 0, -3};
    int          pair    [$] = '{3, 12};
    int          side    [$] = '{7, 10, 13};
    int          blocks  [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    longint      shift;
    int          first_block;
    int          end_first;
    int          locked;
    logic [31:0] value;

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    sig_code      = code_image[0];
    sig_amplitude = 3;
    sig_noise     = 1;
    foreach (list[i]) begin
      code_image[list[i]] = code_image[0];
      load_code(list[i]);
      offsets.push_back(longint'(quarter[i]) * (CHIP / 4));
    end
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'h2000, 8'd1, 8'd1});
    write_top(REG_GAINS, 32'h1412_1412);

    plan_group(list, blocks);
    first_block = blocks[0];
    end_first   = blocks[$] + 10;
    set_track(end_first, EPOCH - RATE_085 / 2, RATE_085);
    align_signal(first_block, track_at(first_block), RATE_085);
    start_group(list, offsets, carriers, blocks);

    // sideband epoch
    wait_all_records(list, 1, end_first - current_block() + 6);
    locked = 0;
    foreach (list[i]) begin
      locked += last_record[list[i]][57];
      if (quarter[i] == 0 && !last_record[list[i]][57])
        fail($sformatf("pullin: channel %0d on the main peak not locked after the sideband epoch", list[i]));
    end
    $display("pullin: %0d of 8 channels in full-BOC lock after the sideband epoch", locked);
    if (locked == 8)
      fail("pullin: the lock counter switched every channel, the side peaks included");

    // side peaks again, with the loop filters frozen
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (pair[i])
      stop_channel(pair[i]);
    offsets.delete();
    offsets.push_back(HALF_CHIP);
    offsets.push_back(-HALF_CHIP);
    plan_group(pair, blocks);
    shift = 0;
    while (track_at(blocks[0]) + shift + 1023 * CHIP < EPOCH - 3 * RATE_085)
      shift += 1023 * CHIP;
    set_track(track_reference, track_phase + shift, RATE_085);
    start_group(pair, offsets, carriers, blocks);
    wait_all_records(pair, 2, 24);
    foreach (pair[i]) begin
      write_loop_state(pair[i], 3, 32'h1);
      reg_expect(0, REG_LOOP + 16'(pair[i] * 4 + 3), 32'h1, 32'hFFFF_FFFF, "pullin: mode word");
    end
    foreach (pair[i])
      jump_phase(pair[i], 64'd3069 << 20);
    wait_all_records(pair, 3, 24);
    if (last_record[3][56:55] != 2'b11)
      fail($sformatf("pullin: channel 3 on the late side peak gave correction %b, expected 11",
                     last_record[3][56:55]));
    if (last_record[12][56:55] != 2'b01)
      fail($sformatf("pullin: channel 12 on the early side peak gave correction %b, expected 01",
                     last_record[12][56:55]));

    // the corrections show in the phase words
    foreach (pair[i])
      readback_nco(pair[i], 2);
    wait_blocks(1);
    foreach (pair[i])
      readback_nco(pair[i], 2);
    reg_read(0, REG_LOOP + 16'(3 * 4 + 2), value);
    if (value[31:24] != 8'd2)
      fail($sformatf("pullin: loop state epoch count %0d after two epochs", value[31:24]));
    wait_blocks(2);

    // Three side-peak channels of partition 0 end a whole epoch in one
    // block. The update of channel 13 (early, forward) lands while the
    // backward corrections of channels 7 and 10 are still pending.
    foreach (side[i]) begin
      code_image[side[i]] = code_image[0];
      load_code(side[i]);
    end
    offsets.delete();
    offsets.push_back(HALF_CHIP);
    offsets.push_back(HALF_CHIP);
    offsets.push_back(-HALF_CHIP);
    plan_group(side, blocks);
    shift = 0;
    while (track_at(blocks[0]) + shift + 1023 * CHIP < EPOCH - 3 * RATE_085)
      shift += 1023 * CHIP;
    set_track(track_reference, track_phase + shift, RATE_085);
    start_group(side, offsets, carriers, blocks);
    wait_all_records(side, 1, 24);
    foreach (side[i])
      write_loop_state(side[i], 3, 32'h1);
    wait_all_records(side, 2, 90);
    foreach (side[i])
      if (last_record[side[i]][56:55] != ((i < 2) ? 2'b11 : 2'b01))
        fail($sformatf("pullin: side-peak channel %0d gave correction %b in its full epoch", side[i],
                       last_record[side[i]][56:55]));
    foreach (side[i])
      readback_nco(side[i], 2);
    wait_blocks(2);
    foreach (side[i])
      readback_nco(side[i], 2);
    wait_blocks(1);
  endtask

  // ===========================================================================
  // Run: pullin_carrier (carrier discriminator from the sideband prompts)
  // ===========================================================================

  // Moves a running channel's code phase forward by whole code periods of
  // 1023 chips, which keeps the replica on the signal, so that its epoch ends
  // at least 'blocks_left' blocks after the next one. The write is sent just
  // after the channel's slot, so its next prefetch is the one for that block.
  task automatic shorten_epoch(input int ch, input int blocks_left, input longint rate = RATE_085);
    longint period;
    longint phase;
    longint jump;
    int     number;
    int     at_block;
    period = 64'd1023 << 20;
    wait_block_position(4 * (ch % 16) + 2);
    number = next_block();
    phase_ahead(ch, number, phase);
    jump = 0;
    while (phase + jump + period + longint'(blocks_left) * rate < EPOCH)
      jump += period;
    write_nco(ch, 2, 32'(phase + jump), at_block);
    if (at_block != number)
      fail($sformatf("code phase of channel %0d written for block %0d applied at block %0d",
                     ch, number, at_block));
  endtask

  // The carrier rate in the partition and the loop state at the top, one
  // block after the channels' latest updates, against the model.
  task automatic check_carrier(input int list [$], input string what);
    logic [31:0] value;
    wait_blocks(1);
    feed_model(0);
    foreach (list[i]) begin
      reg_read(1 + list[i] / 16, REG_NCO + 16'((list[i] % 16) * 4 + 1), value);
      if (value !== model.nco_read(list[i], 1))
        fail($sformatf("%s: carrier rate of channel %0d read %h, the model holds %h", what, list[i],
                       value, model.nco_read(list[i], 1)));
      for (int w = 0; w < 4; w += 3) begin
        reg_read(0, REG_LOOP + 16'(list[i] * 4 + w), value);
        if (value !== model.loop_state_read(list[i], w))
          fail($sformatf("%s: loop state word %0d of channel %0d read %h, the model holds %h", what,
                         w, list[i], value, model.loop_state_read(list[i], w)));
      end
    end
  endtask

  // Eight channels, two in each partition, sit on one strong signal with
  // their code aligned and their carrier phases in the eight octants, so the
  // sideband and full-BOC prompts take every sign. A lock count of 0 keeps
  // them in sideband pull-in, the code loop is frozen and the carrier loop
  // runs. The first epoch is 3 blocks long and the next two at least 16,
  // so the sideband sums fall below and above 2^16. Channels 2 and 37 (I_P of
  // opposite signs) run their third epoch in full-BOC lock, set through
  // their loop state. The channels are then stopped one at a time, and
  // ENABLE must show each stop alone.
  task automatic test_pullin_carrier();
    int          list     [$] = '{2, 21, 37, 56, 10, 27, 45, 62};
    int          locked   [$] = '{2, 37};
    logic [15:0] running  [4];
    int          blocks   [$];
    longint      offsets  [$];
    logic [31:0] carriers [$];
    string       needed   [$] = '{"prompts disagree", "discriminator > 0", "discriminator < 0",
                                  "I_USB_P < 0", "I_USB_P >= 0", "I_LSB_P < 0", "I_LSB_P >= 0",
                                  "sideband sum shifted", "sideband sum not shifted",
                                  "full-BOC I_P < 0", "full-BOC I_P >= 0"};

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    sig_code      = code_image[0];
    sig_amplitude = 7;
    sig_noise     = 1;
    foreach (list[i]) begin
      code_image[list[i]] = code_image[0];
      load_code(list[i]);
      carrier_offset[list[i]] = (32'(i) << 29) + (32'd1 << 28);
      carrier_watch[list[i]]  = 1'b1;
    end
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, 32'h0000_0000);
    write_top(REG_GAINS, 32'h1F1F_1410);

    // first epoch, three blocks from the start
    plan_group(list, blocks);
    set_track(blocks[0], EPOCH - 3 * RATE_085, RATE_085);
    align_signal(blocks[0], track_at(blocks[0]), RATE_085);
    start_group(list, offsets, carriers, blocks);
    wait_all_records(list, 1, 12);
    foreach (list[i])
      shorten_epoch(list[i], 16);
    check_carrier(list, "pullin_carrier, first epoch");

    // second epoch, then full-BOC lock for two channels
    wait_all_records(list, 2, 40);
    foreach (list[i])
      shorten_epoch(list[i], 16);
    foreach (locked[i])
      write_loop_state(locked[i], 3, 32'h1);
    check_carrier(list, "pullin_carrier, second epoch");

    // third epoch
    wait_all_records(list, 3, 40);
    check_carrier(list, "pullin_carrier, third epoch");
    foreach (list[i]) begin
      bit mode = 1'b0;
      foreach (locked[k])
        mode |= (locked[k] == list[i]);
      if (last_record[list[i]][57] !== mode)
        fail($sformatf("pullin_carrier: channel %0d ended its third epoch in mode %b, expected %b",
                       list[i], last_record[list[i]][57], mode));
    end

    // cases met
    feed_model(0);
    foreach (carrier_cases[name])
      $display("pullin_carrier: case '%s' in %0d epochs", name, carrier_cases[name]);
    foreach (needed[i])
      if (!carrier_cases.exists(needed[i]))
        fail($sformatf("pullin_carrier: no epoch with %s", needed[i]));

    // The sideband prompts lie on the full-BOC prompt, so the two terms
    // differ only through their own normalization. Each front end forms
    // its own sideband sums, so each partition needs a pull-in epoch in
    // which a record made from the full-BOC term would differ.
    for (int part = 0; part < 4; part++)
      if (!carrier_cases.exists($sformatf("prompts disagree in partition %0d", part)))
        fail($sformatf("pullin_carrier: no pull-in epoch of partition %0d whose prompts give different discriminators",
                       part));

    // stops one at a time, each seen alone in ENABLE
    for (int part = 0; part < 4; part++)
      running[part] = 16'h0000;
    foreach (list[i])
      running[list[i] / 16][list[i] % 16] = 1'b1;
    foreach (list[i]) begin
      stop_channel(list[i]);
      running[list[i] / 16][list[i] % 16] = 1'b0;
      reg_expect(1 + list[i] / 16, REG_ENABLE, 32'(running[list[i] / 16]), 32'h0000_FFFF,
                 $sformatf("pullin_carrier: ENABLE after the STOP of channel %0d", list[i]));
    end
  endtask

  // ===========================================================================
  // Run: pullin_phase (carrier phase reached in sideband pull-in)
  // ===========================================================================

  localparam longint RATE_02437     = 64'd16354430;
  localparam longint CARRIER_RATE   = 64'd1717987;
  localparam logic [31:0] PHASE_ERROR = 32'd343597384;
  localparam int     PHASE_EPOCHS   = 8;
  localparam int     PHASE_SETTLED  = 5;
  localparam real    PHASE_BAND     = 30.0;

  // angle of the full-BOC prompt of a record, in degrees
  function automatic real prompt_angle(logic [127:0] record);
    return $atan2(real'($signed(record[95:64])), real'($signed(record[127:96]))) * 180.0 /
           3.141592653589793;
  endfunction

  // Two channels pull in on one clean BOC(1,1) signal at 0.2437 chip and
  // 0.0004 carrier cycle per sample, with their code within 0.001 chip and
  // their carrier 0.08 cycle either side of it. A lock count of 0 keeps
  // them in sideband pull-in. The full-BOC prompt of every record from the
  // fifth epoch on must lie within 30 degrees of 0 or 180.
  //
  // Every epoch is cut to one code period of 1023 chips by a code phase
  // jump, to keep the run short. The carrier shifts are then two below
  // 0x1210, so that the loop moves the phase as far per epoch as it would
  // over whole epochs.
  task automatic test_pullin_phase();
    int          list     [$] = '{5, 42};
    int          blocks   [$];
    longint      offsets  [$];
    logic [31:0] carriers [$];
    real         angle;
    real         distance;

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    sig_code  = code_image[0];
    sig_level = 3.2;
    sig_sigma = 0.8;
    foreach (list[i]) begin
      code_image[list[i]] = code_image[0];
      load_code(list[i]);
      offsets.push_back(CHIP / 1000);
      carriers.push_back(32'(CARRIER_RATE));
    end
    carrier_offset[list[0]] = -PHASE_ERROR;
    carrier_offset[list[1]] = PHASE_ERROR;
    start_stream(SMP_CARRIER);
    sync_block_number();
    write_top(REG_BUMPJUMP, 32'h2EE0_0000);
    write_top(REG_GAINS, 32'h1A18_100E);

    // signal and channels on one track, first epoch 1023 chips
    plan_group(list, blocks);
    set_track(blocks[0], 64'd3069 << 20, RATE_02437);
    align_signal(blocks[0], track_at(blocks[0]), RATE_02437);
    sig_carrier_rate   = CARRIER_RATE;
    sig_carrier_origin = -longint'(blocks[0] - block_offset) * 64 * CARRIER_RATE;
    start_group(list, offsets, carriers, blocks);

    for (int epoch = 1; epoch <= PHASE_EPOCHS; epoch++) begin
      wait_all_records(list, epoch, 80);
      foreach (list[i]) begin
        angle    = prompt_angle(last_record[list[i]]);
        distance = (angle < 0.0) ? -angle : angle;
        if (distance > 90.0)
          distance = 180.0 - distance;
        $display("%0t ns  pullin_phase: channel %0d epoch %0d, full-BOC prompt at %0.1f degrees",
                 $time, list[i], epoch, angle);
        if (epoch >= PHASE_SETTLED && distance > PHASE_BAND)
          fail($sformatf("pullin_phase: channel %0d epoch %0d, full-BOC prompt at %0.1f degrees, %0.1f from 0 or 180",
                         list[i], epoch, angle, distance));
      end
      if (epoch < PHASE_EPOCHS)
        foreach (list[i])
          shorten_epoch(list[i], 16, RATE_02437);
    end
  endtask

  // ===========================================================================
  // Run: startstop (starts, stops, retargeting, pending corrections)
  // ===========================================================================

  // Four channels on one signal with the replica half a chip late. Their
  // second epochs end together a quarter chip past 4092 with a backward
  // correction, which then waits one block. In slot order, channel 48 is
  // stopped between its last flush and the update, channel 1 is stopped
  // with the correction pending, channel 37 is started again while enabled
  // at the block where the correction would apply, and channel 27 gets a
  // code phase write at the block where it waits. None may apply the
  // correction. Channel 13 is moved to another satellite mid-epoch.
  task automatic test_startstop();
    int          list [$] = '{48, 1, 37, 27, 13};
    int          single [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    logic [31:0] value;
    longint      phase;
    longint      sent;
    int          first_block;
    int          end_first;
    int          end_block;
    int          number;
    int          later;
    int          at_block;
    int          block_before;
    int          block_after;

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    sig_code      = code_image[0];
    sig_amplitude = 3;
    sig_noise     = 1;
    foreach (list[i]) begin
      code_image[list[i]] = code_image[0];
      load_code(list[i]);
      offsets.push_back(HALF_CHIP);
    end
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'hFFFF, 8'd1, 8'd1});
    write_top(REG_GAINS, GAINS_FROZEN);

    // The first epoch ends 43.55 chips past 4092, so that after the jump
    // below the second ends 18 blocks later, a quarter chip past 4092.
    plan_group(list, blocks);
    first_block = blocks[0];
    end_first   = blocks[$] + 2;
    set_track(end_first, EPOCH - RATE_085 + ((64'd4091 << 18) - 18 * RATE_085), RATE_085);
    align_signal(first_block, track_at(first_block), RATE_085);
    start_group(list, offsets, carriers, blocks);
    wait_all_records(list, 1, end_first - current_block() + 6);

    // DR-1: channel 13 moves to another satellite mid-epoch
    stop_channel(13);
    reg_read(1, REG_ENABLE, value);
    if (value[13])
      fail("startstop: ENABLE bit of channel 13 still set after STOP");
    make_code(13, CODE_RANDOM);
    load_code(13);
    start_one(13, EPOCH - 4 * RATE_085 + CHIP / 3, RATE_085, 32'h0100_0000, number);

    // second epochs: jump by whole code periods
    for (int i = 0; i < 4; i++)
      jump_phase(list[i], 64'd3069 << 20);
    wait_records(13, 2, 8);
    if (last_record[13][54:47] != 8'd1)
      fail("startstop: retargeted channel 13 did not restart its epoch count");
    epoch_end_ahead(48, end_block);
    if (end_block != end_first + 18)
      fail($sformatf("startstop: second epoch ends at block %0d, planned %0d", end_block, end_first + 18));

    // Channel 48 is flushed about 25 cycles into the block period, and the
    // stop reaches the partition about 35 cycles after it is sent.
    wait_for_block(end_block);
    sent = cycle;
    wait_cycles(stop_lead);
    stop_channel(48);
    $display("startstop: stop of channel 48 sent %0d cycles into block %0d, answered after %0d",
             stop_lead, end_block, cycle - sent - stop_lead);

    wait_records(1, 2, 4);
    stop_channel(1);
    wait_records(37, 2, 4);
    start_channel(37, end_block + 2);
    wait_records(27, 2, 4);
    write_nco(27, 2, 32'(EPOCH - 2 * RATE_085), at_block);
    if (at_block != end_block + 1)
      fail($sformatf("startstop: code phase write of channel 27 applied at block %0d, not %0d",
                     at_block, end_block + 1));
    for (int i = 0; i < 4; i++)
      if (last_record[list[i]][56:55] != 2'b11)
        fail($sformatf("startstop: channel %0d ended its epoch with correction %b, the case needs 11",
                       list[i], last_record[list[i]][56:55]));
    write_nco(37, 2, 32'(EPOCH - 3 * RATE_085), at_block);

    // channels 48 and 1 start again on the main peak, near their epoch end
    for (int i = 0; i < 2; i++) begin
      single.delete();
      single.push_back(list[i]);
      plan_group(single, blocks);
      phase = track_at(blocks[0]);
      while (phase + 1023 * CHIP < EPOCH - 3 * RATE_085)
        phase += 1023 * CHIP;
      start_one(list[i], phase, RATE_085, 32'h0, number);
    end
    for (int i = 0; i < 4; i++)
      wait_records(list[i], 3, 40);

    // a start at a block already past takes BLOCK + 2
    stop_channel(27);
    reg_read(2, REG_PART_BLOCK, value);
    block_before = unwrap_block(value[15:0]);
    start_channel(27, current_block() - 5, 1'b0);
    reg_read(2, REG_PART_BLOCK, value);
    block_after = unwrap_block(value[15:0]);
    write_on_track(27, start_at[27], 0, 32'h0);
    if (start_at[27] < block_before + 2 || start_at[27] > block_after + 2)
      fail($sformatf("startstop: START at a past block answered block %0d, BLOCK read %0d and %0d",
                     start_at[27], block_before, block_after));

    // Starts for one block are answered at once, a stop clears a pending
    // start, and a start for a later block is held until they take effect.
    stop_channel(37);
    code_image[40] = code_image[0];
    code_image[41] = code_image[0];
    load_code(40);
    load_code(41);
    wait_code_loaded();
    number = next_block() + 6;
    later  = number + 4;
    write_on_track(37, number, 0, 32'h0);
    write_on_track(41, number, 0, 32'h0);
    write_on_track(40, later, 0, 32'h0);
    start_channel(37, number);
    start_channel(41, number);
    reg_read(3, REG_ENABLE, value);
    if (value[37 % 16] || value[41 % 16])
      fail($sformatf("startstop: ENABLE %h with two starts pending", value[15:0]));
    stop_channel(41);
    start_channel(40, later);
    if (current_block() < number)
      fail($sformatf("startstop: START for block %0d answered in block %0d, before the pending block %0d",
                     later, current_block(), number));
    reg_read(3, REG_ENABLE, value);
    if (value[15:0] != 16'h0020)
      fail($sformatf("startstop: partition 2 ENABLE %h, only channel 37 has started", value[15:0]));
    wait_for_block(later + 1);
    reg_read(3, REG_ENABLE, value);
    if (value[15:0] != 16'h0120)
      fail($sformatf("startstop: partition 2 ENABLE %h after the later start", value[15:0]));

    foreach (list[i])
      stop_channel(list[i]);
    stop_channel(40);
    for (int part = 0; part < 4; part++) begin
      reg_read(1 + part, REG_ENABLE, value);
      if (value[15:0] != 16'h0)
        fail($sformatf("startstop: partition %0d ENABLE %h after every stop", part, value[15:0]));
    end
    wait_blocks(3);

    // slower stream and restart mid-epoch
    test_slow_stream();
  endtask

  // Channel 20 runs epochs over a stream that is one cycle late once, which
  // is allowed because samples may come slower than one in four cycles. Its
  // second epoch must carry the loop state on, and a start while it is
  // enabled must give a first epoch again. The carrier phase word is read
  // back against the model, with a rate whose low bits are set.
  task automatic test_slow_stream();
    int number;
    int at_block;

    make_code(20, CODE_RANDOM);
    load_code(20);
    start_one(20, EPOCH - 3 * RATE_085, RATE_085, 32'h0004_2D00, number);
    wait_records(20, 1, 8);
    if (last_record[20][54:47] != 8'd1)
      fail($sformatf("slow stream: first record of channel 20 gave epoch %0d", last_record[20][54:47]));

    // second epoch over a late sample
    wait_blocks(1);
    smp_stretch = 1;
    write_nco(20, 2, 32'(EPOCH - 2 * RATE_085), at_block);
    readback_nco(20, 0);
    wait_records(20, 2, 8);
    if (last_record[20][54:47] != 8'd2)
      fail($sformatf("slow stream: second record of channel 20 gave epoch %0d", last_record[20][54:47]));
    wait_blocks(2);
    readback_nco(20, 0);
    readback_nco(20, 1);

    // restart while enabled, a late sample again
    start_channel(20, next_block() + 2, 1'b0);
    wait_for_block(start_at[20] + 1);
    smp_stretch = 1;
    wait_blocks(1);
    write_nco(20, 2, 32'(EPOCH - 2 * RATE_085), at_block);
    wait_records(20, 3, 8);
    if (last_record[20][54:47] != 8'd1)
      fail($sformatf("slow stream: record after the restart gave epoch %0d", last_record[20][54:47]));
    readback_nco(20, 0);
    stop_channel(20);
    wait_blocks(2);
  endtask

  // ===========================================================================
  // Run: codeload (code port at full rate while channels track)
  // ===========================================================================

  task automatic test_codeload();
    int          tracking [$] = '{1, 22, 43, 56};
    int          fresh    [$] = '{0, 11, 18, 29, 36, 47, 50, 63};
    int          blocks   [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    int          at_block;
    int          beats_before;
    longint      load_start;
    longint      stalls;
    longint      rate_per_mille;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (tracking[i]) begin
      make_code(tracking[i], CODE_RANDOM);
      load_code(tracking[i]);
      offsets.push_back(-CHIP * i);
      carriers.push_back(32'(i) << 23);
    end
    plan_group(tracking, blocks);
    set_track(blocks[$] + 6, EPOCH - RATE_085 / 2, RATE_085);
    start_group(tracking, offsets, carriers, blocks);

    // every other channel's code at full rate, with the running channels'
    // own images written again unchanged between them
    beats_before = code_accepted;
    load_start   = cycle;
    stalls       = 0;
    for (int ch = 0; ch < channel_count; ch++) begin
      if (ch inside {tracking})
        continue;
      make_code(ch, CODE_RANDOM);
      load_code(ch);
      if (ch % 16 == 0)
        foreach (tracking[i])
          load_code(tracking[i]);
    end
    while (code_queue.size() > 0 || code_valid) begin
      @(posedge clk);
      if (code_valid && !code_ready)
        stalls++;
    end
    rate_per_mille = longint'(code_accepted - beats_before) * 1000 / (code_last_cycle - load_start);
    $display("codeload: %0d code beats in %0d cycles, %0d stalls", code_accepted - beats_before,
             code_last_cycle - load_start, stalls);
    if (rate_per_mille < 900)
      fail($sformatf("codeload: %0d beats per 1000 cycles, 15 in 16 cycles are sustained", rate_per_mille));
    if (stalls == 0)
      fail("codeload: code_ready never fell during a full-rate load");
    wait_all_records(tracking, 1, 12);
    foreach (tracking[i])
      write_nco(tracking[i], 2, 32'(EPOCH - 2 * RATE_085 - CHIP * i), at_block);
    wait_all_records(tracking, 2, 10);

    // newly loaded channels correlate with what was loaded
    offsets.delete();
    carriers.delete();
    plan_group(fresh, blocks);
    set_track(blocks[$] + 2, EPOCH - RATE_085 / 3, RATE_085);
    start_group(fresh, offsets, carriers, blocks);
    wait_all_records(fresh, 1, 12);
  endtask

  // ===========================================================================
  // Run: dump (backpressure, overflow, DROPS and STATUS)
  // ===========================================================================

  // The code rate is below half a chip per sample, so that bit 25 of the
  // rate words is 0 while the aligned updates queue in the partitions.
  task automatic test_dump();
    int          list [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    int          end_first;
    int          at_block;
    int          ch;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    for (int k = 0; k < 32; k++) begin
      ch = (k % 4) * 16 + k / 4 * 2;
      make_code(ch, CODE_RANDOM);
      load_code(ch);
      list.push_back(ch);
      offsets.push_back(CHIP * k / 16);
      carriers.push_back(32'(k) << 22);
    end
    plan_group(list, blocks);
    end_first = blocks[$] + 3;
    set_track(end_first, EPOCH - RATE_045 / 2 - CHIP * 2, RATE_045);
    start_group(list, offsets, carriers, blocks);

    // 32 records meet a stalled output
    allow_drops = 1'b1;
    wait_for_block(end_first - 1);
    dump_ready_mode = READY_LOW;
    wait_blocks(4);
    dump_ready_mode    = READY_RANDOM;
    dump_ready_percent = 40;
    wait_blocks(3);
    drain_model(MODEL_LAG);
    $display("dump: %0d records dropped in the overflow", dropped_records);
    if (dropped_records == 0 || dropped_records > 32 - 8)
      fail($sformatf("dump: %0d of 32 records dropped at a stalled output with a 16-beat FIFO",
                     dropped_records));
    reg_expect(0, REG_DROPS, 32'(dropped_records), 32'hFFFF, "DROPS after the overflow");
    reg_expect(0, REG_STATUS, 32'h1, 32'h3, "STATUS overflow flag");
    write_top(REG_STATUS, 32'h2);
    reg_expect(0, REG_STATUS, 32'h1, 32'h3, "STATUS after writing 1 to the other bit");
    write_top(REG_STATUS, 32'h1);
    reg_expect(0, REG_STATUS, 32'h0, 32'h3, "STATUS after write 1 to clear");
    write_top(REG_DROPS, 32'h0);
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS after a write");

    // staggered epochs under backpressure: nothing may be lost
    allow_drops        = 1'b0;
    dropped_records    = 0;
    dump_ready_percent = 25;
    for (int k = 0; k < 8; k++) begin
      write_nco(list[k], 2, 32'(EPOCH - RATE_045 - CHIP * (k % 3)), at_block);
      wait_blocks(1);
    end
    wait_blocks(4);
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS under backpressure");
    reg_expect(0, REG_STATUS, 32'h0, 32'h3, "STATUS under backpressure");
  endtask
  // ===========================================================================
  // Run: ring (register map, refusals, NCO writes at every slot offset)
  // ===========================================================================

  task automatic test_ring();
    int          pair [$] = '{7, 38};
    int          blocks [$];
    longint      offsets [$] = '{0, 400 * CHIP};
    logic [31:0] carriers [$] = '{32'h0040_0000, 32'hFFD0_0000};
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] response;
    logic [31:0] loop_values [3][4];
    int          number;
    int          top_block;
    int          at_block;
    int          ch;
    int          word;
    bit          clean;
    logic [31:0] data;
    logic [15:0] unknown [4] = '{16'h0007, 16'h00FF, 16'h0200, 16'hFFFF};

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();

    // top registers
    reg_expect(0, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID");
    reg_expect(0, REG_STATUS, 32'h0, 32'h3, "STATUS after reset");
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS after reset");
    reg_expect(0, REG_BUMPJUMP, BUMPJUMP_RESET, 32'hFFFF_FFFF, "BUMPJUMP reset value");
    reg_expect(0, REG_GAINS, GAINS_RESET, GAINS_MASK, "GAINS reset value");
    reg_read(0, REG_LATENCY, value);
    written = 32'h1234_5A06;
    write_top(REG_BUMPJUMP, written);
    reg_expect(0, REG_BUMPJUMP, written, 32'hFFFF_FFFF, "BUMPJUMP write");
    write_top(REG_GAINS, 32'hFFFF_FFFF);
    reg_expect(0, REG_GAINS, 32'hFFFF_FFFF, GAINS_MASK, "GAINS write");
    write_top(REG_GAINS, GAINS_RESET);
    write_top(REG_BUMPJUMP, BUMPJUMP_RESET);

    // read-only registers keep their value; the write is done or refused as unknown
    begin
      logic [7:0] status;
      bit         answered;
      ring_access(RING_WRITE, 0, REG_ID, 32'h0, status, value, answered);
      if (!answered || (status != STATUS_DONE && status != STATUS_UNKNOWN))
        fail($sformatf("write to top ID answered status %0d", status));
      reg_expect(0, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID after a write");
    end

    // BLOCK of the top and of each partition
    read_block_number(top_block, clean);
    if (top_block != current_block())
      fail($sformatf("BLOCK read %0d, the stream is in block %0d", top_block, current_block()));
    for (int part = 0; part < 4; part++) begin
      reg_read(1 + part, REG_PART_BLOCK, value);
      number = unwrap_block(value[15:0]);
      if (number < current_block() - 1 || number > current_block())
        fail($sformatf("partition %0d BLOCK read %0d, the stream is in block %0d", part, number,
                       current_block()));
    end

    // loop state words of stopped channels
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++) begin
        loop_values[k][w] = $urandom;
        write_loop_state(k * 21 + 5, w, loop_values[k][w]);
      end
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++)
        reg_expect(0, REG_LOOP + 16'((k * 21 + 5) * 4 + w), loop_values[k][w], 32'hFFFF_FFFF,
                   "loop state readback");

    // partitions: ID, enables, NCO words of a stopped channel
    for (int part = 0; part < 4; part++) begin
      reg_expect(1 + part, 16'h0000, PART_ID | part, 32'hFFFF_FFFF, "partition ID");
      reg_expect(1 + part, REG_ENABLE, 32'h0, 32'hFFFF, "ENABLE after reset");
      for (int w = 0; w < 4; w++) begin
        data = $urandom;
        write_nco(part * 16 + 15 - part, w, data, at_block);
        reg_expect(1 + part, REG_NCO + 16'((15 - part) * 4 + w), data, 32'hFFFF_FFFF,
                   "NCO word of a stopped channel");
      end
    end

    // partition registers that are read-only keep their value
    for (int part = 0; part < 4; part++) begin
      logic [31:0] response;
      reg_write(1 + part, 16'h0000, 32'hFFFF_FFFF, response);
      reg_write(1 + part, REG_ENABLE, 32'hFFFF_FFFF, response);
      reg_write(1 + part, REG_PART_BLOCK, 32'hFFFF_FFFF, response);
      if (response !== 32'h0)
        fail($sformatf("write to partition %0d BLOCK answered data %h", part, response));
      reg_expect(1 + part, 16'h0000, PART_ID | part, 32'hFFFF_FFFF, "partition ID after a write");
      reg_expect(1 + part, REG_ENABLE, 32'h0, 32'hFFFF, "ENABLE after a write");
    end

    // unknown addresses and nodes
    foreach (unknown[i]) begin
      reg_status(RING_READ, 0, unknown[i], STATUS_UNKNOWN, "top unknown address");
      reg_status(RING_WRITE, 0, unknown[i], STATUS_UNKNOWN, "top unknown address");
    end
    for (int part = 0; part < 4; part++) begin
      reg_status(RING_READ, 1 + part, 16'h0005, STATUS_UNKNOWN, "partition unknown address");
      reg_status(RING_WRITE, 1 + part, 16'h0140, STATUS_UNKNOWN, "partition unknown address");
    end
    for (int node = 5; node < 16; node += 5) begin
      logic [7:0] status;
      bit         answered;
      ring_access(RING_READ, node, 16'h0001, 32'hCAFE_0000 | node, status, value, answered);
      if (!answered)
        fail($sformatf("packet for unknown node %0d did not reach ring_out", node));
    end

    // DR-4: NCO writes to running channels at every slot offset
    make_code(7, CODE_RANDOM);
    make_code(38, CODE_RANDOM);
    load_code(7);
    load_code(38);
    plan_group(pair, blocks);
    number = blocks[0];
    set_track(number, 500 * CHIP, RATE_085);
    start_group(pair, offsets, carriers, blocks);
    wait_for_block(number + 2);
    for (int offset = 0; offset < 16; offset++) begin
      ch   = pair[offset % 2];
      word = offset % 4;
      wait_block_position(4 * offset % 64);
      case (word)
        0:       data = $urandom;
        1:       data = 32'($urandom_range(32'h0100_0000)) - 32'h0080_0000;
        2:       data = 32'(longint'($urandom_range(1500) + 100) * CHIP);
        default: data = 32'(RATE_085 + longint'($urandom_range(2000000)) - 1000000);
      endcase
      write_nco(ch, word, data, at_block);
      readback_nco(ch, word, 1'b1, data);
    end

    // end the first epochs soon; the sums hold every write above
    write_nco(7, 2, 32'(EPOCH - 2 * RATE_085 - CHIP / 5), at_block);
    write_nco(38, 2, 32'(EPOCH - 3 * RATE_085 + CHIP / 7), at_block);
    wait_records(7, 1, 8);
    wait_records(38, 1, 8);

    // loop state of a running channel mid-epoch, then a short second epoch
    wait_blocks(2);
    write_loop_state(7, 0, 32'h0000_1000);
    write_loop_state(7, 1, 32'(RATE_085));
    write_loop_state(7, 2, 32'h0300_1010);
    write_loop_state(7, 3, 32'h1);
    check_loop_state(7, "loop state written mid-epoch");
    write_nco(7, 2, 32'(EPOCH - 2 * RATE_085), at_block);
    wait_records(7, 2, 8);

    // a host rate write after the update wins at the next prefetch
    write_nco(7, 3, 32'(RATE_085 + 12345), at_block);
    readback_nco(7, 3, 1'b1, 32'(RATE_085 + 12345));
    wait_blocks(1);
    check_loop_state(7, "loop state after an update");

    // a stop clears the enable at once
    stop_channel(38);
    reg_read(3, REG_ENABLE, value);
    if (value[38 % 16])
      fail("ENABLE bit of channel 38 still set after STOP");
    reg_read(1, REG_ENABLE, value);
    if (value[15:0] != 16'h0080)
      fail($sformatf("partition 0 ENABLE %h with only channel 7 running", value[15:0]));
    wait_blocks(2);
  endtask

  // ===========================================================================
  // Run: mbist (TAP, memory BIST, each reset alone during a run)
  // ===========================================================================

  task automatic start_on_fresh_track(input int list [$], input longint phase);
    longint      offsets [$];
    logic [31:0] carriers [$];
    int          blocks [$];
    foreach (list[i]) begin
      offsets.push_back(-CHIP * i);
      carriers.push_back(32'(i) << 24);
    end
    plan_group(list, blocks);
    set_track(blocks[$] + 2, phase, RATE_085);
    start_group(list, offsets, carriers, blocks);
  endtask

  task automatic test_mbist();
    int          list [$] = '{2, 23, 40, 61};
    logic [63:0] value;
    logic [10:0] status;
    logic [3:0]  captured;
    logic [15:0] none_on [4];
    longint      stalled;
    longint      run_start;
    longint      run_cycles;

    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;

    // identification and bypass
    tap_reset();
    tap_check_idcode("IDCODE after Test-Logic-Reset");
    tap_scan_ir(IR_BYPASS, captured);
    tap_scan_dr(16, 64'h0000_0000_0000_B5A3, value);
    if (value[15:0] !== 16'h6B46)
      fail($sformatf("BYPASS shifted %h out for B5A3 in, expected 6B46", value[15:0]));
    tap_scan_ir(4'b0110, captured);
    tap_scan_dr(8, 64'h0000_0000_0000_00C5, value);
    if (value[7:0] !== 8'h8A)
      fail($sformatf("unused instruction 0110 shifted %h out for C5 in, expected bypass 8A", value[7:0]));
    tap_scan_ir(IR_IDCODE, captured);
    tap_check_idcode("IDCODE instruction");

    // scans that stop in Pause-IR and Pause-DR
    tap_scan_paused(1'b1, 4, 1, 64'(IR_BYPASS), value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("TAP captured IR %b in a paused scan, the low bits must be 01", value[3:0]));
    tap_scan_paused(1'b0, 12, 5, 64'h0000_0000_0000_0A5C, value);
    if (value[11:0] !== 12'h4B8)
      fail($sformatf("paused BYPASS scan shifted %h out for A5C in, expected 4B8", value[11:0]));
    tap_scan_paused(1'b1, 4, 2, 64'(IR_IDCODE), value);
    tap_scan_paused(1'b0, 32, 15, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("paused IDCODE scan read %h, expected %h", value[31:0], IDCODE));

    // channels running before the test, far from their epoch ends
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
    end
    start_on_fresh_track(list, 1000 * CHIP);
    wait_blocks(2);

    // run 1, with a test reset alone in the middle; the run goes on
    mbist_start();
    foreach (list[i])
      queue_op(OP_STOP, list[i], 0, 64'h0, 0, current_block() + 1);
    mbist_expect_busy();
    reg_status(RING_READ, 2, REG_ENABLE, STATUS_REFUSED, "partition read during memory BIST");
    reg_status(RING_WRITE, 0, REG_BUMPJUMP, STATUS_REFUSED, "top write during memory BIST");
    make_code(list[0], CODE_RANDOM);
    load_code(list[0]);
    stalled = 0;
    repeat (200) begin
      @(posedge clk);
      if (code_ready)
        stalled++;
    end
    if (stalled != 0)
      fail($sformatf("code_ready high in %0d cycles during memory BIST", stalled));
    tap_release(50.0);
    tap_check_idcode("IDCODE right after jtag_trst_n");
    mbist_wait(status);
    mbist_expect_pass(status, "run with jtag_trst_n pulsed");
    check_enables(none_on, "after memory BIST");
    reg_expect(0, REG_BUMPJUMP, BUMPJUMP_RESET, 32'hFFFF_FFFF, "BUMPJUMP after a refused write");
    foreach (list[i])
      started[list[i]] = 1'b0;

    // The memories hold nothing now. The beats held in the router during
    // the run are written after it, and the images are loaded again.
    foreach (list[i])
      load_code(list[i]);
    start_on_fresh_track(list, EPOCH - RATE_085 / 2);
    wait_all_records(list, 1, 12);

    // run 2, cut by a core reset alone; a start while the core is in reset
    // is ignored and the status reads 0
    settle_before_reset();
    mbist_start();
    mbist_expect_busy();
    fork
      pulse_core_reset(900, 1.7);
      begin
        wait_cycles(40);
        tap_instruction(IR_MBIST_STATUS);
        tap_scan_dr(11, 64'h0, value);
        if (value[10:0] !== 11'h0)
          fail($sformatf("MBIST_STATUS %b while rst_n is low", value[10:0]));
        mbist_start();
      end
    join
    wait_cycles(40);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr(11, 64'h0, value);
    if (value[0])
      fail($sformatf("memory BIST busy after a core reset and a start during it, status %b", value[10:0]));

    // run 3, with a ring reset alone in the middle
    mbist_start();
    run_start = cycle;
    mbist_expect_busy();
    ring_cut_allowed = 1'b1;
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cut_allowed = 1'b0;
    mbist_wait(status);
    mbist_expect_pass(status, "run with ring_rst_n pulsed");

    // The status scans sample busy about every 80 cycles, which the
    // bounds allow for on top of the partition engine's 10,270 cycles.
    run_cycles = cycle - run_start;
    $display("%0t ns  mbist: busy for %0d cycles up to the scan that saw it low", $time, run_cycles);
    if (run_cycles < 10200 || run_cycles > 10700)
      fail($sformatf("memory BIST ran %0d cycles, the partition engine's run is about 10270", run_cycles));
    wait_cycles(8);
    reg_expect(0, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID after memory BIST");
    check_enables(none_on, "after memory BIST");

    // channels work again after a reload
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i])
      load_code(list[i]);
    start_on_fresh_track(list, EPOCH - RATE_085 / 2);
    wait_all_records(list, 1, 12);
  endtask

  // ===========================================================================
  // Run: mbist_meet (BIST starts inside flushes and epoch updates)
  // ===========================================================================

  // A start in two parts: the instruction and a 0 first, then the DR scan
  // of the 1 at a set time. Its Update-DR comes five jtag_tck edges after
  // the call, and the task returns on the edge after it.
  task automatic mbist_arm();
    logic [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr(1, 64'h0, value);
  endtask

  task automatic mbist_fire_at(input realtime when, output realtime updated);
    logic [63:0] value;
    while ($realtime < when - 200.0)
      @(posedge clk);
    tap_scan_dr(1, 64'h1, value);
    updated = $realtime - 40.0;
  endtask

  // A record that the run cut is missing at the port, and one that it did
  // not cut must match the model. Stale model records are dropped here, so
  // that they never meet the records of the next start.
  task automatic judge_cut_records(input int list [$], input int expected [$], output int sent,
                                   output int cut);
    feed_model(0);
    sent = 0;
    cut  = 0;
    foreach (list[i]) begin
      if (rec_count[list[i]] > expected[i])
        sent++;
      while (model.records_pending(list[i]) > 0) begin
        void'(model.pop_record(list[i]));
        cut++;
      end
      if (dut_records[list[i]].size() > 0)
        fail($sformatf("channel %0d sent %0d records after the BIST run, first: %s", list[i],
                       dut_records[list[i]].size(), describe(dut_records[list[i]][0])));
      dut_records[list[i]].delete();
    end
  endtask

  // All 16 channels of partition 0 end their first epoch in block 'number',
  // so its frame is filled with epoch-ending flushes, dump beats and the
  // epoch updates that return for them. A memory BIST run is started at a
  // different point of that frame each time, stepped by 3.2 slots so that
  // the starts fall on different steps of a flush. Each run must pass, clear
  // every enable and cut or finish each record whole. The channels are then
  // reloaded and restarted, and their records must match the model again.
  task automatic test_mbist_meet();
    localparam int     STARTS = 6;
    localparam realtime FIRST = 150.0;
    localparam realtime STEP  = 435.2;
    int          list [$];
    int          expected [$];
    logic [15:0] none_on [4];
    logic [10:0] status;
    logic [31:0] data;
    int          number;
    int          sent;
    int          cut;
    int          sent_total;
    int          cut_total;
    int          at_block;
    realtime     reference;
    realtime     raised;

    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    for (int ch = 0; ch < 16; ch++)
      list.push_back(ch);

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
    end
    sent_total = 0;
    cut_total  = 0;

    for (int trial = 0; trial < STARTS; trial++) begin

      // first epochs of all 16 channels end in block 'number'
      start_on_fresh_track(list, EPOCH - RATE_085 / 2);
      number = start_at[list[$]] + 2;
      expected.delete();
      foreach (list[i])
        expected.push_back(rec_count[list[i]]);
      foreach (list[i])
        queue_op(OP_STOP, list[i], 0, 64'h0, 0, number + 1);

      // start at FIRST + trial * STEP after the last sample of the block
      wait_for_block(number - 1);
      mbist_arm();
      wait_for_block(number);
      reference = block_end_time[number - block_offset];
      mbist_fire_at(reference + FIRST + STEP * trial, raised);
      mbist_expect_busy();
      mbist_wait(status);
      mbist_expect_pass(status, $sformatf("mbist_meet start %0d", trial));
      check_enables(none_on, "mbist_meet, after the run");
      foreach (list[i])
        started[list[i]] = 1'b0;

      wait_blocks(2);
      judge_cut_records(list, expected, sent, cut);
      $display("%0t ns  mbist_meet: start raised %0.1f ns after block %0d, %0d records sent, %0d cut",
               $time, raised - reference, number, sent, cut);
      sent_total += sent;
      cut_total  += cut;

      // the accumulator SRAM takes host writes of a stopped channel again
      data = $urandom;
      write_nco(list[trial], 1, data, at_block);
      reg_expect(1, REG_NCO + 16'(trial * 4 + 1), data, 32'hFFFF_FFFF, "mbist_meet, NCO word after the run");

      // codes are undefined after the run
      foreach (list[i])
        load_code(list[i]);
    end
    if (sent_total == 0 || cut_total == 0)
      fail($sformatf("mbist_meet: the starts did not fall inside the flushes (%0d records sent, %0d cut)",
                     sent_total, cut_total));

    // the channels track again after the last run
    expected.delete();
    foreach (list[i])
      expected.push_back(rec_count[list[i]] + 1);
    start_on_fresh_track(list, EPOCH - RATE_085 / 2);
    foreach (list[i])
      wait_records(list[i], expected[i], 12);
  endtask

  // ===========================================================================
  // Run: mbist_abort (core reset inside march element 2)
  // ===========================================================================

  // The partition engines take the start on the fourth clk edge after the
  // first one that sees the MBIST_CTRL level: two synchronizer flops, the
  // sequencer's pulse and the partition's pin register. Element 2 of the
  // first background passes address 255 at cycle 2,069 of the engine and
  // ends at cycle 2,581, so the reset falls in the middle, at index 384.
  localparam int BIST_START_EDGES = 4;
  localparam int ABORT_CYCLE      = 2325;

  task automatic test_mbist_abort();
    int          near_channels [$] = '{0, 2, 5, 7};
    int          far_channels [$]  = '{1, 6};
    logic [63:0] value;
    logic [15:0] none_on [4];

    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;

    tap_reset();
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();

    // start through the TAP, then a core reset alone at ABORT_CYCLE
    mbist_arm();
    tap_scan_dr(1, 64'h1, value);
    wait_cycles(BIST_START_EDGES + ABORT_CYCLE - 1);
    pulse_core_reset(12, period_ns * 0.4, 1'b1);
    wait_cycles(8);

    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr(11, 64'h0, value);
    if (value[10:0] !== 11'h0)
      fail($sformatf("mbist_abort: MBIST_STATUS %b after the core reset, expected 0", value[10:0]));
    check_enables(none_on, "mbist_abort, after the core reset");

    // Element 2 writes the all-0 background going up, so every NCO word
    // is 0 here. Run downwards it would not yet have reached these
    // channels, whose words would still hold the 1s of element 1.
    for (int part = 0; part < 4; part++)
      foreach (near_channels[i])
        for (int word = 0; word < 4; word++)
          if (part == 0 || word == 0 || word == 3)
            reg_expect(1 + part, REG_NCO + 16'(near_channels[i] * 4 + word), 32'h0, 32'hFFFF_FFFF,
                       $sformatf("mbist_abort, channel %0d after a reset in march element 2",
                                 part * 16 + near_channels[i]));
    foreach (far_channels[i])
      reg_expect(1, REG_NCO + 16'((15 - far_channels[i]) * 4 + 2), 32'h0, 32'hFFFF_FFFF,
                 $sformatf("mbist_abort, channel %0d after a reset in march element 2",
                           15 - far_channels[i]));
  endtask

  // ===========================================================================
  // Run: mbist_request (partition requests against the BIST start)
  // ===========================================================================

  localparam realtime TCK_PERIOD       = 40.0;
  localparam realtime RING_PERIOD      = 20.0;
  localparam realtime RESPONSE_LIMIT   = 10000.0;
  localparam int      REQUEST_START    = 0;
  localparam int      REQUEST_NCO      = 1;
  localparam int      REQUEST_STOP     = 2;
  localparam int      START_AHEAD      = 44;

  realtime clk_edge_time;
  realtime ring_edge_time;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // first clk edge after time 'when', which is never on an edge here
  function automatic realtime clk_edge_after(realtime when);
    return clk_edge_time + period_ns * ($floor((when - clk_edge_time) / period_ns) + 1.0);
  endfunction

  // Two idle TAP cycles and a one-bit DR scan that begin just after a
  // jtag_tck edge pass the Update-DR edge eight edges later. The bench's
  // ring and test clocks keep a fixed phase, which leaves gaps of more than
  // a clk period between the reachable offsets, so the task holds the next
  // low phase of jtag_tck by up to 340 ns. It picks the hold that lets a
  // ring_clk edge lie closest to 'offset' clk periods from the first clk
  // edge after the Update-DR edge, and returns on the jtag_tck edge that
  // begins the scan. The ring_clk edge drives the request's first beat.
  localparam int RISE_EDGES = 8;

  task automatic place_request(input real offset, output realtime update, output realtime launch,
                               output real placed_offset);
    realtime first_edge;
    realtime candidate;
    realtime begin_edge;
    realtime pause;
    real     best;
    real     error;

    @(posedge jtag_tck);
    best = 1.0e9;
    for (int step = 0; step < 680; step++) begin
      begin_edge = $realtime + TCK_PERIOD + 0.5 * step;
      first_edge = clk_edge_after(begin_edge + RISE_EDGES * TCK_PERIOD);
      for (int m = 2; m < 48; m++) begin
        candidate = ring_edge_time + m * RING_PERIOD;
        error     = (candidate - first_edge) / period_ns - offset;
        if (candidate > begin_edge + 2 * RING_PERIOD && error * error < best) begin
          best          = error * error;
          pause         = 0.5 * step;
          update        = begin_edge + RISE_EDGES * TCK_PERIOD;
          launch        = candidate;
          placed_offset = (candidate - first_edge) / period_ns;
        end
      end
    end
    tck_pause = pause;
    @(posedge jtag_tck);
  endtask

  // Sends one request placed against the BIST start and returns its status
  // and the time from its first beat to the response. A core reset aborts
  // the run once the response is in when 'abort' is set, and in any case
  // RESPONSE_LIMIT after the launch, which answers a request still held in
  // the partition.
  task automatic meet_bist_start(input int kind, input int ch, input real offset, input bit abort,
                                 input logic [31:0] data, output logic [7:0] status,
                                 output realtime delay, output real placed);
    logic [63:0] value;
    logic [31:0] response;
    logic [15:0] address;
    realtime     update;
    realtime     launch;
    realtime     answered_at;
    bit          answered;
    bit          returned;

    case (kind)
      REQUEST_START: address = REG_START;
      REQUEST_STOP:  address = REG_STOP;
      default:       address = REG_NCO + 16'(ch * 4 + 1);
    endcase
    returned = 1'b0;
    mbist_arm();
    place_request(offset, update, launch, placed);
    if ((placed - offset) * (placed - offset) > 0.0025)
      fail($sformatf("mbist_request: offset %0.2f placed at %0.2f", offset, placed));
    fork
      begin
        tap_idle();
        tap_idle();
        tap_scan_dr(1, 64'h1, value);
        if ($realtime > update + 0.01 || $realtime < update - 0.01)
          fail($sformatf("mbist_request: Update-DR edge at %0.1f ns, planned %0.1f ns", $realtime, update));
      end
      begin
        while ($realtime < launch - 1.5 * RING_PERIOD)
          @(posedge ring_clk);
        ring_access(RING_WRITE, 1, address, data, status, response, answered, 6000);
        answered_at = $realtime;
        returned    = 1'b1;
        if (!answered)
          status = 8'hFF;
      end
      begin
        while ($realtime < launch + RESPONSE_LIMIT && !returned)
          @(posedge clk);
        if (abort || !returned)
          pulse_core_reset(12, period_ns * 0.4, 1'b1);
      end
    join
    delay = answered_at - launch;
  endtask

  // Each trial sends one request whose first beat goes out 'offset' clk
  // periods from the first clk edge after the Update-DR edge. An NCO write
  // to a stopped channel and a STOP are sent at every offset, and a core
  // reset ends their runs early. A START names a block far
  // ahead and is followed by the whole run, which takes 0.1 ms, so it is
  // sent at every third offset only.
  task automatic test_mbist_request();
    real         offsets [$] = '{-20.5, -20.0, -19.5, -19.0, -18.5, -18.0, -17.5, -17.0, -16.5, -16.0, -15.5,
                                 -15.0, -14.5, -14.0, -13.5};
    int          kinds [3]   = '{REQUEST_START, REQUEST_NCO, REQUEST_STOP};
    string       names [3]   = '{"START", "NCO write", "STOP"};
    string       failing [3];
    string       problem;
    logic [15:0] none_on [4];
    logic [31:0] value;
    logic [10:0] bist_status;
    logic [7:0]  status;
    logic [31:0] data;
    realtime     delay;
    real         placed;
    int          named;
    int          beats_before;
    int          ch;

    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;

    tap_reset();
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();

    foreach (offsets[i])
      foreach (kinds[k]) begin
        if (kinds[k] == REQUEST_START && i % 3 != 0)
          continue;
        problem      = "";
        beats_before = dump_beats;
        case (kinds[k])
          REQUEST_START: begin
            ch    = 5;
            named = current_block() + START_AHEAD;
            data  = {named[15:0], 12'h000, 4'(ch)};
          end
          REQUEST_NCO: begin
            ch   = 9;
            data = $urandom;
          end
          default: begin
            ch   = 3;
            data = 32'(ch);
          end
        endcase

        meet_bist_start(kinds[k], ch, offsets[i], kinds[k] != REQUEST_START, data, status, delay, placed);
        $display("%0t ns  mbist_request: %s at offset %0.2f, status %0d after %0.0f ns", $time, names[k], placed,
                 status, delay);
        if (status > STATUS_REFUSED)
          problem = $sformatf("answered status %0d", status);
        else if (delay > RESPONSE_LIMIT)
          problem = $sformatf("got no response within the host time-out of %0.0f us, only the core reset that ends the run answered it (status %0d after %0.1f us)",
                              RESPONSE_LIMIT / 1000.0, status, delay / 1000.0);

        // A START answered 0 must have been taken before the run, which
        // clears it, so the channel stays disabled past the named block.
        if (kinds[k] == REQUEST_START) begin
          mbist_wait(bist_status);
          mbist_expect_pass(bist_status, $sformatf("mbist_request offset %0.2f", offsets[i]));
          wait_for_block(named + 1);
          reg_read(1, REG_ENABLE, value);
          if (value[15:0] != 16'h0000 && problem == "") begin
            problem = $sformatf("answered status %0d, and ENABLE reads %h at block %0d after the run",
                                status, value[15:0], current_block());
            reg_write(1, REG_STOP, 32'(ch), value);
          end
        end else begin
          wait_cycles(8);
          sync_block_number();
        end
        check_enables(none_on, "mbist_request, after the run");
        if (dump_beats != beats_before && problem == "")
          problem = $sformatf("was followed by %0d dump beats", dump_beats - beats_before);
        dut_records[ch].delete();

        if (problem != "") begin
          fail($sformatf("mbist_request: %s at offset %0.2f %s", names[k], offsets[i], problem));
          failing[k] = {failing[k], $sformatf(" %0.2f", offsets[i])};
        end
      end

    foreach (kinds[k])
      $display("mbist_request: %s fails at offsets%s", names[k], failing[k].len() > 0 ? failing[k] : " none");
  endtask

  // ===========================================================================
  // Run: mbist_records (BIST start among the records of every partition)
  // ===========================================================================

  // All 64 channels start at one block on one track at rate 52,000,000,
  // which reaches code phase 4000 chips four blocks later, so every first
  // epoch ends in the block after that and each front end passes 16
  // records in its frame. The sequencer starts a BIST run while partition
  // 3 holds a finished record that the back end has not yet taken and its
  // next record is arriving, which an Update-DR edge 48 to 51 cycles after
  // the block's last sample gives in Verilator, and 96 to 99 cycles for
  // the next records. No record may be lost: DROPS and STATUS[0] stay 0,
  // and each record is cut whole or sent as the model gives it.
  localparam longint RECORDS_PHASE = 64'd4000 << 20;
  localparam longint RECORDS_RATE  = 64'd52000000;

  // Raises the MBIST_CTRL level at time 'when', after mbist_arm. Two idle
  // cycles and a one-bit DR scan from a jtag_tck edge reach Update-DR eight
  // edges later, and the low phase before the first of them is held so
  // that the Update-DR edge falls exactly on 'when'.
  task automatic mbist_fire_exact(input realtime when);
    logic [63:0] value;
    realtime     pause;
    @(posedge jtag_tck);
    while (when - $realtime - 9 * TCK_PERIOD >= TCK_PERIOD)
      @(posedge jtag_tck);
    pause = when - $realtime - 9 * TCK_PERIOD;
    if (pause < 0.0)
      fail($sformatf("BIST start planned at %0.1f ns is too close", when));
    tck_pause = pause;
    @(posedge jtag_tck);
    tap_idle();
    tap_idle();
    tap_scan_dr(1, 64'h1, value);
    if ($realtime > when + 0.01 || $realtime < when - 0.01)
      fail($sformatf("Update-DR edge at %0.1f ns, planned %0.1f ns", $realtime, when));
  endtask

  task automatic test_mbist_records();
    int          delays [$] = '{49, 97};
    int          list [$];
    int          expected [$];
    int          blocks [$];
    longint      offsets [$];
    logic [31:0] carriers [$];
    logic [15:0] none_on [4];
    logic [10:0] status;
    int          number;
    int          sent;
    int          cut;
    realtime     reference;
    realtime     raised;

    if ($test$plusargs("records_delay")) begin
      delays.delete();
      delays.push_back(0.0);
      void'($value$plusargs("records_delay=%d", delays[0]));
    end
    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      list.push_back(ch);
      make_code(ch, CODE_RANDOM);
    end

    tap_reset();
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);

    foreach (delays[trial]) begin

      // every channel again, since the run leaves the memories undefined
      foreach (list[i])
        load_code(list[i]);
      plan_group(list, blocks);
      set_track(blocks[0] + 4, RECORDS_PHASE, RECORDS_RATE);
      start_group(list, offsets, carriers, blocks);
      number = track_epoch_end(blocks[0]);
      expected.delete();
      foreach (list[i]) begin
        expected.push_back(rec_count[list[i]]);
        queue_op(OP_STOP, list[i], 0, 64'h0, 0, number + 1);
      end

      // Update-DR half a period after the edge 'delay' cycles past the
      // block's last sample, planned from the block before, since the
      // stream sends a block every 256 cycles
      wait_for_block(number - 1);
      reference = block_end_time[number - 1 - block_offset] + 256 * period_ns;
      raised    = reference + (delays[trial] + 0.5) * period_ns;
      mbist_arm();
      mbist_fire_exact(raised);
      if (block_end_time[number - block_offset] != reference)
        fail($sformatf("mbist_records: block %0d ended at %0.1f ns, planned %0.1f ns", number,
                       block_end_time[number - block_offset], reference));
      mbist_expect_busy();
      mbist_wait(status);
      mbist_expect_pass(status, $sformatf("mbist_records start %0d", trial));
      check_enables(none_on, "mbist_records, after the run");
      foreach (list[i])
        started[list[i]] = 1'b0;

      wait_blocks(2);
      judge_cut_records(list, expected, sent, cut);
      $display("%0t ns  mbist_records: start raised %0d.5 cycles after block %0d, %0d records sent, %0d cut",
               $time, delays[trial], number, sent, cut);
      reg_expect(0, REG_DROPS, 32'h0, 32'h0000_FFFF, "mbist_records, DROPS after the run");
      reg_expect(0, REG_STATUS, 32'h0, 32'h0000_0001, "mbist_records, STATUS after the run");
    end
  endtask

  // ===========================================================================
  // Run: reset_request (short core resets against a register request)
  // ===========================================================================

  // Each trial sends one request and pulls rst_n low 'fall' clk cycles
  // after its first beat is driven on ring_in, for 'low' cycles. A request
  // answered refused must have done nothing: GAINS and BUMPJUMP hold their
  // reset values after the reset, and a START of channel 0 of partition 0
  // leaves ENABLE at 0. A write answered done may have been served before
  // or after the reset. The START names block 2, which is two blocks ahead
  // of the restarted count, so a start served after the reset shows in
  // ENABLE four blocks later.
  localparam int REQUEST_CHANNEL  = 0;
  localparam int REQUEST_GAINS    = 1;
  localparam int REQUEST_BUMPJUMP = 2;

  task automatic test_reset_request();
    string       names [3] = '{"START", "GAINS write", "BUMPJUMP write"};
    int          nodes [3] = '{1, 0, 0};
    logic [15:0] addresses [3];
    logic [31:0] data [3];
    int          refused [3];
    logic [7:0]  status;
    logic [31:0] response;
    logic [31:0] gains;
    logic [31:0] bumpjump;
    logic [31:0] enable;
    bit          answered;

    addresses = '{REG_START, REG_GAINS, REG_BUMPJUMP};
    data      = '{{16'd2, 16'h0000}, 32'hC76F_B741, 32'h2EE0_0000};
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    wait_blocks(2);

    foreach (names[kind]) begin
      refused[kind] = 0;
      for (int low = 3; low <= 6; low++)
        for (int fall = 9; fall <= 24; fall++) begin
          fork
            ring_access(RING_WRITE, nodes[kind], addresses[kind], data[kind], status, response, answered,
                        400);
            begin
              wait (ring_in_valid);
              repeat (fall - 1) @(posedge clk);
              pulse_core_reset(low, period_ns * 0.4, 1'b1);
            end
          join
          if (!answered || status > STATUS_REFUSED) begin
            fail($sformatf("reset_request: %s with rst_n low at %0d for %0d cycles: answered %0b status %0d",
                           names[kind], fall, low, answered, status));
            continue;
          end
          if (status == STATUS_REFUSED)
            refused[kind]++;

          // registers after the reset
          wait_cycles(40);
          if (kind == REQUEST_CHANNEL) begin
            wait_blocks(4);
            reg_read(1, REG_ENABLE, enable);
            if (enable[15:0] != 16'h0000) begin
              if (status == STATUS_REFUSED)
                fail($sformatf("reset_request: START refused with rst_n low at %0d for %0d cycles, ENABLE reads %h after the reset",
                               fall, low, enable[15:0]));
              reg_write(1, REG_STOP, 32'h0, response);
            end
            dut_records[0].delete();
          end else begin
            reg_read(0, REG_GAINS, gains);
            reg_read(0, REG_BUMPJUMP, bumpjump);
            if (status == STATUS_REFUSED && (gains !== GAINS_RESET || bumpjump !== BUMPJUMP_RESET))
              fail($sformatf("reset_request: %s refused with rst_n low at %0d for %0d cycles, GAINS %h BUMPJUMP %h after the reset",
                             names[kind], fall, low, gains, bumpjump));
            if (status == STATUS_DONE && kind == REQUEST_GAINS && gains !== GAINS_RESET &&
                gains !== (data[kind] & GAINS_MASK))
              fail($sformatf("reset_request: GAINS write done with rst_n low at %0d for %0d cycles, GAINS reads %h",
                             fall, low, gains));
            if (status == STATUS_DONE && kind == REQUEST_BUMPJUMP && bumpjump !== BUMPJUMP_RESET &&
                bumpjump !== data[kind])
              fail($sformatf("reset_request: BUMPJUMP write done with rst_n low at %0d for %0d cycles, BUMPJUMP reads %h",
                             fall, low, bumpjump));
          end
        end
      $display("reset_request: %s refused in %0d of 64 trials", names[kind], refused[kind]);
      if (refused[kind] == 0)
        fail($sformatf("reset_request: no %s met the reset", names[kind]));
    end
  endtask

  // ===========================================================================
  // Run: resets (each domain alone, mid-traffic, access right after)
  // ===========================================================================

  task automatic test_resets();
    int          list [$] = '{9, 30, 33, 54};
    int          pair [$] = '{4, 59};
    logic [31:0] value;
    logic [7:0]  status;
    logic [63:0] tap_value;
    logic [15:0] none_on [4];
    bit          answered;
    bit          retried;
    int          at_block;

    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    dump_ready_mode    = READY_RANDOM;
    dump_ready_percent = 80;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
    end
    start_on_fresh_track(list, EPOCH - RATE_085 / 2);
    wait_all_records(list, 1, 12);

    // ring reset alone while a read is in flight; the host's next request
    // enters in the first ring cycle after the release
    fork
      begin
        ring_access(RING_READ, 4, REG_NCO + 16'((54 % 16) * 4 + 3), 32'h0, status, value, answered, 300);
        if (answered && status != STATUS_DONE && status != STATUS_REFUSED)
          fail($sformatf("read cut by a ring reset answered status %0d value %h", status, value));
        $display("%0t ns  resets: read cut by the ring reset %s", $time, answered ? "was answered" : "was lost");
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_cut_allowed = 1'b1;
        #2.0;
        ring_rst_n = 1'b0;
        ring_abort = 1'b1;
        repeat (5) @(posedge ring_clk);
        #4.0;
        ring_rst_n = 1'b1;
        ring_cut_allowed = 1'b0;
      end
    join
    ring_abort = 1'b0;
    retried    = 1'b0;
    ring_access(RING_READ, 0, REG_ID, 32'h0, status, value, answered, 200);
    if (!answered) begin
      retried = 1'b1;
      ring_access(RING_READ, 0, REG_ID, 32'h0, status, value, answered, 200);
    end
    if (!answered || status != STATUS_DONE || value != TOP_ID)
      fail($sformatf("top ID after a ring reset: answered %0b status %0d value %h", answered, status, value));
    $display("resets: first request after the ring reset %s", retried ? "was lost and retried" : "was served");
    foreach (list[i])
      readback_nco(list[i], 3);

    // test reset alone in the middle of a scan; the core goes on, and the
    // TAP is used in the first cycles after the release
    tap_reset();
    fork
      begin
        tap_instruction(IR_BYPASS);
        tap_scan_dr(40, 64'h0, tap_value);
      end
      begin
        repeat (30) @(posedge jtag_tck);
        #3.0;
        jtag_trst_n = 1'b0;
        #50.0;
        jtag_trst_n = 1'b1;
      end
    join
    tap_reset();
    tap_release(50.0);
    tap_check_idcode("IDCODE in the first cycles after jtag_trst_n");

    // core reset alone with samples, a code load, a ring read and dump
    // records in flight
    foreach (list[i])
      write_nco(list[i], 2, 32'(EPOCH - RATE_085 * (i + 2)), at_block);
    wait_all_records(list, 2, 8);
    wait_blocks(1);
    settle_before_reset();
    make_code(17, CODE_RANDOM);
    load_code(17);
    fork
      begin
        ring_access(RING_READ, 2, REG_NCO + 16'((30 % 16) * 4 + 3), 32'h0, status, value, answered, 400);
        if (!answered || status > STATUS_REFUSED)
          fail($sformatf("read cut by a core reset: answered %0b status %0d value %h", answered, status, value));
      end
      begin
        wait_cycles(6);
        pulse_core_reset(1200, 2.3, 1'b1);
      end
      begin
        wait_cycles(60);
        reg_status(RING_READ, 1, REG_ENABLE, STATUS_REFUSED, "partition read in core reset");
        reg_status(RING_WRITE, 0, REG_BUMPJUMP, STATUS_REFUSED, "top write in core reset");
        reg_status(RING_WRITE, 3, REG_START, STATUS_REFUSED, "partition START in core reset");
      end
    join

    // The code beat held at the port is taken once the core is out of
    // reset, and a ring read meets the release: refused and done are both
    // allowed for it.
    if (!code_valid)
      fail("no code beat was waiting at the port when rst_n rose");
    ring_access(RING_READ, 0, REG_BUMPJUMP, 32'h0, status, value, answered, 200);
    if (!answered || (status == STATUS_DONE && value != BUMPJUMP_RESET) || status > STATUS_REFUSED)
      fail($sformatf("first read after core reset: answered %0b status %0d value %h", answered, status, value));
    wait_cycles(8);
    reg_expect(0, REG_BUMPJUMP, BUMPJUMP_RESET, 32'hFFFF_FFFF, "BUMPJUMP after core reset");
    check_enables(none_on, "after core reset");
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS after core reset");

    // the stream ran through the reset; codes are undefined after it
    dump_ready_mode = READY_ALWAYS;
    sync_block_number();
    wait_code_loaded();
    write_top(REG_GAINS, GAINS_FROZEN);
    list[1] = 17;
    foreach (list[i])
      load_code(list[i]);
    start_on_fresh_track(list, EPOCH - RATE_085 / 2);
    wait_all_records(list, 1, 12);

    // DR-12: rst_n released at other phases of the clock and of the block
    make_code(4, CODE_RANDOM);
    make_code(59, CODE_RANDOM);
    for (int phase = 0; phase < 4; phase++) begin
      settle_before_reset();
      pulse_core_reset(12, period_ns * (0.1 + 0.25 * phase));
      wait_cycles(1 + 37 * phase);
      start_stream(SMP_RANDOM);
      sync_block_number();
      write_top(REG_GAINS, GAINS_FROZEN);
      foreach (pair[i])
        load_code(pair[i]);
      start_on_fresh_track(pair, EPOCH - RATE_085 / 2);
      wait_all_records(pair, 1, 10);
    end
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "epoch_latency":  test_epoch_latency();
      "update_read":    test_update_read();
      "flush_meet":     test_flush_meet();
      "pullin":         test_pullin();
      "pullin_carrier": test_pullin_carrier();
      "pullin_phase":   test_pullin_phase();
      "codeload":       test_codeload();
      "dump":           test_dump();
      "ring":           test_ring();
      "mbist":          test_mbist();
      "mbist_meet":     test_mbist_meet();
      "mbist_abort":    test_mbist_abort();
      "mbist_request":  test_mbist_request();
      "mbist_records":  test_mbist_records();
      "reset_request":  test_reset_request();
      "resets":         test_resets();
      "window":         test_window();
      "epochs":         test_epochs();
      "startstop":      test_startstop();
      default:          fail($sformatf("unknown run %s", name));
    endcase
  endtask

  function automatic longint test_budget(string name);
    case (name)
      "workload": return 90000;
      "mbist":    return 60000;
      "mbist_meet": return 160000;
      "mbist_request": return 300000;
      "mbist_records": return 120000;
      "reset_request": return 200000;
      "pullin_phase": return 200000;
      default:    return 50000;
    endcase
  endfunction

  // stop the stream on a block boundary and judge every record
  task automatic judge_test(input string name);
    while (ring_busy)
      @(posedge clk);
    if (smp_run)
      wait_block_position(0);
    smp_run = 1'b0;
    dump_ready_mode = READY_ALWAYS;
    wait_cycles(1200);
    if (offset_known)
      drain_model(0);
    if (readbacks.size() > 0)
      fail($sformatf("%0d NCO readbacks were never judged", readbacks.size()));
    readbacks.delete();
    $display("run %s: %0d cycles, %0d ring requests, %0d dump beats, %0d records matched", name,
             cycle, ring_requests, dump_beats, records_matched);
  endtask

  // The next test of a chained run starts from a core reset, with the
  // block numbers counted from 0 again.
  task automatic restart_core();
    pulse_core_reset(12, period_ns * 0.4);
    nco_history.delete();
    phase_before.delete();
    dump_ready_mode = READY_ALWAYS;
    sig_amplitude   = 3;
    sig_noise       = 1;
    wait_cycles(8);
  endtask

  // '+test=a+b' runs test a, then test b after a core reset, in one run.
  initial begin
    string names [$];
    int    from;

    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stop_lead=%d", stop_lead))
      stop_lead = 0;
    ring_trace   = $test$plusargs("ring_trace");
    record_trace = $test$plusargs("record_trace");
    void'($urandom(seed));
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == "+") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    dump_ready_mode = READY_ALWAYS;
    sig_amplitude   = 3;
    sig_noise       = 1;
    watchdog_cycles = test_budget(names[0]);
    for (int ch = 0; ch < CHANNELS; ch++)
      carrier_offset[ch] = 32'h0;
    power_up();

    foreach (names[i]) begin
      if (i > 0) begin
        restart_core();
        watchdog_cycles = cycle + test_budget(names[i]);
      end
      run_test(names[i]);
      judge_test(names[i]);
    end
    finish_bench();
  end

endmodule
