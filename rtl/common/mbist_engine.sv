// ============================================================================
// mbist_engine.sv
// March C- memory BIST over the SRAM BIST ports
// ============================================================================

module mbist_engine #(
  parameter  int N1P       = 2,
  parameter  int N2P       = 2,
  localparam int N1P_PORTS = (N1P > 0) ? N1P : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        done,
  output logic                        fail,

  // two-port 256x32 wrappers
  output logic [N2P-1:0]              ram2_bist_en,
  output logic [N2P-1:0]              ram2_bist_a_ren,
  output logic [N2P-1:0][7:0]         ram2_bist_a_addr,
  output logic [N2P-1:0]              ram2_bist_b_wen,
  output logic [N2P-1:0][7:0]         ram2_bist_b_addr,
  output logic [N2P-1:0][31:0]        ram2_bist_b_din,
  input  logic [N2P-1:0][31:0]        ram2_a_dout,

  // single-port 512x64 wrappers
  output logic [N1P_PORTS-1:0]        ram1_bist_en,
  output logic [N1P_PORTS-1:0]        ram1_bist_en_access,
  output logic [N1P_PORTS-1:0]        ram1_bist_we,
  output logic [N1P_PORTS-1:0][8:0]   ram1_bist_addr,
  output logic [N1P_PORTS-1:0][63:0]  ram1_bist_din,
  input  logic [N1P_PORTS-1:0][63:0]  ram1_dout
);

  // The address counter spans the largest memory. A two-port memory takes
  // part only while the address is below 256, so every march element still
  // visits its words in order.
  localparam int                   ADDR_BITS    = (N1P > 0) ? 9 : 8;
  localparam logic [ADDR_BITS-1:0] LAST_INDEX   = '1;
  localparam logic [ADDR_BITS-1:0] DRAIN_LAST   = ADDR_BITS'(15);
  localparam logic [ADDR_BITS-1:0] ENTER_LAST   = ADDR_BITS'(3);
  localparam logic [ADDR_BITS-1:0] FLUSH_LAST   = ADDR_BITS'(5);
  localparam logic [ADDR_BITS-1:0] LEAVE_LAST   = ADDR_BITS'(2);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_LEAVE
  } state_t;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // element  order  operations
  //   0      up     w D
  //   1      up     r D,  w ~D
  //   2      up     r ~D, w D
  //   3      down   r D,  w ~D
  //   4      down   r ~D, w D
  //   5      down   r D
  // The whole march runs with background D = 0 and then D = 1.
  state_t               state;
  logic [ADDR_BITS-1:0] index;
  logic [2:0]           element;
  logic                 phase;
  logic                 background;

  logic                 element_down;
  logic                 element_reads;
  logic                 element_writes;
  logic                 two_ops;
  logic                 op_read;
  logic                 address_done;
  logic                 read_value;
  logic                 write_value;
  logic [ADDR_BITS-1:0] address;
  logic                 two_port_active;

  assign element_down    = (element >= 3'd3);
  assign element_reads   = (element != 3'd0);
  assign element_writes  = (element != 3'd5);
  assign two_ops         = element_reads && element_writes;
  assign op_read         = element_reads && !phase;
  assign address_done    = !two_ops || phase;
  assign read_value      = background ^ ((element == 3'd2) || (element == 3'd4));
  assign write_value     = background ^ ((element == 3'd1) || (element == 3'd3));
  assign address         = element_down ? ~index : index;
  assign two_port_active = (ADDR_BITS == 8) || !address[ADDR_BITS-1];

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic bist_enable;
  logic finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      index       <= '0;
      element     <= '0;
      phase       <= 1'b0;
      background  <= 1'b0;
      bist_enable <= 1'b0;
      finished    <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            index <= '0;
            state <= STATE_DRAIN;
          end
        end

        // Functional accesses already in flight finish before the ports
        // change hands.
        STATE_DRAIN: begin
          index <= index + 1'b1;
          if (index == DRAIN_LAST) begin
            index       <= '0;
            bist_enable <= 1'b1;
            state       <= STATE_ENTER;
          end
        end

        // The wrappers refuse any access until bist_en has been steady for
        // two cycles.
        STATE_ENTER: begin
          index <= index + 1'b1;
          if (index == ENTER_LAST) begin
            index      <= '0;
            element    <= '0;
            phase      <= 1'b0;
            background <= 1'b0;
            state      <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            index <= index + 1'b1;
            if ((index == LAST_INDEX) && (element != 3'd5)) begin
              element <= element + 3'd1;
            end else if ((index == LAST_INDEX) && !background) begin
              element    <= '0;
              background <= 1'b1;
            end else if (index == LAST_INDEX) begin
              state <= STATE_FLUSH;
            end
          end
        end

        // Let the last reads reach the fail flag before bist_en falls.
        STATE_FLUSH: begin
          index <= index + 1'b1;
          if (index == FLUSH_LAST) begin
            index       <= '0;
            bist_enable <= 1'b0;
            state       <= STATE_LEAVE;
          end
        end

        // done rises only when the wrappers take functional accesses again.
        STATE_LEAVE: begin
          index <= index + 1'b1;
          if (index == LEAVE_LAST) begin
            index    <= '0;
            finished <= 1'b1;
            state    <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic           marching;
  logic           two_port_read;
  logic           two_port_write;
  logic           one_port_access;
  logic           one_port_write;
  logic [8:0]     port_address;
  logic           port_data;
  logic           port_expect;

  assign marching = (state == STATE_MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_port_read   <= 1'b0;
      two_port_write  <= 1'b0;
      one_port_access <= 1'b0;
      one_port_write  <= 1'b0;
      port_address    <= '0;
      port_data       <= 1'b0;
      port_expect     <= 1'b0;
    end else begin
      two_port_read   <= marching && two_port_active && op_read;
      two_port_write  <= marching && two_port_active && !op_read;
      one_port_access <= marching && (N1P > 0);
      one_port_write  <= marching && !op_read;
      port_address    <= 9'(address);
      port_data       <= write_value;
      port_expect     <= read_value;
    end
  end

  assign ram2_bist_en        = {N2P{bist_enable}};
  assign ram2_bist_a_ren     = {N2P{two_port_read}};
  assign ram2_bist_a_addr    = {N2P{port_address[7:0]}};
  assign ram2_bist_b_wen     = {N2P{two_port_write}};
  assign ram2_bist_b_addr    = {N2P{port_address[7:0]}};
  assign ram2_bist_b_din     = {N2P{{32{port_data}}}};

  assign ram1_bist_en        = {N1P_PORTS{bist_enable && (N1P > 0)}};
  assign ram1_bist_en_access = {N1P_PORTS{one_port_access}};
  assign ram1_bist_we        = {N1P_PORTS{one_port_write}};
  assign ram1_bist_addr      = {N1P_PORTS{port_address}};
  assign ram1_bist_din       = {N1P_PORTS{{64{port_data}}}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Read data arrives two cycles after the port registers: one cycle in the
  // macro and one in the capture register of the wrapper.
  logic                 two_port_check_1;
  logic                 two_port_check_2;
  logic                 one_port_check_1;
  logic                 one_port_check_2;
  logic                 expect_1;
  logic                 expect_2;
  logic [N2P-1:0]       two_port_mismatch;
  logic [N1P_PORTS-1:0] one_port_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_port_check_1 <= 1'b0;
      two_port_check_2 <= 1'b0;
      one_port_check_1 <= 1'b0;
      one_port_check_2 <= 1'b0;
      expect_1         <= 1'b0;
      expect_2         <= 1'b0;
    end else begin
      two_port_check_1 <= two_port_read;
      two_port_check_2 <= two_port_check_1;
      one_port_check_1 <= one_port_access && !one_port_write;
      one_port_check_2 <= one_port_check_1;
      expect_1         <= port_expect;
      expect_2         <= expect_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_port_mismatch <= '0;
      one_port_mismatch <= '0;
    end else begin
      for (int i = 0; i < N2P; i++) begin
        two_port_mismatch[i] <= two_port_check_2 && (ram2_a_dout[i] != {32{expect_2}});
      end
      for (int i = 0; i < N1P_PORTS; i++) begin
        one_port_mismatch[i] <= one_port_check_2 && (ram1_dout[i] != {64{expect_2}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if ((state == STATE_IDLE) && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= done || finished;
      fail <= fail || (|two_port_mismatch) || (|one_port_mismatch);
    end
  end

endmodule
