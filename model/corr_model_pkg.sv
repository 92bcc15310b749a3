// ============================================================================
// corr_model_pkg.sv    Block-level reference model of Forth-CORR
// ============================================================================

// The fixed interface passes 32-bit numbers of which only the low bits count.
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
// verilator lint_off DECLFILENAME

package corr_model_pkg;

  // ==========================================================================
  // Sizes and fixed values
  // ==========================================================================

  localparam int CHANNELS     = 64;
  localparam int CODE_WORDS   = 64;
  localparam int SAMPLES      = 64;
  localparam int TAPS         = 11;

  localparam longint HALF_CHIP_20 = 64'd1 << 19;
  localparam longint EPOCH_20     = 64'd4092 << 20;
  localparam longint HALF_CHIP_26 = 64'd1 << 25;
  localparam longint QUARTER_26   = 64'd1 << 24;

  localparam logic [31:0] BUMPJUMP_RESET = 32'h0800_0404;
  localparam logic [31:0] GAINS_RESET    = 32'h0A0E_080C;

  // wipe-off LUT
  localparam int COS_LUT  [8] = '{5, 2, -2, -5, -5, -2, 2, 5};
  localparam int SIN_LUT  [8] = '{2, 5, 5, 2, -2, -5, -5, -2};

  // tap order of the accumulator words and dump beats
  localparam int TAP_VE    = 0;
  localparam int TAP_E     = 1;
  localparam int TAP_P     = 2;
  localparam int TAP_L     = 3;
  localparam int TAP_VL    = 4;
  localparam int TAP_USB_E = 5;
  localparam int TAP_USB_P = 6;
  localparam int TAP_USB_L = 7;
  localparam int TAP_LSB_E = 8;
  localparam int TAP_LSB_P = 9;
  localparam int TAP_LSB_L = 10;

  // ==========================================================================
  // Epoch processor result
  // ==========================================================================

  typedef struct {
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    int          correction;
    logic [31:0] state [4];
    bit          mode;
    logic [16:0] code_disc;
    logic [16:0] carr_disc;
    logic [63:0] beat0;
    logic [63:0] beat1;
  } epoch_result_t;

  class corr_model;

    // ========================================================================
    // State
    // ========================================================================

    logic [31:0] bumpjump;
    logic [31:0] gains;

    // code SRAMs and accumulator SRAM words
    logic [63:0] code_image    [CHANNELS][CODE_WORDS];
    logic [31:0] carrier_phase [CHANNELS];
    logic [31:0] carrier_rate  [CHANNELS];
    logic [31:0] code_phase_w  [CHANNELS];
    logic [31:0] code_rate     [CHANNELS];
    logic [31:0] accum_i       [CHANNELS][TAPS];
    logic [31:0] accum_q       [CHANNELS][TAPS];

    // channel control
    bit          enabled       [CHANNELS];
    bit          fresh         [CHANNELS];
    bit          initial_epoch [CHANNELS];
    bit          start_pending [CHANNELS];
    logic [15:0] start_block   [CHANNELS];
    int          correction    [CHANNELS];

    // pending host loads, one per NCO word
    bit          load_pending  [CHANNELS][4];
    logic [31:0] load_data     [CHANNELS][4];
    logic [15:0] load_block    [CHANNELS][4];

    // loop state SRAM of the top
    logic [31:0] loop_state    [CHANNELS][4];

    // expected dump records
    logic [127:0] records      [CHANNELS][$];

    // sums and mode of each channel's latest epoch
    int unsigned epochs_ended  [CHANNELS];
    logic [31:0] epoch_i       [CHANNELS][TAPS];
    logic [31:0] epoch_q       [CHANNELS][TAPS];
    bit          epoch_mode    [CHANNELS];

    bit          seen_block;
    logic [15:0] last_block;

    // blocks whose taps reached past the 128-chip window (see window rule)
    int unsigned window_overruns;

    // wiped samples of the current block, by LUT index
    int          wiped_i       [SAMPLES][8];
    int          wiped_q       [SAMPLES][8];

    function new();
      core_reset();
    endfunction

    // ========================================================================
    // Host side
    // ========================================================================

    // A core reset leaves every SRAM undefined, so the codes, NCO words and
    // loop state go to X and the host must reload them before a start.
    function void core_reset();
      bumpjump = BUMPJUMP_RESET;
      gains    = GAINS_RESET;
      /*verilator unroll_disable*/
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int w = 0; w < CODE_WORDS; w++)
          code_image[ch][w] = 'x;
        carrier_phase[ch] = 'x;
        carrier_rate[ch]  = 'x;
        code_phase_w[ch]  = 'x;
        code_rate[ch]     = 'x;
        for (int tap = 0; tap < TAPS; tap++) begin
          accum_i[ch][tap] = 'x;
          accum_q[ch][tap] = 'x;
        end
        enabled[ch]       = 0;
        fresh[ch]         = 0;
        initial_epoch[ch] = 0;
        start_pending[ch] = 0;
        start_block[ch]   = '0;
        correction[ch]    = 0;
        for (int w = 0; w < 4; w++) begin
          load_pending[ch][w] = 0;
          load_data[ch][w]    = '0;
          load_block[ch][w]   = '0;
          loop_state[ch][w]   = 'x;
        end
        records[ch].delete();
        epochs_ended[ch] = 0;
        epoch_mode[ch]   = 0;
      end
      seen_block      = 0;
      last_block      = '0;
      window_overruns = 0;
    endfunction

    function void code_write(int unsigned ch64, int unsigned word, logic [63:0] data);
      code_image[ch64 % CHANNELS][word % CODE_WORDS] = data;
    endfunction

    // An enabled channel takes the word as a pending load at the prefetch of
    // at_block. A disabled one (a start still pending counts as disabled)
    // takes it into the SRAM at once.
    function void nco_write(int unsigned ch64, int unsigned word, logic [31:0] data,
                            int unsigned at_block);
      int unsigned ch = ch64 % CHANNELS;
      int unsigned w  = word % 4;
      if (enabled[ch]) begin
        load_pending[ch][w] = 1;
        load_data[ch][w]    = data;
        load_block[ch][w]   = at_block[15:0];
      end else begin
        sram_write(ch, w, data);
      end
    endfunction

    // A start on a channel that is already enabled restarts it at the named
    // block, as a start on a stopped channel would.
    function void channel_start(int unsigned ch64, int unsigned at_block);
      int unsigned ch = ch64 % CHANNELS;
      start_pending[ch] = 1;
      start_block[ch]   = at_block[15:0];
    endfunction

    // Stop also drops a start that has not yet taken effect.
    function void channel_stop(int unsigned ch64);
      int unsigned ch = ch64 % CHANNELS;
      enabled[ch]       = 0;
      start_pending[ch] = 0;
      correction[ch]    = 0;
      for (int w = 0; w < 4; w++)
        load_pending[ch][w] = 0;
    endfunction

    function void set_bumpjump(logic [31:0] value);
      bumpjump = value;
    endfunction

    function void set_gains(logic [31:0] value);
      gains = value;
    endfunction

    function void loop_state_write(int unsigned ch64, int unsigned word, logic [31:0] data);
      loop_state[ch64 % CHANNELS][word % 4] = data;
    endfunction

    function logic [31:0] loop_state_read(int unsigned ch64, int unsigned word);
      return loop_state[ch64 % CHANNELS][word % 4];
    endfunction

    function logic [31:0] nco_read(int unsigned ch64, int unsigned word);
      int unsigned ch = ch64 % CHANNELS;
      case (word % 4)
        0:       return carrier_phase[ch];
        1:       return carrier_rate[ch];
        2:       return code_phase_w[ch];
        default: return code_rate[ch];
      endcase
    endfunction

    function int unsigned records_pending(int unsigned ch64);
      return records[ch64 % CHANNELS].size();
    endfunction

    function logic [127:0] pop_record(int unsigned ch64);
      int unsigned ch = ch64 % CHANNELS;
      if (records[ch].size() == 0)
        return 'x;
      return records[ch].pop_front();
    endfunction

    // Phase of the next block, with any load or correction that its prefetch
    // would apply. Nothing is changed.
    function logic [31:0] code_phase(int unsigned ch64);
      logic [31:0] words [4];
      int          pending;
      prefetch(ch64 % CHANNELS, next_block(), 0, words, pending);
      return words[2];
    endfunction

    function bit full_boc(int unsigned ch64);
      return loop_state[ch64 % CHANNELS][3][0] === 1'b1;
    endfunction

    // ========================================================================
    // Block processing
    // ========================================================================

    function void block(logic [7:0] samples [64], int unsigned number);
      logic [15:0] blk = number[15:0];

      // wipe-off of every sample at the eight LUT phases
      /*verilator unroll_disable*/
      for (int k = 0; k < SAMPLES; k++) begin
        int i = int'($signed(samples[k][7:4]));
        int q = int'($signed(samples[k][3:0]));
        for (int m = 0; m < 8; m++) begin
          wiped_i[k][m] = i * COS_LUT[m] + q * SIN_LUT[m];
          wiped_q[k][m] = q * COS_LUT[m] - i * SIN_LUT[m];
        end
      end

      /*verilator unroll_disable*/
      for (int ch = 0; ch < CHANNELS; ch++)
        channel_block(ch, blk);

      seen_block = 1;
      last_block = blk;
    endfunction

    protected function void channel_block(int unsigned ch, logic [15:0] blk);
      logic [31:0] words [4];
      int          pending;
      int          sum_i [TAPS];
      int          sum_q [TAPS];
      longint      p0;
      longint      p_end;
      bit          last;

      // start at the named block
      if (start_pending[ch] && reached(blk, start_block[ch])) begin
        start_pending[ch] = 0;
        enabled[ch]       = 1;
        fresh[ch]         = 1;
        initial_epoch[ch] = 1;
        correction[ch]    = 0;
      end
      if (!enabled[ch])
        return;

      // prefetch
      prefetch(ch, blk, 1, words, pending);
      correction[ch] = pending;

      // correlate
      correlate(ch, words[0], words[1], words[2], words[3], sum_i, sum_q);

      // epoch test, in 33 bits
      p0    = longint'(words[2]);
      p_end = p0 + longint'(words[3]);
      last  = p_end >= EPOCH_20;
      if (last)
        p_end = p_end - EPOCH_20;

      // flush
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [31:0] add_i = 32'(sum_i[tap]);
        logic [31:0] add_q = 32'(sum_q[tap]);
        if (fresh[ch]) begin
          accum_i[ch][tap] = add_i;
          accum_q[ch][tap] = add_q;
        end else begin
          accum_i[ch][tap] = accum_i[ch][tap] + add_i;
          accum_q[ch][tap] = accum_q[ch][tap] + add_q;
        end
      end
      fresh[ch] = last;

      // phase write-back
      carrier_phase[ch] = words[0] + (words[1] << 6);
      code_phase_w[ch]  = p_end[31:0];

      if (last)
        end_epoch(ch, words[1], words[3]);
    endfunction

    // Applies the host loads due at this block, then the pending half-chip
    // correction. Returns the words the block runs with and the correction
    // still pending afterwards. With commit set, the loads are consumed and
    // the words stand in the SRAM.
    protected function void prefetch(int unsigned ch, logic [15:0] blk, bit commit,
                                     output logic [31:0] words [4], output int pending);
      longint phase;

      words[0] = carrier_phase[ch];
      words[1] = carrier_rate[ch];
      words[2] = code_phase_w[ch];
      words[3] = code_rate[ch];
      pending  = correction[ch];

      // host loads; a code phase load replaces the correction
      for (int w = 0; w < 4; w++)
        if (load_pending[ch][w] && reached(blk, load_block[ch][w])) begin
          words[w] = load_data[ch][w];
          if (w == 2)
            pending = 0;
          if (commit)
            load_pending[ch][w] = 0;
        end

      // half-chip correction
      // A correction that would take the phase below chip 0, or to chip 4092
      // or beyond, waits for the next block so that no epoch is cut short.
      phase = longint'(words[2]);
      if (pending < 0 && phase >= HALF_CHIP_20) begin
        words[2] = 32'(phase - HALF_CHIP_20);
        pending  = 0;
      end else if (pending > 0 && phase + HALF_CHIP_20 < EPOCH_20) begin
        words[2] = 32'(phase + HALF_CHIP_20);
        pending  = 0;
      end

      if (commit)
        for (int w = 0; w < 4; w++)
          sram_write(ch, w, words[w]);
    endfunction

    // ========================================================================
    // Correlator
    // ========================================================================

    // Window selection. With the earliest tap below chip 0 every tap is
    // indexed 4092 chips higher. The pair is (w, w+1); for w = 63 the upper
    // half is word 0 from chip 4 on, because chips 4092 to 4095 of word 63
    // already repeat chips 0 to 3. Below the rate limit every index stays
    // under 124; a block that reaches further is counted in window_overruns.
    protected function void correlate(int unsigned ch,
                                      logic [31:0] f0, logic [31:0] frate,
                                      logic [31:0] p0, logic [31:0] rate,
                                      output int sum_i [TAPS], output int sum_q [TAPS]);
      logic [127:0] window;
      longint       earliest;
      longint       base;
      longint       offset;
      longint       q;
      longint       t;
      longint       index;
      logic [31:0]  phi;
      int           wi;
      int           wq;
      bit           x_negative;
      bit           y_negative;
      int           wi_x;
      int           wq_x;
      int           wi_y;
      int           wq_y;
      int           usb_i;
      int           usb_q;
      int           lsb_i;
      int           lsb_q;
      bit           overrun;

      for (int tap = 0; tap < TAPS; tap++) begin
        sum_i[tap] = 0;
        sum_q[tap] = 0;
      end

      // window
      earliest = longint'(p0) - HALF_CHIP_20;
      offset   = (earliest < 0) ? 4092 : 0;
      begin
        int w = int'((earliest + (offset <<< 20)) >>> 26);
        if (w == 63)
          window = {4'b0000, code_image[ch][0][63:4], code_image[ch][63]};
        else
          window = {code_image[ch][w + 1], code_image[ch][w]};
        base = longint'(w) * 64;
      end
      overrun = 0;

      // Unrolling this loop in Verilator makes the model several times slower.
      /*verilator unroll_disable*/
      for (int k = 0; k < SAMPLES; k++) begin
        // carrier wipe-off
        phi = f0 + frate * k;
        wi  = wiped_i[k][phi[31:29]];
        wq  = wiped_q[k][phi[31:29]];

        q = (longint'(p0) <<< 6) + longint'(rate) * k;

        // full-BOC taps VE, E, P, L, VL
        // Signs are applied by negation, because multiplies by one are
        // calls in Verilator's output and cost most of the run time.
        for (int tap = 0; tap < 5; tap++) begin
          t     = q + (longint'(tap) - 2) * QUARTER_26;
          index = (t >>> 26) + offset - base;
          if (index > 123 || index < 0)
            overrun = 1;
          if (window[index[6:0]] ^ t[25]) begin
            sum_i[tap] -= wi;
            sum_q[tap] -= wq;
          end else begin
            sum_i[tap] += wi;
            sum_q[tap] += wq;
          end
        end

        // sideband taps E, P, L
        for (int j = 0; j < 3; j++) begin
          t     = q + (longint'(j) - 1) * HALF_CHIP_26;
          index = (t >>> 26) + offset - base;

          // phasor (x, y) at -45 + 90u degrees, x negative for u = 2, 3, y for u = 0, 3
          x_negative = t[25];
          y_negative = ~(t[24] ^ t[25]);
          wi_x = x_negative ? -wi : wi;
          wq_x = x_negative ? -wq : wq;
          wi_y = y_negative ? -wi : wi;
          wq_y = y_negative ? -wq : wq;
          usb_i = wi_x + wq_y;
          usb_q = wq_x - wi_y;
          lsb_i = wi_x - wq_y;
          lsb_q = wq_x + wi_y;

          if (window[index[6:0]]) begin
            sum_i[TAP_USB_E + j] -= usb_i;
            sum_q[TAP_USB_E + j] -= usb_q;
            sum_i[TAP_LSB_E + j] -= lsb_i;
            sum_q[TAP_LSB_E + j] -= lsb_q;
          end else begin
            sum_i[TAP_USB_E + j] += usb_i;
            sum_q[TAP_USB_E + j] += usb_q;
            sum_i[TAP_LSB_E + j] += lsb_i;
            sum_q[TAP_LSB_E + j] += lsb_q;
          end
        end
      end

      // block sums are 16 bits
      for (int tap = 0; tap < TAPS; tap++) begin
        sum_i[tap] = int'($signed(sum_i[tap][15:0]));
        sum_q[tap] = int'($signed(sum_q[tap][15:0]));
      end

      if (overrun)
        window_overruns++;
    endfunction

    // ========================================================================
    // Epoch end
    // ========================================================================

    protected function void end_epoch(int unsigned ch, logic [31:0] frate, logic [31:0] rate);
      logic [31:0]   dump_i [TAPS];
      logic [31:0]   dump_q [TAPS];
      logic [31:0]   state  [4];
      epoch_result_t result;

      for (int tap = 0; tap < TAPS; tap++) begin
        dump_i[tap] = accum_i[ch][tap];
        dump_q[tap] = accum_q[ch][tap];
      end
      for (int w = 0; w < 4; w++)
        state[w] = loop_state[ch][w];

      result = epoch_step(ch, dump_i, dump_q, frate, rate, initial_epoch[ch], state,
                          bumpjump, gains);
      initial_epoch[ch] = 0;

      epochs_ended[ch]++;
      epoch_i[ch]    = dump_i;
      epoch_q[ch]    = dump_q;
      epoch_mode[ch] = result.mode;

      // loop state, NCO update, record
      for (int w = 0; w < 4; w++)
        loop_state[ch][w] = result.state[w];
      carrier_rate[ch] = result.carrier_rate;
      code_rate[ch]    = result.code_rate;
      correction[ch]   = result.correction;
      records[ch].push_back({result.beat0, result.beat1});
    endfunction

    // ========================================================================
    // Epoch processor arithmetic
    // ========================================================================

    static function longint magnitude(logic [31:0] i, logic [31:0] q);
      longint a = abs32(i);
      longint b = abs32(q);
      longint m = (a > b) ? a + (b >> 1) : b + (a >> 1);
      return sat_u32(m);
    endfunction

    static function longint abs32(logic [31:0] value);
      longint v = longint'($signed(value));
      return (v < 0) ? -v : v;
    endfunction

    static function longint sat_u32(longint value);
      return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
    endfunction

    static function int bit_length(longint unsigned value);
      int n = 0;
      while (value != 0) begin
        value = value >> 1;
        n++;
      end
      return n;
    endfunction

    static function longint norm(longint x, longint unsigned s);
      int n = bit_length(s) - 16;
      if (n < 0)
        n = 0;
      return x >>> n;
    endfunction

    static function logic [16:0] sat17(longint value);
      if (value > 65535)
        return 17'h0FFFF;
      if (value < -65536)
        return 17'h10000;
      return value[16:0];
    endfunction

    static function logic [31:0] term(logic [16:0] disc, logic [4:0] shift);
      longint d = longint'($signed(disc));
      longint v = (d <<< 16) >>> shift;
      return v[31:0];
    endfunction

    // sign(I) * Q of one prompt, 33-bit signed
    static function longint costas(logic [31:0] i, logic [31:0] q);
      longint value = longint'($signed(q));
      return i[31] ? -value : value;
    endfunction

    // Pull-in sums the terms of the two sideband prompts and normalizes by
    // the sum of their four absolute values, which is 34 bits wide and never
    // saturates. Full-BOC lock takes the full-BOC prompt alone.
    static function logic [16:0] carrier_disc(bit mode, logic [31:0] dump_i [TAPS],
                                              logic [31:0] dump_q [TAPS]);
      if (mode)
        return sat17(norm(costas(dump_i[TAP_P], dump_q[TAP_P]),
                          abs32(dump_i[TAP_P]) + abs32(dump_q[TAP_P])));
      return sat17(norm(costas(dump_i[TAP_USB_P], dump_q[TAP_USB_P]) +
                        costas(dump_i[TAP_LSB_P], dump_q[TAP_LSB_P]),
                        abs32(dump_i[TAP_USB_P]) + abs32(dump_q[TAP_USB_P]) +
                        abs32(dump_i[TAP_LSB_P]) + abs32(dump_q[TAP_LSB_P])));
    endfunction

    static function logic [7:0] sat8_inc(logic [7:0] value);
      return (value == 8'hFF) ? value : value + 8'd1;
    endfunction

    // One epoch of one channel: front end, discriminators, loop filters and
    // the bump-jump decision. Pure, so that it can be checked alone.
    static function epoch_result_t epoch_step(int unsigned ch64,
                                              logic [31:0] dump_i [TAPS],
                                              logic [31:0] dump_q [TAPS],
                                              logic [31:0] frate, logic [31:0] rate,
                                              bit initial_state, logic [31:0] state [4],
                                              logic [31:0] bumpjump_reg,
                                              logic [31:0] gains_reg);
      epoch_result_t r;
      longint        mag [5];
      longint        env_e, env_l;
      longint        d_early, d_late;
      logic [31:0]   w0, w1, w2, w3;
      logic [7:0]    epoch_count, lock_cnt, vl_cnt, ve_cnt;
      logic [7:0]    threshold, lock_count;
      logic [15:0]   lock_threshold;
      longint        disc_abs;
      bit            mode, mode_next;

      // front end
      for (int tap = 0; tap < 5; tap++)
        mag[tap] = magnitude(dump_i[tap], dump_q[tap]);
      env_e = sat_u32(magnitude(dump_i[TAP_USB_E], dump_q[TAP_USB_E]) +
                      magnitude(dump_i[TAP_LSB_E], dump_q[TAP_LSB_E]));
      env_l = sat_u32(magnitude(dump_i[TAP_USB_L], dump_q[TAP_USB_L]) +
                      magnitude(dump_i[TAP_LSB_L], dump_q[TAP_LSB_L]));

      // loop state
      if (initial_state) begin
        w0 = frate;
        w1 = rate;
        w2 = '0;
        w3 = '0;
      end else begin
        w0 = state[0];
        w1 = state[1];
        w2 = state[2];
        w3 = state[3];
      end
      {epoch_count, lock_cnt, vl_cnt, ve_cnt} = w2;
      mode = w3[0];

      // code discriminator
      d_early     = mode ? mag[TAP_E] : env_e;
      d_late      = mode ? mag[TAP_L] : env_l;
      r.code_disc = sat17(norm(d_late - d_early, longint'(d_early + d_late)));

      // carrier discriminator
      r.mode      = mode;
      r.carr_disc = carrier_disc(mode, dump_i, dump_q);

      // loop filters
      w0             = w0 + term(r.carr_disc, gains_reg[12:8]);
      r.carrier_rate = w0 + term(r.carr_disc, gains_reg[4:0]);
      w1             = w1 + term(r.code_disc, gains_reg[28:24]);
      r.code_rate    = w1 + term(r.code_disc, gains_reg[20:16]);

      // bump-jump
      threshold      = bumpjump_reg[7:0];
      lock_count     = bumpjump_reg[15:8];
      lock_threshold = bumpjump_reg[31:16];
      r.correction   = 0;
      if (mode && threshold != 0) begin
        ve_cnt = (mag[TAP_VE] > mag[TAP_P]) ? sat8_inc(ve_cnt) : ((ve_cnt > 0) ? ve_cnt - 8'd1 : 8'd0);
        vl_cnt = (mag[TAP_VL] > mag[TAP_P]) ? sat8_inc(vl_cnt) : ((vl_cnt > 0) ? vl_cnt - 8'd1 : 8'd0);
        if (ve_cnt >= threshold) begin
          r.correction = -1;
          ve_cnt       = '0;
          vl_cnt       = '0;
        end else if (vl_cnt >= threshold) begin
          r.correction = 1;
          ve_cnt       = '0;
          vl_cnt       = '0;
        end
      end else begin
        ve_cnt = '0;
        vl_cnt = '0;
      end

      // lock counter and mode
      mode_next = mode;
      if (!mode) begin
        disc_abs = longint'($signed(r.code_disc));
        if (disc_abs < 0)
          disc_abs = -disc_abs;
        lock_cnt = (disc_abs < longint'(lock_threshold)) ? sat8_inc(lock_cnt) : 8'd0;
        if (lock_count != 0 && lock_cnt >= lock_count) begin
          mode_next = 1;
          lock_cnt  = '0;
        end
      end else begin
        lock_cnt = '0;
      end
      epoch_count = epoch_count + 8'd1;

      r.state[0] = w0;
      r.state[1] = w1;
      r.state[2] = {epoch_count, lock_cnt, vl_cnt, ve_cnt};
      r.state[3] = {31'b0, mode_next};

      // dump record
      r.beat0 = {dump_i[TAP_P], dump_q[TAP_P]};
      r.beat1 = {6'(ch64), mode_next, correction_code(r.correction), epoch_count,
                 13'b0, r.code_disc, r.carr_disc};
      return r;
    endfunction

    static function logic [1:0] correction_code(int value);
      if (value > 0)
        return 2'b01;
      if (value < 0)
        return 2'b11;
      return 2'b00;
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    // block numbers are 16 bits and wrap
    static function bit reached(logic [15:0] blk, logic [15:0] target);
      logic [15:0] distance = blk - target;
      return !distance[15];
    endfunction

    protected function logic [15:0] next_block();
      return seen_block ? last_block + 16'd1 : 16'd0;
    endfunction

    protected function void sram_write(int unsigned ch, int unsigned word, logic [31:0] data);
      case (word)
        0:       carrier_phase[ch] = data;
        1:       carrier_rate[ch]  = data;
        2:       code_phase_w[ch]  = data;
        default: code_rate[ch]     = data;
      endcase
    endfunction

  endclass

endpackage

// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on DECLFILENAME
