// ============================================================================
// sample_buffer.sv
// Ping-pong sample buffer and block broadcast
// ============================================================================

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_data,

  output logic        bc_valid,
  output logic        bc_start,
  output logic [31:0] bc_data,
  output logic [15:0] bc_block,
  output logic [3:0]  bc_beat,
  output logic [3:0]  next_beat,

  output logic [15:0] block_number,
  output logic        overrun
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= 8'd0;
    end else begin
      in_valid <= smp_valid;
      in_data  <= smp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Fill and broadcast control
  // --------------------------------------------------------------------------

  logic       fill_half;
  logic [5:0] fill_index;
  logic       half_full;

  logic       bc_active;
  logic       bc_half;
  logic [7:0] bc_count;
  logic       bc_free;
  logic       bc_launch;
  logic [15:0] next_block;

  assign half_full = in_valid & (fill_index == 6'd63);
  assign bc_free   = ~bc_active | (bc_count == 8'd255);
  assign bc_launch = half_full & bc_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half  <= 1'b0;
      fill_index <= 6'd0;
    end else if (in_valid) begin
      fill_index <= fill_index + 6'd1;
      if (bc_launch) begin
        fill_half <= ~fill_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_active  <= 1'b0;
      bc_half    <= 1'b0;
      bc_count   <= 8'd0;
      next_block <= 16'd0;
    end else if (bc_launch) begin
      bc_active  <= 1'b1;
      bc_half    <= fill_half;
      bc_count   <= 8'd0;
      next_block <= next_block + 16'd1;
    end else if (bc_active) begin
      bc_active <= (bc_count != 8'd255);
      bc_count  <= bc_count + 8'd1;
    end
  end

  // A half that fills while the other is still on the bus is refilled, so
  // its block is lost.
  assign overrun = half_full & ~bc_free;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Each half is written once every four cycles at most, so it sits behind
  // its own clock gate. A write shifts the whole half by one sample, which
  // needs no write decoder, and after 64 writes sample 0 is at the bottom.
  logic [1:0] half_write;
  logic [1:0] half_clk;

  assign half_write[0] = in_valid & ~fill_half;
  assign half_write[1] = in_valid & fill_half;

  clock_gate u_gate_half0 (
    .clk         (clk),
    .enable      (half_write[0]),
    .test_enable (scan_en),
    .gclk        (half_clk[0])
  );

  clock_gate u_gate_half1 (
    .clk         (clk),
    .enable      (half_write[1]),
    .test_enable (scan_en),
    .gclk        (half_clk[1])
  );

  logic [63:0][7:0] half0;
  logic [63:0][7:0] half1;

  always_ff @(posedge half_clk[0]) begin
    half0 <= {in_data, half0[63:1]};
  end

  always_ff @(posedge half_clk[1]) begin
    half1 <= {in_data, half1[63:1]};
  end

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------

  logic [3:0]  read_word;
  logic [31:0] read_data;

  assign read_word = bc_count[3:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (bc_half) begin
        read_data[8*lane +: 8] = half1[{read_word, 2'(lane)}];
      end else begin
        read_data[8*lane +: 8] = half0[{read_word, 2'(lane)}];
      end
    end
  end

  // The beat count runs on between blocks, as the partitions' counters do,
  // so that the code router knows their beat at all times.
  assign next_beat = bc_active ? bc_count[3:0] : bc_beat + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_data  <= 32'd0;
      bc_beat  <= 4'd0;
    end else begin
      bc_valid <= bc_active;
      bc_start <= bc_active & (bc_count == 8'd0);
      bc_beat  <= next_beat;
      if (bc_active) begin
        bc_data <= read_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_block <= 16'd0;
    end else if (bc_launch) begin
      bc_block <= next_block;
    end
  end

  assign block_number = bc_block;

endmodule
