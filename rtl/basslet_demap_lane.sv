// One demapper lane: the max-log LLRs of one tone in four register stages.
// The axis that feeds the even LLR slots carries ceil(b/2) bits and the other floor(b/2), so
// stage 1 swaps I and Q on odd b, scales both axes to sixteenths of the point half-spacing and
// picks, for each bit position j, the side of the nearest point with bit j flipped. Stage 2 forms
// the metric M/64 = (c+1)(16c+g), with c+1 the distance to that point in points and g the offset,
// stage 3 multiplies by mant, and stage 4 applies exp, rounds, limits and gives each LLR its sign.
module basslet_demap_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [3:0]  load,
  input  logic [11:0] i,
  input  logic [11:0] q,
  input  logic [15:0] entry,
  output logic [63:0] word
);

  localparam int POSITIONS = 6;

  // Metric width per bit position, since (c+1)(16c+g) is at most 16 * 2^j * (2^j + 1)
  function automatic int metric_width(input int j);
    return (j == 0) ? 6 : (j == 1) ? 7 : (j == 2) ? 9 : (j == 3) ? 11 : (j == 4) ? 13 : 15;
  endfunction

  // Stage clocks
  logic [3:0] stage_clk;

  for (genvar s = 0; s < 4; s++) begin : gate
    basslet_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // Bit count and axis order
  logic [3:0]  count;
  logic [2:0]  axis_bits [2];
  logic [11:0] received [2];

  assign count = (entry[15:12] > 4'd12) ? 4'd0 : entry[15:12];
  assign axis_bits[0] = 3'((count + 4'd1) >> 1);
  assign axis_bits[1] = count[3:1];
  assign received[0] = count[0] ? i : q;
  assign received[1] = count[0] ? q : i;

  // Scaled value and candidate side
  logic [1:0][10:0]          scaled;
  logic [1:0][POSITIONS-2:0] low_side;

  for (genvar a = 0; a < 2; a++) begin : side
    logic [POSITIONS-2:0] interior;
    logic [POSITIONS-1:0] zeros;
    logic [POSITIONS-1:0] ones;
    logic                 negative;

    assign scaled[a] = 11'($signed(received[a]) >>> (3'd7 - axis_bits[a]));
    assign negative = scaled[a][10];

    // Decision bits j to m-2 all 0 (all 1) put the lower (upper) candidate off the grid
    assign zeros[POSITIONS-1] = 1'b1;
    assign ones[POSITIONS-1] = 1'b1;

    for (genvar j = 0; j < POSITIONS - 1; j++) begin : chain
      assign interior[j] = axis_bits[a] > 3'(j + 1);
      assign zeros[j] = zeros[j+1] & ~(interior[j] & scaled[a][5+j]);
      assign ones[j] = ones[j+1] & ~(interior[j] & ~scaled[a][5+j]);
    end

    for (genvar j = 0; j < POSITIONS - 1; j++) begin : position
      logic low_off;
      logic high_off;

      assign low_off = negative & zeros[j];
      assign high_off = ~negative & ones[j];
      assign low_side[a][j] = ~low_off & (high_off | ~scaled[a][4+j]);
    end
  end

  // Stage 1
  logic [1:0][10:0]          stage1_scaled;
  logic [1:0][POSITIONS-2:0] stage1_low_side;
  logic [3:0]                stage1_count;
  logic [3:0]                stage1_exp;
  logic [7:0]                stage1_mant;

  always_ff @(posedge stage_clk[0]) begin
    stage1_scaled <= scaled;
    stage1_low_side <= low_side;
    stage1_count <= count;
    stage1_exp <= entry[11:8];
    stage1_mant <= entry[7:0];
  end

  // Stage 2 carries the scale along
  logic [3:0] stage2_count;
  logic [3:0] stage2_exp;
  logic [7:0] stage2_mant;

  always_ff @(posedge stage_clk[1]) begin
    stage2_count <= stage1_count;
    stage2_exp <= stage1_exp;
    stage2_mant <= stage1_mant;
  end

  // The level of a limited M_s
  logic [6:0] saturated_top;
  logic [3:0] saturated_level;
  logic [2:0] used_bits [2];

  assign saturated_top = 7'(((19'(stage2_mant) << 10) - 19'(stage2_mant) + 19'd2048) >> 12);
  assign saturated_level = (saturated_top[6:4] != 3'd0) ? 4'd15 : saturated_top[3:0];

  // Stage 3 holds the products, so the rounding and limits fall in stage 4
  logic [3:0] stage3_exp;
  logic [3:0] stage3_saturated_level;
  logic [3:0] stage3_count;

  assign used_bits[0] = 3'((stage3_count + 4'd1) >> 1);
  assign used_bits[1] = stage3_count[3:1];

  logic [11:0][3:0] level;
  logic [11:0]      stage2_sign;

  for (genvar a = 0; a < 2; a++) begin : axis
    logic [5:0]           offset_low;
    logic [5:0]           offset_high;
    logic [POSITIONS-1:0] low;
    logic [7:0]           mant_copy;
    logic [9:0]           mant_triple;

    // Each axis has its own copy of mant and three times mant, so that the
    // multipliers of one axis load only that copy. The keep attribute stops
    // synthesis from merging the copies back into one register.
    (* keep *) always_ff @(posedge stage_clk[1]) begin
      mant_copy <= stage1_mant;
      mant_triple <= 10'(stage1_mant) + 10'({stage1_mant, 1'b0});
    end

    assign offset_low = {1'b0, stage1_scaled[a][4:0]};
    assign offset_high = 6'd32 - offset_low;

    // Bit 5 exists only as the sign of a 6-bit axis, whose flipped point is 0 or -1
    assign low = {~stage1_scaled[a][10], stage1_low_side[a]};

    for (genvar j = 0; j < POSITIONS; j++) begin : position
      localparam int W = metric_width(j);
      localparam int OPERAND = (j < 2) ? W : 10;
      localparam int DIGITS = (OPERAND + 1) / 2;
      localparam int PRODUCT = 2 * DIGITS + 10;

      logic [5:0]          offset;
      logic [W-1:0]        metric;
      logic [W-1:0]        stage2_metric;
      logic [2*DIGITS-1:0] operand;
      logic [9:0]          partial [DIGITS];
      logic [PRODUCT-1:0]  product;
      logic [PRODUCT-1:0]  stage3_product;
      logic [3:0]          scaled_level;
      logic [3:0]          exp_copy;

      // Each position has its own copy of exp for its shifter (kept, as above)
      (* keep *) always_ff @(posedge stage_clk[1]) begin
        exp_copy <= stage1_exp;
      end

      // Metric
      assign offset = low[j] ? offset_low : offset_high;

      if (j == 0) begin : nearest
        assign metric = W'(offset);
      end else begin : distant
        logic [j-1:0] distance;

        assign distance = stage1_scaled[a][4+j:5] ^ {j{~low[j]}};
        assign metric = W'((W'(distance) + W'(1)) * (W'({distance, 4'd0}) + W'(offset)));
      end

      always_ff @(posedge stage_clk[1]) begin
        stage2_metric <= metric;
        stage2_sign[2*j+a] <= stage1_scaled[a][5+j];
      end

      // Radix-4 digits of the operand select 0, mant, 2 mant or 3 mant
      always_comb begin
        product = '0;
        for (int d = 0; d < DIGITS; d++) begin
          case (operand[2*d +: 2])
            2'd0: partial[d] = '0;
            2'd1: partial[d] = 10'(mant_copy);
            2'd2: partial[d] = 10'({mant_copy, 1'b0});
            default: partial[d] = mant_triple;
          endcase
          product = product + (PRODUCT'(partial[d]) << (2 * d));
        end
      end

      always_ff @(posedge stage_clk[2]) begin
        stage3_product <= product;
      end

      if (j < 2) begin : product_first
        // Short metrics are multiplied before the shift by exp, with the floor of M_s as a mask
        logic                over;
        logic                stage3_over;
        logic [PRODUCT+14:0] shifted;
        logic [PRODUCT+6:0]  rounded;
        logic                rounded_high;
        logic [3:0]          rounded_level;
        logic [6:0]          keep;

        // The metric bits that the floor of M_s keeps
        assign keep = (exp_copy < 4'd8) ? 7'(7'h7F << (4'd8 - exp_copy)) : 7'h7F;
        assign operand = (2*DIGITS)'(stage2_metric & keep[W-1:0]);
        assign over = ((32'(stage2_metric) << exp_copy) >> 18) != 32'd0;

        always_ff @(posedge stage_clk[2]) begin
          stage3_over <= over;
        end

        assign shifted = (PRODUCT+15)'(stage3_product) << stage3_exp;
        assign rounded = (PRODUCT+7)'(shifted >> 8) + (PRODUCT+7)'(2048);
        assign rounded_high = (rounded >> 16) != '0;
        assign rounded_level = rounded[15:12];

        always_comb begin
          if (stage3_over) begin
            scaled_level = stage3_saturated_level;
          end else if (rounded_high) begin
            scaled_level = 4'd15;
          end else begin
            scaled_level = rounded_level;
          end
        end
      end else begin : shift_first
        // Long metrics give M_s first, limited to 1023
        logic [W+14:0] shifted;
        logic [6:0]    rounded_top;

        assign shifted = (W+15)'(stage2_metric) << exp_copy;
        assign operand = ((shifted >> 18) != '0) ? 10'd1023 : shifted[17:8];
        assign rounded_top = 7'((19'(stage3_product) + 19'd2048) >> 12);
        assign scaled_level = (rounded_top[6:4] != 3'd0) ? 4'd15 : rounded_top[3:0];
      end

      // Positions at or above the bit count of the axis give 0
      assign level[2*j+a] = (used_bits[a] > 3'(j)) ? scaled_level : 4'd0;
    end
  end

  // Stage 3
  logic [11:0] stage3_sign;

  always_ff @(posedge stage_clk[2]) begin
    stage3_sign <= stage2_sign;
    stage3_count <= stage2_count;
    stage3_exp <= stage2_exp;
    stage3_saturated_level <= saturated_level;
  end

  // Stage 4: rounding, limits and sign
  logic [59:0] llr;

  for (genvar k = 0; k < 12; k++) begin : slot
    assign llr[5*k +: 5] = stage3_sign[k] ? 5'(-{1'b0, level[k]}) : {1'b0, level[k]};
  end

  always_ff @(posedge stage_clk[3]) begin
    word <= {stage3_count, llr};
  end

endmodule
