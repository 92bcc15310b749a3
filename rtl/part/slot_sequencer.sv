// ============================================================================
// slot_sequencer.sv
// Beat input registers and slot and beat counters
// ============================================================================
module slot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [31:0] smp_data,
  input  logic [15:0] smp_block,
  output logic [31:0] beat_data,
  output logic [7:0]  position,
  output logic [7:0]  position_next,
  output logic        frame_valid_next,
  output logic [15:0] block_number,
  output logic        prefetch_phase_read,
  output logic        prefetch_rate_read,
  output logic [3:0]  prefetch_channel
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        in_start;
  logic [31:0] in_data;
  logic [15:0] in_block;
  logic        frame_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_start <= 1'b0;
    end else begin
      in_start <= smp_start;
    end
  end

  // A beat without smp_valid enters as zero samples, so it adds nothing.
  always_ff @(posedge clk) begin
    in_data  <= smp_valid ? smp_data : 32'h0;
    in_block <= smp_block;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  assign position_next    = in_start ? 8'd0 : position + 8'd1;
  assign frame_valid_next = in_start | (frame_valid & (position != 8'd255));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= '0;
      frame_valid  <= 1'b0;
      block_number <= '0;
    end else begin
      position    <= position_next;
      frame_valid <= frame_valid_next;
      if (in_start) begin
        block_number <= in_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Prefetch schedule
  // --------------------------------------------------------------------------

  // Port A reads the next channel's phase words at beat 0 and its rate words
  // at beat 1 of every slot of a running frame.
  assign prefetch_phase_read = frame_valid_next & (position_next[3:0] == 4'd0);
  assign prefetch_rate_read  = frame_valid_next & (position_next[3:0] == 4'd1);
  assign prefetch_channel    = position_next[7:4] + 4'd1;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A strobe inside a running frame means that this partition's beat count
  // differs from the broadcast beat.
  start_on_frame_boundary : assert property (@(posedge clk) disable iff (!rst_n)
    in_start |-> (!frame_valid || position == 8'd255));

endmodule
