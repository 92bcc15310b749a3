// ============================================================================
// nco_update.sv
// Epoch updates into the SRAM rate words
// ============================================================================
module nco_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        nco_valid,
  input  logic [3:0]  nco_channel,
  input  logic [31:0] nco_carrier_rate,
  input  logic [31:0] nco_code_rate,
  input  logic [1:0]  nco_correction,
  output logic        nco_done,

  input  logic [15:0] enable,
  input  logic [15:0] update_expected,

  output logic        write_request,
  output logic [3:0]  write_channel,
  output logic [31:0] write_carrier_rate,
  output logic [31:0] write_code_rate,
  input  logic        write_grant,

  output logic        update_event,
  output logic [3:0]  update_channel,
  output logic        update_apply,
  output logic [1:0]  update_correction
);

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // Two entries, because the epoch processor has no backpressure and may send
  // two updates to one partition inside one slot.
  logic [1:0]       entry_valid;
  logic [1:0][3:0]  entry_channel;
  logic [1:0][31:0] entry_carrier_rate;
  logic [1:0][31:0] entry_code_rate;
  logic [1:0][1:0]  entry_correction;
  logic             write_pointer;
  logic             read_pointer;
  logic             head_valid;
  logic             take;
  logic [1:0]       entry_load;

  assign head_valid = entry_valid[read_pointer];
  assign entry_load = nco_valid ? (write_pointer ? 2'b10 : 2'b01) : 2'b00;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_gclk;
    logic [3:0]  channel;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [1:0]  correction;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      channel      <= nco_channel;
      carrier_rate <= nco_carrier_rate;
      code_rate    <= nco_code_rate;
      correction   <= nco_correction;
    end

    assign entry_channel[entry]      = channel;
    assign entry_carrier_rate[entry] = carrier_rate;
    assign entry_code_rate[entry]    = code_rate;
    assign entry_correction[entry]   = correction;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (take && read_pointer == 1'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (nco_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // An update for a channel that was stopped, restarted or tested since its
  // dump is dropped without a write.
  logic head_apply;

  assign write_channel      = entry_channel[read_pointer];
  assign write_carrier_rate = entry_carrier_rate[read_pointer];
  assign write_code_rate    = entry_code_rate[read_pointer];
  assign head_apply         = update_expected[write_channel] & enable[write_channel];
  assign write_request      = head_valid & head_apply;
  assign take               = head_valid & (~head_apply | write_grant);

  assign update_event      = take;
  assign update_channel    = write_channel;
  assign update_apply      = head_apply;
  assign update_correction = entry_correction[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_done <= 1'b0;
    end else begin
      nco_done <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    nco_valid |-> !entry_valid[write_pointer]);

endmodule
