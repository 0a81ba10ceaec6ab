// Convolutional deinterleaver with its delay lines in di_0 and di_1
// Word w after the restart goes on branch j = w mod BRANCHES, a circular buffer of BRANCHES-1-j
// slots with its own pointer in flops, even branches packed from address 0 of di_0 and odd ones
// from address 0 of di_1. A word reads its slot at E8 and writes itself back at E9, and since
// consecutive words alternate macros, a macro never sees a read and a write at one edge. The first
// (BRANCHES-1)*BRANCHES words after a restart are start-up fill and leave as discard pulses.
module basslet_deinterleaver #(
  parameter int BRANCHES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        word_valid,
  input  logic [59:0] word_data,
  output logic        di0_enable,
  output logic        di0_write,
  output logic [9:0]  di0_address,
  output logic [63:0] di0_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] di0_read_data,
  output logic        di1_enable,
  output logic        di1_write,
  output logic [9:0]  di1_address,
  output logic [63:0] di1_write_data,
  input  logic [63:0] di1_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  output logic [59:0] out_data,
  output logic        discard
);

  localparam int BRANCH_BITS  = $clog2(BRANCHES);
  localparam int POINTER_BITS = $clog2(BRANCHES - 1);
  localparam int FILL_WORDS   = (BRANCHES - 1) * BRANCHES;
  localparam int FILL_BITS    = $clog2(FILL_WORDS + 1);
  localparam logic [BRANCH_BITS-1:0] LAST_BRANCH = BRANCH_BITS'(BRANCHES - 1);

  // First address of a branch in its macro
  function automatic int branch_base(int branch);
    int base;
    base = 0;
    for (int i = branch % 2; i < branch; i += 2) begin
      base += BRANCHES - 1 - i;
    end
    return base;
  endfunction

  // Branch of the word at E7
  logic [BRANCH_BITS-1:0]  branch;
  logic [BRANCH_BITS-1:0]  branch_next;
  logic [POINTER_BITS-1:0] pointer_current;
  logic [POINTER_BITS-1:0] pointer_last;
  logic [POINTER_BITS-1:0] pointer_update;
  logic [9:0]              read_address;
  logic [POINTER_BITS-1:0] pointer_value [BRANCHES];
  logic [9:0]              base_value [BRANCHES];
  logic                    step_clk;

  assign branch_next    = (branch == LAST_BRANCH) ? '0 : branch + 1'b1;
  assign pointer_last   = POINTER_BITS'(BRANCHES - 2) - POINTER_BITS'(branch);
  assign pointer_update = (!enable || pointer_current == pointer_last) ? '0 : pointer_current + 1'b1;

  // The next branch's slot address is prepared one word ahead, so the macro pins are driven from
  // registers and the pointer select and base add have a whole cycle of their own.
  // While disabled the gate opens only until the registers are back at zero, since they hold zero
  // from then on and a gate open in every idle cycle clocks them for nothing.
  logic step_clear;

  assign step_clear = ~enable & (branch != '0 | pointer_current != '0 | read_address != '0);

  basslet_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (word_valid | step_clear),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch          <= '0;
      pointer_current <= '0;
      read_address    <= '0;
    end else if (!enable) begin
      branch          <= '0;
      pointer_current <= '0;
      read_address    <= '0;
    end else begin
      branch          <= branch_next;
      pointer_current <= pointer_value[branch_next];
      read_address    <= base_value[branch_next] + 10'(pointer_value[branch_next]);
    end
  end

  // Branch pointers
  for (genvar j = 0; j < BRANCHES; j++) begin : g_branch
    localparam int LENGTH = BRANCHES - 1 - j;

    assign base_value[j] = 10'(branch_base(j));

    if (LENGTH >= 2) begin : g_pointer
      localparam int WIDTH = $clog2(LENGTH);
      logic [WIDTH-1:0] pointer;
      logic             pointer_clk;

      basslet_clock_gate u_gate (
        .clk       (clk),
        .enable    ((~enable & pointer != '0) | (word_valid & branch == BRANCH_BITS'(j))),
        .test_mode (test_mode),
        .gated_clk (pointer_clk)
      );

      always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
          pointer <= '0;
        end else begin
          pointer <= pointer_update[WIDTH-1:0];
        end
      end

      assign pointer_value[j] = POINTER_BITS'(pointer);
    end else begin : g_single
      assign pointer_value[j] = '0;
    end
  end

  // Start-up fill count
  logic [FILL_BITS-1:0] fill_count;
  logic                 filling;

  assign filling = fill_count != FILL_BITS'(FILL_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (!enable) begin
      fill_count <= '0;
    end else if (word_valid && filling) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  // Read stage (E8)
  logic        stage_valid;
  logic        stage_fill;
  logic [2:0]  stage_select;
  logic [9:0]  stage_address;
  logic [59:0] stage_data;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fill  <= 1'b0;
    end else begin
      stage_valid <= enable & word_valid;
      stage_fill  <= filling;
    end
  end

  basslet_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  // stage_select is {pass, odd macro, even macro}
  always_ff @(posedge stage_clk) begin
    stage_select  <= {branch == LAST_BRANCH, branch[0] && branch != LAST_BRANCH, !branch[0]};
    stage_address <= read_address;
    stage_data    <= word_data;
  end

  // Macro ports
  logic read_even;
  logic read_odd;
  logic write_even;
  logic write_odd;

  assign read_even  = word_valid & ~branch[0];
  assign read_odd   = word_valid & branch[0] & (branch != LAST_BRANCH);
  assign write_even = stage_valid & stage_select[0];
  assign write_odd  = stage_valid & stage_select[1];

  assign di0_enable     = read_even | write_even;
  assign di0_write      = write_even;
  assign di0_address    = write_even ? stage_address : read_address;
  assign di0_write_data = {4'd0, stage_data};

  assign di1_enable     = read_odd | write_odd;
  assign di1_write      = write_odd;
  assign di1_address    = write_odd ? stage_address : read_address;
  assign di1_write_data = {4'd0, stage_data};

  // Output register (E9)
  logic out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      discard   <= 1'b0;
    end else begin
      out_valid <= enable & stage_valid & ~stage_fill;
      discard   <= enable & stage_valid & stage_fill;
    end
  end

  basslet_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (stage_valid & ~stage_fill),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  // A single AND-OR level after the macro outputs, whose clock-to-output leaves little of the cycle
  always_ff @(posedge out_clk) begin
    out_data <= (di0_read_data[59:0] & {60{stage_select[0]}})
              | (di1_read_data[59:0] & {60{stage_select[1]}})
              | (stage_data & {60{stage_select[2]}});
  end

endmodule
