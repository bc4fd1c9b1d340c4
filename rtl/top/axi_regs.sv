// ============================================================================
// axi_regs.sv : AXI4-Lite slave and control registers
// ============================================================================

module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_gate_n,
  input  logic        axi_req_gate_n,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] scale,
  output logic        bist_start,
  input  logic [31:0] status,
  input  logic [31:0] bist_status,
  input  logic [31:0] coord_count,
  input  logic [31:0] row_count,
  input  logic [31:0] tile_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_SCALE       = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_BIST_CTRL   = 6'h03;
  localparam logic [5:0] ADDR_BIST_STATUS = 6'h04;
  localparam logic [5:0] ADDR_COORDS      = 6'h05;
  localparam logic [5:0] ADDR_ROWS        = 6'h06;
  localparam logic [5:0] ADDR_TILES       = 6'h07;
  localparam logic [5:0] ADDR_SCRATCH     = 6'h08;

  localparam logic [31:0] BLOCK_ID    = 32'h5342_5501;
  localparam logic [31:0] SCALE_RESET = 32'h3E00_0000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [31:0] scratch;

  // Only the listed byte addresses are mapped, so an unaligned one is not
  logic [5:0] write_word;
  logic [5:0] read_word;
  logic       write_aligned;
  logic       read_aligned;

  assign write_word    = axi_awaddr[7:2];
  assign read_word     = axi_araddr[7:2];
  assign write_aligned = (axi_awaddr[1:0] == 2'b00);
  assign read_aligned  = (axi_araddr[1:0] == 2'b00);

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // awready and wready rise together for one cycle once both valids are seen,
  // so an address is never taken without its data.
  logic write_ready;
  logic write_response;
  logic write_take;
  logic write_mapped;

  assign write_take   = write_ready && axi_awvalid && axi_wvalid;
  assign write_mapped = write_aligned && (write_word <= ADDR_SCRATCH);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_ready && !write_response;
      if (write_take) begin
        write_response <= 1'b1;
        axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Handshake outputs are gated with the reset, so they drop as soon as the
  // reset synchronizer asserts and not one axi_clk edge later. axi_gate_n
  // is that reset outside test mode.
  assign axi_awready = write_ready && axi_gate_n;
  assign axi_wready  = write_ready && axi_gate_n;
  assign axi_bvalid  = write_response && axi_gate_n;

  // RW registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      scale <= SCALE_RESET;
      scratch <= 32'd0;
    end else if (write_take) begin
      for (int i = 0; i < 4; i++) begin
        if (write_mapped && axi_wstrb[i] && write_word == ADDR_SCALE) begin
          scale[8*i +: 8] <= axi_wdata[8*i +: 8];
        end
        if (write_mapped && axi_wstrb[i] && write_word == ADDR_SCRATCH) begin
          scratch[8*i +: 8] <= axi_wdata[8*i +: 8];
        end
      end
    end
  end

  // BIST start pulse
  // The pulse is gated with the reset. axi_clk stops with the core reset, so
  // without the gate the register would still hold its power-up value when
  // the core leaves reset. The gate is a copy of the AXI reset that changes
  // only at clk edges (axi_req_gate_n), because the pulse is sampled by
  // several clk registers in the BIST engine.
  logic bist_pulse;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bist_pulse <= 1'b0;
    end else begin
      bist_pulse <= write_take && write_mapped && (write_word == ADDR_BIST_CTRL) && axi_wstrb[0] && axi_wdata[0];
    end
  end

  assign bist_start = bist_pulse && axi_req_gate_n;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_ready;
  logic        read_valid;
  logic        read_take;
  logic [31:0] read_value;
  logic        read_known;
  logic        read_mapped;

  assign read_take = read_ready && axi_arvalid;

  always_comb begin
    read_known = 1'b1;
    case (read_word)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_SCALE:       read_value = scale;
      ADDR_STATUS:      read_value = status;
      ADDR_BIST_CTRL:   read_value = 32'd0;
      ADDR_BIST_STATUS: read_value = bist_status;
      ADDR_COORDS:      read_value = coord_count;
      ADDR_ROWS:        read_value = row_count;
      ADDR_TILES:       read_value = tile_count;
      ADDR_SCRATCH:     read_value = scratch;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  assign read_mapped = read_aligned && read_known;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else begin
      if (read_take) begin
        read_ready <= 1'b0;
        read_valid <= 1'b1;
        axi_rdata <= read_mapped ? read_value : 32'd0;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (read_valid && axi_rready) begin
        read_valid <= 1'b0;
        read_ready <= 1'b1;
      end else if (!read_valid) begin
        read_ready <= 1'b1;
      end
    end
  end

  assign axi_arready = read_ready && axi_gate_n;
  assign axi_rvalid  = read_valid && axi_gate_n;

endmodule
