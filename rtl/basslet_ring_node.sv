// Control ring node and the ring half of the crossing to the core. Every slot is registered
// through in one ring cycle, and a request to this node is taken off the ring when the node is
// idle and the core is out of reset. The request goes to the core over a four-phase req/ack
// handshake, and its response leaves in the first empty slot once it is ready. A request that
// finds the node busy or the core in reset gets an error response at once in its own slot. The
// core reset is read only through a level synchronizer, so every decision of an edge sees it alike.
module basslet_ring_node #(
  parameter logic [3:0] NODE_ID = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [39:0] ring_out_data,
  output logic        req,
  output logic        req_seq,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [15:0] req_data,
  input  logic        ack,
  input  logic        ack_seq,
  input  logic        ack_error,
  input  logic [15:0] ack_data
);

  // Acknowledge from the clk domain
  logic ack_synced;

  basslet_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .d       (ack),
    .q       (ack_synced)
  );

  // Slot decode
  logic for_node;

  assign for_node = ring_in_valid && !ring_in_data[39] && ring_in_data[38:35] == NODE_ID;

  // Core reset from the clk domain. The synchronizer has no reset of its own, so that after a
  // ring reset it already holds the core's state.
  logic core_running;

  basslet_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (core_reset_n),
    .q       (core_running)
  );

  // Handshake control
  logic guard_first;
  logic guard_second;
  logic guard_third;
  logic pending;
  logic reset_seen;
  logic idle;
  logic take;
  logic capture;
  logic abort;

  assign idle    = !req && !guard_first && !guard_second && !guard_third && !pending && !ack_synced;
  assign take    = for_node && idle && core_running;
  assign capture = req && core_running && ack_synced;
  assign abort   = req && !core_running;

  // A core reset seen at any edge after the take turns the response into an error, because the
  // core may have lost or torn it. The three guard edges after the capture cover a reset that
  // fell just before the capture and is still passing the synchronizer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req          <= 1'b0;
      guard_first  <= 1'b0;
      guard_second <= 1'b0;
      guard_third  <= 1'b0;
      pending      <= 1'b0;
      reset_seen   <= 1'b0;
    end else begin
      req          <= take || (req && core_running && !ack_synced);
      guard_first  <= capture;
      guard_second <= guard_first;
      guard_third  <= guard_second;
      pending      <= abort || guard_third || (pending && ring_in_valid);
      reset_seen   <= !take && (reset_seen || !core_running);
    end
  end

  // Request payload, held while the handshake runs
  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_seq     <= ring_in_data[34];
      req_write   <= ring_in_data[33];
      req_address <= ring_in_data[31:16];
      req_data    <= ring_in_data[15:0];
    end
  end

  // Response capture, qualified by the synchronized acknowledge
  logic        held_seq;
  logic        held_error;
  logic [15:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      held_seq   <= ack_seq;
      held_error <= ack_error;
      held_data  <= ack_data;
    end
  end

  // Response and refusal slots
  logic        response_error;
  logic [15:0] response_data;
  logic [39:0] response;
  logic [39:0] refusal;

  assign response_error = reset_seen || held_error || held_seq != req_seq;
  assign response_data  = response_error ? 16'd0 : (req_write ? req_data : held_data);
  assign response       = {1'b1, NODE_ID, req_seq, req_write, response_error, req_address, response_data};
  assign refusal        = {1'b1, NODE_ID, ring_in_data[34:33], 1'b1, ring_in_data[31:16], 16'd0};

  // Outgoing slot
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (for_node) begin
      ring_out_valid <= !take;
      ring_out_data  <= take ? '0 : refusal;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (pending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
