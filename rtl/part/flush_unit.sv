// ============================================================================
// flush_unit.sv
// Read, capture, add and write of block sums
// ============================================================================
module flush_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              bist_active,

  input  logic              flush_start,
  input  logic [3:0]        flush_channel,
  input  logic [10:0][13:0] hold_i,
  input  logic [10:0][13:0] hold_q,
  input  logic              block_last,
  input  logic [31:0]       code_rate,
  input  logic [31:0]       carrier_rate,
  input  logic [31:0]       code_phase,
  input  logic [31:0]       carrier_phase,

  input  logic [15:0]       enable,
  input  logic [15:0]       mark,
  input  logic [15:0]       initial_epoch,

  input  logic              prefetch_busy,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic [31:0]       read_i,
  input  logic [31:0]       read_q,
  output logic              write_request,
  output logic [7:0]        write_address,
  output logic [31:0]       write_data_i,
  output logic [31:0]       write_data_q,

  output logic              flush_event,
  output logic [3:0]        flush_event_channel,
  output logic              flush_event_last,

  output logic              dump_valid,
  output logic [3:0]        dump_channel,
  output logic [3:0]        dump_index,
  output logic [63:0]       dump_data,
  output logic              dump_initial
);

  localparam logic [3:0] STEP_PHASE = 4'd11;

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  // Steps 0 to 10 handle the tap words and step 11 the phase write-back and
  // the rate beat. A step waits while the prefetch holds port A, which only
  // happens after a block start that follows an idle frame.
  logic       accept;
  logic       busy;
  logic [3:0] step;
  logic [3:0] channel;
  logic       reading;
  logic       dumping;
  logic       first_epoch;
  logic       issuing;
  logic [3:0] issue_step;
  logic [3:0] issue_channel;
  logic       issue_reading;

  assign accept        = flush_start & enable[flush_channel] & ~bist_active;
  assign issuing       = (busy | accept) & ~prefetch_busy;
  assign issue_step    = busy ? step : 4'd0;
  assign issue_channel = busy ? channel : flush_channel;
  assign issue_reading = busy ? reading : ~mark[flush_channel];

  assign read_request = issuing & issue_reading & (issue_step != STEP_PHASE);
  assign read_address = {issue_channel, issue_step};

  assign flush_event         = accept;
  assign flush_event_channel = flush_channel;
  assign flush_event_last    = block_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      step        <= '0;
      channel     <= '0;
      reading     <= 1'b0;
      dumping     <= 1'b0;
      first_epoch <= 1'b0;
    end else begin
      if (accept) begin
        busy        <= 1'b1;
        channel     <= flush_channel;
        reading     <= ~mark[flush_channel];
        dumping     <= block_last;
        first_epoch <= initial_epoch[flush_channel];
      end else if (issuing && step == STEP_PHASE) begin
        busy <= 1'b0;
      end

      if (issuing) begin
        step <= (issue_step == STEP_PHASE) ? 4'd0 : issue_step + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step tags
  // --------------------------------------------------------------------------

  // A step reaches the add two cycles after its address register, when the
  // wrapper's capture register holds the read word.
  logic       tag_address_valid;
  logic [3:0] tag_address_step;
  logic       tag_macro_valid;
  logic [3:0] tag_macro_step;
  logic       tag_add_valid;
  logic [3:0] tag_add_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_address_valid <= 1'b0;
      tag_address_step  <= '0;
      tag_macro_valid   <= 1'b0;
      tag_macro_step    <= '0;
      tag_add_valid     <= 1'b0;
      tag_add_step      <= '0;
    end else begin
      tag_address_valid <= issuing;
      tag_address_step  <= issue_step;
      tag_macro_valid   <= tag_address_valid;
      tag_macro_step    <= tag_address_step;
      tag_add_valid     <= tag_macro_valid;
      tag_add_step      <= tag_macro_step;
    end
  end

  // --------------------------------------------------------------------------
  // Block sum operand
  // --------------------------------------------------------------------------

  // The step's sum leaves the holding register, two SRAM rows away, while
  // its word is in the macro, so that the add starts from two registers at
  // the macro pins.
  logic [13:0] block_i;
  logic [13:0] block_q;
  logic [13:0] operand_i;
  logic [13:0] operand_q;

  always_comb begin
    block_i = '0;
    block_q = '0;
    for (int tap = 0; tap < 11; tap++) begin
      if (tag_macro_step == 4'(tap)) begin
        block_i = hold_i[tap];
        block_q = hold_q[tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_i <= block_i;
    operand_q <= block_q;
  end

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------

  logic        phase_step;
  logic [31:0] epoch_i;
  logic [31:0] epoch_q;

  assign phase_step = (tag_add_step == STEP_PHASE);
  assign epoch_i    = (reading ? read_i : 32'h0) + 32'($signed(operand_i));
  assign epoch_q    = (reading ? read_q : 32'h0) + 32'($signed(operand_q));

  // A stop during the flush drops the phase write-back, so that a host write
  // to the stopped channel's phase words is not overwritten.
  assign write_request = tag_add_valid & (phase_step ? enable[channel] : ~dumping);
  assign write_address = {channel, tag_add_step};
  assign write_data_i  = phase_step ? carrier_phase : epoch_i;
  assign write_data_q  = phase_step ? code_phase : epoch_q;

  // --------------------------------------------------------------------------
  // Dump beats
  // --------------------------------------------------------------------------

  logic dump_beat;
  logic dump_gclk;

  assign dump_beat = tag_add_valid & dumping & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_beat;
    end
  end

  // The beat fields load only with a beat, so the port holds still between
  // records.
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_beat),
    .test_enable (test_enable),
    .gclk        (dump_gclk)
  );

  always_ff @(posedge dump_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel <= '0;
      dump_index   <= '0;
      dump_data    <= '0;
      dump_initial <= 1'b0;
    end else begin
      dump_channel <= channel;
      dump_index   <= tag_add_step;
      dump_data    <= phase_step ? {carrier_rate, code_rate} : {epoch_i, epoch_q};
      dump_initial <= first_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  flush_never_overlaps : assert property (@(posedge clk) disable iff (!rst_n)
    flush_start |-> !busy);

endmodule
