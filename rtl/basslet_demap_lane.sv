// One demapper lane: the exact max-log LLRs of one tone in five register stages.
// Stage 1 scales both axes and picks, for each bit position, the level that stage 2 measures the
// step in squared distance to, folding and clamping the axes of the odd-b crosses first. Stage 3
// forms each LLR's M/64 as min(U, V + W) over those steps, or takes the small path of 1 and 3 bits.
// Stage 4 applies exp and multiplies by mant, and stage 5 rounds, limits and signs.
module basslet_demap_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [4:0]  load,
  input  logic [11:0] i,
  input  logic [11:0] q,
  input  logic [15:0] entry,
  output logic [63:0] word
);

  localparam int POSITIONS = 6;
  localparam int SLOTS = 12;

  // Stage-2 product width per bit position, the larger of the square and the cross bound
  function automatic int product_width(input int j);
    return (j == 0) ? 9 : (j == 1) ? 10 : (j == 2) ? 11 : (j == 3) ? 12 : (j == 4) ? 13 : 15;
  endfunction

  // Stage-3 metric width per LLR slot
  function automatic int metric_width(input int k);
    return (k < 4) ? 10 : (k < 6) ? 11 : (k < 8) ? 12 : (k < 10) ? 14 : 15;
  endfunction

  // Stage clocks
  logic [4:0] stage_clk;

  for (genvar s = 0; s < 5; s++) begin : gate
    basslet_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // Bit count and constellation
  logic [3:0]  count;
  logic [2:0]  axis_bits;
  logic        cross_tone;
  logic [11:0] received [2];

  assign count = (entry[15:12] > 4'd12) ? 4'd0 : entry[15:12];
  assign axis_bits = 3'((count + 4'd1) >> 1);
  assign cross_tone = count[0] & (count > 4'd3);
  assign received[0] = q;
  assign received[1] = i;

  // Cross geometry for c axis bits: the outermost level 3K-1 with K = 2^(c-3), and the
  // level bits 0 to c-3 that run inside one half of the inner square
  logic [4:0] limit;
  logic [3:0] inner_top;

  always_comb begin
    case (axis_bits)
      3'd3: limit = 5'd2;
      3'd4: limit = 5'd5;
      3'd5: limit = 5'd11;
      default: limit = 5'd23;
    endcase
  end

  assign inner_top = 4'((5'd1 << (axis_bits - 3'd2)) - 5'd1);

  // Stage-1 values of each axis
  logic [1:0][10:0]          scaled;
  logic [1:0][5:0]           level;
  logic [1:0][POSITIONS-1:0] low;
  logic [1:0][8:0]           offset_low;
  logic [1:0][5:0]           offset_high;
  logic [1:0]                negative;
  logic [1:0]                outer;
  logic [1:0][2:0]           outer_step;

  for (genvar a = 0; a < 2; a++) begin : side
    logic [POSITIONS-2:0] interior;
    logic [POSITIONS-1:0] zeros;
    logic [POSITIONS-1:0] ones;
    logic [POSITIONS-2:0] square_low;
    logic [5:0]           folded;
    logic                 over;
    logic [4:0]           clamped;
    logic [3:0]           beyond;
    logic [5:0]           fine_low;
    logic [5:0]           fine_high;
    logic [8:0]           reach;
    logic                 far;
    logic [3:0]           block;
    logic [4:0]           block_ones;
    logic [3:0]           cross_low;

    // A tone has at most 6 bits per axis, so the shift is at least one bit. Bit 0 is
    // dropped here, where synthesis can see that it is never used.
    assign scaled[a] = 11'($signed(received[a][11:1]) >>> (3'd6 - axis_bits));
    assign negative[a] = scaled[a][10];

    // Square: decision bits j to m-2 all 0 (all 1) put the lower (upper) candidate off the grid
    assign zeros[POSITIONS-1] = 1'b1;
    assign ones[POSITIONS-1] = 1'b1;

    for (genvar j = 0; j < POSITIONS - 1; j++) begin : chain
      assign interior[j] = axis_bits > 3'(j + 1);
      assign zeros[j] = zeros[j+1] & ~(interior[j] & scaled[a][5+j]);
      assign ones[j] = ones[j+1] & ~(interior[j] & ~scaled[a][5+j]);
    end

    for (genvar j = 0; j < POSITIONS - 1; j++) begin : position
      logic low_off;
      logic high_off;

      assign low_off = negative[a] & zeros[j];
      assign high_off = ~negative[a] & ones[j];
      assign square_low[j] = ~low_off & (high_off | ~scaled[a][4+j]);
    end

    // Cross: fold onto the positive half and clamp to the outermost level
    assign folded = scaled[a][10:5] ^ {6{negative[a]}};
    assign over = folded > {1'b0, limit};
    assign clamped = over ? limit : folded[4:0];
    assign beyond = over ? 4'(folded[3:0] - limit[3:0]) : 4'd0;
    assign fine_low = negative[a] ? 6'd32 - {1'b0, scaled[a][4:0]} : {1'b0, scaled[a][4:0]};
    assign fine_high = negative[a] ? {1'b0, scaled[a][4:0]} : 6'd32 - {1'b0, scaled[a][4:0]};
    assign reach = {beyond, 5'd0} + 9'(fine_low);

    assign far = (axis_bits == 3'd3) ? clamped[1]
               : (axis_bits == 3'd4) ? clamped[2]
               : (axis_bits == 3'd5) ? clamped[3]
               : clamped[4];

    // Bit j is flipped downwards where its upper point would leave the inner square, whose step
    // over the edge stage 3 takes from position 4, or, on an outer level, the cross
    assign block = far ? 4'(inner_top >> 1) : inner_top;
    assign block_ones[4] = 1'b1;

    for (genvar j = 0; j < 4; j++) begin : run
      assign block_ones[j] = block_ones[j+1] & (clamped[j] | ~block[j]);
      assign cross_low[j] = block_ones[j] | ~(scaled[a][4+j] ^ negative[a]);
    end

    // Levels from the inner edge to the outer level, for the corner products of stage 2
    assign outer_step[a] = 3'(clamped & 5'(inner_top >> 1));

    assign level[a] = cross_tone ? {1'b0, clamped} : scaled[a][10:5];
    assign low[a] = cross_tone ? {1'b1, far, cross_low} : {~scaled[a][10], square_low};
    assign offset_low[a] = cross_tone ? reach : 9'(scaled[a][4:0]);
    assign offset_high[a] = cross_tone ? fine_high : 6'd32 - {1'b0, scaled[a][4:0]};
    assign outer[a] = cross_tone & far;
  end

  // Tones of 1 and 3 bits: the sum of both axes, or both axes turned into the first quadrant
  logic [1:0]      quadrant;
  logic [6:0]      turned_x;
  logic [6:0]      turned_y;
  logic [6:0]      sum;
  logic [1:0][6:0] magnitude;

  for (genvar a = 0; a < 2; a++) begin : fold
    assign magnitude[a] = negative[a] ? 7'(-scaled[a][6:0]) : scaled[a][6:0];
  end

  assign quadrant = negative;
  assign turned_x = (negative[1] ^ negative[0]) ? magnitude[0] : magnitude[1];
  assign turned_y = (negative[1] ^ negative[0]) ? magnitude[1] : magnitude[0];
  assign sum = 7'(scaled[1][6:0] + scaled[0][6:0]);

  // Stage 1
  logic [1:0][5:0]           stage1_level;
  logic [1:0][POSITIONS-1:0] stage1_low;
  logic [1:0][8:0]           stage1_offset_low;
  logic [1:0][5:0]           stage1_offset_high;
  logic [1:0]                stage1_negative;
  logic [1:0]                stage1_outer;
  logic [1:0][2:0]           stage1_outer_step;
  logic [3:0]                stage1_step_mask;
  logic [1:0]                stage1_quadrant;
  logic [6:0]                stage1_turned_x;
  logic [6:0]                stage1_turned_y;
  logic [3:0]                stage1_count;
  logic [3:0]                stage1_exp;
  logic [7:0]                stage1_mant;

  always_ff @(posedge stage_clk[0]) begin
    stage1_level <= level;
    stage1_low <= low;
    stage1_offset_low <= offset_low;
    stage1_offset_high <= offset_high;
    stage1_negative <= negative & {2{cross_tone}};
    stage1_outer <= outer;
    stage1_outer_step <= outer_step;
    stage1_step_mask <= cross_tone ? inner_top : 4'hF;
    stage1_quadrant <= quadrant;
    stage1_turned_x <= (count == 4'd1) ? sum : turned_x;
    stage1_turned_y <= turned_y;
    stage1_count <= count;
    stage1_exp <= entry[11:8];
    stage1_mant <= entry[7:0];
  end

  // Stage-2 decode
  logic       stage1_cross_tone;
  logic [2:0] stage1_axis_bits;

  assign stage1_cross_tone = stage1_count[0] & (stage1_count > 4'd3);
  assign stage1_axis_bits = 3'((stage1_count + 4'd1) >> 1);

  // Shape of the constellation: a small tone, or the cross of axis width c in one-hot form
  logic       small_tone;
  logic [3:0] shape;

  assign small_tone = (stage1_count == 4'd1) || (stage1_count == 4'd3);
  assign shape = stage1_cross_tone ? 4'(4'd1 << (stage1_axis_bits - 3'd3)) : 4'd0;

  // Products: the step in squared distance to the point of each position, over 64
  logic [1:0][POSITIONS-1:0][14:0] product;

  for (genvar a = 0; a < 2; a++) begin : axis
    for (genvar j = 0; j < POSITIONS; j++) begin : position
      localparam int W = product_width(j);

      logic [8:0]   offset;
      logic [W-1:0] value;

      assign offset = stage1_low[a][j] ? stage1_offset_low[a] : 9'(stage1_offset_high[a]);

      if (j == 0) begin : nearest
        assign value = W'(offset);
      end else begin : distant
        logic [j-1:0] distance;

        // On a cross, position 4 is the step across the inner edge of c-2 level bits
        if (j == 4) begin : masked
          assign distance = (stage1_level[a][j-1:0] ^ {j{~stage1_low[a][j]}}) & stage1_step_mask;
        end else begin : plain
          assign distance = stage1_level[a][j-1:0] ^ {j{~stage1_low[a][j]}};
        end

        assign value = W'((W'(distance) + W'(1)) * (W'({distance, 4'd0}) + W'(offset)));
      end

      assign product[a][j] = 15'(value);
    end
  end

  // Linear part of the steps beyond the inner edge: the distance of the received value from it
  logic [1:0][9:0]  edge_distance;
  logic [1:0][13:0] beyond_edge;

  for (genvar a = 0; a < 2; a++) begin : linear
    logic [9:0] raised;

    assign edge_distance[a] = 10'(stage1_offset_low[a]) + 10'({stage1_outer_step[a], 5'd0})
                            + 10'd16;

    // From the inner edge to the other half is 2K levels, so C - E is linear in the distance
    assign raised = edge_distance[a] + 10'({shape, 5'd0});

    assign beyond_edge[a] = shape[0] ? 14'({raised, 1'd0})
                          : shape[1] ? 14'({raised, 2'd0})
                          : shape[2] ? 14'({raised, 3'd0})
                          : 14'({raised, 4'd0});
  end

  // Corner: which arm holds the nearest point, and the difference of the two edge steps
  logic [1:0][11:0] corner_step;
  logic [12:0]      corner_difference;
  logic [11:0]      corner_reverse;
  logic             arm;
  logic [11:0]      corner_delta;

  for (genvar a = 0; a < 2; a++) begin : corner_axis
    logic [9:0] slope;

    assign slope = 10'(stage1_offset_low[a]) + 10'({stage1_outer_step[a], 4'd0});
    assign corner_step[a] = 12'((12'(stage1_outer_step[a]) + 12'd1) * 12'(slope));
  end

  assign corner_difference = {1'b0, corner_step[1]} - {1'b0, corner_step[0]};
  assign corner_reverse = corner_step[0] - corner_step[1];
  assign arm = ~corner_difference[12];
  assign corner_delta = arm ? corner_difference[11:0] : corner_reverse;

  // Three bits in the first quadrant
  logic [7:0] across;
  logic [7:0] below;
  logic [7:0] outside;
  logic [7:0] outer_difference;
  logic [7:0] column_difference;
  logic [7:0] row_difference;
  logic [7:0] drop;

  assign below = 8'd32 - 8'(stage1_turned_y);
  assign across = 8'd32 - 8'(stage1_turned_x) + 8'(stage1_turned_y);
  assign outer_difference = ($signed(below) < $signed(across)) ? below : across;
  assign outside = ($signed(8'(stage1_turned_x)) < $signed(across)) ? 8'(stage1_turned_x) : across;
  assign drop = below[7] ? below : 8'd0;
  assign column_difference = outside - drop;
  assign row_difference = ($signed(8'(stage1_turned_y)) < $signed(outer_difference))
                        ? 8'(stage1_turned_y) : outer_difference;

  // The labels turn with the quadrant, so bit 1 and bit 0 swap and change sign
  logic [2:0][6:0] small_metric;
  logic [2:0]      small_negative;
  logic            swap;
  logic [7:0]      even_value;
  logic [7:0]      odd_value;

  assign swap = stage1_quadrant[1] ^ stage1_quadrant[0];
  assign even_value = swap ? column_difference : row_difference;
  assign odd_value = swap ? row_difference : column_difference;

  // A tone of 1 bit has the sum of both axes in turned_x
  assign small_metric[0] = (stage1_count == 4'd1)
                         ? (stage1_turned_x[6] ? 7'(-stage1_turned_x) : stage1_turned_x)
                         : (even_value[7] ? 7'(-even_value) : even_value[6:0]);
  assign small_negative[0] = (stage1_count == 4'd1)
                           ? stage1_turned_x[6] : even_value[7] ^ stage1_quadrant[0];

  assign small_metric[1] = odd_value[7] ? 7'(-odd_value) : odd_value[6:0];
  assign small_negative[1] = odd_value[7] ^ stage1_quadrant[1];
  assign small_metric[2] = outer_difference[7] ? 7'(-outer_difference) : outer_difference[6:0];
  assign small_negative[2] = outer_difference[7];

  // Zones: both axes inner, X (I) or Y (Q) alone outer, or the corner between the arms
  logic zone_inner;
  logic zone_x;
  logic zone_y;
  logic zone_corner;
  logic same_sign;

  assign zone_inner = ~stage1_outer[1] & ~stage1_outer[0];
  assign zone_x = stage1_outer[1] & ~stage1_outer[0];
  assign zone_y = ~stage1_outer[1] & stage1_outer[0];
  assign zone_corner = stage1_outer[1] & stage1_outer[0];
  assign same_sign = stage1_negative[1] == stage1_negative[0];

  // Stage-3 selects of the block bits, per axis. A square tone passes its product through.
  logic [1:0] take_inward;
  logic [1:0] by_edge;
  logic [1:0] by_inward;
  logic [1:0] with_edge;
  logic [1:0] alone_outer;

  for (genvar a = 0; a < 2; a++) begin : block_select
    logic own_arm;

    assign own_arm = (a == 1) ? arm : ~arm;
    assign take_inward[a] = zone_corner & ~own_arm;
    assign by_edge[a] = ~stage1_outer[a];
    assign by_inward[a] = zone_corner & own_arm;
    assign with_edge[a] = stage1_outer[1-a] & ~stage1_outer[a];
    assign alone_outer[a] = ~stage1_cross_tone | (stage1_outer[a] & ~stage1_outer[1-a]);
  end

  // Stage-3 selects of the region bits, one-hot over the terms of TERM_* below
  localparam int TERM_CENTER_EDGE_X = 0;
  localparam int TERM_CENTER_EDGE_Y = 1;
  localparam int TERM_CENTER_X = 2;
  localparam int TERM_CENTER_Y = 3;
  localparam int TERM_EDGE_X = 4;
  localparam int TERM_EDGE_Y = 5;
  localparam int TERM_DELTA = 6;

  logic [2:0][6:0] pick_choice;
  logic [2:0][6:0] pick_first;
  logic [2:0][6:0] pick_second;
  logic [2:0]      pick_single;
  logic [2:0]      pick_negative;

  always_comb begin
    pick_choice = '0;
    pick_first = '0;
    pick_second = '0;

    // v[b-1]: min(Ex, Ey) with both inner, else the edge step of the outer axis
    pick_choice[2][TERM_EDGE_Y] = zone_y | (zone_corner & ~arm);
    pick_choice[2][TERM_EDGE_X] = ~(zone_y | (zone_corner & ~arm));
    pick_first[2][TERM_EDGE_Y] = 1'b1;

    // v[b-2]
    pick_choice[1][TERM_CENTER_EDGE_Y] = zone_corner & arm;
    pick_choice[1][TERM_CENTER_EDGE_X] = zone_corner & ~arm;
    pick_choice[1][TERM_CENTER_X] = zone_inner | zone_y | (zone_x & same_sign);
    pick_choice[1][TERM_EDGE_X] = zone_x & ~same_sign;
    pick_first[1][TERM_CENTER_EDGE_X] = zone_corner & same_sign & arm;
    pick_first[1][TERM_CENTER_EDGE_Y] = zone_corner & same_sign & ~arm;
    pick_first[1][TERM_EDGE_X] = zone_inner | zone_y;
    pick_second[1][TERM_DELTA] = zone_corner;
    pick_second[1][TERM_CENTER_Y] = zone_x | ((zone_inner | zone_y) & same_sign);
    pick_second[1][TERM_EDGE_Y] = zone_y & ~same_sign;

    // v[b-3]
    pick_choice[0][TERM_CENTER_EDGE_Y] = zone_corner & arm;
    pick_choice[0][TERM_CENTER_EDGE_X] = zone_corner & ~arm;
    pick_choice[0][TERM_CENTER_Y] = zone_inner | zone_x;
    pick_choice[0][TERM_CENTER_X] = zone_y;
    pick_first[0][TERM_CENTER_EDGE_X] = zone_corner & ~same_sign & arm;
    pick_first[0][TERM_CENTER_EDGE_Y] = zone_corner & ~same_sign & ~arm;
    pick_first[0][TERM_EDGE_Y] = zone_inner | zone_x;
    pick_second[0][TERM_DELTA] = zone_corner;
    pick_second[0][TERM_EDGE_Y] = zone_y & same_sign;
    pick_second[0][TERM_CENTER_Y] = zone_y & ~same_sign;
    pick_second[0][TERM_CENTER_X] = (zone_inner | zone_x) & ~same_sign;
    pick_second[0][TERM_EDGE_X] = zone_x & same_sign;
  end

  assign pick_single = {~zone_inner, 2'b00};
  assign pick_negative[2] = ~zone_inner;
  assign pick_negative[1] = (stage1_outer[1] & (~stage1_outer[0] | arm))
                          ? stage1_negative[0] : stage1_negative[1];
  assign pick_negative[0] = (stage1_outer[0] & (~stage1_outer[1] | ~arm))
                          ? ~stage1_negative[1] : stage1_negative[0];

  // Stage 2
  logic [1:0][POSITIONS-1:0][14:0] stage2_product;
  logic [1:0][5:0]                 stage2_level;
  logic [1:0]                      stage2_negative;
  logic [1:0][9:0]                 stage2_edge_distance;
  logic [1:0][13:0]                stage2_beyond_edge;
  logic [11:0]                     stage2_corner_delta;
  logic                            stage2_corner;
  logic [1:0]                      stage2_with_edge;
  logic [1:0]                      stage2_alone_outer;
  logic [2:0][6:0]                 stage2_pick_choice;
  logic [2:0][6:0]                 stage2_pick_first;
  logic [2:0][6:0]                 stage2_pick_second;
  logic [2:0]                      stage2_pick_single;
  logic [2:0]                      stage2_pick_negative;
  logic [2:0][6:0]                 stage2_small_metric;
  logic [2:0]                      stage2_small_negative;
  logic                            stage2_small_tone;
  logic [3:0]                      stage2_shape;
  logic [3:0]                      stage2_count;
  logic [3:0]                      stage2_exp;
  logic [7:0]                      stage2_mant;

  always_ff @(posedge stage_clk[1]) begin
    stage2_product <= product;
    stage2_level <= stage1_level;
    stage2_negative <= stage1_negative;
    stage2_edge_distance <= edge_distance;
    stage2_beyond_edge <= beyond_edge;
    stage2_corner_delta <= corner_delta;
    stage2_corner <= zone_corner;
    stage2_with_edge <= with_edge;
    stage2_alone_outer <= alone_outer;
    stage2_pick_choice <= pick_choice;
    stage2_pick_first <= pick_first;
    stage2_pick_second <= pick_second;
    stage2_pick_single <= pick_single;
    stage2_pick_negative <= pick_negative;
    stage2_small_metric <= small_metric;
    stage2_small_negative <= small_negative;
    stage2_small_tone <= small_tone;
    stage2_shape <= shape;
    stage2_count <= stage1_count;
    stage2_exp <= stage1_exp;
    stage2_mant <= stage1_mant;
  end

  // Stage-3 decode
  logic [3:0] stage2_inner_top;

  assign stage2_inner_top = {stage2_shape[3], |stage2_shape[3:2], |stage2_shape[3:1], 1'b1};

  // Edge, center and corner steps of each axis
  logic [1:0][12:0] edge_step;
  logic [1:0][13:0] center_step;
  logic [1:0][13:0] spare;

  for (genvar a = 0; a < 2; a++) begin : terms
    assign edge_step[a] = stage2_product[a][4][12:0];
    assign center_step[a] = stage2_product[a][5][13:0];

    // Other-axis edge step when only that axis is outer, the difference in a corner
    assign spare[a] = (stage2_corner ? 14'(stage2_corner_delta) : 14'd0)
                    | (stage2_with_edge[a] ? 14'(edge_step[1-a]) : 14'd0);
  end

  // Bits inside the blocks: the flip of level bit j of one axis
  logic [7:0][12:0] block_metric;
  logic [7:0]       block_negative;

  for (genvar j = 0; j < 4; j++) begin : block_position
    for (genvar a = 0; a < 2; a++) begin : block_axis
      localparam int K = 2 * j + a;
      localparam int W = 10 + j;

      logic         bit_value;
      logic         top_ones;
      logic         own_take_inward;
      logic         own_by_edge;
      logic         own_by_inward;
      logic [W-1:0] flip;
      logic [W-1:0] inward;
      logic [W-1:0] choice;
      logic [13:0]  other;
      logic [W:0]   detour;
      logic         long_way;
      logic         single;

      // Each unit has its own copy of its selects, so that one register does not drive the
      // selects of all four units of an axis. The keep attribute stops synthesis from merging
      // the copies.
      (* keep *) always_ff @(posedge stage_clk[1]) begin
        own_take_inward <= take_inward[a];
        own_by_edge <= by_edge[a];
        own_by_inward <= by_inward[a];
      end

      assign bit_value = stage2_level[a][j];
      assign top_ones = &(stage2_level[a][3:j] | ~stage2_inner_top[3:j]);
      assign flip = W'(stage2_product[a][j]);
      assign inward = W'(W'(stage2_edge_distance[a]) + W'(16 << j)) << j;

      // U: the flip on its own, or the inward step when the other arm holds the nearest point
      assign choice = own_take_inward ? inward : flip;

      // V: the way round through the edge
      assign other = (own_by_edge ? 14'(edge_step[a]) : 14'd0)
                   | ((own_by_inward & bit_value) ? 14'(inward) : 14'd0)
                   | ((own_take_inward & bit_value) ? 14'(flip) : 14'd0);

      // V + W only matters below the largest U, so its upper bits only mark it as too long
      assign detour = (W+1)'(other) + (W+1)'(spare[a]);
      assign long_way = detour[W] || (other >> W) != '0 || (spare[a] >> W) != '0;
      assign single = stage2_alone_outer[a] | (own_by_edge & ~top_ones);
      assign block_metric[K] = 13'((single || long_way || choice <= detour[W-1:0])
                                   ? choice : detour[W-1:0]);
      assign block_negative[K] = (own_take_inward | bit_value) ^ stage2_negative[a];
    end
  end

  // Region bits: v[b-1] outer, v[b-2] and v[b-3] the half and arm bits
  logic [6:0][13:0] term;
  logic [2:0][13:0] region_metric;

  assign term[TERM_CENTER_EDGE_X] = stage2_beyond_edge[1];
  assign term[TERM_CENTER_EDGE_Y] = stage2_beyond_edge[0];
  assign term[TERM_CENTER_X] = center_step[1];
  assign term[TERM_CENTER_Y] = center_step[0];
  assign term[TERM_EDGE_X] = 14'(edge_step[1]);
  assign term[TERM_EDGE_Y] = 14'(edge_step[0]);
  assign term[TERM_DELTA] = 14'(stage2_corner_delta);

  for (genvar r = 0; r < 3; r++) begin : region
    logic [13:0] choice;
    logic [13:0] first;
    logic [13:0] second;
    logic [14:0] detour;

    always_comb begin
      choice = '0;
      first = '0;
      second = '0;
      for (int t = 0; t < 7; t++) begin
        choice = choice | (stage2_pick_choice[r][t] ? term[t] : 14'd0);
        first = first | (stage2_pick_first[r][t] ? term[t] : 14'd0);
        second = second | (stage2_pick_second[r][t] ? term[t] : 14'd0);
      end
    end

    assign detour = 15'(first) + 15'(second);
    assign region_metric[r] = (stage2_pick_single[r] || {1'b0, choice} <= detour)
                            ? choice : 14'(detour);
  end

  // Metric of each slot
  logic [SLOTS-1:0][14:0] metric;
  logic [SLOTS-1:0]       metric_negative;

  for (genvar k = 0; k < SLOTS; k++) begin : slot
    localparam int J = k / 2;
    localparam int A = k % 2;

    logic [14:0] small_value;
    logic        small_sign;
    logic [14:0] block_value;
    logic        block_sign;
    logic [2:0]  region_here;

    if (k < 3) begin : small_slot
      assign small_value = 15'(stage2_small_metric[k]);
      assign small_sign = stage2_small_negative[k];
    end else begin : no_small
      assign small_value = '0;
      assign small_sign = 1'b0;
    end

    // The block units carry the square products of slots 0 to 7
    if (k < 8) begin : block_slot
      assign block_value = 15'(block_metric[k]);
      assign block_sign = block_negative[k];
    end else begin : square_slot
      assign block_value = 15'(stage2_product[A][J]);
      assign block_sign = stage2_level[A][J];
    end

    // Slot k holds region bit r of a cross where 2c-4+r = k, and a block bit below 2c-4
    for (genvar r = 0; r < 3; r++) begin : region_place
      if ((k + 4 - r) % 2 == 0 && (k + 4 - r) / 2 >= 3 && (k + 4 - r) / 2 <= 6) begin : fits
        assign region_here[r] = stage2_shape[(k + 4 - r) / 2 - 3];
      end else begin : never
        assign region_here[r] = 1'b0;
      end
    end

    assign metric[k] = stage2_small_tone ? small_value
                     : region_here[0] ? 15'(region_metric[0])
                     : region_here[1] ? 15'(region_metric[1])
                     : region_here[2] ? 15'(region_metric[2])
                     : block_value;
    assign metric_negative[k] = stage2_small_tone ? small_sign
                              : region_here[0] ? stage2_pick_negative[0]
                              : region_here[1] ? stage2_pick_negative[1]
                              : region_here[2] ? stage2_pick_negative[2]
                              : block_sign;
  end

  // Stage 3
  logic [SLOTS-1:0][14:0] stage3_metric;
  logic [SLOTS-1:0]       stage3_negative;
  logic [3:0]             stage3_count;

  for (genvar k = 0; k < SLOTS; k++) begin : hold
    localparam int W = metric_width(k);

    logic [W-1:0] held;

    always_ff @(posedge stage_clk[2]) begin
      held <= W'(metric[k]);
    end

    assign stage3_metric[k] = 15'(held);
  end

  always_ff @(posedge stage_clk[2]) begin
    stage3_negative <= metric_negative;
    stage3_count <= stage2_count;
  end

  // Stage 4: M_s from exp, then its product with mant
  logic [SLOTS-1:0][6:0]  stage4_product;
  logic [SLOTS-1:0]       stage4_negative;
  logic [3:0]             stage4_count;

  for (genvar a = 0; a < 2; a++) begin : lane_half
    logic [7:0] mant_copy;
    logic [9:0] mant_triple;

    // Each half of the slots has its own copy of mant and three times mant, so that its six
    // multipliers load only that copy. The keep attribute stops synthesis from merging the
    // copies back into one register.
    (* keep *) always_ff @(posedge stage_clk[2]) begin
      mant_copy <= stage2_mant;
      mant_triple <= 10'(stage2_mant) + 10'({stage2_mant, 1'b0});
    end

    for (genvar j = 0; j < POSITIONS; j++) begin : position
      localparam int K = 2 * j + a;
      localparam int W = metric_width(K);

      logic [3:0]    exp_copy;
      logic [W+14:0] shifted;
      logic [9:0]    operand;
      logic [9:0]    partial [5];
      logic [19:0]   product_sum;

      // Each slot has its own copy of exp for its shifter (kept, as above)
      (* keep *) always_ff @(posedge stage_clk[2]) begin
        exp_copy <= stage2_exp;
      end

      assign shifted = (W+15)'(stage3_metric[K][W-1:0]) << exp_copy;
      assign operand = ((shifted >> 18) != '0) ? 10'd1023 : shifted[17:8];

      // Radix-4 digits of the operand select 0, mant, 2 mant or 3 mant
      always_comb begin
        product_sum = '0;
        for (int d = 0; d < 5; d++) begin
          case (operand[2*d +: 2])
            2'd0: partial[d] = '0;
            2'd1: partial[d] = 10'(mant_copy);
            2'd2: partial[d] = 10'({mant_copy, 1'b0});
            default: partial[d] = mant_triple;
          endcase
          product_sum = product_sum + (20'(partial[d]) << (2 * d));
        end
      end

      // Rounding adds 2048 and drops 12 bits, so only bits 17 to 11 are kept
      always_ff @(posedge stage_clk[3]) begin
        stage4_product[K] <= product_sum[17:11];
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage4_negative <= stage3_negative;
    stage4_count <= stage3_count;
  end

  // Stage 5: rounding, limits and sign
  logic [59:0] llr;

  for (genvar k = 0; k < SLOTS; k++) begin : round
    logic [6:0] rounded_top;
    logic [3:0] level_value;

    assign rounded_top = 7'((8'(stage4_product[k]) + 8'd1) >> 1);
    assign level_value = (stage4_count <= 4'(k)) ? 4'd0
                       : (rounded_top[6:4] != 3'd0) ? 4'd15
                       : rounded_top[3:0];
    assign llr[5*k +: 5] = stage4_negative[k] ? 5'(-{1'b0, level_value}) : {1'b0, level_value};
  end

  always_ff @(posedge stage_clk[4]) begin
    word <= {stage4_count, llr};
  end

endmodule
