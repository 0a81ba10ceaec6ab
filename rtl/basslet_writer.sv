// Symbol writer: FEQ input register, symbol tracking and the write pipeline
//
// Each beat in the input register is checked against the open symbol in the cycle after it is
// sampled, and a written beat reads its two tab_bs entries, passes through the demapper and is
// written into the open bank nine edges after it was sampled. A symbol that completes or is
// dropped makes a queue event, which is delayed so that it reaches the reader with the last write
// of its beat. The ring reaches tab_bs in every cycle without a beat.
module basslet_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        start_copy,
  input  logic        feq_valid,
  input  logic [9:0]  feq_pair,
  input  logic [11:0] feq_i0,
  input  logic [11:0] feq_q0,
  input  logic [11:0] feq_i1,
  input  logic [11:0] feq_q1,
  input  logic        feq_sym_start,
  input  logic        feq_swap,
  input  logic [14:0] nbits0,
  input  logic [14:0] nbits1,
  output logic        tab_bs_enable,
  output logic        tab_bs_write,
  output logic [9:0]  tab_bs_address,
  output logic [63:0] tab_bs_write_data,
  output logic [63:0] tab_bs_mask,
  input  logic [63:0] tab_bs_read_data,
  input  logic        ring_bs_valid,
  input  logic        ring_bs_write,
  input  logic [9:0]  ring_bs_address,
  input  logic [1:0]  ring_bs_lane,
  input  logic [15:0] ring_bs_data,
  output logic        ring_bs_grant,
  output logic [1:0]  sb_write_bank_valid,
  output logic [9:0]  sb_write_address,
  output logic [63:0] sb_write_even,
  output logic [63:0] sb_write_odd,
  output logic        event0_valid,
  output logic        event0_fill,
  output logic        event0_bank,
  output logic        event0_copy,
  output logic [14:0] event0_nbits,
  output logic        event1_valid,
  output logic        event1_fill,
  output logic        event1_bank,
  output logic        event1_copy,
  output logic [14:0] event1_nbits,
  input  logic [1:0]  bank_release,
  output logic [1:0]  bank_busy,
  output logic [1:0]  bank_copy,
  output logic        wcopy,
  output logic        status_overrun,
  output logic        status_short,
  output logic        status_stray,
  output logic [1:0]  status_drops
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] DROPPED = 2'd2;

  // Event delay from the cycle of the beat to the cycle before the queue edge
  localparam int EVENT_STAGES = 8;

  // Input register (edge t)
  logic        beat_valid;
  logic [9:0]  beat_pair;
  logic [47:0] beat_samples;
  logic        beat_start;
  logic        beat_swap;
  logic        input_clk;

  basslet_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (feq_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= feq_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    beat_pair    <= feq_pair;
    beat_samples <= {feq_i0, feq_q0, feq_i1, feq_q1};
    beat_start   <= feq_sym_start;
    beat_swap    <= feq_swap;
  end

  // Symbol state
  logic [1:0] state;
  logic       open_bank;
  logic [9:0] next_pair;
  logic       started;
  logic       copy_held;
  logic [1:0] busy;

  // The first enabled cycle still takes START_COPY, so that one CTRL write can set both fields
  assign wcopy = started ? copy_held : start_copy;

  // Beat decision (cycle t)
  logic handle;
  logic beat_copy;
  logic is_open;
  logic in_order;
  logic start_drop_open;
  logic start_short;
  logic start_overrun;
  logic start_open;
  logic next_drop;
  logic next_write;
  logic complete;
  logic open_dropped;
  logic new_dropped;
  logic write_beat;
  logic write_bank;
  logic new_bank;
  logic [1:0] busy_seen;

  assign handle    = beat_valid & enable;
  assign beat_copy = wcopy ^ (beat_start & beat_swap);
  assign is_open   = state == OPEN;
  assign in_order  = beat_pair == next_pair;

  // A start beat that drops the open symbol frees its bank for the new symbol on the same beat
  assign start_drop_open = handle & beat_start & is_open;
  assign busy_seen       = busy & ~({open_bank, ~open_bank} & {2{start_drop_open}});
  assign new_bank        = busy_seen[0];

  assign start_short     = handle & beat_start & (beat_pair != 10'd0);
  assign start_overrun   = handle & beat_start & (beat_pair == 10'd0) & (&busy_seen);
  assign start_open      = handle & beat_start & (beat_pair == 10'd0) & ~(&busy_seen);
  assign next_write      = handle & ~beat_start & is_open & in_order;
  assign next_drop       = handle & ~beat_start & is_open & ~in_order;
  assign complete        = next_write & (beat_pair == 10'd1023);

  assign open_dropped = start_drop_open | next_drop;
  assign new_dropped  = start_short | start_overrun;
  assign write_beat   = start_open | next_write;
  assign write_bank   = beat_start ? new_bank : open_bank;

  // State update (edge t+1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!enable) begin
      state <= IDLE;
    end else if (handle && beat_start) begin
      state <= start_open ? OPEN : DROPPED;
    end else if (handle && is_open) begin
      if (complete) begin
        state <= IDLE;
      end else if (!in_order) begin
        state <= DROPPED;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bank <= 1'b0;
      next_pair <= 10'd0;
    end else if (!enable) begin
      open_bank <= 1'b0;
      next_pair <= 10'd0;
    end else if (write_beat) begin
      open_bank <= write_bank;
      next_pair <= beat_pair + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      copy_held <= 1'b0;
    end else if (!enable) begin
      started   <= 1'b0;
      copy_held <= 1'b0;
    end else begin
      started   <= 1'b1;
      copy_held <= wcopy ^ (handle & beat_start & beat_swap);
    end
  end

  // Bank busy flags and copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 2'b00;
      bank_copy <= 2'b00;
    end else if (!enable) begin
      busy      <= 2'b00;
      bank_copy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_open && new_bank == b[0]) begin
          busy[b]      <= 1'b1;
          bank_copy[b] <= beat_copy;
        end else if ((open_dropped && open_bank == b[0]) || bank_release[b]) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  assign bank_busy = busy;

  // Status pulses. One start beat can drop the open symbol and itself, so the drop count of a
  // cycle is 0, 1 or 2.
  logic any_drop;

  assign any_drop = open_dropped | new_dropped;

  assign status_overrun = start_overrun;
  assign status_short   = start_drop_open | start_short | next_drop;
  assign status_stray   = handle & ~beat_start & (state == IDLE);
  assign status_drops   = {open_dropped & new_dropped, open_dropped ^ new_dropped};

  // tab_bs port, ring in cycles without a beat
  logic table_read;

  assign table_read        = handle;
  assign ring_bs_grant     = ring_bs_valid & ~table_read;
  assign tab_bs_enable     = table_read | ring_bs_valid;
  assign tab_bs_write      = ring_bs_grant & ring_bs_write;
  assign tab_bs_address    = table_read ? {beat_copy, beat_pair[9:1]} : ring_bs_address;
  assign tab_bs_write_data = {4{ring_bs_data}};
  assign tab_bs_mask       = 64'hFFFF << {ring_bs_lane, 4'd0};

  // Beat delay (edges t+1 and t+2)
  logic        write_1;
  logic        bank_1;
  logic [9:0]  pair_1;
  logic [47:0] samples_1;
  logic        write_2;
  logic        bank_2;
  logic [9:0]  pair_2;
  logic [47:0] samples_2;
  logic [15:0] entry0_2;
  logic [15:0] entry1_2;
  logic        stage1_clk;
  logic        stage2_clk;

  basslet_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (write_beat),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  basslet_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (write_1),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else if (!enable) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      write_1 <= write_beat;
      write_2 <= write_1;
    end
  end

  always_ff @(posedge stage1_clk) begin
    bank_1    <= write_bank;
    pair_1    <= beat_pair;
    samples_1 <= beat_samples;
  end

  // The entries of pair k sit in lanes 2k[0] and 2k[0]+1 of the table word
  always_ff @(posedge stage2_clk) begin
    bank_2    <= bank_1;
    pair_2    <= pair_1;
    samples_2 <= samples_1;
    entry0_2  <= pair_1[0] ? tab_bs_read_data[47:32] : tab_bs_read_data[15:0];
    entry1_2  <= pair_1[0] ? tab_bs_read_data[63:48] : tab_bs_read_data[31:16];
  end

  // Demapper (edges t+3 to t+7), bank and pair index carried as the tag
  logic        demap_valid;
  logic [10:0] demap_tag;
  logic [63:0] demap_word0;
  logic [63:0] demap_word1;

  basslet_demapper #(
    .TAG_WIDTH (11)
  ) u_demapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .valid_in  (write_2),
    .tag_in    ({bank_2, pair_2}),
    .i0        (samples_2[47:36]),
    .q0        (samples_2[35:24]),
    .i1        (samples_2[23:12]),
    .q1        (samples_2[11:0]),
    .entry0    (entry0_2),
    .entry1    (entry1_2),
    .valid_out (demap_valid),
    .tag_out   (demap_tag),
    .word0     (demap_word0),
    .word1     (demap_word1)
  );

  // Symbol-buffer write registers (edge t+8)
  logic write_clk;

  basslet_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (demap_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_write_bank_valid <= 2'b00;
    end else if (!enable) begin
      sb_write_bank_valid <= 2'b00;
    end else begin
      sb_write_bank_valid <= {demap_valid & demap_tag[10], demap_valid & ~demap_tag[10]};
    end
  end

  always_ff @(posedge write_clk) begin
    sb_write_address <= demap_tag[9:0];
    sb_write_even    <= demap_word0;
    sb_write_odd     <= demap_word1;
  end

  // Queue events of this beat
  // Event 0 is a completion {copy, bank}, or the fill of a dropped symbol with its NBITS. Event 1
  // only follows an open symbol dropped by a start beat, and is always the new symbol's fill.
  logic        made0_valid;
  logic        made0_fill;
  logic [14:0] made0_payload;
  logic        made1_valid;
  logic [14:0] made1_payload;
  logic [14:0] nbits_held;
  logic [14:0] nbits_beat;

  assign nbits_held = wcopy ? nbits1 : nbits0;
  assign nbits_beat = beat_copy ? nbits1 : nbits0;

  assign made0_valid   = any_drop | complete;
  assign made0_fill    = ~complete;
  assign made1_valid   = start_drop_open & new_dropped;
  assign made1_payload = nbits_beat;

  always_comb begin
    if (complete) begin
      made0_payload = {13'd0, wcopy, open_bank};
    end else if (open_dropped) begin
      made0_payload = nbits_held;
    end else begin
      made0_payload = nbits_beat;
    end
  end

  // Event delay (edges t+1 to t+8)
  logic [EVENT_STAGES-1:0] delay0_valid;
  logic [EVENT_STAGES-1:0] delay1_valid;
  logic [EVENT_STAGES-1:0] delay0_fill;
  logic [14:0]             delay0_payload [EVENT_STAGES];
  logic [14:0]             delay1_payload [EVENT_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay0_valid <= '0;
      delay1_valid <= '0;
    end else if (!enable) begin
      delay0_valid <= '0;
      delay1_valid <= '0;
    end else begin
      delay0_valid <= {delay0_valid[EVENT_STAGES-2:0], made0_valid};
      delay1_valid <= {delay1_valid[EVENT_STAGES-2:0], made1_valid};
    end
  end

  for (genvar s = 0; s < EVENT_STAGES; s++) begin : g_event_stage
    logic        stage_load;
    logic        stage_clk;
    logic        fill_in;
    logic [14:0] payload0_in;
    logic [14:0] payload1_in;
    logic        fill_held;
    logic [14:0] payload0_held;
    logic [14:0] payload1_held;

    if (s == 0) begin : g_first
      assign stage_load  = made0_valid;
      assign fill_in     = made0_fill;
      assign payload0_in = made0_payload;
      assign payload1_in = made1_payload;
    end else begin : g_next
      assign stage_load  = delay0_valid[s-1];
      assign fill_in     = delay0_fill[s-1];
      assign payload0_in = delay0_payload[s-1];
      assign payload1_in = delay1_payload[s-1];
    end

    basslet_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      fill_held     <= fill_in;
      payload0_held <= payload0_in;
      payload1_held <= payload1_in;
    end

    assign delay0_fill[s]    = fill_held;
    assign delay0_payload[s] = payload0_held;
    assign delay1_payload[s] = payload1_held;
  end

  // Bank and copy share the payload field of a completion, so they are meaningful only there
  assign event0_valid = delay0_valid[EVENT_STAGES-1];
  assign event0_fill  = delay0_fill[EVENT_STAGES-1];
  assign event0_bank  = delay0_payload[EVENT_STAGES-1][0];
  assign event0_copy  = delay0_payload[EVENT_STAGES-1][1];
  assign event0_nbits = delay0_payload[EVENT_STAGES-1];
  assign event1_valid = delay1_valid[EVENT_STAGES-1];
  assign event1_fill  = 1'b1;
  assign event1_bank  = 1'b0;
  assign event1_copy  = 1'b0;
  assign event1_nbits = delay1_payload[EVENT_STAGES-1];

endmodule
