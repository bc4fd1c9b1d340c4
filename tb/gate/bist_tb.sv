// ============================================================================
// bist_tb.sv : memory BIST on the top netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h0C;
  localparam logic [7:0] REG_BIST_STATUS = 8'h10;
  localparam logic [3:0] IR_BIST_START   = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b0100;

  // About 21,800 cycles are expected, so twice that ends a hung run
  localparam longint RUN_LIMIT = 45000;
  localparam int     POLL_EVERY = 2048;
  localparam int     AXI_LIMIT  = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         row_ready;
  logic         tile_ready;
  logic         coord_ready;
  logic         axi_clk_out;
  logic [7:0]   axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic [7:0]   axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  // Streams stay idle, and res_ready is 1 so nothing waits on the bench
  sbu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .row_valid   (1'b0),
    .row_ready   (row_ready),
    .row_data    (256'd0),
    .tile_valid  (1'b0),
    .tile_ready  (tile_ready),
    .tile_data   (256'd0),
    .coord_valid (1'b0),
    .coord_ready (coord_ready),
    .coord_data  (64'd0),
    .res_valid   (),
    .res_ready   (1'b1),
    .res_data    (),
    .res_kind    (),
    .res_index   (),
    .res_word    (),
    .res_last    (),
    .axi_clk_out (axi_clk_out),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    ()
  );

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // 1.2 GHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count++;
  end

  // ==========================================================================
  // Run window on tile_ready
  // ==========================================================================

  // tile_ready is high while the unit waits for its first tile and low while
  // BIST runs, so its low stretch after the request gives the start and the
  // length of the run.
  bit     watching   = 1'b0;
  longint ready_fall = -1;
  longint ready_rise = -1;

  always @(negedge clk) begin
    if (watching) begin
      if (ready_fall < 0 && tile_ready !== 1'b1) begin
        ready_fall = clk_count;
      end else if (ready_fall >= 0 && ready_rise < 0 && tile_ready === 1'b1) begin
        ready_rise = clk_count;
      end
    end
  end

  task automatic error(input string message);
    $display("BIST_ERROR %s", message);
    $fatal(1, "bist_tb: %s", message);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  longint write_taken = -1;

  // Requests change at falling edges of axi_clk_out. The ready outputs are
  // registers, so a ready seen at a falling edge takes the request at the
  // next rising edge.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge axi_clk_out);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    waited = 0;
    while (axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
      @(negedge axi_clk_out);
      if (++waited > AXI_LIMIT) begin
        error($sformatf("write to %02h never accepted", address));
      end
    end
    write_taken = clk_count;
    @(negedge axi_clk_out);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge axi_clk_out);
      if (++waited > AXI_LIMIT) begin
        error($sformatf("no write response from %02h", address));
      end
    end
    response = axi_bresp;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge axi_clk_out);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1) begin
      @(negedge axi_clk_out);
      if (++waited > AXI_LIMIT) begin
        error($sformatf("read of %02h never accepted", address));
      end
    end
    @(negedge axi_clk_out);
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge axi_clk_out);
      if (++waited > AXI_LIMIT) begin
        error($sformatf("no read data from %02h", address));
      end
    end
    data     = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic axi_status(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) begin
      error($sformatf("read of %02h: response %b", address, response));
    end
  endtask

  task automatic tap_status(output logic [31:0] data);
    u_tap.load_ir(IR_BIST_STATUS);
    u_tap.scan_dr(32, 32'd0, data);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string       source;
  logic [31:0] status;
  logic [31:0] axi_word;
  logic [31:0] tap_first;
  logic [31:0] tap_word;
  logic [31:0] unit_status;
  logic [1:0]  response;
  logic [31:0] axi_before;
  logic [31:0] tap_before;
  logic [2:0]  readies;
  longint      started;
  longint      axi_edge;
  longint      request;

  initial begin
    if (!$value$plusargs("source=%s", source)) begin
      source = "axi";
    end
    if (source != "axi" && source != "tap") begin
      error($sformatf("+source=%s, expected axi or tap", source));
    end
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;

    // Power-up with margin over the minimum reset lengths
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    u_tap.reset();
    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.2 axi_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // Second core reset
    // axi_clk stops during a core reset, so after the first one the AXI start
    // pulse is still X and the BIST run flag takes it in. With the AXI side
    // reset the second core reset leaves every flag known.
    #0.2 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // AXI clock against the core clock
    @(posedge axi_clk_out);
    axi_edge = clk_count;
    repeat (16) @(posedge axi_clk_out);
    $display("AXI_CLOCK %0d clk cycles in 16 periods", clk_count - axi_edge);

    // State before the start
    axi_status(REG_BIST_STATUS, axi_before);
    tap_status(tap_before);
    @(negedge clk);
    $display("BIST_BEFORE axi 0x%08h tap 0x%08h tile_ready %b", axi_before, tap_before, tile_ready);

    // Start
    // The AXI request counts from the clk cycle in which the bench sees the
    // write accepted, the TAP request from the falling tck edge in Update-IR,
    // the ninth of load_ir.
    $display("BIST_SOURCE %s", source);
    watching = 1'b1;
    if (source == "axi") begin
      axi_write(REG_BIST_CTRL, 32'h1, response);
      request = write_taken;
      if (response !== 2'b00) begin
        error($sformatf("BIST_CTRL write: response %b", response));
      end
    end else begin
      fork
        u_tap.load_ir(IR_BIST_START);
        begin
          repeat (9) @(negedge tck);
          request = clk_count;
        end
      join
    end

    // Poll on the same interface
    // STATUS is read first, so a word that is not yet done was preceded by a
    // read that must show the run.
    started = clk_count;
    status = '0;
    while (status[0] !== 1'b1) begin
      repeat (POLL_EVERY) @(posedge clk);
      if (clk_count - started > RUN_LIMIT) begin
        error($sformatf("BIST not done after %0d cycles", clk_count - started));
      end
      @(negedge clk);
      readies = {row_ready, tile_ready, coord_ready};
      axi_status(REG_STATUS, unit_status);
      if (source == "axi") begin
        axi_status(REG_BIST_STATUS, status);
      end else begin
        tap_status(status);
      end
      $display("BIST_POLL ready %b unit 0x%08h status 0x%08h", readies, unit_status, status);
    end
    $display("BIST_CYCLES %0d", clk_count - started);

    // Run window
    while (ready_rise < 0 && clk_count - started <= RUN_LIMIT) begin
      @(posedge clk);
    end
    if (ready_fall < 0 || ready_rise < 0) begin
      $display("BIST_WINDOW none");
    end else begin
      $display("BIST_WINDOW start %0d length %0d", ready_fall - request, ready_rise - ready_fall);
    end

    // Result on both interfaces
    // Two TAP captures after done are exact, because the word no longer changes.
    axi_status(REG_BIST_STATUS, axi_word);
    tap_status(tap_first);
    tap_status(tap_word);
    axi_status(REG_STATUS, unit_status);
    $display("BIST_STATUS axi 0x%08h", axi_word);
    $display("BIST_STATUS tap 0x%08h", tap_word);
    if (tap_first !== tap_word) begin
      error($sformatf("two TAP captures after done differ: %08h and %08h", tap_first, tap_word));
    end
    $display("UNIT_STATUS 0x%08h", unit_status);
    $display("BIST_END");
    $finish;
  end

endmodule
