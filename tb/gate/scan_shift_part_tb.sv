// ============================================================================
// scan_shift_part_tb.sv : scan shift through the partition netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_part_tb;
  import scan_pattern_pkg::*;

  localparam int  CHAINS = 8;
  localparam time PERIOD = 10ns;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0. In shift every scan flop takes SI and
  // every clock gate is open, so their values do not matter.
  sbu_part dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .bc_slot         (1'b0),
    .bc_first        (1'b0),
    .bc_last         (1'b0),
    .bc_row          (3'd0),
    .bc_lse          (32'd0),
    .bc_dd           (32'd0),
    .bc_scale        (32'd0),
    .bc_data         (256'd0),
    .bc_kv_sel       (1'b0),
    .bc_kv_addr      (7'd0),
    .bc_rd_key       (5'd0),
    .bc_rd_word      (3'd0),
    .bc_tile         (1'b0),
    .cd_valid        (1'b0),
    .cd_key          (5'd0),
    .cd_any          (1'b0),
    .cd_kv_we        (1'b0),
    .cd_rd           (1'b0),
    .bist_en         (1'b0),
    .bist_start      (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .pq_valid        (),
    .pq_kind         (),
    .pq_data         (),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_macro (),
    .bist_fail_addr  (),
    .scan_out        (scan_out)
  );

  int   longest;
  int   cycles;
  bit   pattern [CHAINS][];
  logic driven  [CHAINS][];
  logic seen    [CHAINS][];

  initial begin
    if (!$value$plusargs("longest=%d", longest) || longest < 1) begin
      $fatal(1, "scan_shift_part_tb: +longest=N (cells of the longest chain) is required");
    end
    cycles = pattern_cycles(longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain, longest, pattern[chain]);
      driven[chain] = new[cycles];
      seen[chain]   = new[cycles];
    end

    // Shift from the all-X start
    // scan_out is sampled before the rising edge that takes the cycle's
    // scan_in bit, so a chain of N cells shows bit t in cycle t + N.
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
        driven[chain][cycle] = scan_in[chain];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    $display("SCAN_RUN chains %0d cycles %0d", CHAINS, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      print_stream("SCAN_IN", chain, driven[chain]);
      print_stream("SCAN_OUT", chain, seen[chain]);
    end
    $display("SCAN_END");
    $finish;
  end

endmodule
