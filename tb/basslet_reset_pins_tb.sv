`timescale 1ns/1ps

// Reset pins in test_mode with both clocks stopped, seen at the ports of basslet_deint
module basslet_reset_pins_tb;

  localparam real         RING_PERIOD  = 50.0;
  localparam real         RING_LAG_NS  = 73.0;
  localparam real         WATCHDOG_NS  = 200000.0;
  localparam logic [15:0] ID_ADDRESS   = 16'h000F;
  localparam logic [15:0] ID_VALUE     = 16'hB5D1;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         feq_valid;
  logic [9:0]   feq_pair;
  logic [11:0]  feq_i0;
  logic [11:0]  feq_q0;
  logic [11:0]  feq_i1;
  logic [11:0]  feq_q1;
  logic         feq_sym_start;
  logic         feq_swap;
  logic         pt_in_valid;
  logic [127:0] pt_in_data;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         ldpc_valid;
  logic [63:0]  ldpc_data;
  logic         ldpc_first;
  logic         ldpc_last;
  logic         ldpc_ready;
  logic         ring_in_valid;
  logic [39:0]  ring_in_data;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;

  basslet_deint dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .feq_valid      (feq_valid),
    .feq_pair       (feq_pair),
    .feq_i0         (feq_i0),
    .feq_q0         (feq_q0),
    .feq_i1         (feq_i1),
    .feq_q1         (feq_q1),
    .feq_sym_start  (feq_sym_start),
    .feq_swap       (feq_swap),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .ldpc_valid     (ldpc_valid),
    .ldpc_data      (ldpc_data),
    .ldpc_first     (ldpc_first),
    .ldpc_last      (ldpc_last),
    .ldpc_ready     (ldpc_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  real         period;
  int unsigned last_stop;
  bit          clk_running;
  bit          ring_running;
  bit          failed;
  int unsigned ring_edge_count;
  string       step;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", step, message);
      $finish;
    end
  endtask

  // Clocks, each stopping low once its flag is cleared
  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_running);
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      wait (ring_running);
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // Slots
  function automatic logic [39:0] request(input logic seq, input logic [15:0] address);
    return {1'b0, 4'd1, seq, 1'b0, 1'b0, address, 16'd0};
  endfunction

  function automatic logic [39:0] response(input logic seq, input logic error, input logic [15:0] address,
                                           input logic [15:0] data);
    return {1'b1, 4'd1, seq, 1'b0, error, address, data};
  endfunction

  function automatic logic [39:0] foreign(input int unsigned number);
    return {1'b0, 4'd2, 1'b0, 1'b1, 1'b0, 16'h0040 + 16'(number), 16'h5A00 + 16'(number)};
  endfunction

  // One ring cycle: the incoming slot sampled at the next edge, and the outgoing slot of that edge
  task automatic ring_cycle(input logic in_valid, input logic [39:0] in_data, input logic out_valid,
                            input logic [39:0] out_data, input string what);
    ring_in_valid = in_valid;
    ring_in_data  = in_valid ? in_data : 40'd0;
    @(posedge ring_clk);
    #1;
    ring_edge_count++;
    if (ring_out_valid !== out_valid || ring_out_data !== (out_valid ? out_data : 40'd0))
      fail($sformatf("ring edge %0d (%s): expected valid %0b slot %h, got valid %b slot %h", ring_edge_count,
                     what, out_valid, out_valid ? out_data : 40'd0, ring_out_valid, ring_out_data));
  endtask

  task automatic ring_idle(input int unsigned count, input string what);
    repeat (count)
      ring_cycle(1'b0, 40'd0, 1'b0, 40'd0, what);
  endtask

  // An ID read on an idle ring, answered at ring edge r+8
  task automatic read_id(input logic seq);
    ring_cycle(1'b1, request(seq, ID_ADDRESS), 1'b0, 40'd0, "ID read taken at r");
    ring_idle(7, "no slot before r+8");
    ring_cycle(1'b0, 40'd0, 1'b1, response(seq, 1'b0, ID_ADDRESS, ID_VALUE), "ID response at r+8");
  endtask

  // Both resets with both clocks running, as at start-up, then 4 ring cycles before any request.
  // Slots of the reset and of the two ring cycles after it are lost, the third passes.
  task automatic functional_reset();
    ring_cycle(1'b1, foreign(1), 1'b0, 40'd0, "slot lost in the ring reset");
    ring_idle(4, "ring reset");
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycle(1'b1, foreign(2), 1'b0, 40'd0, "slot lost in the first ring cycle after the release");
    ring_cycle(1'b1, foreign(3), 1'b0, 40'd0, "slot lost in the second ring cycle after the release");
    ring_cycle(1'b1, foreign(4), 1'b1, foreign(4), "slot passes in the third ring cycle after the release");
    ring_idle(4, "after the release");
  endtask

  task automatic stop_clocks();
    ring_running = 1'b0;
    clk_running  = 1'b0;
    #(RING_PERIOD);
  endtask

  task automatic check_ports(input logic ring_valid, input logic [39:0] ring_data, input logic pass_valid,
                             input string what);
    if (ring_out_valid !== ring_valid || ring_out_data !== ring_data)
      fail($sformatf("%s: ring output expected valid %0b slot %h, got valid %b slot %h", what, ring_valid,
                     ring_data, ring_out_valid, ring_out_data));
    if (pt_out_valid !== pass_valid)
      fail($sformatf("%s: pt_out_valid expected %0b, got %b", what, pass_valid, pt_out_valid));
    if (ldpc_valid !== 1'b0 || ldpc_first !== 1'b0 || ldpc_last !== 1'b0 || ldpc_data !== 64'd0)
      fail($sformatf("%s: LDPC port not idle (valid %b data %h)", what, ldpc_valid, ldpc_data));
  endtask

  // A request stopped after ring edge r+stop, then both pins pulsed in test_mode. With both
  // domains cleared at once, ring_clk alone runs on in test_mode: a slot passes at the first edge,
  // a request at the second is taken, and with clk stopped it is never answered, so the node stays
  // busy. test_mode stays high meanwhile, because lowering it asserts the ring reset again through
  // the reset synchronizer that the pulse cleared, and two edges of that reset would reload a flop
  // that the pulse missed.
  task automatic round(input int unsigned stop);
    logic seq;
    seq = stop[0];

    step = $sformatf("stop after ring edge r+%0d", stop);
    pt_in_valid = 1'b1;
    ring_cycle(1'b1, request(seq, ID_ADDRESS), 1'b0, 40'd0, "ID read taken at r");
    for (int unsigned edge_index = 1; edge_index <= stop; edge_index++)
      if (edge_index == stop)
        ring_cycle(1'b1, foreign(10 + stop), 1'b1, foreign(10 + stop), "slot passes at the stop edge");
      else
        ring_cycle(1'b0, 40'd0, 1'b0, 40'd0, "no slot before the stop");
    stop_clocks();
    check_ports(1'b1, foreign(10 + stop), 1'b1, "clocks stopped");

    test_mode = 1'b1;
    #5;
    check_ports(1'b1, foreign(10 + stop), 1'b1, "test_mode raised");

    ring_rst_n = 1'b0;
    #5;
    check_ports(1'b0, 40'd0, 1'b1, "ring_rst_n low in test_mode, no clock edge");
    ring_rst_n = 1'b1;
    #5;
    rst_n = 1'b0;
    #5;
    check_ports(1'b0, 40'd0, 1'b0, "rst_n low in test_mode, no clock edge");
    rst_n = 1'b1;
    pt_in_valid = 1'b0;
    #5;
    check_ports(1'b0, 40'd0, 1'b0, "both pulses over");

    ring_running = 1'b1;
    ring_cycle(1'b1, foreign(20 + stop), 1'b1, foreign(20 + stop), "slot passes at the first ring edge in test_mode");
    ring_cycle(1'b1, request(!seq, ID_ADDRESS), 1'b0, 40'd0, "request taken at the second ring edge in test_mode");
    ring_idle(1, "no slot in test_mode");
    ring_cycle(1'b1, request(seq, ID_ADDRESS), 1'b1, response(seq, 1'b1, ID_ADDRESS, 16'd0),
               "request refused by the busy node in test_mode");
    ring_idle(4, "no slot in test_mode");
    stop_clocks();
    check_ports(1'b0, 40'd0, 1'b0, "ring_clk stopped in test_mode");

    // Out of test_mode as the integration notes give it: both resets asserted before test_mode falls
    step = $sformatf("%s, back in operation", step);
    ring_rst_n = 1'b0;
    rst_n      = 1'b0;
    #5;
    test_mode = 1'b0;
    #5;
    clk_running = 1'b1;
    #(RING_LAG_NS);
    ring_running = 1'b1;
    functional_reset();
    read_id(!seq);
    ring_idle(2, "after the response");
  endtask

  // LDPC port idle in every clk cycle, since the datapath is never enabled
  always @(posedge clk) begin
    #1;
    if (rst_n === 1'b1 && (ldpc_valid !== 1'b0 || ldpc_data !== 64'd0 || ldpc_first !== 1'b0 || ldpc_last !== 1'b0))
      fail($sformatf("LDPC port not idle at %0t ns (valid %b data %h)", $realtime, ldpc_valid, ldpc_data));
  end

  initial begin
    failed          = 1'b0;
    ring_edge_count = 0;
    step            = "start-up";
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    if (!$value$plusargs("last_stop=%d", last_stop))
      last_stop = 7;

    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 9'd0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    feq_valid     = 1'b0;
    feq_pair      = 10'd0;
    feq_i0        = 12'd0;
    feq_q0        = 12'd0;
    feq_i1        = 12'd0;
    feq_q1        = 12'd0;
    feq_sym_start = 1'b0;
    feq_swap      = 1'b0;
    pt_in_valid   = 1'b0;
    pt_in_data    = {4{32'hC3A5_0F1E}};
    ldpc_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 40'd0;

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog at %0t ns", $realtime));
      end
    join_none

    clk_running = 1'b1;
    #(RING_LAG_NS);
    ring_running = 1'b1;
    functional_reset();
    read_id(1'b0);

    // A stop at every edge of the handshake before the response. Ack is in the node's
    // synchronizer after r+2 to r+4, and the captured response waits its guard edges after r+4
    // to r+7.
    for (int unsigned stop = 1; stop <= last_stop; stop++)
      round(stop);

    $display("%0d ring edges, stops after r+1 to r+%0d", ring_edge_count, last_stop);
    $display("BENCH PASS");
    $finish;
  end

endmodule
