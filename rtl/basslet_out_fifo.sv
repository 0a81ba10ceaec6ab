// Output FIFO of four words whose head register drives the LDPC port
// Entry 0 is always the oldest word and entries move down on a pop, so the port is driven straight
// from registers. Entry 0 is cleared whenever the FIFO runs empty, because the port must show 0
// while ldpc_valid is low.
module basslet_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_first,
  input  logic        push_last,
  output logic [2:0]  count,
  output logic        ldpc_valid,
  output logic [63:0] ldpc_data,
  output logic        ldpc_first,
  output logic        ldpc_last,
  input  logic        ldpc_ready
);

  // Entries are {first, last, data}
  logic [65:0] entry [4];
  logic [65:0] push_entry;
  logic        pop;
  logic [2:0]  position;
  logic [2:0]  count_next;

  assign push_entry = {push_first, push_last, push_data};
  assign pop        = ldpc_valid & ldpc_ready;
  assign position   = count - 3'(pop);
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      ldpc_valid <= 1'b0;
    end else if (!enable) begin
      count      <= '0;
      ldpc_valid <= 1'b0;
    end else begin
      count      <= count_next;
      ldpc_valid <= count_next != 3'd0;
    end
  end

  // Head entry
  logic [65:0] head;
  logic        head_clk;
  logic        head_push;

  assign head_push = push & (position == 3'd0);

  // The head is 0 whenever ldpc_valid is low, so a disable has to clear it only when a word is shown
  basslet_clock_gate u_head_gate (
    .clk       (clk),
    .enable    ((~enable & ldpc_valid) | pop | head_push),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (!enable) begin
      head <= '0;
    end else if (head_push) begin
      head <= push_entry;
    end else if (count >= 3'd2) begin
      head <= entry[1];
    end else begin
      head <= '0;
    end
  end

  assign entry[0] = head;

  // Entries behind the head
  for (genvar i = 1; i < 4; i++) begin : g_entry
    logic [65:0] data;
    logic        entry_clk;
    logic        entry_push;

    assign entry_push = push & (position == 3'(i));

    if (i < 3) begin : g_shift
      basslet_clock_gate u_gate (
        .clk       (clk),
        .enable    (pop | entry_push),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= entry_push ? push_entry : entry[i+1];
      end
    end else begin : g_tail
      basslet_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_push),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= push_entry;
      end
    end

    assign entry[i] = data;
  end

  assign ldpc_first = head[65];
  assign ldpc_last  = head[64];
  assign ldpc_data  = head[63:0];

endmodule
