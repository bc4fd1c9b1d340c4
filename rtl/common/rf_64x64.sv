// ============================================================================
// rf_64x64.sv : 64x64 two-port register file with BIST collar
// ============================================================================

module rf_64x64 (
  input  logic        clk,
  input  logic        bist_en,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        ram_re;
  logic [5:0]  ram_raddr;
  logic        ram_we;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;

  // BIST collar
  assign ram_re    = bist_en ? bist_re    : re;
  assign ram_raddr = bist_en ? bist_raddr : raddr;
  assign ram_we    = bist_en ? bist_we    : we;
  assign ram_waddr = bist_en ? bist_waddr : waddr;
  assign ram_wdata = bist_en ? bist_wdata : wdata;

  // Kit macro, both ports on the core clock
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_re),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (ram_we),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
