// ============================================================================
// dk_update.sv : key-gradient read-modify-write loop
// ============================================================================

module dk_update
  import sbu_pkg::*;
#(
  parameter int LANES   = 8,
  parameter int RMW_LAT = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_en,
  input  logic                scan_en,
  input  logic                bist_en,
  input  logic                tile,

  // Phase 2 slot, one cycle before its first bank read
  input  logic                start,
  input  logic                start_valid,
  input  logic [4:0]          start_key,
  input  logic                ds_valid,
  input  fp32_t               ds,
  input  logic [16*LANES-1:0] q_lanes,

  // Readout
  input  logic                rd,
  input  logic [4:0]          rd_key,
  input  logic [2:0]          rd_word,
  output logic                rd_valid,
  output logic [255:0]        rd_data,

  // BIST port, macros 2 to 5
  input  logic [3:0]          bist_ce,
  input  logic [3:0]          bist_we,
  input  logic [5:0]          bist_addr,
  input  logic [255:0]        bist_wdata,
  output logic [255:0]        bank_rdata [4]
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int WORD_CYCLES = 8 / LANES;
  localparam int CW          = $clog2(SLOT_CYCLES);
  localparam int LW          = 32 * LANES;
  localparam int PAD         = RMW_LAT - 1 - WORD_CYCLES - FP_ADD_LAT;

  if (PAD < 1) begin : g_loop_check
    $error("dk_update: the FP32 add does not fit the read-to-write loop");
  end

  // ==========================================================================
  // Touched keys
  // ==========================================================================

  logic [31:0] touched;

  always_ff @(posedge clk) begin
    if (!rst_n || tile) begin
      touched <= '0;
    end else if (start && start_valid) begin
      touched[start_key] <= 1'b1;
    end
  end

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  logic          active;
  logic [CW-1:0] cycle;
  logic [4:0]    key;
  logic          fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= start_valid;
    end else if (cycle == CW'(SLOT_CYCLES - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (start) begin
      cycle <= '0;
    end else if (active) begin
      cycle <= cycle + 1'b1;
    end
  end

  // A key not yet touched in this tile reads as +0 whatever the bank holds
  always_ff @(posedge clk) begin
    if (start) begin
      key   <= start_key;
      fresh <= !touched[start_key];
    end
  end

  logic       update_read;
  logic [2:0] update_word;

  if (LANES == 8) begin : g_read_full
    assign update_read = active;
    assign update_word = cycle;
  end else begin : g_read_half
    assign update_read = active && !cycle[0];
    assign update_word = cycle[CW-1:1];
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  // R = 5: cd_rd at the pin in cycle t gives pq_valid with pq_kind = 1 in
  // cycle t + 5 (input flop, address flop, macro, read flop, output flop).
  logic       readout;
  logic [4:0] readout_key;
  logic [2:0] readout_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout <= 1'b0;
    end else begin
      readout <= rd;
    end
  end

  always_ff @(posedge clk) begin
    readout_key  <= rd_key;
    readout_word <= rd_word;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Word w of key j is in bank w mod 4 at address 2j + w/4
  logic [2:0] read_word;
  logic [4:0] read_key;
  logic       read_any;
  logic       read_zero;

  assign read_word = readout ? readout_word : update_word;
  assign read_key  = readout ? readout_key : key;
  assign read_any  = readout || update_read;
  assign read_zero = readout ? !touched[readout_key] : fresh;

  // Write side, RMW_LAT cycles behind the read
  logic       write;
  logic [2:0] write_word;
  logic [4:0] write_key;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (RMW_LAT)
  ) u_write_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (update_read),
    .out   (write)
  );

  delay_reg #(
    .WIDTH (8),
    .DEPTH (RMW_LAT),
    .RESET (1'b0)
  ) u_write_addr (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({key, update_word}),
    .out   ({write_key, write_word})
  );

  logic [255:0] write_data;
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;

  logic [3:0] bank_ce;
  logic [5:0] bank_addr [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank]  = read_any && (read_word[1:0] == 2'(bank));
    assign bank_write[bank] = write && (write_word[1:0] == 2'(bank));
    assign bank_ce[bank]    = bank_read[bank] || bank_write[bank];
    assign bank_addr[bank]  = bank_write[bank] ? {write_key, write_word[2]} : {read_key, read_word[2]};
  end

  // Instance names are fixed because the macro models find their BIST number
  // from the path.
  sram_64x256 u_bank0 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[0]),
    .we         (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data),
    .rdata      (bank_rdata[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank1 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[1]),
    .we         (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data),
    .rdata      (bank_rdata[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank2 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[2]),
    .we         (bank_write[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data),
    .rdata      (bank_rdata[2]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank3 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[3]),
    .we         (bank_write[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data),
    .rdata      (bank_rdata[3]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         read_done;
  logic [1:0]   read_bank;
  logic         read_clear;
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    read_bank  <= read_word[1:0];
    read_clear <= read_zero;
  end

  logic [255:0] bank_word;

  assign bank_word = read_clear ? '0 : bank_rdata[read_bank];

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= bank_word;
    end
  end

  delay_reg #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_readout_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (readout),
    .out   (rd_valid)
  );

  assign rd_data = read_data;

  // ==========================================================================
  // Update arithmetic
  // ==========================================================================

  // Addend, two cycles after the read
  logic          add_valid;
  logic [LW-1:0] addend;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_add_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (active),
    .out   (add_valid)
  );

  // At four lanes the halves go through a flop of their own, because a
  // select in front of the adders missed the clock by 200 ps.
  if (LANES == 8) begin : g_addend_full
    assign addend = read_data;
  end else begin : g_addend_half
    logic [LW-1:0] addend_half;

    always_ff @(posedge clk) begin
      addend_half <= read_done ? bank_word[LW-1:0] : read_data[255:LW];
    end

    assign addend = addend_half;
  end

  // ds times q, then the FP32 add
  fp32_t         ds_slot;
  logic [LW-1:0] sum;

  always_ff @(posedge clk) begin
    if (ds_valid) begin
      ds_slot <= ds;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fp32_t product;

    fp32_bf16_mul u_mul (
      .clk (clk),
      .a   (ds_slot),
      .b   (q_lanes[16*lane +: 16]),
      .y   (product)
    );

    fp32_add u_add (
      .clk (clk),
      .a   (addend[32*lane +: 32]),
      .b   (product),
      .y   (sum[32*lane +: 32])
    );
  end

  // Word assembly
  logic         sum_valid;
  logic         word_valid;
  logic [255:0] word;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (FP_ADD_LAT)
  ) u_sum_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (add_valid),
    .out   (sum_valid)
  );

  if (LANES == 8) begin : g_word_full
    assign word_valid = sum_valid;
    assign word       = sum;
  end else begin : g_word_half
    logic          sum_odd;
    logic [LW-1:0] low_half;

    delay_reg #(
      .WIDTH (1),
      .DEPTH (2 + FP_ADD_LAT),
      .RESET (1'b0)
    ) u_sum_odd (
      .clk   (clk),
      .rst_n (rst_n),
      .in    (cycle[0]),
      .out   (sum_odd)
    );

    always_ff @(posedge clk) begin
      if (sum_valid && !sum_odd) begin
        low_half <= sum;
      end
    end

    assign word_valid = sum_valid && sum_odd;
    assign word       = {sum, low_half};
  end

  // Pad to the write cycle
  logic pad_valid;

  delay_line #(
    .WIDTH (256),
    .DEPTH (PAD)
  ) u_pad (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (word_valid),
    .in_data   (word),
    .out_valid (pad_valid),
    .out_data  (write_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_en && !bist_en) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(bank_read[bank] && bank_write[bank]))
          else $error("dk_update: bank %0d read and written in one cycle", bank);
      end
      assert (pad_valid == write)
        else $error("dk_update: write data and write address out of step");
      assert (!(readout && (active || write)))
        else $error("dk_update: readout during a key-gradient update");
    end
  end

endmodule
