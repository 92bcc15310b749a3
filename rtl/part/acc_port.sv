// ============================================================================
// acc_port.sv
// Port scheduling for the accumulator SRAM pair
// ============================================================================
module acc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic        prefetch_phase_read,
  input  logic        prefetch_rate_read,
  input  logic [3:0]  prefetch_channel,
  output logic        prefetch_busy,

  input  logic        flush_read_request,
  input  logic [7:0]  flush_read_address,
  input  logic        flush_write_request,
  input  logic [7:0]  flush_write_address,
  input  logic [31:0] flush_write_data_i,
  input  logic [31:0] flush_write_data_q,

  input  logic        update_write_request,
  input  logic [3:0]  update_write_channel,
  input  logic [31:0] update_write_data_i,
  input  logic [31:0] update_write_data_q,
  output logic        update_write_grant,

  input  logic        host_read_request,
  input  logic        host_write_request,
  input  logic [7:0]  host_address,
  input  logic        host_select_q,
  input  logic [31:0] host_write_data,
  output logic        host_read_grant,
  output logic        host_write_grant,

  output logic        a_en,
  output logic [7:0]  a_addr,
  output logic        b_en_i,
  output logic        b_en_q,
  output logic [7:0]  b_addr,
  output logic [31:0] b_din_i,
  output logic [31:0] b_din_q,

  output logic        data_prefetch_phase,
  output logic        data_prefetch_rate,
  output logic        data_host
);

  localparam logic [3:0] WORD_PHASE = 4'd11;
  localparam logic [3:0] WORD_RATE  = 4'd12;

  // --------------------------------------------------------------------------
  // Port A: prefetch, then flush, then host
  // --------------------------------------------------------------------------

  logic       read_next;
  logic [7:0] read_address_next;
  logic       host_read_conflict;

  assign prefetch_busy      = prefetch_phase_read | prefetch_rate_read;
  assign host_read_conflict = flush_write_request & (flush_write_address == host_address);
  assign host_read_grant    = host_read_request & ~prefetch_busy & ~flush_read_request
                            & ~host_read_conflict & ~bist_active;

  always_comb begin
    read_next         = 1'b0;
    read_address_next = host_address;
    if (prefetch_busy) begin
      read_next         = 1'b1;
      read_address_next = {prefetch_channel, prefetch_phase_read ? WORD_PHASE : WORD_RATE};
    end else if (flush_read_request) begin
      read_next         = 1'b1;
      read_address_next = flush_read_address;
    end else if (host_read_grant) begin
      read_next = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Port B: flush, then epoch update, then host
  // --------------------------------------------------------------------------

  logic [7:0] update_address;
  logic       update_conflict;
  logic       host_write_conflict;

  assign update_address      = {update_write_channel, WORD_RATE};
  assign update_conflict     = read_next & (read_address_next == update_address);
  assign host_write_conflict = read_next & (read_address_next == host_address);
  assign update_write_grant  = update_write_request & ~flush_write_request & ~update_conflict
                             & ~bist_active;
  assign host_write_grant    = host_write_request & ~flush_write_request & ~update_write_request
                             & ~host_write_conflict & ~bist_active;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en   <= 1'b0;
      b_en_i <= 1'b0;
      b_en_q <= 1'b0;
    end else begin
      a_en <= read_next & ~bist_active;
      if (flush_write_request) begin
        b_en_i <= ~bist_active;
        b_en_q <= ~bist_active;
      end else if (update_write_grant) begin
        b_en_i <= 1'b1;
        b_en_q <= 1'b1;
      end else if (host_write_grant) begin
        b_en_i <= ~host_select_q;
        b_en_q <= host_select_q;
      end else begin
        b_en_i <= 1'b0;
        b_en_q <= 1'b0;
      end
    end
  end

  // Addresses and write data count only with their enables.
  always_ff @(posedge clk) begin
    a_addr <= read_address_next;
    if (flush_write_request) begin
      b_addr  <= flush_write_address;
      b_din_i <= flush_write_data_i;
      b_din_q <= flush_write_data_q;
    end else if (update_write_grant) begin
      b_addr  <= update_address;
      b_din_i <= update_write_data_i;
      b_din_q <= update_write_data_q;
    end else if (host_write_grant) begin
      b_addr  <= host_address;
      b_din_i <= host_write_data;
      b_din_q <= host_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Tags follow each read to the wrapper's capture register, two cycles after
  // the address register.
  logic [2:0] tag_address;
  logic [2:0] tag_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_address <= '0;
      tag_macro   <= '0;
      data_prefetch_phase <= 1'b0;
      data_prefetch_rate  <= 1'b0;
      data_host           <= 1'b0;
    end else begin
      tag_address <= {host_read_grant, prefetch_rate_read, prefetch_phase_read};
      tag_macro   <= tag_address;
      data_prefetch_phase <= tag_macro[0];
      data_prefetch_rate  <= tag_macro[1];
      data_host           <= tag_macro[2];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_same_address_read_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(a_en && (b_en_i || b_en_q) && a_addr == b_addr));

  flush_never_meets_prefetch : assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_write_request && read_next && flush_write_address == read_address_next));

endmodule
