// ============================================================================
// ring_host.svh
// Register ring host for the netlist benches
// ============================================================================

// The including module declares ring_clk, ring_in_valid, ring_in_data,
// ring_out_valid and ring_out_data.

localparam int RING_TIMEOUT = 2000;

logic [63:0] ring_beats;
logic [63:0] ring_response;
bit          ring_response_seen;
int          ring_beat_count;
int          ring_errors;

always @(posedge ring_clk) begin
  if (ring_out_valid === 1'b1) begin
    ring_beats = {ring_beats[47:0], ring_out_data};
    ring_beat_count++;
    if (ring_beat_count == 4) begin
      ring_response      = ring_beats;
      ring_response_seen = 1'b1;
      ring_beat_count    = 0;
    end
  end else begin
    ring_beat_count = 0;
  end
end

// One request at a time. A response must come back done, for the node and
// address that were asked.
task automatic ring_access(input logic [3:0] kind, input logic [3:0] node, input logic [15:0] address,
                           input logic [31:0] data, output logic [31:0] value);
  logic [63:0] request;
  request            = {kind, node, 8'h00, address, data};
  ring_response_seen = 1'b0;
  for (int beat = 3; beat >= 0; beat--) begin
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= request[16 * beat +: 16];
  end
  @(posedge ring_clk);
  ring_in_valid <= 1'b0;
  ring_in_data  <= 16'h0000;

  for (int waited = 0; waited < RING_TIMEOUT && !ring_response_seen; waited++) begin
    @(posedge ring_clk);
  end
  if (!ring_response_seen) begin
    ring_errors++;
    $error("no ring response to %h", request);
    value = 'x;
  end else begin
    value = ring_response[31:0];
    if (ring_response[63:48] !== {kind | 4'd8, node, 8'h00} || ring_response[47:32] !== address) begin
      ring_errors++;
      $error("ring response %h to request %h", ring_response, request);
    end
  end
endtask

task automatic ring_write(input logic [3:0] node, input logic [15:0] address, input logic [31:0] data);
  logic [31:0] value;
  ring_access(4'd2, node, address, data, value);
endtask

task automatic ring_read(input logic [3:0] node, input logic [15:0] address, output logic [31:0] value);
  ring_access(4'd1, node, address, 32'h0, value);
endtask
