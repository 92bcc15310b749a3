// ============================================================================
// code_load.sv
// Code port registers and code SRAM access
// ============================================================================
module code_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_active,

  input  logic        code_valid,
  input  logic [9:0]  code_addr,
  input  logic [63:0] code_data,

  input  logic        read,
  input  logic [8:0]  read_address_even,
  input  logic [8:0]  read_address_odd,

  output logic        even_en,
  output logic        even_we,
  output logic [8:0]  even_addr,
  output logic        odd_en,
  output logic        odd_we,
  output logic [8:0]  odd_addr,
  output logic [63:0] write_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic       write_valid;
  logic       write_odd;
  logic [8:0] write_address;
  logic       data_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= code_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (code_valid),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  // Word w of channel c goes to the even or odd macro at {c, w[5:1]}.
  always_ff @(posedge data_gclk) begin
    write_odd     <= code_addr[0];
    write_address <= {code_addr[9:6], code_addr[5:1]};
    write_data    <= code_data;
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  // The window read has priority. The top never sends a code beat that meets
  // it, which the check below holds.
  logic writing;

  assign writing   = write_valid & ~read & ~bist_active;
  assign even_en   = (read & ~bist_active) | (writing & ~write_odd);
  assign even_we   = ~read;
  assign even_addr = read ? read_address_even : write_address;
  assign odd_en    = (read & ~bist_active) | (writing & write_odd);
  assign odd_we    = ~read;
  assign odd_addr  = read ? read_address_odd : write_address;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  code_write_outside_read_beat : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && read));

endmodule
