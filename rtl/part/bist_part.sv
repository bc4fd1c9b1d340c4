// ============================================================================
// bist_part.sv : memory BIST engine for the ten partition macros
// ============================================================================

module bist_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [3:0]   bist_fail_macro,
  output logic [7:0]   bist_fail_addr,
  output logic [9:0]   mem_ce,
  output logic [9:0]   mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [127:0] rd_k,
  input  logic [127:0] rd_v,
  input  logic [255:0] rd_dk0,
  input  logic [255:0] rd_dk1,
  input  logic [255:0] rd_dk2,
  input  logic [255:0] rd_dk3,
  input  logic [63:0]  rd_dq0,
  input  logic [63:0]  rd_dq1,
  input  logic [63:0]  rd_dq2,
  input  logic [63:0]  rd_dq3
);

  // Macro map
  // 0 K, 1 V (256x128) | 2..5 dK banks (64x256) | 6..9 dQ files (64x64, two-port)
  localparam logic [9:0]  DEEP     = 10'b00_0000_0011;
  localparam logic [9:0]  TWO_PORT = 10'b11_1100_0000;
  localparam logic [19:0] WIDTH    = {2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1};

  logic [10*256-1:0] rd_data;

  assign rd_data = {
    192'd0, rd_dq3,
    192'd0, rd_dq2,
    192'd0, rd_dq1,
    192'd0, rd_dq0,
    rd_dk3,
    rd_dk2,
    rd_dk1,
    rd_dk0,
    128'd0, rd_v,
    128'd0, rd_k
  };

  march_engine #(
    .MACROS   (10),
    .DEEP     (DEEP),
    .TWO_PORT (TWO_PORT),
    .WIDTH    (WIDTH)
  ) u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bist_en),
    .start      (bist_start),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_macro (bist_fail_macro),
    .fail_addr  (bist_fail_addr),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .rd_data    (rd_data)
  );

endmodule
