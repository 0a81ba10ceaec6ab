// Register file and ring table port. A command from the ring core executes in one cycle on a
// register, or waits for the table's grant on a table entry, and is answered with a done pulse.
// Writes to a table copy in use, or to the codeword registers while the datapath is enabled, are
// refused, and the in-use check of a table write is made in its grant cycle.
module basslet_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [15:0] command_data,
  output logic        command_done,
  output logic        command_error,
  output logic [15:0] command_read_data,
  output logic        enable,
  output logic        start_copy,
  output logic [10:0] ntones0,
  output logic [10:0] ntones1,
  output logic [14:0] nbits0,
  output logic [14:0] nbits1,
  output logic [12:0] cw_len,
  output logic [12:0] cw_short,
  input  logic        status_overrun,
  input  logic        status_short,
  input  logic        status_stray,
  input  logic        status_fill_lost,
  input  logic [1:0]  status_drops,
  input  logic        wcopy,
  input  logic        reader_copy,
  input  logic        reader_busy,
  input  logic [1:0]  bank_busy,
  input  logic [1:0]  bank_copy,
  output logic        ring_bs_valid,
  output logic        ring_bs_write,
  output logic [9:0]  ring_bs_address,
  output logic [1:0]  ring_bs_lane,
  output logic [15:0] ring_bs_data,
  input  logic        ring_bs_grant,
  input  logic [63:0] tab_bs_read_data,
  output logic        ring_to_valid,
  output logic        ring_to_write,
  output logic [9:0]  ring_to_address,
  output logic [1:0]  ring_to_lane,
  output logic [15:0] ring_to_data,
  input  logic        ring_to_grant,
  input  logic [63:0] tab_to_read_data
);

  localparam logic [15:0] IDENTIFIER = 16'hB5D1;

  // Address decode
  logic register_space;
  logic bs_space;
  logic to_space;
  logic select_ctrl;
  logic select_status;
  logic select_drop;
  logic select_ntones0;
  logic select_ntones1;
  logic select_nbits0;
  logic select_nbits1;
  logic select_cw_len;
  logic select_cw_short;
  logic select_id;
  logic known;

  assign register_space  = command_address[15:8] == 8'h00;
  assign bs_space        = command_address[15:12] == 4'h4;
  assign to_space        = command_address[15:12] == 4'h8;
  assign select_ctrl     = register_space && command_address[7:0] == 8'h00;
  assign select_status   = register_space && command_address[7:0] == 8'h01;
  assign select_drop     = register_space && command_address[7:0] == 8'h02;
  assign select_ntones0  = register_space && command_address[7:0] == 8'h04;
  assign select_ntones1  = register_space && command_address[7:0] == 8'h05;
  assign select_nbits0   = register_space && command_address[7:0] == 8'h06;
  assign select_nbits1   = register_space && command_address[7:0] == 8'h07;
  assign select_cw_len   = register_space && command_address[7:0] == 8'h08;
  assign select_cw_short = register_space && command_address[7:0] == 8'h09;
  assign select_id       = register_space && command_address[7:0] == 8'h0F;
  assign known           = select_ctrl || select_status || select_drop || select_ntones0
                        || select_ntones1 || select_nbits0 || select_nbits1 || select_cw_len
                        || select_cw_short || select_id;

  // Copies in use
  logic [1:0] in_use;

  assign in_use[0] = enable && (!wcopy || (bank_busy[0] && !bank_copy[0]) || (bank_busy[1] && !bank_copy[1]));
  assign in_use[1] = enable && (wcopy || (bank_busy[0] && bank_copy[0]) || (bank_busy[1] && bank_copy[1]));

  // Register command
  logic table_wait;
  logic table_ready;
  logic start;
  logic register_access;
  logic refused;
  logic register_error;
  logic register_write;

  assign start           = command_valid && !command_done && !table_wait && !table_ready;
  assign register_access = start && !bs_space && !to_space;
  assign refused         = select_id
                        || ((select_ntones0 || select_nbits0) && in_use[0])
                        || ((select_ntones1 || select_nbits1) && in_use[1])
                        || ((select_cw_len || select_cw_short) && enable);
  assign register_error  = !known || (command_write && refused);
  assign register_write  = register_access && command_write && !register_error;

  // Table port, held until granted
  logic table_refused;
  logic granted;

  assign ring_bs_valid   = start && bs_space;
  assign ring_bs_write   = command_write && !in_use[command_address[11]];
  assign ring_bs_address = command_address[11:2];
  assign ring_bs_lane    = command_address[1:0];
  assign ring_bs_data    = command_data;
  assign ring_to_valid   = start && to_space;
  assign ring_to_write   = command_write && !in_use[command_address[11]];
  assign ring_to_address = command_address[11:2];
  assign ring_to_lane    = command_address[1:0];
  assign ring_to_data    = command_data;
  assign granted         = (ring_bs_valid && ring_bs_grant) || (ring_to_valid && ring_to_grant);

  // Done one cycle after a register access, three after a table grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait   <= 1'b0;
      table_ready  <= 1'b0;
      command_done <= 1'b0;
    end else begin
      table_wait   <= granted;
      table_ready  <= table_wait;
      command_done <= register_access || table_ready;
    end
  end

  // Refusal of a table write is recorded in its grant cycle
  always_ff @(posedge clk) begin
    if (granted) begin
      table_refused <= command_write && in_use[command_address[11]];
    end
    command_error <= table_ready ? table_refused : register_error;
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      start_copy <= 1'b0;
    end else if (register_write && select_ctrl) begin
      enable     <= command_data[0];
      start_copy <= command_data[1];
    end
  end

  // Sticky status, an event wins over its clear
  logic [3:0] sticky;
  logic [3:0] sticky_clear;
  logic [3:0] sticky_event;

  assign sticky_clear = (register_write && select_status) ? command_data[3:0] : 4'd0;
  assign sticky_event = {status_fill_lost, status_stray, status_short, status_overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
    end
  end

  // Drop counter, saturating. The drops of the cycle of a clearing write count from zero.
  logic        drop_clear;
  logic        drop_load;
  logic        drop_clock;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;

  assign drop_clear = register_write && select_drop;
  assign drop_load  = drop_clear || status_drops != 2'd0;
  assign drop_sum   = {1'b0, drop_count} + {15'd0, status_drops};

  basslet_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_load),
    .test_mode (test_mode),
    .gated_clk (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {14'd0, status_drops};
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // Table counts
  logic ntones0_clock;
  logic ntones1_clock;
  logic nbits0_clock;
  logic nbits1_clock;

  basslet_clock_gate u_ntones0_gate (
    .clk       (clk),
    .enable    (register_write && select_ntones0),
    .test_mode (test_mode),
    .gated_clk (ntones0_clock)
  );

  basslet_clock_gate u_ntones1_gate (
    .clk       (clk),
    .enable    (register_write && select_ntones1),
    .test_mode (test_mode),
    .gated_clk (ntones1_clock)
  );

  basslet_clock_gate u_nbits0_gate (
    .clk       (clk),
    .enable    (register_write && select_nbits0),
    .test_mode (test_mode),
    .gated_clk (nbits0_clock)
  );

  basslet_clock_gate u_nbits1_gate (
    .clk       (clk),
    .enable    (register_write && select_nbits1),
    .test_mode (test_mode),
    .gated_clk (nbits1_clock)
  );

  always_ff @(posedge ntones0_clock or negedge rst_n) begin
    if (!rst_n) begin
      ntones0 <= 11'd0;
    end else begin
      ntones0 <= command_data[10:0];
    end
  end

  always_ff @(posedge ntones1_clock or negedge rst_n) begin
    if (!rst_n) begin
      ntones1 <= 11'd0;
    end else begin
      ntones1 <= command_data[10:0];
    end
  end

  always_ff @(posedge nbits0_clock or negedge rst_n) begin
    if (!rst_n) begin
      nbits0 <= 15'd0;
    end else begin
      nbits0 <= command_data[14:0];
    end
  end

  always_ff @(posedge nbits1_clock or negedge rst_n) begin
    if (!rst_n) begin
      nbits1 <= 15'd0;
    end else begin
      nbits1 <= command_data[14:0];
    end
  end

  // Codeword shape
  logic cw_len_clock;
  logic cw_short_clock;

  basslet_clock_gate u_cw_len_gate (
    .clk       (clk),
    .enable    (register_write && select_cw_len),
    .test_mode (test_mode),
    .gated_clk (cw_len_clock)
  );

  basslet_clock_gate u_cw_short_gate (
    .clk       (clk),
    .enable    (register_write && select_cw_short),
    .test_mode (test_mode),
    .gated_clk (cw_short_clock)
  );

  always_ff @(posedge cw_len_clock or negedge rst_n) begin
    if (!rst_n) begin
      cw_len <= 13'd0;
    end else begin
      cw_len <= command_data[12:0];
    end
  end

  always_ff @(posedge cw_short_clock or negedge rst_n) begin
    if (!rst_n) begin
      cw_short <= 13'd0;
    end else begin
      cw_short <= command_data[12:0];
    end
  end

  // Read data
  logic [3:0]  register_index;
  logic [15:0] register_value;
  logic [63:0] table_word;
  logic [63:0] bs_word;
  logic [63:0] to_word;
  logic        bs_word_clock;
  logic        to_word_clock;
  logic [15:0] table_entry;
  logic [15:0] read_value;
  logic        read_clock;

  assign register_index = command_address[3:0];

  always_comb begin
    case (register_index)
      4'h0:    register_value = {14'd0, start_copy, enable};
      4'h1:    register_value = {3'd0, bank_busy, reader_busy, reader_copy, wcopy, 4'd0, sticky};
      4'h2:    register_value = drop_count;
      4'h4:    register_value = {5'd0, ntones0};
      4'h5:    register_value = {5'd0, ntones1};
      4'h6:    register_value = {1'b0, nbits0};
      4'h7:    register_value = {1'b0, nbits1};
      4'h8:    register_value = {3'd0, cw_len};
      4'h9:    register_value = {3'd0, cw_short};
      4'hF:    register_value = IDENTIFIER;
      default: register_value = 16'd0;
    endcase
  end

  // Each table's word is taken straight from its macro into a register beside it, since the
  // macro output leaves too little of the cycle to reach the register file
  basslet_clock_gate u_bs_word_gate (
    .clk       (clk),
    .enable    (table_wait && !command_address[15]),
    .test_mode (test_mode),
    .gated_clk (bs_word_clock)
  );

  basslet_clock_gate u_to_word_gate (
    .clk       (clk),
    .enable    (table_wait && command_address[15]),
    .test_mode (test_mode),
    .gated_clk (to_word_clock)
  );

  always_ff @(posedge bs_word_clock) begin
    bs_word <= tab_bs_read_data;
  end

  always_ff @(posedge to_word_clock) begin
    to_word <= tab_to_read_data;
  end

  assign table_word  = command_address[15] ? to_word : bs_word;
  assign table_entry = table_word[16*command_address[1:0] +: 16];
  assign read_value  = table_ready ? table_entry : register_value;

  basslet_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (register_access || table_ready),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    command_read_data <= read_value;
  end

endmodule
