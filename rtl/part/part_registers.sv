// ============================================================================
// part_registers.sv
// Partition registers behind the ring node
// ============================================================================
module part_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  input  logic [15:0] enable,
  input  logic [15:0] block_number,
  input  logic        bist_start,

  output logic        stop_event,
  output logic [3:0]  stop_channel,

  output logic        load_valid,
  output logic [3:0]  load_channel,
  output logic [1:0]  load_word,
  output logic [31:0] load_data,
  output logic [15:0] start_mask,
  output logic [15:0] start_block,
  input  logic        commit_load,
  input  logic        commit_start,
  input  logic [15:0] commit_block,
  input  logic [3:0]  commit_channel,

  output logic        host_read_request,
  output logic        host_write_request,
  output logic [7:0]  host_address,
  output logic        host_select_q,
  output logic [31:0] host_write_data,
  input  logic        host_read_grant,
  input  logic        host_write_grant,
  input  logic        data_host,
  input  logic [31:0] read_i,
  input  logic [31:0] read_q
);

  localparam logic [31:0] PART_ID_BASE   = 32'h46C1_0000;
  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_ENABLE = 16'h0001;
  localparam logic [15:0] ADDRESS_START  = 16'h0002;
  localparam logic [15:0] ADDRESS_STOP   = 16'h0003;
  localparam logic [15:0] ADDRESS_BLOCK  = 16'h0004;
  localparam logic [9:0]  NCO_PAGE       = 10'h004;
  localparam logic [1:0]  STATUS_DONE    = 2'd0;
  localparam logic [1:0]  STATUS_REFUSED = 2'd1;
  localparam logic [1:0]  STATUS_UNKNOWN = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUE,
    READ_WAIT,
    WRITE_ISSUE,
    PENDING_LOAD,
    PENDING_START,
    HELD_START
  } state_t;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       nco_word_address;
  logic [3:0] request_channel;
  logic [1:0] request_word;

  assign nco_word_address = (reg_addr[15:6] == NCO_PAGE);
  assign request_channel  = reg_addr[5:2];
  assign request_word     = reg_addr[1:0];

  // --------------------------------------------------------------------------
  // Request state
  // --------------------------------------------------------------------------

  // NCO word 0 and 1 live in the I macro and 2 and 3 in the Q macro, at
  // channel word 11 for a phase and 12 for a rate.
  state_t state;

  assign host_read_request  = (state == READ_ISSUE);
  assign host_write_request = (state == WRITE_ISSUE);
  assign load_valid         = (state == PENDING_LOAD);
  assign load_data          = host_write_data;

  // --------------------------------------------------------------------------
  // Start block choice
  // --------------------------------------------------------------------------

  // A named block less than two blocks ahead is moved to two ahead, because
  // channel 0's prefetch for the next block may already have run.
  logic [3:0]  start_channel;
  logic [15:0] named_block;
  logic [15:0] named_ahead;
  logic [15:0] used_block;
  logic        start_accept;

  assign start_channel = host_write_data[3:0];
  assign named_block   = host_write_data[31:16];
  assign named_ahead   = named_block - block_number;
  assign used_block    = (named_ahead >= 16'd2 && named_ahead < 16'h8000) ? named_block
                                                                          : block_number + 16'd2;
  assign start_accept  = (start_mask == 16'h0)
                       || (state == PENDING_START && used_block == start_block);

  // The ring node refuses from the cycle after the start pulse, when the
  // partition's BIST flag is up. In the pulse's cycle and the next, this block
  // refuses every request it holds or receives itself, and keeps the start
  // mask clear, so that nothing taken around the pulse is done after the run.
  logic bist_start_last;
  logic bist_refuse;

  assign bist_refuse = bist_start | bist_start_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_last <= 1'b0;
    end else begin
      bist_start_last <= bist_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      reg_done        <= 1'b0;
      reg_rdata       <= '0;
      reg_status      <= STATUS_DONE;
      stop_event      <= 1'b0;
      stop_channel    <= '0;
      load_channel    <= '0;
      load_word       <= '0;
      start_mask      <= '0;
      start_block     <= '0;
      host_address    <= '0;
      host_select_q   <= 1'b0;
      host_write_data <= '0;
    end else begin
      reg_done   <= 1'b0;
      stop_event <= 1'b0;

      if (commit_start) begin
        start_mask[commit_channel] <= 1'b0;
      end

      if (bist_refuse && (state != IDLE || reg_req)) begin
        state      <= IDLE;
        reg_done   <= 1'b1;
        reg_rdata  <= '0;
        reg_status <= STATUS_REFUSED;
      end else begin
        case (state)
          IDLE: begin
            if (reg_req) begin
              reg_rdata       <= '0;
              reg_status      <= STATUS_DONE;
              host_address    <= {request_channel, request_word[0] ? 4'd12 : 4'd11};
              host_select_q   <= request_word[1];
              host_write_data <= reg_wdata;
              if (nco_word_address) begin
                if (!reg_write) begin
                  state <= READ_ISSUE;
                end else if (enable[request_channel]) begin
                  state        <= PENDING_LOAD;
                  load_channel <= request_channel;
                  load_word    <= request_word;
                end else begin
                  state <= WRITE_ISSUE;
                end
              end else begin
                case (reg_addr)
                  ADDRESS_ID: begin
                    reg_done  <= 1'b1;
                    reg_rdata <= reg_write ? 32'h0 : PART_ID_BASE | 32'(part_id);
                  end
                  ADDRESS_ENABLE: begin
                    reg_done  <= 1'b1;
                    reg_rdata <= reg_write ? 32'h0 : 32'(enable);
                  end
                  ADDRESS_START: begin
                    if (reg_write) begin
                      state <= PENDING_START;
                    end else begin
                      reg_done <= 1'b1;
                    end
                  end
                  ADDRESS_STOP: begin
                    reg_done     <= 1'b1;
                    stop_event   <= reg_write;
                    stop_channel <= reg_wdata[3:0];
                    if (reg_write) begin
                      start_mask[reg_wdata[3:0]] <= 1'b0;
                    end
                  end
                  ADDRESS_BLOCK: begin
                    reg_done  <= 1'b1;
                    reg_rdata <= reg_write ? 32'h0 : 32'(block_number);
                  end
                  default: begin
                    reg_done   <= 1'b1;
                    reg_status <= STATUS_UNKNOWN;
                  end
                endcase
              end
            end
          end

          READ_ISSUE: begin
            if (host_read_grant) begin
              state <= READ_WAIT;
            end
          end

          READ_WAIT: begin
            if (data_host) begin
              state     <= IDLE;
              reg_done  <= 1'b1;
              reg_rdata <= host_select_q ? read_q : read_i;
            end
          end

          WRITE_ISSUE: begin
            if (host_write_grant) begin
              state    <= IDLE;
              reg_done <= 1'b1;
            end
          end

          // A rate word is also written to its SRAM word after the prefetch
          // that took it; a phase word is stored by the block's write-back.
          PENDING_LOAD: begin
            if (commit_load) begin
              reg_rdata <= 32'(commit_block);
              if (load_word[0]) begin
                state <= WRITE_ISSUE;
              end else begin
                state    <= IDLE;
                reg_done <= 1'b1;
              end
            end
          end

          // A start for another block is held until every pending start has
          // taken effect, since only one start block is kept. Its block is
          // chosen again when it is accepted.
          PENDING_START,
          HELD_START: begin
            if (start_accept) begin
              state                     <= IDLE;
              reg_done                  <= 1'b1;
              reg_rdata                 <= 32'(used_block);
              start_block               <= used_block;
              start_mask[start_channel] <= 1'b1;
            end else begin
              state <= HELD_START;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      if (bist_refuse) begin
        start_mask <= '0;
      end
    end
  end

endmodule
