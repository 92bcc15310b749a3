// ============================================================================
// code_router.sv
// Code load FIFO and writes to the partitions
// ============================================================================

module code_router #(
  parameter int         DEPTH          = 4,
  parameter logic [3:0] CODE_READ_BEAT = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        code_valid,
  output logic        code_ready,
  input  logic [11:0] code_addr,
  input  logic [63:0] code_data,

  input  logic [3:0]  beat,
  input  logic [3:0]  next_beat,

  output logic [3:0]  part_code_valid,
  output logic [9:0]  part_code_addr,
  output logic [63:0] part_code_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  // code_ready comes from a register and depends only on the fill level, so
  // the port sees no path from code_addr. The port is written straight into
  // the FIFO words.
  logic [75:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    push;
  logic                    pop;

  assign push = code_valid & code_ready;

  // The entries keep load multiplexers rather than clock gates, because
  // their enable comes from the port in the same cycle.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {code_addr, code_data};
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      code_ready    <= 1'b0;
    end else begin
      count      <= count_next;
      code_ready <= enable & (count_next != (POINTER_BITS+1)'(DEPTH));
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition writes
  // --------------------------------------------------------------------------

  // A write sits in this register in cycle t and in the partition's input
  // register in cycle t + 1, when the partition's beat counter equals the
  // beat that the broadcast register holds in cycle t. The register is
  // therefore never loaded for the beat in which the partition reads its
  // code macros.
  logic [75:0] head;
  logic        issue_allowed;

  assign head          = storage[read_pointer];
  assign issue_allowed = enable & (next_beat != CODE_READ_BEAT);
  assign pop           = issue_allowed & (count != '0);

  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_code_valid <= 4'd0;
    end else begin
      part_code_valid <= 4'd0;
      if (pop) begin
        part_code_valid[head[75:74]] <= 1'b1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_code_addr <= 10'd0;
      part_code_data <= 64'd0;
    end else begin
      part_code_addr <= head[73:64];
      part_code_data <= head[63:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  code_write_avoids_read : assert property (@(posedge clk)
    !(rst_n && |part_code_valid && beat == CODE_READ_BEAT));

endmodule
