// ============================================================================
// xprop_tb.sv : control outputs after minimum-length resets
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int WATCH_CYCLES      = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         row_ready;
  logic         tile_ready;
  logic         coord_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_kind;
  logic [15:0]  res_index;
  logic [2:0]   res_word;
  logic         res_last;
  logic         axi_clk_out;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         tck;
  logic         tms;
  logic         trst_n;
  logic         tdo;
  logic [31:0]  scan_out;

  // Valids are 0 and the data beside them is X, so no control output may
  // depend on data that is not qualified. Readies into the unit are 1.
  sbu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .row_valid   (1'b0),
    .row_ready   (row_ready),
    .row_data    ('x),
    .tile_valid  (1'b0),
    .tile_ready  (tile_ready),
    .tile_data   ('x),
    .coord_valid (1'b0),
    .coord_ready (coord_ready),
    .coord_data  ('x),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .res_kind    (res_kind),
    .res_index   (res_index),
    .res_word    (res_word),
    .res_last    (res_last),
    .axi_clk_out (axi_clk_out),
    .axi_awaddr  ('x),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   ('x),
    .axi_wstrb   ('x),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  ('x),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .tck         (tck),
    .tms         (tms),
    .tdi         (1'bx),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // 1.2 GHz core clock and 50 MHz TAP clock, both running from time 0
  initial begin
    clk = 1'b0;
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
  end

  // ==========================================================================
  // Observation
  // ==========================================================================

  // Outputs that the interface defines in every cycle, by group, and the
  // ones that only matter while qualified (reported, not judged).
  localparam int PORTS = 20;
  string names [PORTS] = '{
    "row_ready", "tile_ready", "coord_ready", "res_valid",
    "axi_clk_out", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp",
    "tdo",
    "scan_out",
    "res_kind", "res_index", "res_word", "res_last", "res_data", "axi_rdata"
  };

  function automatic bit port_unknown(input int port);
    case (port)
      0:  return $isunknown(row_ready);
      1:  return $isunknown(tile_ready);
      2:  return $isunknown(coord_ready);
      3:  return $isunknown(res_valid);
      4:  return $isunknown(axi_clk_out);
      5:  return $isunknown(axi_awready);
      6:  return $isunknown(axi_wready);
      7:  return $isunknown(axi_bvalid);
      8:  return $isunknown(axi_bresp);
      9:  return $isunknown(axi_arready);
      10: return $isunknown(axi_rvalid);
      11: return $isunknown(axi_rresp);
      12: return $isunknown(tdo);
      13: return $isunknown(scan_out);
      14: return $isunknown(res_kind);
      15: return $isunknown(res_index);
      16: return $isunknown(res_word);
      17: return $isunknown(res_last);
      18: return $isunknown(res_data);
      19: return $isunknown(axi_rdata);
      default: return 1'b1;
    endcase
  endfunction

  function automatic string port_value(input int port);
    case (port)
      0:  return $sformatf("%b", row_ready);
      1:  return $sformatf("%b", tile_ready);
      2:  return $sformatf("%b", coord_ready);
      3:  return $sformatf("%b", res_valid);
      4:  return $sformatf("%b", axi_clk_out);
      5:  return $sformatf("%b", axi_awready);
      6:  return $sformatf("%b", axi_wready);
      7:  return $sformatf("%b", axi_bvalid);
      8:  return $sformatf("%b", axi_bresp);
      9:  return $sformatf("%b", axi_arready);
      10: return $sformatf("%b", axi_rvalid);
      11: return $sformatf("%b", axi_rresp);
      12: return $sformatf("%b", tdo);
      13: return $sformatf("%b", scan_out);
      14: return $sformatf("%b", res_kind);
      15: return $sformatf("%b", res_index);
      16: return $sformatf("%b", res_word);
      17: return $sformatf("%b", res_last);
      18: return $sformatf("%h", res_data);
      19: return $sformatf("%h", axi_rdata);
      default: return "?";
    endcase
  endfunction

  int    samples   [PORTS];
  int    unknown   [PORTS];
  real   first_at  [PORTS];
  string first_bad [PORTS];
  int    low_in_reset;
  int    reset_samples;
  string reset_bad;

  task automatic watch_sample();
    for (int port = 0; port < PORTS; port++) begin
      samples[port]++;
      if (port_unknown(port)) begin
        if (unknown[port] == 0) begin
          first_at[port] = $realtime;
          first_bad[port] = port_value(port);
        end
        unknown[port]++;
      end
    end
  endtask

  // While its reset is asserted a port may not offer a transfer. Sampled
  // between clock edges from the second rising edge of clk.
  task automatic reset_sample(input bit core, input bit axi);
    logic [3:0] streams;
    logic [4:0] handshakes;
    streams    = {row_ready, tile_ready, coord_ready, res_valid};
    handshakes = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    reset_samples++;
    if ((core && streams !== 4'b0000) || (axi && handshakes !== 5'b00000)) begin
      if (reset_bad == "") begin
        reset_bad = $sformatf("at %0.3f ns streams %b AXI handshakes %b", $realtime, streams, handshakes);
      end
    end else begin
      low_in_reset++;
    end
  endtask

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // rst_n for 8 clk cycles, axi_rst_n for those and 4 axi_clk cycles more,
  // trst_n for one tck period with tms high. +rst_ps shortens rst_n to a
  // pulse of that many picoseconds, which must fail.
  int  short_ps;
  bit  short_reset;
  real release_at;
  int  axi_edges;

  initial begin
    short_reset = $value$plusargs("rst_ps=%d", short_ps);
    for (int port = 0; port < PORTS; port++) begin
      samples[port] = 0;
      unknown[port] = 0;
    end
    low_in_reset  = 0;
    reset_samples = 0;
    reset_bad     = "";

    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
    tms       = 1'b1;

    fork
      begin
        @(posedge tck);
        #10 trst_n = 1'b1;
      end
      begin
        if (short_reset) begin
          #(short_ps * 1ps);
          rst_n = 1'b1;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
        end else begin
          repeat (2) @(posedge clk);
          repeat (CORE_RESET_CYCLES - 2) begin
            #0.2 reset_sample(1'b1, 1'b1);
            @(posedge clk);
          end
          #0.2 reset_sample(1'b1, 1'b1);
          rst_n = 1'b1;
        end
        repeat (2 * AXI_RESET_CYCLES) begin
          @(posedge clk);
          #0.2 reset_sample(1'b0, 1'b1);
        end
        axi_rst_n = 1'b1;
      end
    join

    // Watch from the last release, at both phases of clk
    release_at = $realtime;
    axi_edges = 0;
    fork
      forever begin
        @(posedge axi_clk_out);
        axi_edges++;
      end
    join_none
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
      #0.2 watch_sample();
      @(negedge clk);
      #0.2 watch_sample();
    end
    disable fork;

    $display("XPROP_RESETS rst_n %0s axi_rst_n %0d clk cycles after it trst_n one tck period, released by %0.3f ns",
             short_reset ? $sformatf("%0d ps", short_ps) : $sformatf("%0d clk cycles", CORE_RESET_CYCLES),
             2 * AXI_RESET_CYCLES, release_at);
    $display("XPROP_AXI_CLOCK clk_cycles %0d rising_edges %0d", WATCH_CYCLES, axi_edges);
    $display("XPROP_IN_RESET samples %0d held %0d first %0s", reset_samples, low_in_reset,
             reset_bad == "" ? "none" : reset_bad);
    for (int port = 0; port < PORTS; port++) begin
      $display("XPROP_PORT %s samples %0d unknown %0d first %0s", names[port], samples[port], unknown[port],
               unknown[port] == 0 ? "none" : $sformatf("%s at %0.3f ns", first_bad[port], first_at[port]));
    end
    $display("XPROP_END");
    $finish;
  end

endmodule
