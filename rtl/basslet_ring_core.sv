// Core half of the ring crossing. It takes a request when the synchronized req rises, waits two
// cycles, and then holds the command to the register file until it is done. The response is held
// with ack high until req falls. The core reset clears it, and the ring reset, read through a
// level synchronizer, cancels it at a clk edge, so a command that is still waiting makes no
// access and sends no response.
module basslet_ring_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_reset_n,
  input  logic        req,
  input  logic        req_seq,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [15:0] req_data,
  output logic        ack,
  output logic        ack_seq,
  output logic        ack_error,
  output logic [15:0] ack_data,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [15:0] command_data,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [15:0] command_read_data
);

  // Request from the ring_clk domain
  logic req_synced;

  basslet_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (req),
    .q       (req_synced)
  );

  // Ring reset from the ring_clk domain, with no reset of its own like the one in the ring node
  logic ring_running;

  basslet_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (ring_reset_n),
    .q       (ring_running)
  );

  // Handshake control. The command is also masked in the cycle in which the ring reset is first
  // seen, so no access is made once the synchronizer shows the reset.
  logic guard_first;
  logic guard_second;
  logic command_held;
  logic idle;
  logic capture;
  logic finish;

  assign idle          = !guard_first && !guard_second && !command_held && !ack;
  assign capture       = idle && req_synced && ring_running;
  assign command_valid = command_held && ring_running;
  assign finish        = command_valid && command_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      guard_first  <= 1'b0;
      guard_second <= 1'b0;
      command_held <= 1'b0;
      ack          <= 1'b0;
    end else if (!ring_running) begin
      guard_first  <= 1'b0;
      guard_second <= 1'b0;
      command_held <= 1'b0;
      ack          <= 1'b0;
    end else begin
      guard_first  <= capture;
      guard_second <= guard_first;
      command_held <= guard_second || (command_held && !command_done);
      ack          <= finish || (ack && req_synced);
    end
  end

  // Request capture, qualified by the synchronized req. The captured sequence bit goes back
  // unchanged as ack_seq, since it holds until the next capture.
  always_ff @(posedge clk) begin
    if (capture) begin
      ack_seq         <= req_seq;
      command_write   <= req_write;
      command_address <= req_address;
      command_data    <= req_data;
    end
  end

  // Response payload, loaded as ack rises
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_error <= command_error;
      ack_data  <= command_read_data;
    end
  end

endmodule
