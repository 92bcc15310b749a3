// ============================================================================
// nco_update_port.sv
// NCO update queue and handshake towards one partition
// ============================================================================

module nco_update_port #(
  parameter int EPOCH_UPDATE_LIMIT = 100,
  parameter int PART_FLUSH_TO_DUMP = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [3:0]  push_channel,
  input  logic [31:0] push_carrier_rate,
  input  logic [31:0] push_code_rate,
  input  logic [1:0]  push_correction,
  input  logic [15:0] push_stamp,
  input  logic        push_contended,
  output logic [1:0]  occupancy,

  output logic        nco_valid,
  output logic [3:0]  nco_channel,
  output logic [31:0] nco_carrier_rate,
  output logic [31:0] nco_code_rate,
  output logic [1:0]  nco_correction,
  input  logic        nco_done,

  input  logic [15:0] cycle_count,
  output logic        latency_valid,
  output logic [15:0] latency
);

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // The head drives the partition pins directly and stays stable until the
  // partition answers. One more update can wait behind it.
  logic        head_valid;
  logic        head_sent;
  logic [15:0] head_stamp;
  logic        head_contended;

  logic        tail_valid;
  logic [3:0]  tail_channel;
  logic [31:0] tail_carrier_rate;
  logic [31:0] tail_code_rate;
  logic [1:0]  tail_correction;
  logic [15:0] tail_stamp;
  logic        tail_contended;

  logic        done_seen;
  logic        retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= nco_done;
    end
  end

  assign retire    = done_seen & head_sent;
  assign occupancy = 2'(head_valid) + 2'(tail_valid);

  logic push_head;
  logic push_tail;
  logic head_load;
  logic head_clk;
  logic tail_clk;

  assign push_head = push & (~head_valid | (retire & ~tail_valid));
  assign push_tail = push & head_valid & ~(retire & ~tail_valid);
  assign head_load = push_head | retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_sent  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (push_head) begin
        head_valid <= 1'b1;
        head_sent  <= 1'b0;
      end else if (retire) begin
        head_valid <= tail_valid;
        head_sent  <= 1'b0;
      end else if (head_valid) begin
        head_sent <= 1'b1;
      end
      if (push_tail) begin
        tail_valid <= 1'b1;
      end else if (retire) begin
        tail_valid <= 1'b0;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_channel      <= 4'd0;
      nco_carrier_rate <= 32'd0;
      nco_code_rate    <= 32'd0;
      nco_correction   <= 2'b00;
      head_stamp       <= 16'd0;
      head_contended   <= 1'b0;
    end else if (push_head) begin
      nco_channel      <= push_channel;
      nco_carrier_rate <= push_carrier_rate;
      nco_code_rate    <= push_code_rate;
      nco_correction   <= push_correction;
      head_stamp       <= push_stamp;
      head_contended   <= push_contended;
    end else begin
      nco_channel      <= tail_channel;
      nco_carrier_rate <= tail_carrier_rate;
      nco_code_rate    <= tail_code_rate;
      nco_correction   <= tail_correction;
      head_stamp       <= tail_stamp;
      head_contended   <= tail_contended;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push_tail),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_channel      <= push_channel;
    tail_carrier_rate <= push_carrier_rate;
    tail_code_rate    <= push_code_rate;
    tail_correction   <= push_correction;
    tail_stamp        <= push_stamp;
    tail_contended    <= 1'b1;
  end

  // One pulse per update, in the first cycle the head holds it.
  assign nco_valid = head_valid & ~head_sent;

  // --------------------------------------------------------------------------
  // Latency
  // --------------------------------------------------------------------------

  // The stamp is taken when dump beat 0 sits in the front end's port
  // register, and the answer is seen one register after the pin as well, so
  // the difference equals the time between the two pins. The partition's own
  // delay from its last flush read to dump beat 0 is added as a constant.
  logic [15:0] latency_now;

  assign latency_now = cycle_count - head_stamp + 16'(PART_FLUSH_TO_DUMP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      latency       <= 16'd0;
    end else begin
      latency_valid <= retire;
      if (retire) begin
        latency <= latency_now;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  queue_not_overrun : assert property (@(posedge clk)
    !(rst_n && push && head_valid && tail_valid && !retire));

  // An update that never waited for another must meet the bound.
  update_latency_bound : assert property (@(posedge clk)
    !(rst_n && retire && !head_contended && latency_now > 16'(EPOCH_UPDATE_LIMIT)));

endmodule
