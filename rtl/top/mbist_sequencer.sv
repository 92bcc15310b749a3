// ============================================================================
// mbist_sequencer.sv
// Starts and collects the five memory BIST engines
// ============================================================================

module mbist_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  output logic [10:0] status,
  output logic        bist_active,

  output logic [3:0]  part_bist_start,
  input  logic [3:0]  part_bist_done,
  input  logic [3:0]  part_bist_fail,

  output logic        loop_bist_en,
  output logic        loop_bist_a_ren,
  output logic [7:0]  loop_bist_a_addr,
  output logic        loop_bist_b_wen,
  output logic [7:0]  loop_bist_b_addr,
  output logic [31:0] loop_bist_b_din,
  input  logic [31:0] loop_dout
);

  // Engines clear done on their start, and the partitions add input and
  // output registers, so done is ignored for a few cycles after the start.
  localparam logic [3:0] START_LAST  = 4'd8;
  localparam logic [3:0] SETTLE_LAST = 4'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_SETTLE
  } state_t;

  // --------------------------------------------------------------------------
  // Start request from jtag_tck
  // --------------------------------------------------------------------------

  logic request_clk;
  logic request_last;
  logic request_rise;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_clk;
    end
  end

  // A request raised while the core was in reset is ignored: no rise counts
  // until the synchronizer has carried the level through after the release.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign request_rise = request_clk && !request_last && (settle == 2'd3);

  // --------------------------------------------------------------------------
  // Run sequence
  // --------------------------------------------------------------------------

  state_t     state;
  logic [3:0] count;
  logic       engine_start;
  logic [4:0] engine_done;
  logic [4:0] engine_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      count        <= '0;
      engine_start <= 1'b0;
      bist_active  <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_rise) begin
            engine_start <= 1'b1;
            bist_active  <= 1'b1;
            count        <= '0;
            state        <= STATE_START;
          end
        end

        STATE_START: begin
          count <= count + 4'd1;
          if (count == START_LAST) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (&engine_done) begin
            count <= '0;
            state <= STATE_SETTLE;
          end
        end

        // bist_active falls only after the status bits have settled, so that
        // the status crossing into jtag_tck never shows busy low with stale
        // done or fail bits.
        default: begin
          count <= count + 4'd1;
          if (count == SETTLE_LAST) begin
            bist_active <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign part_bist_start = {4{engine_start}};

  // --------------------------------------------------------------------------
  // Loop state SRAM engine
  // --------------------------------------------------------------------------

  logic loop_done;
  logic loop_fail;

  // The engine has no single-port memory, so its single-port outputs are
  // left open and its read data input is tied low.
  /* verilator lint_off PINCONNECTEMPTY */
  mbist_engine #(
    .N1P (0),
    .N2P (1)
  ) u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (engine_start),
    .done                (loop_done),
    .fail                (loop_fail),
    .ram2_bist_en        (loop_bist_en),
    .ram2_bist_a_ren     (loop_bist_a_ren),
    .ram2_bist_a_addr    (loop_bist_a_addr),
    .ram2_bist_b_wen     (loop_bist_b_wen),
    .ram2_bist_b_addr    (loop_bist_b_addr),
    .ram2_bist_b_din     (loop_bist_b_din),
    .ram2_a_dout         (loop_dout),
    .ram1_bist_en        (),
    .ram1_bist_en_access (),
    .ram1_bist_we        (),
    .ram1_bist_addr      (),
    .ram1_bist_din       (),
    .ram1_dout           (64'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign engine_done = {part_bist_done, loop_done};
  assign engine_fail = {part_bist_fail, loop_fail};

  // --------------------------------------------------------------------------
  // Status register
  // --------------------------------------------------------------------------

  logic [4:0] done_seen;
  logic [4:0] fail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      done_seen <= engine_done;
      fail_seen <= engine_fail;
    end
  end

  assign status = {fail_seen, done_seen, bist_active};

endmodule
