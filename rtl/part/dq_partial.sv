// ============================================================================
// dq_partial.sv : query-gradient partial files and row drain
// ============================================================================

module dq_partial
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

  // Phase 2 slot, one cycle before its first file read
  input  logic                start,
  input  logic                start_valid,
  input  logic                start_first,
  input  logic                start_last,
  input  logic                start_any,
  input  logic [2:0]          start_row,
  input  logic                ds_valid,
  input  fp32_t               ds,
  input  logic [16*LANES-1:0] k_lanes,

  // Partial words of a finished row
  output logic                send_valid,
  output logic [255:0]        send_data,

  // BIST port, macros 6 to 9
  input  logic [3:0]          bist_re,
  input  logic [3:0]          bist_we,
  input  logic [5:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [63:0]         file_rdata [4]
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int WORD_CYCLES = 8 / LANES;
  localparam int CW          = $clog2(SLOT_CYCLES);
  localparam int LW          = 32 * LANES;
  localparam int PAD         = RMW_LAT - 1 - WORD_CYCLES - FP_ADD_LAT;

  if (PAD < 1) begin : g_loop_check
    $error("dq_partial: the FP32 add does not fit the read-to-write loop");
  end

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  // A slot works when it has a coordinate or when it is the row's last slot,
  // which must send the partial even from an idle partition.
  logic          active;
  logic [CW-1:0] cycle;
  logic [2:0]    row;
  logic          fetch;
  logic          send;
  logic          update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= start_valid || start_last;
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

  // The partial is read except in the row's first slot and in the idle last
  // slot of a partition without coordinates, where the addend is +0. The
  // row's last slot sends the sums instead of writing them back.
  always_ff @(posedge clk) begin
    if (start) begin
      row    <= start_row;
      update <= start_valid;
      fetch  <= start_valid ? !start_first : start_any;
      send   <= start_last;
    end
  end

  logic       word_step;
  logic [2:0] step_word;

  if (LANES == 8) begin : g_step_full
    assign word_step = active;
    assign step_word = cycle;
  end else begin : g_step_half
    assign word_step = active && !cycle[0];
    assign step_word = cycle[CW-1:1];
  end

  // ==========================================================================
  // Files
  // ==========================================================================

  // File f holds elements 2f and 2f+1 of word w of row tag r at address 8r + w
  logic         file_read;
  logic [5:0]   read_addr;
  logic         file_write;
  logic         drain;
  logic [5:0]   write_addr;
  logic [255:0] write_data;

  assign file_read = word_step && fetch;
  assign read_addr = {row, step_word};

  delay_reg #(
    .WIDTH (2),
    .DEPTH (RMW_LAT)
  ) u_write_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({word_step && !send, word_step && send}),
    .out   ({file_write, drain})
  );

  delay_reg #(
    .WIDTH (6),
    .DEPTH (RMW_LAT),
    .RESET (1'b0)
  ) u_write_addr (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (read_addr),
    .out   (write_addr)
  );

  // Instance names are fixed because the macro models find their BIST number
  // from the path.
  rf_64x64 u_file0 (
    .clk        (clk),
    .bist_en    (bist_en),
    .re         (file_read),
    .raddr      (read_addr),
    .rdata      (file_rdata[0]),
    .we         (file_write),
    .waddr      (write_addr),
    .wdata      (write_data[63:0]),
    .bist_re    (bist_re[0]),
    .bist_raddr (bist_addr),
    .bist_we    (bist_we[0]),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rf_64x64 u_file1 (
    .clk        (clk),
    .bist_en    (bist_en),
    .re         (file_read),
    .raddr      (read_addr),
    .rdata      (file_rdata[1]),
    .we         (file_write),
    .waddr      (write_addr),
    .wdata      (write_data[127:64]),
    .bist_re    (bist_re[1]),
    .bist_raddr (bist_addr),
    .bist_we    (bist_we[1]),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rf_64x64 u_file2 (
    .clk        (clk),
    .bist_en    (bist_en),
    .re         (file_read),
    .raddr      (read_addr),
    .rdata      (file_rdata[2]),
    .we         (file_write),
    .waddr      (write_addr),
    .wdata      (write_data[191:128]),
    .bist_re    (bist_re[2]),
    .bist_raddr (bist_addr),
    .bist_we    (bist_we[2]),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rf_64x64 u_file3 (
    .clk        (clk),
    .bist_en    (bist_en),
    .re         (file_read),
    .raddr      (read_addr),
    .rdata      (file_rdata[3]),
    .we         (file_write),
    .waddr      (write_addr),
    .wdata      (write_data[255:192]),
    .bist_re    (bist_re[3]),
    .bist_raddr (bist_addr),
    .bist_we    (bist_we[3]),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         step_done;
  logic         step_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
    end else begin
      step_done <= word_step;
    end
  end

  always_ff @(posedge clk) begin
    step_clear <= !fetch;
  end

  logic [255:0] file_word;

  assign file_word = step_clear ? '0 : {file_rdata[3], file_rdata[2], file_rdata[1], file_rdata[0]};

  // ==========================================================================
  // Update arithmetic
  // ==========================================================================

  // Addend, two cycles after the read
  logic          add_valid;
  logic          add_update;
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

  delay_reg #(
    .WIDTH (1),
    .DEPTH (2),
    .RESET (1'b0)
  ) u_add_update (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (update),
    .out   (add_update)
  );

  if (LANES == 8) begin : g_addend_full
    logic [255:0] read_data;

    always_ff @(posedge clk) begin
      if (step_done) begin
        read_data <= file_word;
      end
    end

    assign addend = read_data;
  end else begin : g_addend_half
    logic [LW-1:0] high_half;
    logic [LW-1:0] addend_half;

    always_ff @(posedge clk) begin
      if (step_done) begin
        high_half <= file_word[255:LW];
      end
    end

    always_ff @(posedge clk) begin
      addend_half <= step_done ? file_word[LW-1:0] : high_half;
    end

    assign addend = addend_half;
  end

  // ds times k, then the FP32 add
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
      .b   (k_lanes[16*lane +: 16]),
      .y   (product)
    );

    fp32_add u_add (
      .clk (clk),
      .a   (addend[32*lane +: 32]),
      .b   (product),
      .y   (sum[32*lane +: 32])
    );
  end

  // Idle bypass
  // A last slot without a coordinate sends the stored partial (or +0) past
  // the adders, so the word leaves unchanged, -0 included.
  logic          sum_update;
  logic          bypass_valid;
  logic [LW-1:0] addend_late;
  logic [LW-1:0] result;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (FP_ADD_LAT),
    .RESET (1'b0)
  ) u_sum_update (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (add_update),
    .out   (sum_update)
  );

  delay_line #(
    .WIDTH (LW),
    .DEPTH (FP_ADD_LAT)
  ) u_bypass (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (add_valid && !add_update),
    .in_data   (addend),
    .out_valid (bypass_valid),
    .out_data  (addend_late)
  );

  assign result = sum_update ? sum : addend_late;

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
    assign word       = result;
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
        low_half <= result;
      end
    end

    assign word_valid = sum_valid && sum_odd;
    assign word       = {result, low_half};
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

  assign send_valid = drain;
  assign send_data  = write_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_en && !bist_en) begin
      assert (!(file_read && file_write && (read_addr == write_addr)))
        else $error("dq_partial: file read and written at address %0d in one cycle", read_addr);
      assert (pad_valid == (file_write || drain))
        else $error("dq_partial: write data and write address out of step");
      assert (!bypass_valid || (sum_valid && !sum_update))
        else $error("dq_partial: bypass word out of step with the adders");
    end
  end

endmodule
