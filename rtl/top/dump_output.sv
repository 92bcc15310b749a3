// ============================================================================
// dump_output.sv
// Dump record FIFO and output port
// ============================================================================

module dump_output #(
  parameter int RECORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_record,
  output logic         drop,

  output logic         dump_valid,
  input  logic         dump_ready,
  output logic         dump_last,
  output logic [63:0]  dump_data
);

  localparam int POINTER_BITS = $clog2(RECORDS);

  // --------------------------------------------------------------------------
  // Record FIFO
  // --------------------------------------------------------------------------

  logic [127:0]            storage [RECORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    accept;
  logic                    pop;

  // A record is taken whole or not at all.
  assign accept = push & (count != (POINTER_BITS+1)'(RECORDS));
  assign drop   = push & ~accept;

  // Every entry has its own clock gate, so the storage needs no load
  // multiplexers.
  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_entry

    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [127:0] word;

    always_ff @(posedge entry_clk) begin
      word <= push_record;
    end

    assign storage[entry] = word;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (accept && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // dump_ready only enables the output register and the FIFO read; valid,
  // last and data come straight from flip-flops.
  logic load;
  logic second_beat;

  assign load = (~dump_valid | dump_ready) & (count != '0);
  assign pop  = load & second_beat;

  // The output register keeps its load multiplexer, because its enable
  // comes from dump_ready in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid  <= 1'b0;
      dump_last   <= 1'b0;
      dump_data   <= 64'd0;
      second_beat <= 1'b0;
    end else if (load) begin
      dump_valid  <= 1'b1;
      dump_last   <= second_beat;
      dump_data   <= second_beat ? storage[read_pointer][63:0] : storage[read_pointer][127:64];
      second_beat <= ~second_beat;
    end else if (dump_ready) begin
      dump_valid <= 1'b0;
    end
  end

endmodule
