// ============================================================================
// scan_shift_top_tb.sv : scan shift through the top and partition netlists
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;
  import scan_pattern_pkg::*;

  localparam int         CHAINS  = 32;
  localparam time        PERIOD  = 10ns;
  localparam logic [3:0] IR_SCAN = 4'b0010;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              tck;
  logic              tms;
  logic              tdi;
  logic              tdo;
  logic              trst_n;

  // Functional inputs are held idle. test_mode comes from the TAP's SCAN
  // instruction, which also bypasses the divider and the reset synchronizers.
  sbu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_rst_n   (1'b1),
    .row_valid   (1'b0),
    .row_ready   (),
    .row_data    (256'd0),
    .tile_valid  (1'b0),
    .tile_ready  (),
    .tile_data   (256'd0),
    .coord_valid (1'b0),
    .coord_ready (),
    .coord_data  (64'd0),
    .res_valid   (),
    .res_ready   (1'b1),
    .res_data    (),
    .res_kind    (),
    .res_index   (),
    .res_word    (),
    .res_last    (),
    .axi_clk_out (),
    .axi_awaddr  (8'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_araddr  (8'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  int   longest;
  int   cycles;
  bit   pattern [CHAINS][];
  logic driven  [CHAINS][];
  logic seen    [CHAINS][];

  initial begin
    if (!$value$plusargs("longest=%d", longest) || longest < 1) begin
      $fatal(1, "scan_shift_top_tb: +longest=N (cells of the longest chain) is required");
    end
    cycles = pattern_cycles(longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain, longest, pattern[chain]);
      driven[chain] = new[cycles];
      seen[chain]   = new[cycles];
    end
    clk = 1'b0;
    scan_in = '0;

    // SCAN instruction, then tck stays low
    u_tap.reset();
    u_tap.load_ir(IR_SCAN);

    // Shift from the all-X start
    // scan_out is sampled before the rising edge that takes the cycle's
    // scan_in bit, so a chain of N cells shows bit t in cycle t + N.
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
