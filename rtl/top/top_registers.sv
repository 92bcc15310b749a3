// ============================================================================
// top_registers.sv
// Configuration and status registers of the top node
// ============================================================================

module top_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  input  logic        dump_drop,
  input  logic        sample_overrun,
  input  logic [15:0] block_number,
  input  logic        latency_valid,
  input  logic [15:0] latency_value,

  output logic [7:0]  bumpjump_threshold,
  output logic [7:0]  lock_count,
  output logic [15:0] lock_threshold,
  output logic [4:0]  carrier_prop_shift,
  output logic [4:0]  carrier_int_shift,
  output logic [4:0]  code_prop_shift,
  output logic [4:0]  code_int_shift,

  output logic        host_req,
  output logic        host_write,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
  localparam logic [15:0] ADDR_DROPS    = 16'h0002;
  localparam logic [15:0] ADDR_BLOCK    = 16'h0003;
  localparam logic [15:0] ADDR_BUMPJUMP = 16'h0004;
  localparam logic [15:0] ADDR_GAINS    = 16'h0005;
  localparam logic [15:0] ADDR_LATENCY  = 16'h0006;

  localparam logic [31:0] ID_VALUE       = 32'h46C0_0001;
  localparam logic [31:0] BUMPJUMP_RESET = 32'h0800_0404;
  localparam logic [31:0] GAINS_RESET    = 32'h0A0E_080C;

  logic loop_state_addr;
  logic known_addr;

  assign loop_state_addr = (reg_addr[15:8] == 8'h01);
  assign known_addr      = loop_state_addr | (reg_addr <= ADDR_LATENCY);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        write_status;
  logic        write_drops;
  logic [1:0]  status;
  logic [15:0] drops;
  logic [15:0] latency;

  assign write_status = reg_req & reg_write & (reg_addr == ADDR_STATUS);
  assign write_drops  = reg_req & reg_write & (reg_addr == ADDR_DROPS);

  // An event in the same cycle as a clear wins, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~(write_status ? reg_wdata[1:0] : 2'b00)) | {sample_overrun, dump_drop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else if (write_drops) begin
      drops <= {15'd0, dump_drop};
    end else if (dump_drop && drops != 16'hFFFF) begin
      drops <= drops + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bumpjump_threshold <= BUMPJUMP_RESET[7:0];
      lock_count         <= BUMPJUMP_RESET[15:8];
      lock_threshold     <= BUMPJUMP_RESET[31:16];
    end else if (reg_req && reg_write && reg_addr == ADDR_BUMPJUMP) begin
      bumpjump_threshold <= reg_wdata[7:0];
      lock_count         <= reg_wdata[15:8];
      lock_threshold     <= reg_wdata[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_prop_shift <= GAINS_RESET[4:0];
      carrier_int_shift  <= GAINS_RESET[12:8];
      code_prop_shift    <= GAINS_RESET[20:16];
      code_int_shift     <= GAINS_RESET[28:24];
    end else if (reg_req && reg_write && reg_addr == ADDR_GAINS) begin
      carrier_prop_shift <= reg_wdata[4:0];
      carrier_int_shift  <= reg_wdata[12:8];
      code_prop_shift    <= reg_wdata[20:16];
      code_int_shift     <= reg_wdata[28:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 16'd0;
    end else if (latency_valid) begin
      latency <= latency_value;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_STATUS:   read_value = {30'd0, status};
      ADDR_DROPS:    read_value = {16'd0, drops};
      ADDR_BLOCK:    read_value = {16'd0, block_number};
      ADDR_BUMPJUMP: read_value = {lock_threshold, lock_count, bumpjump_threshold};
      ADDR_GAINS:    read_value = {3'd0, code_int_shift, 3'd0, code_prop_shift, 3'd0, carrier_int_shift, 3'd0, carrier_prop_shift};
      ADDR_LATENCY:  read_value = {16'd0, latency};
      default:       read_value = 32'd0;
    endcase
  end

  // Loop state accesses wait for the epoch processor; everything else is
  // answered in the next cycle. Writes answer with data 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= 32'd0;
      reg_status <= 2'd0;
      host_req   <= 1'b0;
      host_write <= 1'b0;
      host_addr  <= 8'd0;
      host_wdata <= 32'd0;
    end else begin
      reg_done <= 1'b0;
      if (reg_req && loop_state_addr) begin
        host_req   <= 1'b1;
        host_write <= reg_write;
        host_addr  <= reg_addr[7:0];
        host_wdata <= reg_wdata;
      end else if (reg_req) begin
        reg_done   <= 1'b1;
        reg_rdata  <= reg_write ? 32'd0 : read_value;
        reg_status <= known_addr ? 2'd0 : 2'd2;
      end
      if (host_done) begin
        host_req   <= 1'b0;
        reg_done   <= 1'b1;
        reg_rdata  <= host_write ? 32'd0 : host_rdata;
        reg_status <= 2'd0;
      end
    end
  end

endmodule
