// ============================================================================
// tile_in.sv : tile stream to the partition K and V loads
// ============================================================================

module tile_in (
  input  logic         clk,
  input  logic         rst_n,

  // Tile stream
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [255:0] tile_data,

  // Load window from the scheduler
  input  logic         load_enable,
  output logic         load_done,

  // Load beat towards the broadcast
  output logic         kv_valid,
  output logic         kv_sel,
  output logic [6:0]   kv_addr,
  output logic [1:0]   kv_part,
  output logic [255:0] kv_data
);

  logic beat_valid;
  logic beat_pop;

  stream_rx #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_valid),
    .in_ready  (tile_ready),
    .in_data   (tile_data),
    .out_valid (beat_valid),
    .out_data  (kv_data),
    .out_pop   (beat_pop)
  );

  // Beat count within the tile
  // The count clears whenever no load is open, so every load starts at beat 0.
  logic [10:0] beat_count;

  assign load_done = load_enable && beat_count[10];
  assign beat_pop  = load_enable && !beat_count[10] && beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 11'd0;
    end else if (!load_enable) begin
      beat_count <= 11'd0;
    end else if (beat_pop) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  // Beat b: half b[9], partition b[1:0], local beat b[8:2]
  assign kv_valid = beat_pop;
  assign kv_sel   = beat_count[9];
  assign kv_part  = beat_count[1:0];
  assign kv_addr  = beat_count[8:2];

endmodule
