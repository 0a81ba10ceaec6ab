// Basslet-DEINT: FEQ tones in, soft bits in tone order, deinterleaved and framed for the LDPC
// decoder. The top holds the reset synchronizers, the eight SRAMs and the symbol-buffer port
// muxes, and wires the units together in data-flow order.
module basslet_deint #(
  parameter int BRANCHES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         feq_valid,
  input  logic [9:0]   feq_pair,
  input  logic [11:0]  feq_i0,
  input  logic [11:0]  feq_q0,
  input  logic [11:0]  feq_i1,
  input  logic [11:0]  feq_q1,
  input  logic         feq_sym_start,
  input  logic         feq_swap,

  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [127:0] pt_out_data,

  output logic         ldpc_valid,
  output logic [63:0]  ldpc_data,
  output logic         ldpc_first,
  output logic         ldpc_last,
  input  logic         ldpc_ready,

  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data
);

  // Scan chains are stitched in the layout, so the RTL only reserves the ports
  assign scan_out = '0;

  // Resets. Each domain reads the other's reset through a level synchronizer in the crossing.
  logic core_rst_n;
  logic ring_reset_n;

  basslet_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  basslet_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Configuration and status
  logic        enable;
  logic        start_copy;
  logic [10:0] ntones0;
  logic [10:0] ntones1;
  logic [14:0] nbits0;
  logic [14:0] nbits1;
  logic [12:0] cw_len;
  logic [12:0] cw_short;
  logic        status_overrun;
  logic        status_short;
  logic        status_stray;
  logic [1:0]  status_drops;
  logic        status_fill_lost;
  logic        wcopy;
  logic        reader_copy;
  logic        reader_busy;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_copy;

  // Ring to core
  logic        req;
  logic        req_seq;
  logic        req_write;
  logic [15:0] req_address;
  logic [15:0] req_data;
  logic        ack;
  logic        ack_seq;
  logic        ack_error;
  logic [15:0] ack_data;
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_address;
  logic [15:0] command_data;
  logic        command_done;
  logic        command_error;
  logic [15:0] command_read_data;

  basslet_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_reset_n    (rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .req             (req),
    .req_seq         (req_seq),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_data        (req_data),
    .ack             (ack),
    .ack_seq         (ack_seq),
    .ack_error       (ack_error),
    .ack_data        (ack_data)
  );

  basslet_ring_core u_ring_core (
    .clk               (clk),
    .reset_n           (core_rst_n),
    .ring_reset_n      (ring_rst_n),
    .req               (req),
    .req_seq           (req_seq),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_data          (req_data),
    .ack               (ack),
    .ack_seq           (ack_seq),
    .ack_error         (ack_error),
    .ack_data          (ack_data),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );

  // Table ports of the ring
  logic        ring_bs_valid;
  logic        ring_bs_write;
  logic [9:0]  ring_bs_address;
  logic [1:0]  ring_bs_lane;
  logic [15:0] ring_bs_data;
  logic        ring_bs_grant;
  logic        ring_to_valid;
  logic        ring_to_write;
  logic [9:0]  ring_to_address;
  logic [1:0]  ring_to_lane;
  logic [15:0] ring_to_data;
  logic        ring_to_grant;
  logic [63:0] tab_bs_read_data;
  logic [63:0] tab_to_read_data;

  basslet_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_read_data (command_read_data),
    .enable            (enable),
    .start_copy        (start_copy),
    .ntones0           (ntones0),
    .ntones1           (ntones1),
    .nbits0            (nbits0),
    .nbits1            (nbits1),
    .cw_len            (cw_len),
    .cw_short          (cw_short),
    .status_overrun    (status_overrun),
    .status_short      (status_short),
    .status_stray      (status_stray),
    .status_fill_lost  (status_fill_lost),
    .status_drops      (status_drops),
    .wcopy             (wcopy),
    .reader_copy       (reader_copy),
    .reader_busy       (reader_busy),
    .bank_busy         (bank_busy),
    .bank_copy         (bank_copy),
    .ring_bs_valid     (ring_bs_valid),
    .ring_bs_write     (ring_bs_write),
    .ring_bs_address   (ring_bs_address),
    .ring_bs_lane      (ring_bs_lane),
    .ring_bs_data      (ring_bs_data),
    .ring_bs_grant     (ring_bs_grant),
    .tab_bs_read_data  (tab_bs_read_data),
    .ring_to_valid     (ring_to_valid),
    .ring_to_write     (ring_to_write),
    .ring_to_address   (ring_to_address),
    .ring_to_lane      (ring_to_lane),
    .ring_to_data      (ring_to_data),
    .ring_to_grant     (ring_to_grant),
    .tab_to_read_data  (tab_to_read_data)
  );

  // Symbol writer with the demapper
  logic        tab_bs_enable;
  logic        tab_bs_write;
  logic [9:0]  tab_bs_address;
  logic [63:0] tab_bs_write_data;
  logic [63:0] tab_bs_mask;
  logic [1:0]  sb_write_bank_valid;
  logic [9:0]  sb_write_address;
  logic [63:0] sb_write_even;
  logic [63:0] sb_write_odd;
  logic        event0_valid;
  logic        event0_fill;
  logic        event0_bank;
  logic        event0_copy;
  logic [14:0] event0_nbits;
  logic        event1_valid;
  logic        event1_fill;
  logic        event1_bank;
  logic        event1_copy;
  logic [14:0] event1_nbits;
  logic [1:0]  bank_release;

  basslet_writer u_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .enable              (enable),
    .start_copy          (start_copy),
    .feq_valid           (feq_valid),
    .feq_pair            (feq_pair),
    .feq_i0              (feq_i0),
    .feq_q0              (feq_q0),
    .feq_i1              (feq_i1),
    .feq_q1              (feq_q1),
    .feq_sym_start       (feq_sym_start),
    .feq_swap            (feq_swap),
    .nbits0              (nbits0),
    .nbits1              (nbits1),
    .tab_bs_enable       (tab_bs_enable),
    .tab_bs_write        (tab_bs_write),
    .tab_bs_address      (tab_bs_address),
    .tab_bs_write_data   (tab_bs_write_data),
    .tab_bs_mask         (tab_bs_mask),
    .tab_bs_read_data    (tab_bs_read_data),
    .ring_bs_valid       (ring_bs_valid),
    .ring_bs_write       (ring_bs_write),
    .ring_bs_address     (ring_bs_address),
    .ring_bs_lane        (ring_bs_lane),
    .ring_bs_data        (ring_bs_data),
    .ring_bs_grant       (ring_bs_grant),
    .sb_write_bank_valid (sb_write_bank_valid),
    .sb_write_address    (sb_write_address),
    .sb_write_even       (sb_write_even),
    .sb_write_odd        (sb_write_odd),
    .event0_valid        (event0_valid),
    .event0_fill         (event0_fill),
    .event0_bank         (event0_bank),
    .event0_copy         (event0_copy),
    .event0_nbits        (event0_nbits),
    .event1_valid        (event1_valid),
    .event1_fill         (event1_fill),
    .event1_bank         (event1_bank),
    .event1_copy         (event1_copy),
    .event1_nbits        (event1_nbits),
    .bank_release        (bank_release),
    .bank_busy           (bank_busy),
    .bank_copy           (bank_copy),
    .wcopy               (wcopy),
    .status_overrun      (status_overrun),
    .status_short        (status_short),
    .status_stray        (status_stray),
    .status_drops        (status_drops)
  );

  // Tone-order reader
  logic [3:0]  sb_read;
  logic [9:0]  sb_read_address;
  logic [63:0] sb_e0_read_data;
  logic [63:0] sb_o0_read_data;
  logic [63:0] sb_e1_read_data;
  logic [63:0] sb_o1_read_data;
  logic        tab_to_enable;
  logic        tab_to_write;
  logic [9:0]  tab_to_address;
  logic [63:0] tab_to_write_data;
  logic [63:0] tab_to_mask;
  logic        item_valid;
  logic [3:0]  item_count;
  logic [59:0] item_llr;
  logic        credit_pop;
  logic        credit_no_word;
  logic        credit_discard;

  basslet_reader u_reader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .enable            (enable),
    .ntones0           (ntones0),
    .ntones1           (ntones1),
    .event0_valid      (event0_valid),
    .event0_fill       (event0_fill),
    .event0_bank       (event0_bank),
    .event0_copy       (event0_copy),
    .event0_nbits      (event0_nbits),
    .event1_valid      (event1_valid),
    .event1_fill       (event1_fill),
    .event1_bank       (event1_bank),
    .event1_copy       (event1_copy),
    .event1_nbits      (event1_nbits),
    .tab_to_enable     (tab_to_enable),
    .tab_to_write      (tab_to_write),
    .tab_to_address    (tab_to_address),
    .tab_to_write_data (tab_to_write_data),
    .tab_to_mask       (tab_to_mask),
    .tab_to_read_data  (tab_to_read_data),
    .ring_to_valid     (ring_to_valid),
    .ring_to_write     (ring_to_write),
    .ring_to_address   (ring_to_address),
    .ring_to_lane      (ring_to_lane),
    .ring_to_data      (ring_to_data),
    .ring_to_grant     (ring_to_grant),
    .sb_read           (sb_read),
    .sb_read_address   (sb_read_address),
    .sb_e0_read_data   (sb_e0_read_data),
    .sb_o0_read_data   (sb_o0_read_data),
    .sb_e1_read_data   (sb_e1_read_data),
    .sb_o1_read_data   (sb_o1_read_data),
    .bank_release      (bank_release),
    .item_valid        (item_valid),
    .item_count        (item_count),
    .item_llr          (item_llr),
    .credit_pop        (credit_pop),
    .credit_no_word    (credit_no_word),
    .credit_discard    (credit_discard),
    .status_fill_lost  (status_fill_lost),
    .reader_busy       (reader_busy),
    .reader_copy       (reader_copy)
  );

  // Packer
  logic        packed_valid;
  logic [59:0] packed_data;

  basslet_packer u_packer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .enable     (enable),
    .item_valid (item_valid),
    .item_count (item_count),
    .item_llr   (item_llr),
    .word_valid (packed_valid),
    .word_data  (packed_data),
    .no_word    (credit_no_word)
  );

  // Deinterleaver
  logic        di0_enable;
  logic        di0_write;
  logic [9:0]  di0_address;
  logic [63:0] di0_write_data;
  logic [63:0] di0_read_data;
  logic        di1_enable;
  logic        di1_write;
  logic [9:0]  di1_address;
  logic [63:0] di1_write_data;
  logic [63:0] di1_read_data;
  logic        deinterleaved_valid;
  logic [59:0] deinterleaved_data;

  basslet_deinterleaver #(
    .BRANCHES (BRANCHES)
  ) u_deinterleaver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .word_valid     (packed_valid),
    .word_data      (packed_data),
    .di0_enable     (di0_enable),
    .di0_write      (di0_write),
    .di0_address    (di0_address),
    .di0_write_data (di0_write_data),
    .di0_read_data  (di0_read_data),
    .di1_enable     (di1_enable),
    .di1_write      (di1_write),
    .di1_address    (di1_address),
    .di1_write_data (di1_write_data),
    .di1_read_data  (di1_read_data),
    .out_valid      (deinterleaved_valid),
    .out_data       (deinterleaved_data),
    .discard        (credit_discard)
  );

  // Framer input FIFO, framer and output FIFO
  logic        framer_in_valid;
  logic [59:0] framer_in_data;
  logic        framer_push;
  logic [63:0] framer_data;
  logic        framer_first;
  logic        framer_last;
  logic [2:0]  out_count;

  basslet_fifo #(
    .DEPTH (16),
    .WIDTH (60)
  ) u_framer_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .push      (deinterleaved_valid),
    .push_data (deinterleaved_data),
    .pop       (credit_pop),
    .head      (framer_in_data),
    .not_empty (framer_in_valid)
  );

  basslet_framer u_framer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .cw_len    (cw_len),
    .cw_short  (cw_short),
    .in_valid  (framer_in_valid),
    .in_data   (framer_in_data),
    .in_pop    (credit_pop),
    .out_count (out_count),
    .out_push  (framer_push),
    .out_data  (framer_data),
    .out_first (framer_first),
    .out_last  (framer_last)
  );

  basslet_out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .enable     (enable),
    .push       (framer_push),
    .push_data  (framer_data),
    .push_first (framer_first),
    .push_last  (framer_last),
    .count      (out_count),
    .ldpc_valid (ldpc_valid),
    .ldpc_data  (ldpc_data),
    .ldpc_first (ldpc_first),
    .ldpc_last  (ldpc_last),
    .ldpc_ready (ldpc_ready)
  );

  // Pass-through
  basslet_passthru u_passthru (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // Tables
  basslet_sram u_tab_bs (
    .clk        (clk),
    .enable     (tab_bs_enable),
    .write      (tab_bs_write),
    .address    (tab_bs_address),
    .write_data (tab_bs_write_data),
    .bit_mask   (tab_bs_mask),
    .read_data  (tab_bs_read_data)
  );

  basslet_sram u_tab_to (
    .clk        (clk),
    .enable     (tab_to_enable),
    .write      (tab_to_write),
    .address    (tab_to_address),
    .write_data (tab_to_write_data),
    .bit_mask   (tab_to_mask),
    .read_data  (tab_to_read_data)
  );

  // Symbol buffer: the writer and the reader never use the same bank at one edge, so each
  // macro takes the writer's address when its bank is written and the reader's otherwise
  logic [3:0] sb_write;
  logic [3:0] sb_enable;

  assign sb_write  = {sb_write_bank_valid[1], sb_write_bank_valid[1], sb_write_bank_valid[0], sb_write_bank_valid[0]};
  assign sb_enable = sb_write | sb_read;

  basslet_sram u_sb_e0 (
    .clk        (clk),
    .enable     (sb_enable[0]),
    .write      (sb_write[0]),
    .address    (sb_write[0] ? sb_write_address : sb_read_address),
    .write_data (sb_write_even),
    .bit_mask   ('1),
    .read_data  (sb_e0_read_data)
  );

  basslet_sram u_sb_o0 (
    .clk        (clk),
    .enable     (sb_enable[1]),
    .write      (sb_write[1]),
    .address    (sb_write[1] ? sb_write_address : sb_read_address),
    .write_data (sb_write_odd),
    .bit_mask   ('1),
    .read_data  (sb_o0_read_data)
  );

  basslet_sram u_sb_e1 (
    .clk        (clk),
    .enable     (sb_enable[2]),
    .write      (sb_write[2]),
    .address    (sb_write[2] ? sb_write_address : sb_read_address),
    .write_data (sb_write_even),
    .bit_mask   ('1),
    .read_data  (sb_e1_read_data)
  );

  basslet_sram u_sb_o1 (
    .clk        (clk),
    .enable     (sb_enable[3]),
    .write      (sb_write[3]),
    .address    (sb_write[3] ? sb_write_address : sb_read_address),
    .write_data (sb_write_odd),
    .bit_mask   ('1),
    .read_data  (sb_o1_read_data)
  );

  // Deinterleaver delay lines
  basslet_sram u_di_0 (
    .clk        (clk),
    .enable     (di0_enable),
    .write      (di0_write),
    .address    (di0_address),
    .write_data (di0_write_data),
    .bit_mask   ('1),
    .read_data  (di0_read_data)
  );

  basslet_sram u_di_1 (
    .clk        (clk),
    .enable     (di1_enable),
    .write      (di1_write),
    .address    (di1_address),
    .write_data (di1_write_data),
    .bit_mask   ('1),
    .read_data  (di1_read_data)
  );

endmodule
