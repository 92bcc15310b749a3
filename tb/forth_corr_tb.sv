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

  // sample sources
  localparam int SMP_RANDOM    = 0;
  localparam int SMP_ALTERNATE = 1;
  localparam int SMP_SIGNAL    = 2;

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

  initial begin
    jtag_tck = 1'b0;
    #7.3;
    forever #20.0 jtag_tck = ~jtag_tck;
  end

  // ===========================================================================
  // Run state and failures
  // ===========================================================================

  corr_model   model;
  string       test_name;
  int unsigned seed;
  int          errors;
  longint      cycle;
  longint      watchdog_cycles;
  int          rst_low_cycles;
  int          records_matched;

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

  function automatic logic [7:0] make_sample(longint index);
    longint phase;
    int     chip;
    int     value;
    bit     code_bit;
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
      default:
        return 8'($urandom);
    endcase
  endfunction

  always @(posedge clk) begin
    logic [7:0] sample;
    smp_valid <= 1'b0;
    if (smp_run) begin
      if (smp_gap == 0) begin
        sample = make_sample(smp_index);
        smp_valid <= 1'b1;
        smp_data  <= sample;
        block_fill[8 * int'(smp_index % 64) +: 8] = sample;
        smp_index++;
        if (smp_index % 64 == 0) begin
          block_data[blocks_done]      = block_fill;
          block_end_cycle[blocks_done] = cycle;
          block_end_time[blocks_done]  = $realtime;
          blocks_done++;
        end
        smp_gap = 3;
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

    for (int ch = 0; ch < CHANNELS; ch++)
      if (watch[ch])
        phase_before[history_key(ch, 2, number)] = model.code_phase(ch);

    packed_samples = block_data[model_fed];
    for (int k = 0; k < 64; k++)
      samples[k] = packed_samples[8 * k +: 8];
    model.block(samples, number);
    model_fed++;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (watch[ch])
        for (int word = 0; word < 4; word++)
          nco_history[history_key(ch, word, number + 1)] = model.nco_read(ch, word);
      match_channel(ch);
    end
    check_readbacks(number);
  endfunction

  always @(posedge clk)
    if (offset_known)
      while (model_fed + MODEL_LAG < blocks_done)
        feed_one();

  // Feed every block that the stream has finished and check that nothing is
  // left unmatched on either side.
  task automatic drain_model(int leave_out);
    while (model_fed + leave_out < blocks_done)
      feed_one();
    for (int ch = 0; ch < CHANNELS; ch++) begin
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
    for (int w = 0; w < 64; w++)
      code_image[ch][w] = {$urandom, $urandom};
    case (kind)
      CODE_ALTERNATE:
        for (int w = 0; w < 64; w++)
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
    for (int w = 0; w < 64; w++)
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

  always @(posedge ring_clk) begin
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

  function automatic bit running(int ch);
    return started[ch] && next_block() > start_at[ch];
  endfunction

  task automatic write_top(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] response;
    reg_write(0, address, data, response);
    if (address == REG_BUMPJUMP)
      queue_op(OP_BUMPJUMP, 0, 0, 64'(data), 0, current_block());
    if (address == REG_GAINS)
      queue_op(OP_GAINS, 0, 0, 64'(data), 0, current_block());
  endtask

  task automatic write_loop_state(input int ch, input int word, input logic [31:0] data);
    logic [31:0] response;
    reg_write(0, REG_LOOP + 16'(ch * 4 + word), data, response);
    queue_op(OP_LOOP, ch, word, 64'(data), 0, current_block());
  endtask

  // Returns the block that first uses the word.
  task automatic write_nco(input int ch, input int word, input logic [31:0] data,
                           output int at_block);
    logic [31:0] response;
    int          issued;
    bit          enabled;
    issued  = current_block();
    enabled = running(ch);
    reg_write(1 + ch / 16, REG_NCO + 16'((ch % 16) * 4 + word), data, response);
    if (enabled) begin
      at_block = unwrap_block(response[15:0]);
      if (at_block < issued || at_block > issued + 2)
        fail($sformatf("NCO write to running channel %0d sent in block %0d applies at block %0d",
                       ch, issued, at_block));
    end else begin
      if (response != 32'h0)
        fail($sformatf("NCO write to stopped channel %0d answered %h, expected 0", ch, response));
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

  task automatic start_channel(input int ch, input int at_block, input bit exact = 1);
    logic [31:0] response;
    int          used;
    reg_write(1 + ch / 16, REG_START, {at_block[15:0], 12'h000, 4'(ch % 16)}, response);
    used = unwrap_block(response[15:0]);
    if (exact && used != at_block)
      fail($sformatf("START of channel %0d at block %0d answered block %0d", ch, at_block, used));
    queue_op(OP_START, ch, 0, 64'h0, used, used);
    started[ch]  = 1'b1;
    start_at[ch] = used;
  endtask

  task automatic stop_channel(input int ch);
    logic [31:0] response;
    reg_write(1 + ch / 16, REG_STOP, 32'(ch % 16), response);
    queue_op(OP_STOP, ch, 0, 64'h0, 0, current_block() + 1);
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

  function automatic void reset_bench_state();
    smp_run      = 1'b0;
    smp_index    = 0;
    smp_gap      = 0;
    blocks_done  = 0;
    block_data.delete();
    block_end_cycle.delete();
    block_end_time.delete();
    offset_known = 1'b0;
    model_fed    = 0;
    model_ops.delete();
    readbacks.delete();
    model.core_reset();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      dut_records[ch].delete();
      rec_count[ch] = 0;
      started[ch]   = 1'b0;
    end
  endfunction

  // Asserts rst_n alone. The caller settles the model first; records of
  // epochs cut by the reset are not judged.
  task automatic pulse_core_reset(input int low_cycles, input realtime release_delay);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_bench_state();
    repeat (low_cycles) @(posedge clk);
    #(release_delay);
    rst_n = 1'b1;
  endtask

  // Checks everything up to the last blocks before a reset.
  task automatic settle_before_reset();
    dump_ready_mode = READY_ALWAYS;
    wait_cycles(300);
    drain_model(2);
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

  task automatic mbist_start();
    logic [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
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

  task automatic power_up();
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
    #95.0;
    jtag_trst_n = 1'b1;
    #20.0;
    ring_rst_n = 1'b1;
    #17.0;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // launches a channel with p0 and rate, carrier at rest
  task automatic launch(input int ch, input longint phase, input longint rate,
                        input logic [31:0] carrier_rate = 32'h0);
    longint wrapped;
    wrapped = phase % EPOCH;
    if (wrapped < 0)
      wrapped += EPOCH;
    setup_nco(ch, 32'h0, carrier_rate, 32'(wrapped), 32'(rate));
    watch[ch] = 1'b1;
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
  // Run: workload (power virus and throughput)
  // ===========================================================================

  task automatic test_workload();
    longint      phase;
    int          first_block;
    int          block_from;
    int          block_to;
    bit          clean;
    longint      cycles;
    longint      channel_samples;
    longint      figure;
    longint      first_cycle;
    longint      last_cycle;
    logic [15:0] all_on [4];

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_ALTERNATE);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'hFFFF, 8'd1, 8'd4});
    write_top(REG_GAINS, GAINS_FROZEN);

    // every channel alike, three blocks before an epoch end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      make_code(ch, CODE_ALTERNATE);
      load_code(ch);
    end
    phase = EPOCH - 3 * RATE_085 + RATE_085 / 2;
    for (int ch = 0; ch < CHANNELS; ch++)
      launch(ch, phase, RATE_085, 32'h2000_0000);
    wait_code_loaded();

    first_block = next_block() + 24;
    for (int ch = 0; ch < CHANNELS; ch++)
      start_channel(ch, first_block);
    if (current_block() >= first_block)
      fail("workload: the starts took longer than the lead of 24 blocks");

    // first epoch: sideband mode, lock count 1 switches every channel
    for (int ch = 0; ch < CHANNELS; ch++)
      wait_records(ch, 1, 40);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (!last_record[ch][57])
        fail($sformatf("workload: channel %0d not in full-BOC lock after its first epoch", ch));
    for (int part = 0; part < 4; part++)
      all_on[part] = 16'hFFFF;
    check_enables(all_on, "workload");

    // measured window: whole block periods in full-BOC lock
    read_block_number(block_from, clean);
    if (block_from != current_block())
      fail($sformatf("workload: BLOCK read %0d, the stream is in block %0d", block_from, current_block()));
    for (int ch = 0; ch < CHANNELS; ch++)
      wait_records(ch, 2, 90);
    first_cycle = last_record_cycle[0];
    last_cycle  = last_record_cycle[0];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (last_record[ch][54:47] != 8'd2)
        fail($sformatf("workload: channel %0d epoch count %0d, expected 2", ch, last_record[ch][54:47]));
      if (last_record_cycle[ch] < first_cycle)
        first_cycle = last_record_cycle[ch];
      if (last_record_cycle[ch] > last_cycle)
        last_cycle = last_record_cycle[ch];
    end
    if (last_cycle - first_cycle > 300)
      fail($sformatf("workload: second epochs ended %0d cycles apart, not aligned", last_cycle - first_cycle));
    wait_blocks(2);
    read_block_number(block_to, clean);
    if (block_to != current_block())
      fail($sformatf("workload: BLOCK read %0d, the stream is in block %0d", block_to, current_block()));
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
  // Run: epoch (update latency, exact epoch end, window at chip 0, DR-2 wait)
  // ===========================================================================

  // One channel alone, so no update waits for another. Its first epoch ends
  // exactly on chip 4092, the next block starts at chip 0 with its earliest
  // tap below zero, and the second epoch ends a quarter chip past 4092 with a
  // backward correction that must wait one block.
  task automatic test_epoch();
    localparam int CH = 41;
    longint rate;
    longint phase;
    int     first_block;
    int     latency;
    int     worst;
    int     end_block;
    longint key;
    bit     reached;

    dump_ready_mode = READY_ALWAYS;
    make_code(CH, CODE_WRAP);
    sig_code      = code_image[CH];
    sig_amplitude = 3;
    sig_noise     = 1;
    load_code(CH);
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'hFFFF, 8'd1, 8'd1});
    write_top(REG_GAINS, GAINS_FROZEN);

    rate        = (EPOCH + (64'd1 << 18)) / 75;
    phase       = EPOCH - 3 * rate;
    first_block = next_block() + 8;
    // replica half a chip late: prompt on the side peak, very early on the main one
    align_signal(first_block, phase - HALF_CHIP, rate);
    launch(CH, phase, rate);
    wait_code_loaded();
    start_channel(CH, first_block);

    worst = 0;
    wait_records(CH, 1, 12);
    wait_cycles(64);
    read_latency(latency);
    $display("epoch: update latency %0d cycles after the first epoch", latency);
    worst = latency;
    readback_nco(CH, 2);
    readback_nco(CH, 0);

    wait_records(CH, 2, 85);
    end_block = current_block();
    wait_cycles(64);
    read_latency(latency);
    $display("epoch: update latency %0d cycles after the second epoch", latency);
    if (latency > worst)
      worst = latency;
    if (last_record[CH][56:55] != 2'b11)
      fail($sformatf("epoch: second epoch gave correction %b, the case needs 11 (half a chip back)",
                     last_record[CH][56:55]));
    readback_nco(CH, 2);
    wait_blocks(1);
    readback_nco(CH, 2);
    readback_nco(CH, 3);
    wait_blocks(3);

    // the cases must have happened in the model too
    drain_model(0);
    key = history_key(CH, 2, first_block + 3);
    if (!nco_history.exists(key) || nco_history[key] != 32'h0)
      fail("epoch: the first epoch did not end exactly on chip 4092");
    reached = 1'b0;
    for (int number = end_block - 2; number <= end_block + 1; number++) begin
      key = history_key(CH, 2, number);
      if (nco_history.exists(key) && nco_history[key] < 32'(HALF_CHIP) && nco_history[key] != 0 &&
          phase_before.exists(key) && phase_before[key] == nco_history[key]) begin
        reached = 1'b1;
        $display("epoch: block %0d starts %0d/2^20 chip past chip 0 and its correction waits",
                 number, nco_history[key]);
      end
    end
    if (!reached)
      fail("epoch: no block started below half a chip with a backward correction pending");

    $display("FIGURE epoch_update_cycles %0d", worst);
    if (worst == 0 || worst > 100)
      fail($sformatf("epoch: update latency %0d cycles, the limit is 100", worst));
  endtask

  // ===========================================================================
  // Run: tracking (pull-in, lock, bump-jump, stop and retarget)
  // ===========================================================================

  task automatic test_tracking();
    // channel, offset from the signal in 1/4 chip
    int     channel_list [8] = '{3, 12, 19, 28, 35, 44, 51, 60};
    int     quarter      [8] = '{2, -2, 0, 1, -1, 2, 0, -3};
    longint rate;
    longint base;
    int     first_block;
    int     at_block;
    int     named;
    int     ch;
    int     locked;
    int     corrections;
    longint phase;

    dump_ready_mode = READY_ALWAYS;
    make_code(0, CODE_RANDOM);
    sig_code      = code_image[0];
    sig_amplitude = 3;
    sig_noise     = 1;
    foreach (channel_list[i]) begin
      code_image[channel_list[i]] = code_image[0];
      load_code(channel_list[i]);
    end
    start_stream(SMP_SIGNAL);
    sync_block_number();
    write_top(REG_BUMPJUMP, {16'h2000, 8'd1, 8'd1});
    write_top(REG_GAINS, 32'h1412_1412);

    rate        = RATE_085;
    base        = EPOCH - 3 * rate;
    first_block = next_block() + 12;
    align_signal(first_block, base, rate);
    foreach (channel_list[i])
      launch(channel_list[i], base + quarter[i] * (CHIP / 4), rate);
    wait_code_loaded();
    foreach (channel_list[i])
      start_channel(channel_list[i], first_block);

    // sideband epoch; aligned channels lock at once
    foreach (channel_list[i])
      wait_records(channel_list[i], 1, 20);
    locked = 0;
    foreach (channel_list[i])
      locked += last_record[channel_list[i]][57];
    $display("tracking: %0d of 8 channels in full-BOC lock after the sideband epoch", locked);
    if (locked == 0)
      fail("tracking: no channel reached full-BOC lock through the lock counter");

    // Place the side-peak channels in full-BOC mode through the loop state,
    // mid-epoch, where no update holds them.
    wait_blocks(10);
    foreach (channel_list[i])
      if (quarter[i] == 2 || quarter[i] == -2)
        if (!last_record[channel_list[i]][57])
          write_loop_state(channel_list[i], 3, 32'h1);

    // retarget channel 51 mid-epoch to another satellite
    wait_blocks(10);
    ch = 51;
    stop_channel(ch);
    make_code(ch, CODE_RANDOM);
    load_code(ch);
    wait_code_loaded();
    launch(ch, EPOCH - 2 * rate - CHIP / 3, rate, 32'h0100_0000);
    named = next_block() + 4;
    start_channel(ch, named);
    wait_records(ch, 2, 10);
    if (last_record[ch][54:47] != 8'd1)
      fail("tracking: retargeted channel 51 did not restart its epoch count");

    // second epoch: bump-jump on the side peaks. Channel 3 is stopped as
    // soon as its record is out, while its correction is still pending, and
    // channel 12 gets a code phase write in the same state.
    wait_records(3, 2, 80);
    stop_channel(3);
    wait_records(12, 2, 4);
    write_nco(12, 2, 32'(EPOCH - 2 * rate), at_block);
    readback_nco(12, 2, 1'b1, 32'(EPOCH - 2 * rate));
    foreach (channel_list[i])
      if (channel_list[i] != 51)
        wait_records(channel_list[i], 2, 4);
    corrections = 0;
    foreach (channel_list[i]) begin
      ch = channel_list[i];
      if (ch == 51)
        continue;
      if (last_record[ch][56:55] != 2'b00)
        corrections++;
      if (rec_count[ch] == 2 && quarter[i] == 2 && last_record[ch][56:55] != 2'b11)
        fail($sformatf("tracking: channel %0d on the late side peak gave correction %b, expected 11",
                       ch, last_record[ch][56:55]));
      if (rec_count[ch] == 2 && quarter[i] == -2 && last_record[ch][56:55] != 2'b01)
        fail($sformatf("tracking: channel %0d on the early side peak gave correction %b, expected 01",
                       ch, last_record[ch][56:55]));
    end
    $display("tracking: %0d bump-jump corrections at the second epoch", corrections);

    // channel 44: the correction applies; the phase word shows it
    readback_nco(44, 2);
    wait_blocks(1);
    readback_nco(44, 2);

    // channel 3 restarts on the main peak; a correction left pending from
    // before the stop would put it half a chip off. The code repeats every
    // 1023 chips, so the start phase is moved up by whole periods to end
    // the first epoch within about 19 blocks.
    named = next_block() + 3;
    phase = wrap_phase(base + longint'(named - first_block) * rate);
    while (phase + 1023 * CHIP < EPOCH)
      phase += 1023 * CHIP;
    launch(3, phase, rate);
    start_channel(3, named);
    wait_records(12, 3, 6);
    wait_records(3, 3, 24);
    wait_blocks(2);
  endtask

  // ===========================================================================
  // Run: ring (register map, refusals, NCO writes at every slot offset)
  // ===========================================================================

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] response;
    logic [31:0] loop_values [3][4];
    logic [15:0] none_on [4];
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
    wait_code_loaded();
    launch(7, 500 * CHIP, RATE_085, 32'h0040_0000);
    launch(38, 900 * CHIP, RATE_085, -32'sh0030_0000);
    number = next_block() + 6;
    start_channel(7, number);
    start_channel(38, number);
    wait_for_block(number + 1);
    for (int offset = 0; offset < 16; offset++) begin
      ch   = offset % 2 ? 38 : 7;
      word = offset % 4;
      wait_block_position(4 * offset % 64);
      case (word)
        0:       data = $urandom;
        1:       data = 32'($urandom_range(32'h0100_0000)) - 32'h0080_0000;
        2:       data = 32'(longint'($urandom_range(1500) + 100) * CHIP);
        default: data = 32'(RATE_085 + longint'($urandom_range(2000000)) - 1000000);
      endcase
      write_nco(ch, word, data, at_block);
      if (word == 0 || word == 2)
        readback_nco(ch, word, 1'b1, data);
      else
        reg_expect(1 + ch / 16, REG_NCO + 16'((ch % 16) * 4 + word), data, 32'hFFFF_FFFF,
                   "rate word after a write to a running channel");
    end

    // end the first epochs soon; the sums hold every write above
    write_nco(7, 2, 32'(EPOCH - 2 * RATE_085 - CHIP / 5), at_block);
    write_nco(38, 2, 32'(EPOCH - 3 * RATE_085 + CHIP / 7), at_block);
    wait_records(7, 1, 8);
    wait_records(38, 1, 8);

    // loop state of a running channel, mid-epoch, then a short second epoch
    wait_blocks(2);
    write_loop_state(7, 0, 32'h0000_1000);
    write_loop_state(7, 1, 32'(RATE_085));
    write_loop_state(7, 2, 32'h0300_0000);
    write_loop_state(7, 3, 32'h1);
    write_nco(7, 2, 32'(EPOCH - 2 * RATE_085), at_block);
    wait_records(7, 2, 8);

    // a start at a block already past takes the next block
    stop_channel(38);
    reg_read(3, REG_ENABLE, value);
    if (value[38 % 16])
      fail("ENABLE bit of channel 38 still set after STOP");
    launch(38, EPOCH - 2 * RATE_085, RATE_085);
    number = current_block() - 5;
    start_channel(38, number, 1'b0);
    if (start_at[38] < current_block() || start_at[38] > current_block() + 2)
      fail($sformatf("START at past block %0d answered block %0d, the stream is in block %0d",
                     number, start_at[38], current_block()));
    wait_records(38, 2, 8);

    // requests are refused while rst_n is low
    settle_before_reset();
    fork
      pulse_core_reset(1200, 0.0);
      begin
        wait_cycles(40);
        reg_status(RING_READ, 0, REG_ID, STATUS_REFUSED, "top read in core reset");
        reg_status(RING_WRITE, 0, REG_BUMPJUMP, STATUS_REFUSED, "top write in core reset");
        reg_status(RING_READ, 3, 16'h0000, STATUS_REFUSED, "partition read in core reset");
        reg_status(RING_WRITE, 2, REG_START, STATUS_REFUSED, "partition START in core reset");
      end
    join
    wait_cycles(8);
    reg_expect(0, REG_BUMPJUMP, BUMPJUMP_RESET, 32'hFFFF_FFFF, "BUMPJUMP after core reset");
    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    check_enables(none_on, "after core reset");
    start_stream(SMP_RANDOM);
    sync_block_number();
  endtask

  // ===========================================================================
  // Run: dump (backpressure, overflow, DROPS and STATUS)
  // ===========================================================================

  task automatic test_dump();
    int          first_block;
    int          at_block;
    int          ch;
    logic [31:0] value;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    for (int k = 0; k < 32; k++) begin
      ch = (k % 4) * 16 + k / 4 * 2;
      make_code(ch, CODE_RANDOM);
      load_code(ch);
    end
    for (int k = 0; k < 32; k++) begin
      ch = (k % 4) * 16 + k / 4 * 2;
      launch(ch, EPOCH - 2 * RATE_085 + CHIP * k / 16, RATE_085, 32'(k) << 22);
    end
    wait_code_loaded();
    first_block = next_block() + 6;
    for (int k = 0; k < 32; k++)
      start_channel((k % 4) * 16 + k / 4 * 2, first_block);

    // 32 records meet a stalled output
    allow_drops = 1'b1;
    wait_for_block(first_block);
    dump_ready_mode = READY_LOW;
    wait_blocks(4);
    dump_ready_mode    = READY_RANDOM;
    dump_ready_percent = 40;
    wait_blocks(3);
    drain_model(MODEL_LAG);
    $display("dump: %0d records dropped in the overflow", dropped_records);
    if (dropped_records == 0)
      fail("dump: 32 records met a stalled output and none was dropped");
    reg_expect(0, REG_DROPS, 32'(dropped_records), 32'hFFFF, "DROPS after the overflow");
    reg_expect(0, REG_STATUS, 32'h1, 32'h1, "STATUS overflow flag");
    write_top(REG_STATUS, 32'h1);
    reg_expect(0, REG_STATUS, 32'h0, 32'h1, "STATUS after write 1 to clear");
    write_top(REG_DROPS, 32'h0);
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS after a write");

    // staggered epochs under backpressure: nothing may be lost
    allow_drops        = 1'b0;
    dropped_records    = 0;
    dump_ready_percent = 25;
    for (int k = 0; k < 8; k++) begin
      ch = (k % 4) * 16 + k / 4 * 2;
      write_nco(ch, 2, 32'(EPOCH - RATE_085 - CHIP * (k % 3)), at_block);
      wait_blocks(1);
    end
    wait_blocks(4);
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS under backpressure");
    reg_expect(0, REG_STATUS, 32'h0, 32'h1, "STATUS under backpressure");
  endtask

  // ===========================================================================
  // Run: mbist (TAP, memory BIST, resets during a run)
  // ===========================================================================

  task automatic test_mbist();
    logic [63:0] value;
    logic [10:0] status;
    logic [3:0]  captured;
    logic [15:0] none_on [4];
    int          first_block;
    int          list [4] = '{2, 23, 40, 61};

    // identification and bypass
    tap_reset();
    tap_check_idcode("IDCODE after Test-Logic-Reset");
    tap_scan_ir(IR_BYPASS, captured);
    tap_scan_dr(16, 64'h0000_0000_0000_B5A3, value);
    if (value[15:0] !== 16'h6B46)
      fail($sformatf("BYPASS shifted %h out for B5A3 in, expected 6B46", value[15:0]));
    tap_scan_ir(IR_IDCODE, captured);
    tap_check_idcode("IDCODE instruction");

    // channels running before the test
    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i]) begin
      make_code(list[i], CODE_RANDOM);
      load_code(list[i]);
    end
    wait_code_loaded();
    foreach (list[i])
      launch(list[i], 1000 * CHIP, RATE_085);
    first_block = next_block() + 5;
    foreach (list[i])
      start_channel(list[i], first_block);
    wait_for_block(first_block + 2);

    // run 1, with a test reset alone in the middle; the run goes on
    drain_model(MODEL_LAG);
    mbist_start();
    foreach (list[i])
      queue_op(OP_STOP, list[i], 0, 64'h0, 0, current_block() + 1);
    mbist_expect_busy();
    reg_status(RING_READ, 2, REG_ENABLE, STATUS_REFUSED, "partition read during memory BIST");
    reg_status(RING_READ, 0, REG_BUMPJUMP, STATUS_REFUSED, "top read during memory BIST");
    #1234.5;
    jtag_trst_n = 1'b0;
    #100.0;
    jtag_trst_n = 1'b1;
    tap_idle();
    tap_check_idcode("IDCODE right after jtag_trst_n");
    mbist_wait(status);
    mbist_expect_pass(status, "run with jtag_trst_n pulsed");
    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    check_enables(none_on, "after memory BIST");
    foreach (list[i])
      started[list[i]] = 1'b0;

    // the memories hold nothing now; reload and run again
    foreach (list[i])
      load_code(list[i]);
    wait_code_loaded();
    foreach (list[i])
      launch(list[i], EPOCH - 2 * RATE_085 - CHIP * i, RATE_085);
    first_block = next_block() + 4;
    foreach (list[i])
      start_channel(list[i], first_block);
    foreach (list[i])
      wait_records(list[i], 1, 10);

    // run 2, cut by a core reset alone
    settle_before_reset();
    mbist_start();
    mbist_expect_busy();
    pulse_core_reset(20, 1.7);
    wait_cycles(20);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr(11, 64'h0, value);
    if (value[0])
      fail($sformatf("memory BIST still busy after a core reset, status %b", value[10:0]));

    // run 3, with a ring reset alone in the middle
    mbist_start();
    mbist_expect_busy();
    ring_cut_allowed = 1'b1;
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cut_allowed = 1'b0;
    mbist_wait(status);
    mbist_expect_pass(status, "run with ring_rst_n pulsed");
    reg_expect(0, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID after memory BIST");
    check_enables(none_on, "after memory BIST");

    // channels work again after a reload
    start_stream(SMP_RANDOM);
    sync_block_number();
    foreach (list[i])
      load_code(list[i]);
    wait_code_loaded();
    foreach (list[i])
      launch(list[i], EPOCH - 2 * RATE_085 - CHIP * i, RATE_085);
    first_block = next_block() + 4;
    foreach (list[i])
      start_channel(list[i], first_block);
    foreach (list[i])
      wait_records(list[i], 1, 10);
  endtask

  // ===========================================================================
  // Run: resets (each domain alone, mid-traffic, access right after)
  // ===========================================================================

  task automatic start_four(input int list [4], input int lead, input bit reload);
    int first_block;
    if (reload) begin
      foreach (list[i])
        load_code(list[i]);
      wait_code_loaded();
    end
    foreach (list[i])
      launch(list[i], EPOCH - 3 * RATE_085 + CHIP * i / 3, RATE_085, 32'(i) << 24);
    first_block = next_block() + lead;
    foreach (list[i])
      start_channel(list[i], first_block);
  endtask

  task automatic test_resets();
    int          list [4] = '{9, 30, 33, 54};
    logic [31:0] value;
    logic [7:0]  status;
    logic [63:0] tap_value;
    logic [15:0] none_on [4];
    bit          answered;
    bit          retried;
    int          at_block;

    dump_ready_mode    = READY_RANDOM;
    dump_ready_percent = 80;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (list[i])
      make_code(list[i], CODE_RANDOM);
    start_four(list, 4, 1'b1);
    foreach (list[i])
      wait_records(list[i], 1, 10);

    // ring reset alone while a read is in flight; the host drops the read,
    // and its next request enters in the first ring cycle after release
    fork
      begin
        ring_access(RING_READ, 4, REG_NCO + 16'((54 % 16) * 4 + 3), 32'h0, status, value, answered, 300);
        if (answered && !(status == STATUS_DONE && value == 32'(RATE_085)) && status != STATUS_REFUSED)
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
      end
    join
    ring_abort = 1'b0;
    retried    = 1'b0;
    ring_access(RING_READ, 0, REG_ID, 32'h0, status, value, answered, 200);
    if (!answered) begin
      retried = 1'b1;
      ring_access(RING_READ, 0, REG_ID, 32'h0, status, value, answered, 200);
    end
    ring_cut_allowed = 1'b0;
    if (!answered || status != STATUS_DONE || value != TOP_ID)
      fail($sformatf("top ID after a ring reset: answered %0b status %0d value %h", answered, status, value));
    $display("resets: first request after the ring reset %s", retried ? "was lost and retried" : "was served");
    foreach (list[i])
      reg_expect(1 + list[i] / 16, REG_NCO + 16'((list[i] % 16) * 4 + 3), 32'(RATE_085), 32'hFFFF_FFFF,
                 "code rate after a ring reset");

    // test reset alone in the middle of a scan; the core goes on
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
    jtag_trst_n = 1'b0;
    @(posedge jtag_tck);
    #5.0;
    jtag_trst_n = 1'b1;
    tap_idle();
    tap_check_idcode("IDCODE in the first cycles after jtag_trst_n");

    // core reset alone: code load, ring read and dumps in flight
    foreach (list[i])
      write_nco(list[i], 2, 32'(EPOCH - RATE_085 * (i + 2)), at_block);
    foreach (list[i])
      wait_records(list[i], 2, 8);
    wait_blocks(1);
    settle_before_reset();
    make_code(17, CODE_RANDOM);
    load_code(17);
    fork
      begin
        ring_access(RING_READ, 2, REG_NCO + 16'((30 % 16) * 4 + 3), 32'h0, status, value, answered, 400);
        if (!answered || (status == STATUS_DONE && value != 32'(RATE_085)) || status > STATUS_REFUSED)
          fail($sformatf("read cut by a core reset: answered %0b status %0d value %h", answered, status, value));
      end
      begin
        wait_cycles(6);
        pulse_core_reset(1200, 2.3);
      end
      begin
        wait_cycles(60);
        reg_status(RING_READ, 1, REG_ENABLE, STATUS_REFUSED, "partition read in core reset");
        reg_status(RING_READ, 0, REG_STATUS, STATUS_REFUSED, "top read in core reset");
      end
    join

    // The code beat held at the port is taken in the first cycles after
    // release, and a ring read meets the release; refused and done are both
    // allowed for that read.
    if (!code_valid)
      fail("no code beat was waiting at the port when rst_n rose");
    ring_access(RING_READ, 0, REG_BUMPJUMP, 32'h0, status, value, answered, 200);
    if (!answered || (status == STATUS_DONE && value != BUMPJUMP_RESET) || status > STATUS_REFUSED)
      fail($sformatf("first read after core reset: answered %0b status %0d value %h", answered, status, value));
    wait_cycles(8);
    for (int part = 0; part < 4; part++)
      none_on[part] = 16'h0000;
    check_enables(none_on, "after core reset");
    reg_expect(0, REG_DROPS, 32'h0, 32'hFFFF, "DROPS after core reset");

    // codes are undefined after a core reset: reload them all
    start_stream(SMP_RANDOM);
    sync_block_number();
    wait_code_loaded();
    write_top(REG_GAINS, GAINS_FROZEN);
    list[1] = 17;
    start_four(list, 4, 1'b1);
    foreach (list[i])
      wait_records(list[i], 1, 10);
  endtask

  // ===========================================================================
  // Run: blockstart (rst_n released at each phase of the block)
  // ===========================================================================

  task automatic test_blockstart();
    int list [4] = '{4, 27, 34, 49};
    int first_block;

    foreach (list[i])
      make_code(list[i], CODE_RANDOM);
    for (int phase = 0; phase < 8; phase++) begin
      // release at each quarter of the sample period, then the first sample
      // at another eighth of the block
      pulse_core_reset(12, period_ns * phase / 4.0);
      wait_cycles(5 + 32 * phase + phase % 4);
      dump_ready_mode = READY_ALWAYS;
      start_stream(SMP_RANDOM);
      sync_block_number();
      write_top(REG_GAINS, GAINS_FROZEN);
      start_four(list, 3, 1'b1);
      foreach (list[i])
        wait_records(list[i], 1, 8);
      wait_blocks(1);
      settle_before_reset();
    end
  endtask

  // ===========================================================================
  // Run: codeload (code port at full rate while channels track)
  // ===========================================================================

  task automatic test_codeload();
    int     tracking [4] = '{1, 22, 43, 56};
    int     fresh [8] = '{0, 11, 18, 29, 36, 47, 50, 63};
    int     first_block;
    int     at_block;
    longint load_start;
    int     beats_before;

    dump_ready_mode = READY_ALWAYS;
    start_stream(SMP_RANDOM);
    sync_block_number();
    write_top(REG_GAINS, GAINS_FROZEN);
    foreach (tracking[i]) begin
      make_code(tracking[i], CODE_RANDOM);
      load_code(tracking[i]);
    end
    wait_code_loaded();
    foreach (tracking[i])
      launch(tracking[i], EPOCH - 3 * RATE_085 - CHIP * i, RATE_085, 32'(i) << 23);
    first_block = next_block() + 3;
    foreach (tracking[i])
      start_channel(tracking[i], first_block + 2 * i);

    // every other channel's code at full rate, with the running channels'
    // own images rewritten unchanged between them
    wait_for_block(first_block);
    beats_before = code_accepted;
    load_start   = cycle;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (ch inside {tracking})
        continue;
      make_code(ch, CODE_RANDOM);
      load_code(ch);
      if (ch % 16 == 0)
        foreach (tracking[i])
          load_code(tracking[i]);
    end
    foreach (tracking[i])
      wait_records(tracking[i], 1, 20);
    foreach (tracking[i])
      write_nco(tracking[i], 2, 32'(EPOCH - 2 * RATE_085 - CHIP * i), at_block);
    wait_code_loaded();
    $display("codeload: %0d code beats in %0d cycles", code_accepted - beats_before,
             code_last_cycle - load_start);
    foreach (tracking[i])
      wait_records(tracking[i], 2, 10);

    // newly loaded channels correlate with what was loaded
    foreach (fresh[i])
      launch(fresh[i], EPOCH - 2 * RATE_085 - CHIP * i / 2, RATE_085);
    first_block = next_block() + 4;
    foreach (fresh[i])
      start_channel(fresh[i], first_block);
    foreach (fresh[i])
      wait_records(fresh[i], 1, 10);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    model           = new();
    watchdog_cycles = 150000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (test_name == "workload")
      watchdog_cycles = 200000;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    dump_ready_mode = READY_ALWAYS;
    sig_amplitude   = 3;
    sig_noise       = 1;
    power_up();

    case (test_name)
      "workload":   test_workload();
      "epoch":      test_epoch();
      "tracking":   test_tracking();
      "ring":       test_ring();
      "dump":       test_dump();
      "mbist":      test_mbist();
      "resets":     test_resets();
      "blockstart": test_blockstart();
      "codeload":   test_codeload();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    // stop the stream on a block boundary and judge every record
    while (ring_busy)
      @(posedge clk);
    wait_block_position(0);
    smp_run = 1'b0;
    dump_ready_mode = READY_ALWAYS;
    wait_cycles(1200);
    if (offset_known)
      drain_model(0);
    if (readbacks.size() > 0)
      fail($sformatf("%0d NCO readbacks were never judged", readbacks.size()));
    $display("run %s: %0d cycles, %0d ring requests, %0d dump beats", test_name, cycle,
             ring_requests, dump_beats);
    finish_bench();
  end

endmodule
