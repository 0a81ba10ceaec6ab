`timescale 1ns/1ps

// Edge of each E0 load against the edge that loads its item into the packer input register
module latency_tb;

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
  int           cycle;
  int           ring_cycle;
  logic         done;

  case_player player (.*);

  // Reader signals and macro contents, from the RTL hierarchy or from the nets of a flat netlist
  // that scripts/latency found
`ifdef NETLIST
  netlist_ports dut (.*);
  `include "reader_probes.svh"
`else
  basslet_deint dut (.*);

  wire        reader_rst_n       = dut.u_reader.rst_n;
  wire        reader_enable      = dut.u_reader.enable;
  wire        reader_e0_valid    = dut.u_reader.e0_valid;
  wire        reader_e0_position = dut.u_reader.e0_position;
  wire        reader_e0_copy     = dut.u_reader.e0_copy;
  wire [8:0]  reader_e0_address  = dut.u_reader.e0_address;
  wire [1:0]  reader_e0_lane     = dut.u_reader.e0_lane;
  wire [3:0]  reader_e0_count    = dut.u_reader.e0_count;
  wire        reader_e0_bank     = dut.u_reader.e0_bank;
  wire        reader_item_valid  = dut.u_reader.item_valid;
  wire [3:0]  reader_item_count  = dut.u_reader.item_count;
  wire [59:0] reader_item_llr    = dut.u_reader.item_llr;

  `define SB_E0_MEMORY dut.u_sb_e0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SB_O0_MEMORY dut.u_sb_o0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SB_E1_MEMORY dut.u_sb_e1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SB_O1_MEMORY dut.u_sb_o1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define TAB_TO_MEMORY dut.u_tab_to.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

  // Items in flight, in issue order
  localparam int DEPTH = 64;

  int          edge_count;
  int          head;
  int          tail;
  int          load_edge     [DEPTH];
  logic        load_position [DEPTH];
  logic [10:0] load_index    [DEPTH];
  logic [10:0] load_tone     [DEPTH];
  logic        load_bank     [DEPTH];
  logic [3:0]  load_count    [DEPTH];
  logic [59:0] load_llr      [DEPTH];

  function automatic logic [63:0] buffer_word(input logic bank, input logic [10:0] tone);
    case ({bank, tone[0]})
      2'd0:    return `SB_E0_MEMORY[tone[10:1]];
      2'd1:    return `SB_O0_MEMORY[tone[10:1]];
      2'd2:    return `SB_E1_MEMORY[tone[10:1]];
      default: return `SB_O1_MEMORY[tone[10:1]];
    endcase
  endfunction

  // Expected item of an E0 load, from the table and symbol-buffer contents at that edge
  task automatic record_load();
    logic [63:0] table_word;
    logic [63:0] word;
    logic [10:0] tone;
    int          slot;

    slot = tail % DEPTH;
    load_edge[slot]     = edge_count;
    load_position[slot] = reader_e0_position;
    load_index[slot]    = {reader_e0_address, reader_e0_lane};
    load_tone[slot]     = '0;
    load_count[slot]    = reader_e0_count;
    load_bank[slot]     = reader_e0_bank;
    load_llr[slot]      = '0;
    if (reader_e0_position) begin
      table_word = `TAB_TO_MEMORY[{reader_e0_copy, reader_e0_address}];
      tone       = table_word[16 * reader_e0_lane +: 11];
      word       = buffer_word(reader_e0_bank, tone);
      load_tone[slot]  = tone;
      load_count[slot] = word[63:60];
      for (int k = 0; k < 12; k++)
        if (word[63:60] > k)
          load_llr[slot][5*k +: 5] = word[5*k +: 5];
    end
    tail++;
  endtask

  task automatic match_item();
    int slot;
    logic same;

    if (head == tail) begin
      $display("ORPHAN e6 %0d", edge_count);
      return;
    end
    slot = head % DEPTH;
    same = reader_item_count === load_count[slot] && reader_item_llr === load_llr[slot];
    if (load_position[slot])
      $display("ITEM position %0d tone %0d bank %0d e0 %0d e6 %0d content %0d", load_index[slot], load_tone[slot],
               load_bank[slot], load_edge[slot], edge_count, same);
    else
      $display("ITEM fill %0d e0 %0d e6 %0d content %0d", load_count[slot], load_edge[slot], edge_count, same);
    head++;
  endtask

  // The registers are read just after each edge, once every flop has taken its value
  logic enabled;

  initial begin
    edge_count = 0;
    head       = 0;
    tail       = 0;
  end

  always @(posedge clk) begin
    enabled = reader_rst_n === 1'b1 && reader_enable === 1'b1;
    edge_count++;
    #0.5;
    if (!enabled) begin
      if (head != tail)
        $display("FLUSH %0d items at e %0d", tail - head, edge_count);
      head = tail;
    end else begin
      if (reader_e0_valid === 1'b1)
        record_load();
      if (reader_item_valid === 1'b1)
        match_item();
      if (tail - head > DEPTH)
        $display("OVERFLOW at e %0d", edge_count);
    end
  end

  initial begin
    wait (done === 1'b1);
    $display("END edges %0d pending %0d", edge_count, tail - head);
    $finish(0);
  end

endmodule
