// ============================================================================
// march_engine.sv : March C- sequencer and checker for a macro group
// ============================================================================

module march_engine #(
  parameter int                  MACROS   = 10,
  parameter logic [MACROS-1:0]   DEEP     = '0,   // 1: 256 words, 0: 64 words
  parameter logic [MACROS-1:0]   TWO_PORT = '0,   // 1: reads on ce, writes on we alone
  parameter logic [2*MACROS-1:0] WIDTH    = '0,   // 2 bits a macro: 64, 128 or 256 bits
  parameter bit                  LOCAL_COMPARE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  start,
  output logic                  done,
  output logic                  fail,
  output logic [3:0]            fail_macro,
  output logic [7:0]            fail_addr,
  output logic [MACROS-1:0]     mem_ce,
  output logic [MACROS-1:0]     mem_we,
  output logic [7:0]            mem_addr,
  output logic [255:0]          mem_wdata,
  input  logic [MACROS*256-1:0] rd_data
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Widened to 16 macros so a 4-bit index never reads past the end
  localparam logic [15:0] DEEP_ALL  = 16'(DEEP);
  localparam logic [31:0] WIDTH_ALL = 32'(WIDTH);

  logic       busy;
  logic       active;
  logic [3:0] macro;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  logic       op_read;
  logic       op_polarity;
  logic       op_last;
  logic       descending;
  logic [7:0] top_address;
  logic       sweep_end;
  logic       macro_last;

  // Element table
  // 0 up w0 | 1 up r0 w1 | 2 up r1 w0 | 3 down r0 w1 | 4 down r1 w0 | 5 up r0
  assign op_read     = (element != 3'd0) && !second;
  assign op_polarity = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign op_last     = (element == 3'd0) || (element == 3'd5) || second;
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign top_address = DEEP_ALL[macro] ? 8'd255 : 8'd63;
  assign sweep_end   = descending ? (address == 8'd0) : (address == top_address);
  assign macro_last  = (macro == 4'(MACROS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      active <= 1'b0;
      macro <= 4'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (start && !busy) begin
      active <= 1'b1;
      macro <= 4'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (active) begin
      if (!op_last) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!sweep_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? top_address : 8'd0;
        end else if (!background) begin
          background <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end else if (!macro_last) begin
          macro <= macro + 4'd1;
          background <= 1'b0;
          element <= 3'd0;
          address <= 8'd0;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Command stage (registered macro controls)
  // ==========================================================================

  logic [MACROS-1:0] cmd_ce;
  logic [MACROS-1:0] cmd_we;
  logic [7:0]        cmd_addr;
  logic              cmd_even;
  logic              cmd_odd;
  logic              cmd_valid;
  logic              cmd_read;
  logic [3:0]        cmd_macro;

  // Checkerboard zero word has bit b = (b + addr) mod 2
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      cmd_ce <= '0;
      cmd_we <= '0;
      cmd_addr <= 8'd0;
      cmd_even <= 1'b0;
      cmd_odd <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_read <= 1'b0;
      cmd_macro <= 4'd0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        cmd_ce[i] <= active && (macro == 4'(i)) && (op_read || !TWO_PORT[i]);
        cmd_we[i] <= active && (macro == 4'(i)) && !op_read;
      end
      cmd_addr <= address;
      cmd_even <= op_polarity ^ (background & address[0]);
      cmd_odd <= op_polarity ^ (background & ~address[0]);
      cmd_valid <= active;
      cmd_read <= active && op_read;
      cmd_macro <= macro;
    end
  end

  assign mem_ce   = cmd_ce;
  assign mem_we   = cmd_we;
  assign mem_addr = cmd_addr;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      mem_wdata[b] = b[0] ? cmd_odd : cmd_even;
    end
  end

  // ==========================================================================
  // Read pipeline and compare
  // ==========================================================================

  logic [MACROS-1:0] macro_select;
  logic              macro_read;
  logic [7:0]        macro_addr;
  logic [3:0]        macro_index;
  logic              check_read;
  logic [7:0]        check_addr;
  logic [3:0]        check_macro;
  logic              mismatch;

  // Macro output cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      macro_select <= '0;
      macro_read <= 1'b0;
      macro_addr <= 8'd0;
      macro_index <= 4'd0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        macro_select[i] <= cmd_read && (cmd_macro == 4'(i));
      end
      macro_read <= cmd_read;
      macro_addr <= cmd_addr;
      macro_index <= cmd_macro;
    end
  end

  // Capture cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      check_read <= 1'b0;
      check_addr <= 8'd0;
      check_macro <= 4'd0;
    end else begin
      check_read <= macro_read;
      check_addr <= macro_addr;
      check_macro <= macro_index;
    end
  end

  if (LOCAL_COMPARE) begin : g_local_compare

    // Compare at each macro
    // Each macro gets its own copy of the expected pattern and registers one
    // mismatch flag, so no read data crosses the strip. The flags land in the
    // same cycle as the selected word would, and the report is unchanged.
    logic [MACROS-1:0] local_even;
    logic [MACROS-1:0] local_odd;
    logic [MACROS-1:0] local_fail;

    always_ff @(posedge clk) begin
      for (int i = 0; i < MACROS; i++) begin
        local_even[i] <= cmd_even;
        local_odd[i] <= cmd_odd;
      end
    end

    for (genvar i = 0; i < MACROS; i++) begin : g_macro
      localparam logic [1:0] MACRO_WIDTH = WIDTH_ALL[2*i +: 2];
      localparam logic [255:0] MACRO_MASK = {{128{MACRO_WIDTH == 2'd2}}, {64{MACRO_WIDTH != 2'd0}}, {64{1'b1}}};

      logic [255:0] expected;

      always_comb begin
        for (int b = 0; b < 256; b++) begin
          expected[b] = b[0] ? local_odd[i] : local_even[i];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || !enable) begin
          local_fail[i] <= 1'b0;
        end else begin
          local_fail[i] <= macro_select[i] && (|((rd_data[256*i +: 256] ^ expected) & MACRO_MASK));
        end
      end
    end

    assign mismatch = check_read && (|local_fail);

  end else begin : g_central_compare

    logic         macro_even;
    logic         macro_odd;
    logic [1:0]   macro_width;
    logic         check_even;
    logic         check_odd;
    logic [1:0]   check_width;
    logic [255:0] selected;
    logic [255:0] check_data;
    logic [255:0] expected;
    logic [255:0] width_mask;

    always_ff @(posedge clk) begin
      if (!rst_n || !enable) begin
        macro_even <= 1'b0;
        macro_odd <= 1'b0;
        macro_width <= 2'd0;
        check_even <= 1'b0;
        check_odd <= 1'b0;
        check_width <= 2'd0;
      end else begin
        macro_even <= cmd_even;
        macro_odd <= cmd_odd;
        macro_width <= WIDTH_ALL[2*cmd_macro +: 2];
        check_even <= macro_even;
        check_odd <= macro_odd;
        check_width <= macro_width;
      end
    end

    // AND-OR select keeps unknown data of idle macros out of the capture
    always_comb begin
      selected = '0;
      for (int i = 0; i < MACROS; i++) begin
        selected = selected | ({256{macro_select[i]}} & rd_data[256*i +: 256]);
      end
    end

    always_ff @(posedge clk) begin
      check_data <= selected;
    end

    // Compare cycle
    always_comb begin
      for (int b = 0; b < 256; b++) begin
        expected[b] = b[0] ? check_odd : check_even;
      end
    end

    assign width_mask = {{128{check_width == 2'd2}}, {64{check_width != 2'd0}}, {64{1'b1}}};
    assign mismatch   = check_read && (|((check_data ^ expected) & width_mask));

  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr <= 8'd0;
    end else if (!enable) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr <= 8'd0;
    end else if (busy) begin
      if (mismatch && !fail) begin
        fail <= 1'b1;
        fail_macro <= check_macro;
        fail_addr <= check_addr;
      end
      if (!active && !cmd_valid && !macro_read && !check_read) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
