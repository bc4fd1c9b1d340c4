// ============================================================================
// sbu_tb.sv : self-checking top-level testbench of sbu
// ============================================================================

module sbu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_ROW_BEATS    = 8192;
  localparam int MAX_TILE_BEATS   = 4096;
  localparam int MAX_COORD_BEATS  = 24576;
  localparam int MAX_RESULT_BEATS = 8192;
  localparam int MAX_ROWS         = 1024;

  localparam int ROW_BEATS  = 13;
  localparam int TILE_BEATS = 1024;

  // Register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_SCALE       = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h0C;
  localparam logic [7:0] REG_BIST_STATUS = 8'h10;
  localparam logic [7:0] REG_COORDS      = 8'h14;
  localparam logic [7:0] REG_ROWS        = 8'h18;
  localparam logic [7:0] REG_TILES       = 8'h1C;
  localparam logic [7:0] REG_SCRATCH     = 8'h20;

  localparam logic [31:0] ID_VALUE    = 32'h5342_5501;
  localparam logic [31:0] SCALE_RESET = 32'h3E00_0000;
  localparam logic [31:0] SCALE_ONE   = 32'h3F80_0000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_LOST   = 2'b11;

  // TAP instructions and states
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN        = 4'b0010;
  localparam logic [3:0]  IR_BIST_START  = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h15B0_0001;

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  // Minimum reset lengths
  localparam int      CORE_RESET_CYCLES = 8;
  localparam int      AXI_RESET_CYCLES  = 4;
  localparam realtime TCK_HALF          = 10ns;

  // Time-outs
  localparam int     AXI_TIMEOUT      = 2000;
  localparam longint PROGRESS_TIMEOUT = 40000;
  localparam longint BIST_TIMEOUT     = 400000;
  localparam int     IDLE_AFTER_PASS  = 400;

  // BIST run length
  // The top engine's 21,760 operations set the run, and a few cycles of
  // pipeline per element come on top. A run twice as long means that an
  // engine started again.
  localparam longint BIST_CYCLES = 21760;
  localparam longint BIST_SLACK  = 640;

  // Pacing streams
  localparam int ROW    = 0;
  localparam int TILE   = 1;
  localparam int COORD  = 2;
  localparam int RESULT = 3;
  localparam int AXI    = 4;
  localparam int EVENT  = 5;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b1;
  logic         axi_rst_n = 1'b1;

  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [255:0] row_data  = '0;

  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [255:0] tile_data  = '0;

  logic         coord_valid = 1'b0;
  logic         coord_ready;
  logic [63:0]  coord_data  = '0;

  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_kind;
  logic [15:0]  res_index;
  logic [2:0]   res_word;
  logic         res_last;

  logic         axi_clk_out;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [7:0]   axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;

  logic         tck    = 1'b0;
  logic         tms    = 1'b1;
  logic         tdi    = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;

  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  sbu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .coord_valid (coord_valid),
    .coord_ready (coord_ready),
    .coord_data  (coord_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_kind    (res_kind),
    .res_index   (res_index),
    .res_word    (res_word),
    .res_last    (res_last),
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
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name    = "";
  string case_name    = "";
  int    seed         = 1;
  int    lanes        = 8;
  int    slot_cycles  = 8;
  bit    fault_on     = 1'b0;
  int    fault_macro  = 0;
  int    fault_addr   = 0;
  int    fault_bit    = 0;
  int    fault_value  = 1;
  bit    bist_by_tap  = 1'b0;

  int    error_count  = 0;
  bit    run_complete = 1'b0;
  longint cycle       = 0;
  longint cycle_limit = 200000;

  // ==========================================================================
  // Core clock
  // ==========================================================================

  // The period is split into whole picoseconds so that 0.833 ns keeps its
  // length exactly instead of rounding each half.
  initial begin : core_clock
    real period_ns;
    int  period_ps;
    int  high_ps;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(high_ps * 1ps);
      clk = 1'b1;
      #((period_ps - high_ps) * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // axi_clk_out pulse width
  // Outside test mode every phase of the forwarded clock lasts a whole clk
  // period, also when rst_n stops and restarts the divider. Only the tap run
  // loads SCAN, which switches the clock to clk itself, so it is left out.
  initial begin : axi_clock_width
    real     period_ns;
    realtime last_edge;
    realtime shortest;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    shortest  = period_ns * 1ns - 2ps;
    if (!$test$plusargs("test=tap")) begin
      @(posedge rst_n);
      @(axi_clk_out);
      last_edge = $realtime;
      forever begin
        @(axi_clk_out);
        if ($realtime - last_edge < shortest) begin
          fail($sformatf("axi_clk_out phase of %0t, shorter than a clk period", $realtime - last_edge));
        end
        last_edge = $realtime;
      end
    end
  end

  // Resets start high and fall 1 ps later, so that registers with an
  // asynchronous clear see an edge even while their clock is stopped
  initial begin : reset_start
    #1ps;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
  end

  // ==========================================================================
  // Failure reporting and watchdog
  // ==========================================================================

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles without finishing test %s", cycle, test_name);
      error_count++;
      $finish;
    end
  end

  final begin
    if (run_complete && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
  end

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // One xorshift generator per stream, so that the pacing of one stream does
  // not change when another stream takes more or fewer draws.
  logic [31:0] random_state [6];

  function automatic int unsigned draw(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int draw_range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  meta         [8];
  logic [255:0] row_beats    [MAX_ROW_BEATS + 1];
  logic [255:0] tile_beats   [MAX_TILE_BEATS + 1];
  logic [63:0]  coord_beats  [MAX_COORD_BEATS + 1];
  logic [319:0] expect_beats [MAX_RESULT_BEATS + 1];

  int          row_beat_count    = 0;
  int          tile_beat_count   = 0;
  int          coord_beat_count  = 0;
  int          result_beat_count = 0;
  int          coordinate_total  = 0;
  logic [31:0] case_scale        = SCALE_RESET;

  // Derived from the coordinates
  int row_total           = 0;
  int tile_total          = 0;
  int dq_record_total     = 0;
  int last_dq_beat        = -1;
  int row_slots   [MAX_ROWS];
  int row_coords  [MAX_ROWS];
  int row_stripe  [MAX_ROWS][4];
  int row_tile    [MAX_ROWS];
  bit key_used    [4][32];

  task automatic require_file(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found  = handle != 0;
    if (found) begin
      $fclose(handle);
    end else begin
      fail($sformatf("case file %s is missing", path));
    end
  endtask

  task automatic load_case();
    string folder;
    bit    found;
    int    row;
    int    count [4];
    int    widest;
    folder = {"tests/cases/", case_name, "/"};

    require_file({folder, "meta.hex"}, found);
    if (!found) begin
      $finish;
    end
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    row_beat_count    = meta[0];
    tile_beat_count   = meta[1];
    coord_beat_count  = meta[2];
    result_beat_count = meta[3];
    coordinate_total  = meta[4];
    case_scale        = meta[5];

    if (row_beat_count > MAX_ROW_BEATS || tile_beat_count > MAX_TILE_BEATS
        || coord_beat_count > MAX_COORD_BEATS || result_beat_count > MAX_RESULT_BEATS) begin
      fail("case is larger than the bench arrays");
      $finish;
    end
    if (row_beat_count % ROW_BEATS != 0 || tile_beat_count % TILE_BEATS != 0) begin
      fail("row or tile beat count is not a whole number of rows or tiles");
    end

    require_file({folder, "rows.hex"}, found);
    require_file({folder, "tiles.hex"}, found);
    require_file({folder, "coords.hex"}, found);
    require_file({folder, "expect.hex"}, found);
    if (error_count > 0) begin
      $finish;
    end
    $readmemh({folder, "rows.hex"}, row_beats, 0, row_beat_count - 1);
    $readmemh({folder, "tiles.hex"}, tile_beats, 0, tile_beat_count - 1);
    $readmemh({folder, "coords.hex"}, coord_beats, 0, coord_beat_count - 1);
    $readmemh({folder, "expect.hex"}, expect_beats, 0, result_beat_count - 1);

    // Rows, slots and keys
    for (int stripe = 0; stripe < 4; stripe++) begin
      count[stripe] = 0;
      for (int key = 0; key < 32; key++) begin
        key_used[stripe][key] = 1'b0;
      end
    end
    row        = 0;
    tile_total = 0;
    for (int beat = 0; beat < coord_beat_count; beat++) begin
      logic [63:0] value;
      value = coord_beats[beat];
      if (!value[10]) begin
        count[value[6:5]]++;
        key_used[value[6:5]][value[4:0]] = 1'b1;
      end
      if (value[8]) begin
        if (row >= MAX_ROWS) begin
          fail("case has more rows than the bench arrays");
          $finish;
        end
        widest = 1;
        row_coords[row] = 0;
        for (int stripe = 0; stripe < 4; stripe++) begin
          row_stripe[row][stripe] = count[stripe];
          row_coords[row] += count[stripe];
          if (count[stripe] > widest) begin
            widest = count[stripe];
          end
          count[stripe] = 0;
        end
        row_slots[row] = widest;
        row_tile[row]  = tile_total;
        row++;
      end
      if (value[9]) begin
        tile_total++;
      end
    end
    row_total = row;

    if (row_total * ROW_BEATS != row_beat_count) begin
      fail($sformatf("%0d rows on the coordinate stream but %0d row beats", row_total, row_beat_count));
    end
    if (tile_total * TILE_BEATS != tile_beat_count) begin
      fail($sformatf("%0d tile ends on the coordinate stream but %0d tile beats", tile_total, tile_beat_count));
    end

    // Records
    dq_record_total = 0;
    for (int beat = 0; beat < result_beat_count; beat++) begin
      if (expect_beats[beat][276] == 1'b0) begin
        last_dq_beat = beat;
        if (expect_beats[beat][259]) begin
          dq_record_total++;
        end
      end
    end
    if (dq_record_total != row_total) begin
      fail($sformatf("expected results hold %0d dQ records for %0d rows", dq_record_total, row_total));
    end

    $display("case %s: %0d rows, %0d tiles, %0d coordinates, %0d result beats, scale %08h",
             case_name, row_total, tile_total, coordinate_total, result_beat_count, case_scale);
  endtask

  // ==========================================================================
  // Stream pacing
  // ==========================================================================

  // Per stream: short bubbles of 1 to 7 cycles, long pauses, and pauses forced
  // after given beats. The result stream uses the same fields for res_ready.
  int bubble_percent [4];
  int pause_permille [4];
  int pause_low      [4];
  int pause_high     [4];
  int forced_beat    [4][4];
  int forced_length  [4][4];

  bit streams_on   = 1'b0;
  int stream_epoch = 0;
  bit checks_armed = 1'b0;

  longint first_input_cycle = -1;
  longint last_progress     = 0;

  task automatic clear_pacing();
    for (int stream = 0; stream < 4; stream++) begin
      bubble_percent[stream] = 0;
      pause_permille[stream] = 0;
      pause_low[stream]      = 0;
      pause_high[stream]     = 0;
      for (int slot = 0; slot < 4; slot++) begin
        forced_beat[stream][slot]   = -1;
        forced_length[stream][slot] = 0;
      end
    end
  endtask

  function automatic int next_gap(input int stream, input int beat);
    int gap;
    gap = 0;
    if (bubble_percent[stream] > 0 && int'(draw(stream) % 100) < bubble_percent[stream]) begin
      gap = draw_range(stream, 1, 7);
    end
    if (pause_permille[stream] > 0 && int'(draw(stream) % 1000) < pause_permille[stream]) begin
      gap = draw_range(stream, pause_low[stream], pause_high[stream]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (forced_beat[stream][slot] == beat) begin
        gap = forced_length[stream][slot];
      end
    end
    return gap;
  endfunction

  function automatic void note_input_beat();
    if (first_input_cycle < 0) begin
      first_input_cycle = cycle;
    end
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Input stream drivers
  // ==========================================================================

  // Bench signals change at falling edges of clk, away from every rising
  // edge of the design's own clocks, so that no delta-cycle order can move a
  // beat. At each falling edge a driver sets valid and looks at ready, which
  // tells whether the beat moves at the next rising edge.
  //
  // Every driver goes back to its first beat while rst_n is low or when the
  // epoch moves, and keeps valid asserted through a reset, so that the first
  // cycle after the release already offers a beat.
  int row_index   = 0;
  int row_gap     = 0;
  int row_epoch   = 0;
  bit row_taken   = 1'b0;
  int tile_index  = 0;
  int tile_gap    = 0;
  int tile_epoch  = 0;
  bit tile_taken  = 1'b0;
  int coord_index = 0;
  int coord_gap   = 0;
  int coord_epoch = 0;
  bit coord_taken = 1'b0;

  always @(negedge clk) begin : row_driver
    if (!rst_n || row_epoch != stream_epoch) begin
      row_index = 0;
      row_gap   = 0;
      row_epoch = stream_epoch;
    end else if (row_taken) begin
      note_input_beat();
      row_index = row_index + 1;
      row_gap   = next_gap(ROW, row_index - 1);
    end else if (row_gap > 0) begin
      row_gap = row_gap - 1;
    end
    row_valid = streams_on && row_gap == 0 && row_index < row_beat_count;
    row_data  = row_beats[row_index];
    row_taken = rst_n && row_valid && row_ready;
  end

  always @(negedge clk) begin : tile_driver
    if (!rst_n || tile_epoch != stream_epoch) begin
      tile_index = 0;
      tile_gap   = 0;
      tile_epoch = stream_epoch;
    end else if (tile_taken) begin
      note_input_beat();
      tile_index = tile_index + 1;
      tile_gap   = next_gap(TILE, tile_index - 1);
    end else if (tile_gap > 0) begin
      tile_gap = tile_gap - 1;
    end
    tile_valid = streams_on && tile_gap == 0 && tile_index < tile_beat_count;
    tile_data  = tile_beats[tile_index];
    tile_taken = rst_n && tile_valid && tile_ready;
  end

  always @(negedge clk) begin : coord_driver
    if (!rst_n || coord_epoch != stream_epoch) begin
      coord_index = 0;
      coord_gap   = 0;
      coord_epoch = stream_epoch;
    end else if (coord_taken) begin
      note_input_beat();
      coord_index = coord_index + 1;
      coord_gap   = next_gap(COORD, coord_index - 1);
    end else if (coord_gap > 0) begin
      coord_gap = coord_gap - 1;
    end
    coord_valid = streams_on && coord_gap == 0 && coord_index < coord_beat_count;
    coord_data  = coord_beats[coord_index];
    coord_taken = rst_n && coord_valid && coord_ready;
  end

  // ==========================================================================
  // Result checker and res_ready driver
  // ==========================================================================

  int           result_index     = 0;
  int           result_epoch     = 0;
  int           result_hold      = 0;
  int           dq_records_seen  = 0;
  bit           result_stalled   = 1'b0;
  logic [276:0] result_previous  = '0;
  longint       window_end_cycle = -1;
  longint       dq_start_cycle [MAX_ROWS];

  task automatic check_result(input logic [276:0] beat);
    logic [276:0] wanted;
    if (result_index >= result_beat_count) begin
      fail($sformatf("extra result beat: kind %0d index %0d word %0d", beat[276], beat[275:260], beat[258:256]));
      return;
    end
    wanted = expect_beats[result_index][276:0];
    if (beat !== wanted) begin
      fail($sformatf("result beat %0d: got kind %0d index %0d word %0d last %0d, expected kind %0d index %0d word %0d last %0d",
                     result_index, beat[276], beat[275:260], beat[258:256], beat[259],
                     wanted[276], wanted[275:260], wanted[258:256], wanted[259]));
      for (int element = 0; element < 8; element++) begin
        if (beat[32 * element +: 32] !== wanted[32 * element +: 32]) begin
          $display("  element %0d: got %08h expected %08h", element, beat[32 * element +: 32], wanted[32 * element +: 32]);
        end
      end
    end
    // the beat moves at the next rising edge
    if (wanted[276] == 1'b0 && wanted[258:256] == 3'd0 && dq_records_seen < MAX_ROWS) begin
      dq_start_cycle[dq_records_seen] = cycle + 1;
      dq_records_seen++;
    end
    if (result_index == last_dq_beat) begin
      window_end_cycle = cycle + 1;
    end
    result_index++;
    last_progress = cycle;
    for (int slot = 0; slot < 4; slot++) begin
      if (forced_beat[RESULT][slot] == result_index) begin
        result_hold = forced_length[RESULT][slot];
      end
    end
  endtask

  // A beat is checked at the falling edge before the rising edge that takes it
  always @(negedge clk) begin : result_checker
    logic [276:0] beat;
    bit           ready;
    beat = {res_kind, res_index, res_last, res_word, res_data};

    if (!rst_n || result_epoch != stream_epoch) begin
      result_index    = 0;
      dq_records_seen = 0;
      result_stalled  = 1'b0;
      result_epoch    = stream_epoch;
    end else if (checks_armed) begin
      if (result_stalled && !res_valid) begin
        fail("res_valid dropped before the beat was accepted");
      end else if (result_stalled && beat !== result_previous) begin
        fail("result beat changed while res_ready was low");
      end
    end

    // res_ready pacing
    if (result_hold > 0) begin
      result_hold = result_hold - 1;
      ready = 1'b0;
    end else if (pause_permille[RESULT] > 0 && int'(draw(RESULT) % 1000) < pause_permille[RESULT]) begin
      result_hold = draw_range(RESULT, pause_low[RESULT], pause_high[RESULT]);
      ready = 1'b0;
    end else if (bubble_percent[RESULT] > 0 && int'(draw(RESULT) % 100) < bubble_percent[RESULT]) begin
      result_hold = draw_range(RESULT, 0, 6);
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end
    res_ready = ready;

    if (rst_n && checks_armed) begin
      if (res_valid && ready) begin
        check_result(beat);
      end
      result_stalled  = res_valid && !ready;
      result_previous = beat;
    end
  end

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================

  // A port is judged from the fourth edge of a reset on, which leaves time for
  // the asynchronous assertion to reach the synchronous port registers.
  int core_reset_edges = 0;
  int axi_reset_edges  = 0;

  always @(negedge clk) begin : core_reset_monitor
    if (rst_n) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges++;
      if (core_reset_edges >= 4 && (row_ready || tile_ready || coord_ready || res_valid)) begin
        fail($sformatf("stream port active in core reset: row_ready %b tile_ready %b coord_ready %b res_valid %b",
                       row_ready, tile_ready, coord_ready, res_valid));
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  // Slave outputs only move at rising edges, so every look happens at falling
  // edges. Stability while bready or rready is low is checked by the master,
  // which knows when it holds them low.
  int axi_edge_count = 0;
  bit write_pending  = 1'b0;
  bit read_pending   = 1'b0;

  always @(negedge axi_clk_out) begin : axi_monitor
    axi_edge_count++;
    if (!checks_armed) begin
      axi_reset_edges = 0;
    end else if (axi_rst_n) begin
      axi_reset_edges = 0;
      if (axi_bvalid && !write_pending) begin
        fail("bvalid without a write in flight");
      end
      if (axi_rvalid && !read_pending) begin
        fail("rvalid without a read in flight");
      end
    end else begin
      axi_reset_edges++;
      if (axi_reset_edges >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("AXI port active in AXI reset");
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Write and read use separate signals, so one of each can be in flight from
  // two forked branches. The slave's ready outputs are registers, so a ready
  // seen at a falling edge means that the request moves at the next rising
  // edge.
  bit      axi_random_ready = 1'b0;
  realtime write_taken_at   = 0;
  realtime read_taken_at    = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int         waited;
    int         delay;
    logic       ready;
    logic [1:0] first;
    response = RESP_LOST;
    @(negedge axi_clk_out);
    axi_awaddr  <= address;
    axi_wdata   <= data;
    axi_wstrb   <= strobe;
    axi_awvalid <= 1'b1;
    axi_wvalid  <= 1'b1;

    // address and data together
    waited = 0;
    while (!(axi_awready && axi_wready)) begin
      if (axi_awready !== axi_wready) begin
        fail($sformatf("awready %b and wready %b differ on a write to %02h", axi_awready, axi_wready, address));
      end
      @(negedge axi_clk_out);
      if (!axi_rst_n) begin
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %02h never accepted", address));
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
        return;
      end
    end
    write_taken_at = $realtime;
    write_pending = 1'b1;

    // response
    @(negedge axi_clk_out);
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    if (!axi_rst_n) begin
      write_pending = 1'b0;
      return;
    end
    if (!axi_bvalid) begin
      fail($sformatf("bvalid not asserted in the cycle after the write to %02h", address));
    end
    delay = axi_random_ready ? draw_range(AXI, 0, 3) : 0;
    ready = delay == 0;
    axi_bready <= ready;
    first = axi_bresp;
    waited = 0;
    while (!(axi_bvalid && ready)) begin
      @(negedge axi_clk_out);
      if (!axi_rst_n) begin
        axi_bready    <= 1'b0;
        write_pending = 1'b0;
        return;
      end
      if (!axi_bvalid || axi_bresp !== first) begin
        fail($sformatf("bvalid or bresp changed before bready on the write to %02h", address));
      end
      delay--;
      ready = delay <= 0;
      axi_bready <= ready;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %02h", address));
        axi_bready    <= 1'b0;
        write_pending = 1'b0;
        return;
      end
    end
    response = axi_bresp;
    @(negedge axi_clk_out);
    axi_bready <= 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int          waited;
    int          delay;
    logic        ready;
    logic [33:0] first;
    response = RESP_LOST;
    data     = '0;
    @(negedge axi_clk_out);
    axi_araddr  <= address;
    axi_arvalid <= 1'b1;

    // address
    waited = 0;
    while (!axi_arready) begin
      @(negedge axi_clk_out);
      if (!axi_rst_n) begin
        axi_arvalid <= 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %02h never accepted", address));
        axi_arvalid <= 1'b0;
        return;
      end
    end
    read_taken_at = $realtime;
    read_pending = 1'b1;

    // data
    @(negedge axi_clk_out);
    axi_arvalid <= 1'b0;
    if (!axi_rst_n) begin
      read_pending = 1'b0;
      return;
    end
    if (!axi_rvalid) begin
      fail($sformatf("rvalid not asserted in the cycle after the read of %02h", address));
    end
    delay = axi_random_ready ? draw_range(AXI, 0, 3) : 0;
    ready = delay == 0;
    axi_rready <= ready;
    first = {axi_rresp, axi_rdata};
    waited = 0;
    while (!(axi_rvalid && ready)) begin
      @(negedge axi_clk_out);
      if (!axi_rst_n) begin
        axi_rready   <= 1'b0;
        read_pending = 1'b0;
        return;
      end
      if (!axi_rvalid || {axi_rresp, axi_rdata} !== first) begin
        fail($sformatf("rvalid, rresp or rdata changed before rready on the read of %02h", address));
      end
      delay--;
      ready = delay <= 0;
      axi_rready <= ready;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read data from %02h", address));
        axi_rready   <= 1'b0;
        read_pending = 1'b0;
        return;
      end
    end
    data     = axi_rdata;
    response = axi_rresp;
    @(negedge axi_clk_out);
    axi_rready <= 1'b0;
    read_pending = 1'b0;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== wanted) begin
      fail($sformatf("write to %02h: response %b, expected %b", address, response, wanted));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== wanted || response !== wanted_response) begin
      fail($sformatf("read of %02h: %08h response %b, expected %08h response %b",
                     address, data, response, wanted, wanted_response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %02h: response %b", address, response));
    end
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  // tck only runs while the bench shifts, at 20 ns. tms and tdi change in the
  // low phase and tdo is sampled at the rising edge.
  int     tap_state           = TAP_RESET;
  bit     tap_tdo_known       = 1'b0;
  longint tap_update_ir_cycle = -1;

  function automatic int tap_next(input int state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF);
    data_out = tdo;
    if (tap_tdo_known && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %0d)", tdo, tap_state));
    end
    tck = 1'b1;
    tap_state = tap_next(tap_state, mode);
    #(TCK_HALF);
    tck = 1'b0;
    tap_tdo_known = trst_n;
    if (tap_state == TAP_UPDATE_IR) begin
      tap_update_ir_cycle = cycle;
    end
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  // From Test-Logic-Reset or Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    if (tap_state == TAP_RESET) begin
      tap_move(1'b0);
    end
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position], captured[position]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    if (tap_state == TAP_RESET) begin
      tap_move(1'b0);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], data_out[position]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // A scan that leaves Shift at bit split through Exit1, Pause and Exit2 and
  // then shifts the rest. Split 0 goes from Capture to Exit1, so with length 0
  // nothing is shifted at all.
  task automatic tap_scan_paused(input bit instruction, input int length, input int split,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    if (tap_state == TAP_RESET) begin
      tap_move(1'b0);
    end
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(split == 0);
    for (int position = 0; position < split; position++) begin
      tap_step(position == split - 1, data_in[position], data_out[position]);
    end
    if (length > split) begin
      repeat (3) tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      for (int position = split; position < length; position++) begin
        tap_step(position == length - 1, data_in[position], data_out[position]);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_expect_idcode();
    logic [63:0] data;
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h, expected %08h", data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_expect_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] data;
    pattern = {draw(EVENT), draw(EVENT)};
    tap_dr(24, pattern, data);
    if (data[23:0] !== {pattern[22:0], 1'b0}) begin
      fail($sformatf("%s: one-bit data register shifted %06h for %06h", what, data[23:0], pattern[23:0]));
    end
  endtask

  // trst_n low across two rising edges of a running tck, released in a high
  // phase so that a release synchronized to the falling edge is already
  // through when the next rising edge comes.
  task automatic tap_reset_running();
    trst_n = 1'b0;
    tap_state = TAP_RESET;
    tap_tdo_known = 1'b0;
    tms = 1'b1;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF / 2);
    trst_n = 1'b1;
    #(TCK_HALF / 2);
    tck = 1'b0;
    tap_tdo_known = 1'b1;
  endtask

  // With tck stopped the release may still be pending in a synchronizer, so
  // the first step holds tms at 1, which leaves Test-Logic-Reset unchanged.
  task automatic tap_wake();
    tap_move(1'b1);
  endtask

  // ==========================================================================
  // Clock observation
  // ==========================================================================

  task automatic axi_clock_rate(input int clk_cycles, output int edges);
    int start;
    @(posedge clk);
    start = axi_edge_count;
    repeat (clk_cycles) @(posedge clk);
    edges = axi_edge_count - start;
  endtask

  task automatic check_axi_clock(input bit divided, input string what);
    int edges;
    axi_clock_rate(64, edges);
    if (divided && (edges < 31 || edges > 33)) begin
      fail($sformatf("%s: axi_clk_out gave %0d edges in 64 clk cycles, expected 32", what, edges));
    end
    if (!divided && (edges < 63 || edges > 65)) begin
      fail($sformatf("%s: axi_clk_out gave %0d edges in 64 clk cycles, expected 64", what, edges));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets change at falling edges like every other bench signal. Moving the
  // epoch sends every stream back to its first beat and clears the result
  // checker.
  //
  // The epoch moves by a nonblocking assignment, together with rst_n. A
  // blocking one is seen by some of the falling-edge processes in the same
  // time step, so a simulator that runs the result checker after this task
  // judged the beat still on the port as beat 0 of the next pass.
  task automatic pulse_core_reset(input int length);
    rst_n        <= 1'b0;
    stream_epoch <= stream_epoch + 1;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    pulse_core_reset(length);
  endtask

  // Offset counts clk cycles from the falling edge where the master offers
  // its request
  task automatic core_reset_at(input int offset);
    @(negedge axi_clk_out);
    repeat (offset) @(negedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
  endtask

  // The read is offered at the same falling edge that releases the reset
  task automatic axi_release_with_read(input logic [7:0] address, input logic [31:0] wanted);
    fork
      begin
        @(negedge axi_clk_out);
        axi_rst_n <= 1'b1;
      end
      expect_read(address, wanted, RESP_OKAY);
    join
  endtask

  task automatic power_up(input int core_cycles, input int axi_cycles);
    repeat (core_cycles) @(negedge clk);
    rst_n <= 1'b1;
    trst_n = 1'b1;
    checks_armed = 1'b1;
    repeat (2 * axi_cycles) @(negedge clk);
    @(negedge axi_clk_out);
    axi_rst_n <= 1'b1;
    repeat (4) @(negedge axi_clk_out);
  endtask

  // ==========================================================================
  // Passes over the case
  // ==========================================================================

  task automatic start_pass();
    stream_epoch++;
    streams_on    = 1'b1;
    last_progress = cycle;
  endtask

  task automatic check_progress(input string what);
    if (cycle - last_progress > PROGRESS_TIMEOUT) begin
      fail($sformatf("no stream beat for %0d cycles while waiting for %s (rows %0d/%0d, tiles %0d/%0d, coordinates %0d/%0d, results %0d/%0d)",
                     PROGRESS_TIMEOUT, what, row_index, row_beat_count, tile_index, tile_beat_count,
                     coord_index, coord_beat_count, result_index, result_beat_count));
      $finish;
    end
  endtask

  task automatic wait_results(input int count);
    while (result_index < count) begin
      @(posedge clk);
      check_progress("results");
    end
  endtask

  task automatic wait_tile_beats(input int count);
    while (tile_index < count) begin
      @(posedge clk);
      check_progress("tile beats");
    end
  endtask

  task automatic finish_pass();
    wait_results(result_beat_count);
    if (row_index != row_beat_count || tile_index != tile_beat_count || coord_index != coord_beat_count) begin
      fail($sformatf("all results arrived with input beats left: rows %0d/%0d, tiles %0d/%0d, coordinates %0d/%0d",
                     row_index, row_beat_count, tile_index, tile_beat_count, coord_index, coord_beat_count));
    end
    repeat (IDLE_AFTER_PASS) begin
      @(posedge clk);
      if (res_valid) begin
        fail("res_valid after the last expected result beat");
        break;
      end
    end
    streams_on = 1'b0;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_COORDS, value);
    if (value != coordinate_total) begin
      fail($sformatf("COORDS reads %0d, expected %0d", value, coordinate_total));
    end
    read_register(REG_ROWS, value);
    if (value != dq_record_total) begin
      fail($sformatf("ROWS reads %0d, expected %0d", value, dq_record_total));
    end
    read_register(REG_TILES, value);
    if (value != tile_total) begin
      fail($sformatf("TILES reads %0d, expected %0d", value, tile_total));
    end
    read_register(REG_STATUS, value);
    if (value[2]) begin
      fail("STATUS shows BIST running after traffic");
    end
  endtask

  task automatic expect_counters_clear();
    expect_read(REG_COORDS, 32'h0, RESP_OKAY);
    expect_read(REG_ROWS, 32'h0, RESP_OKAY);
    expect_read(REG_TILES, 32'h0, RESP_OKAY);
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  // The whole window must stay within 90% of the peak of one coordinate per
  // partition and slot, in any key order within a row.
  task automatic report_coord_rate();
    longint window;
    real    rate;
    real    peak;
    if (first_input_cycle < 0 || window_end_cycle < 0) begin
      fail("throughput window has no start or no end");
      return;
    end
    window = window_end_cycle - first_input_cycle + 1;
    rate   = real'(coordinate_total) / real'(window);
    peak   = 4.0 / real'(slot_cycles);
    $display("%0d coordinates in %0d cycles, %0.4f per cycle, peak %0.3f at %0d lanes",
             coordinate_total, window, rate, peak, lanes);
    $display("FIGURE coord_rate %0.4f", rate);
    $display("FIGURE cycles %0d", window);
    report_row_spacing();
    if (rate < 0.9 * peak) begin
      fail($sformatf("workload retires %0.4f coordinates per cycle, below 90%% of %0.3f", rate, peak));
    end
  endtask

  // Slots per row after the first 16 rows of each tile, from the spacing of
  // the dQ records
  task automatic report_row_spacing();
    int first;
    int last;
    for (int tile = 0; tile < tile_total; tile++) begin
      first = -1;
      last  = -1;
      for (int row = 0; row < row_total; row++) begin
        if (row_tile[row] == tile && first < 0) begin
          first = row;
        end
        if (row_tile[row] == tile) begin
          last = row;
        end
      end
      first += 16;
      if (first >= 16 && last > first) begin
        $display("tile %0d, rows %0d to %0d: %0.2f slots per row", tile, first, last,
                 real'(dq_start_cycle[last] - dq_start_cycle[first]) / real'((last - first) * slot_cycles));
      end
    end
  endtask

  // A row of two or more slots leaves its dQ record exactly one slot length
  // per slot after the row before it when nothing holds issue. A coordinate
  // that waited for the previous one on its key would add a slot to every
  // row, so no pair would meet that spacing. Over the whole run of such rows
  // the rate must also stay within 90% of the peak of one coordinate per
  // partition and slot.
  task automatic check_back_to_back_rows();
    int     first;
    int     last;
    int     start;
    int     slots;
    int     coordinates;
    int     tight_pairs;
    longint measured;
    real    rate;
    first = -1;
    last  = -1;
    start = -1;
    for (int row = 0; row < row_total; row++) begin
      if (row_slots[row] >= 2 && (start < 0 || row_tile[row] != row_tile[start])) begin
        start = row;
      end
      if (row_slots[row] < 2) begin
        start = -1;
      end
      if (start >= 0 && row - start > last - first) begin
        first = start;
        last  = row;
      end
    end
    if (first < 0 || last - first < 4) begin
      fail("case has no run of multi-slot rows to measure");
      return;
    end
    slots       = 0;
    coordinates = 0;
    tight_pairs = 0;
    for (int row = first + 1; row <= last; row++) begin
      slots       += row_slots[row];
      coordinates += row_coords[row];
      if (dq_start_cycle[row] - dq_start_cycle[row - 1] == longint'(slot_cycles * row_slots[row])) begin
        tight_pairs++;
      end
    end
    measured = dq_start_cycle[last] - dq_start_cycle[first];
    rate     = real'(coordinates) / real'(measured);
    $display("rows %0d to %0d: %0d coordinates in %0d cycles (%0d slots), %0.3f per cycle, %0d of %0d rows right after the one before",
             first + 1, last, coordinates, measured, slots, rate, tight_pairs, last - first);
    if (tight_pairs == 0) begin
      fail("no multi-slot row issued right after the row before it");
    end
    if (rate < 0.9 * 4.0 / real'(slot_cycles)) begin
      fail($sformatf("multi-slot rows retire %0.3f coordinates per cycle, below 90%% of %0.3f", rate,
                     4.0 / real'(slot_cycles)));
    end
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // tile_ready is high while the unit waits for a tile, falls when a run
  // starts and rises again when it ends, so it shows the run to the cycle.
  longint bist_ready_fall = -1;
  longint bist_ready_low  = -1;

  task automatic watch_bist_length();
    bist_ready_fall = -1;
    bist_ready_low  = -1;
    do @(negedge clk); while (tile_ready);
    bist_ready_fall = cycle;
    do @(negedge clk); while (!tile_ready);
    bist_ready_low = cycle - bist_ready_fall;
  endtask

  task automatic check_bist_length();
    repeat (64) begin
      if (bist_ready_low >= 0) begin
        break;
      end
      @(negedge clk);
    end
    if (bist_ready_low < 0) begin
      fail("tile_ready did not rise after BIST");
    end else if (bist_ready_low < BIST_CYCLES || bist_ready_low > BIST_CYCLES + BIST_SLACK) begin
      fail($sformatf("BIST held tile_ready low for %0d cycles, expected %0d to %0d", bist_ready_low,
                     BIST_CYCLES, BIST_CYCLES + BIST_SLACK));
    end else begin
      $display("BIST held tile_ready low for %0d cycles", bist_ready_low);
    end
  endtask

  // The TAP request is high for one tck period, 24 clk cycles, and only its
  // rising edge counts. After the two-flop synchronizer the run must start
  // well inside the pulse.
  localparam longint TAP_START_CYCLES = 12;

  task automatic check_tap_start(input longint request_cycle);
    longint latency;
    latency = bist_ready_fall - request_cycle;
    if (request_cycle < 0 || bist_ready_fall < 0) begin
      fail("no time for the TAP BIST request or for the start of the run");
    end else if (latency > TAP_START_CYCLES) begin
      fail($sformatf("BIST started %0d clk cycles after the TAP request rose, expected at most %0d", latency,
                     TAP_START_CYCLES));
    end else begin
      $display("BIST started %0d clk cycles after the TAP request rose", latency);
    end
  endtask

  // Requests from both sides while a run is in progress, which the engine
  // must ignore. A run that restarts shows in its length.
  bit bist_extra_requests = 1'b0;

  task automatic bist_requests_in_run();
    logic [1:0] response;
    repeat (4000) @(posedge clk);
    fork
      axi_write(REG_BIST_CTRL, 32'h1, 4'hF, response);
      begin
        if (tap_state == TAP_RESET) begin
          tap_wake();
        end
        tap_load(IR_BIST_START);
        tap_load(IR_IDCODE);
      end
    join
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST_CTRL write during a run: response %b", response));
    end
  endtask

  // Streams must be quiet in every poll that still finds the BIST running
  task automatic bist_run(input bit by_tap, output logic [31:0] status, output longint duration);
    longint      started;
    bit          first_poll;
    bit          quiet;
    bit          timed;
    longint      request_cycle;
    logic [31:0] value;
    logic [31:0] unit_status;
    logic [63:0] shifted;
    @(negedge clk);
    timed = tile_ready;
    if (timed) begin
      fork
        watch_bist_length();
      join_none
    end
    if (by_tap) begin
      if (tap_state == TAP_RESET) begin
        tap_wake();
      end
      tap_load(IR_BIST_START);
      request_cycle = tap_update_ir_cycle;
      tap_load(IR_BIST_STATUS);
    end else begin
      expect_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_OKAY);
    end
    if (bist_extra_requests && !by_tap) begin
      fork
        bist_requests_in_run();
      join_none
    end
    started    = cycle;
    first_poll = 1'b1;
    value      = '0;
    repeat (24) @(posedge clk);
    forever begin
      if (by_tap) begin
        quiet = !row_ready && !tile_ready && !coord_ready;
        tap_dr(32, 64'h0, shifted);
        value = shifted[31:0];
      end else begin
        read_register(REG_STATUS, unit_status);
        quiet = !row_ready && !tile_ready && !coord_ready;
        read_register(REG_BIST_STATUS, value);
      end
      if (first_poll && value[0]) begin
        fail($sformatf("BIST_STATUS %08h shows done right after the start", value));
      end
      first_poll = 1'b0;
      if (!value[0]) begin
        if (!quiet) begin
          fail("stream ready while BIST runs");
        end
        if (!by_tap && !unit_status[2]) begin
          fail("STATUS bit 2 low while BIST runs");
        end
      end
      if (value[0]) begin
        break;
      end
      if (cycle - started > BIST_TIMEOUT) begin
        fail($sformatf("BIST not done after %0d cycles", BIST_TIMEOUT));
        $finish;
      end
      if (!by_tap) begin
        repeat (32) @(posedge clk);
      end
    end
    duration = cycle - started;
    status   = value;
    if (timed) begin
      check_bist_length();
      if (by_tap) begin
        check_tap_start(request_cycle);
      end
    end else begin
      $display("BIST started with tile_ready low, so its length is not checked");
    end
    if (by_tap) begin
      expect_read(REG_BIST_STATUS, value, RESP_OKAY);
    end
    $display("BIST by %s done in %0d cycles, BIST_STATUS %08h", by_tap ? "TAP" : "AXI", duration, value);
  endtask

  task automatic check_bist_status(input logic [31:0] status, input bit want_fail, input int macro, input int address);
    if (!status[0] || status[1] !== want_fail) begin
      fail($sformatf("BIST_STATUS %08h: done %b fail %b, expected done 1 fail %b", status, status[0], status[1], want_fail));
    end
    if (want_fail && (int'(status[13:8]) != macro || int'(status[23:16]) != address)) begin
      fail($sformatf("BIST_STATUS %08h names macro %0d address %0d, expected macro %0d address %0d",
                     status, status[13:8], status[23:16], macro, address));
    end
  endtask

  // axi_rst_n asserted while a BIST_CTRL write is in flight, at a number of
  // rising clk edges and then quarter periods after the falling edge of
  // axi_clk_out that offers the write. Either the write started nothing, or
  // it started exactly one full run, and STATUS bit 2 must tell which.
  int axi_reset_runs    = 0;
  int axi_reset_no_runs = 0;

  task automatic axi_reset_in_bist_write(input int edges, input int quarters);
    real         period_ns;
    longint      fall;
    logic [31:0] old_status;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  response;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    read_register(REG_BIST_STATUS, old_status);

    // write, reset and the start of a run
    fall = -1;
    fork
      axi_write(REG_BIST_CTRL, 32'h1, 4'h1, response);
      begin
        @(negedge axi_clk_out);
        repeat (edges) @(posedge clk);
        #(quarters * period_ns / 4.0);
        axi_rst_n <= 1'b0;
      end
      begin
        @(negedge axi_clk_out);
        repeat (32) begin
          @(negedge clk);
          if (!tile_ready && fall < 0) begin
            fall = cycle;
          end
        end
      end
    join

    // release with a STATUS read
    repeat (AXI_RESET_CYCLES) @(negedge axi_clk_out);
    fork
      begin
        @(negedge axi_clk_out);
        axi_rst_n <= 1'b1;
      end
      read_register(REG_STATUS, status);
    join

    if (status[2]) begin
      axi_reset_runs++;
      if (status !== 32'h4 || fall < 0) begin
        fail($sformatf("STATUS %08h after axi_rst_n in a BIST_CTRL write, tile_ready %s", status,
                       fall < 0 ? "never fell" : "fell"));
        return;
      end
      expect_read(REG_BIST_STATUS, 32'h0, RESP_OKAY);
      bist_ready_fall = fall;
      bist_ready_low  = -1;
      do @(negedge clk); while (!tile_ready && cycle - fall <= BIST_CYCLES + BIST_SLACK);
      if (tile_ready) begin
        bist_ready_low = cycle - fall;
      end
      check_bist_length();
      read_register(REG_BIST_STATUS, value);
      check_bist_status(value, 1'b0, 0, 0);
      expect_read(REG_STATUS, 32'h0, RESP_OKAY);
    end else begin
      axi_reset_no_runs++;
      if (status !== 32'h0 || fall >= 0) begin
        fail($sformatf("STATUS %08h after axi_rst_n in a BIST_CTRL write, tile_ready %s", status,
                       fall < 0 ? "never fell" : "fell"));
      end
      expect_read(REG_BIST_STATUS, old_status, RESP_OKAY);
    end

    // no run starts later
    repeat (64) begin
      @(negedge clk);
      if (!tile_ready) begin
        fail("tile_ready fell late after the BIST_CTRL write that axi_rst_n met");
        break;
      end
    end
    if (status[2]) begin
      $display("axi_rst_n %0d edges and %0d quarters after the BIST_CTRL write was offered: one run", edges, quarters);
    end else begin
      $display("axi_rst_n %0d edges and %0d quarters after the BIST_CTRL write was offered: no run", edges, quarters);
    end
  endtask

  // The fault must sit where the run's own traffic never reads it. Keys and
  // row tags follow from the case. Ring, coordinate memory and accumulator
  // entries are taken as used in arrival order from entry 0 after reset.
  task automatic check_fault_unused();
    int    part;
    int    local_number;
    int    width;
    int    depth;
    string reason;
    reason = "";
    if (fault_macro < 40) begin
      part         = fault_macro / 10;
      local_number = fault_macro % 10;
      if (local_number <= 1) begin
        width = 128;
        depth = 256;
        if (fault_addr < depth && key_used[part][fault_addr / 8]) begin
          reason = $sformatf("key %0d of stripe %0d is used", fault_addr / 8, part);
        end
      end else if (local_number <= 5) begin
        width = 256;
        depth = 64;
        if (fault_addr < depth && key_used[part][fault_addr / 2]) begin
          reason = $sformatf("key %0d of stripe %0d is used", fault_addr / 2, part);
        end
      end else begin
        width = 64;
        depth = 64;
        for (int row = 0; row < row_total; row++) begin
          if (row % 8 == fault_addr / 8 && row_slots[row] >= 2 && row_stripe[row][part] > 0) begin
            reason = $sformatf("row %0d reads its partial in stripe %0d", row, part);
          end
        end
      end
    end else if (fault_macro <= 41) begin
      width = 128;
      depth = 256;
      if (row_total > 32 || fault_addr / 8 < row_total) begin
        reason = "the ring entry is used";
      end
    end else if (fault_macro == 42) begin
      width = 64;
      depth = 64;
      if (fault_addr < 32) begin
        reason = "the ring entry is used";
      end
    end else if (fault_macro == 43) begin
      width = 64;
      depth = 256;
      if (fault_addr < coord_beat_count) begin
        reason = "the coordinate memory entry can be reached";
      end
    end else if (fault_macro <= 47) begin
      width = 256;
      depth = 64;
      if (row_total > 32 || fault_addr / 2 < row_total) begin
        reason = "the accumulator row is used";
      end
    end else begin
      width = 0;
      depth = 0;
      reason = "there is no such macro";
    end
    if (fault_addr >= depth || fault_bit >= width) begin
      reason = "address or bit outside the macro";
    end
    if (reason != "") begin
      fail($sformatf("fault %0d,%0d,%0d cannot be used with case %s: %s", fault_macro, fault_addr, fault_bit,
                     case_name, reason));
    end
  endtask

  // Failing compares of a stuck bit
  // Each background reads every word three times expecting its pattern and
  // twice expecting the inverse. The checkerboard inverts the bits whose
  // address and bit number add up to an odd sum, so the stuck bit fails two or
  // three reads in each background and the total is 4, 5 or 6.
  function automatic int fault_compares();
    int flip;
    int count;
    count = 0;
    for (int background = 0; background < 2; background++) begin
      flip  = background == 1 ? (fault_addr + fault_bit) % 2 : 0;
      count += (fault_value ^ flip) != 0 ? 3 : 2;
    end
    return count;
  endfunction

  // The whole word, reserved bits included, is read over AXI4-Lite and
  // through the TAP after the run
  task automatic check_fault_report();
    logic [31:0] wanted;
    logic [31:0] value;
    logic [63:0] shifted;
    int          compares;
    string       parity;
    compares = fault_compares();
    parity   = compares % 2 == 0 ? "even" : "odd";
    wanted   = {8'd0, 8'(fault_addr), 2'd0, 6'(fault_macro), 6'd0, 2'b11};

    read_register(REG_BIST_STATUS, value);
    if (value !== wanted) begin
      fail($sformatf("BIST_STATUS over AXI reads %08h for the fault at macro %0d address %0d, expected %08h",
                     value, fault_macro, fault_addr, wanted));
    end

    if (tap_state == TAP_RESET) begin
      tap_wake();
    end
    tap_load(IR_BIST_STATUS);
    tap_dr(32, 64'h0, shifted);
    if (shifted[31:0] !== wanted) begin
      fail($sformatf("BIST_STATUS through the TAP reads %08h for the fault at macro %0d address %0d, expected %08h",
                     shifted[31:0], fault_macro, fault_addr, wanted));
    end
    $display("fault with %0d failing compares (%s): BIST_STATUS %08h over AXI, %08h through the TAP", compares, parity,
             value, shifted[31:0]);
  endtask

  task automatic check_fault_bist();
    logic [31:0] status;
    longint      duration;
    bist_run(bist_by_tap, status, duration);
    check_fault_report();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_plain();
    power_up(16, 8);
    if (case_scale != SCALE_RESET) begin
      expect_write(REG_SCALE, case_scale, 4'hF, RESP_OKAY);
    end
    start_pass();
    finish_pass();
    check_counters();
  endtask

  // For a macro that every pass reads, the fault run has no traffic at all,
  // so any result beat is an extra one.
  task automatic run_bist_only();
    result_beat_count = 0;
    power_up(16, 8);
  endtask

  task automatic run_workload();
    run_plain();
    report_coord_rate();
  endtask

  task automatic run_same_key();
    run_plain();
    check_back_to_back_rows();
  endtask

  // Read and write of one register offered offset axi_clk cycles apart
  // (positive: write later). A read taken in the same cycle as the write, or
  // earlier, returns the old value.
  int same_cycle_meetings = 0;

  task automatic meet_on_register(input logic [7:0] address, input int offset, input logic [31:0] new_value);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] wanted;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    read_register(address, old_value);
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(negedge axi_clk_out);
        axi_write(address, new_value, 4'hF, write_response);
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge axi_clk_out);
        axi_read(address, value, read_response);
      end
    join
    if (read_taken_at == write_taken_at) begin
      same_cycle_meetings++;
    end
    wanted = read_taken_at <= write_taken_at ? old_value : new_value;
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("meeting on %02h: write response %b, read response %b", address, write_response, read_response));
    end
    if (value !== wanted) begin
      fail($sformatf("meeting on %02h, offset %0d: read %08h, expected %08h (old %08h, new %08h)",
                     address, offset, value, wanted, old_value, new_value));
    end
    expect_read(address, new_value, RESP_OKAY);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [1:0]  response;
    logic [7:0]  unmapped [5];
    power_up(16, 8);

    // reset values
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    expect_read(REG_SCALE, SCALE_RESET, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_CTRL, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_STATUS, 32'h0, RESP_OKAY);
    expect_counters_clear();
    expect_read(REG_SCRATCH, 32'h0, RESP_OKAY);

    // unmapped addresses
    unmapped = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC};
    foreach (unmapped[slot]) begin
      expect_read(unmapped[slot], 32'h0, RESP_SLVERR);
      expect_write(unmapped[slot], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      expect_read(unmapped[slot], 32'h0, RESP_SLVERR);
    end
    expect_read(REG_SCRATCH, 32'h0, RESP_OKAY);
    expect_read(REG_SCALE, SCALE_RESET, RESP_OKAY);

    // read-only registers keep their contents
    axi_write(REG_ID, 32'h0, 4'hF, response);
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    axi_write(REG_COORDS, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(REG_BIST_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    expect_read(REG_COORDS, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_STATUS, 32'h0, RESP_OKAY);

    // byte strobes
    expect_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    expect_read(REG_SCRATCH, 32'hFFFF_FFFF, RESP_OKAY);
    expect_write(REG_SCRATCH, 32'h1234_5678, 4'b0101, RESP_OKAY);
    expect_read(REG_SCRATCH, 32'hFF34_FF78, RESP_OKAY);
    expect_write(REG_SCRATCH, 32'hA5A5_A5A5, 4'b1010, RESP_OKAY);
    expect_read(REG_SCRATCH, 32'hA534_A578, RESP_OKAY);
    expect_write(REG_SCRATCH, 32'h0, 4'b0000, RESP_OKAY);
    expect_read(REG_SCRATCH, 32'hA534_A578, RESP_OKAY);
    expect_write(REG_SCALE, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY);
    expect_read(REG_SCALE, 32'h3E00_FF00, RESP_OKAY);
    expect_write(REG_SCALE, 32'h1200_0000, 4'b1000, RESP_OKAY);
    expect_read(REG_SCALE, 32'h1200_FF00, RESP_OKAY);

    // read and write meeting on one register
    for (int offset = -2; offset <= 2; offset++) begin
      meet_on_register(REG_SCRATCH, offset, draw(AXI));
    end

    // a write of BIST_CTRL with bit 0 clear starts nothing
    expect_write(REG_BIST_CTRL, 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
    repeat (64) @(posedge clk);
    expect_read(REG_STATUS, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_STATUS, 32'h0, RESP_OKAY);

    // the case scale goes in before the tile
    expect_write(REG_SCALE, case_scale, 4'hF, RESP_OKAY);
    expect_read(REG_SCALE, case_scale, RESP_OKAY);

    // traffic, with SCALE changed once the tile has started
    axi_random_ready = 1'b1;
    start_pass();
    value = '0;
    while (!value[0]) begin
      read_register(REG_STATUS, value);
      check_progress("STATUS tile loaded");
    end
    expect_write(REG_SCALE, SCALE_ONE, 4'hF, RESP_OKAY);
    expect_read(REG_SCALE, SCALE_ONE, RESP_OKAY);
    for (int offset = -1; offset <= 1; offset++) begin
      meet_on_register(REG_SCALE, offset, 32'h4000_0000 + offset);
      meet_on_register(REG_SCRATCH, offset, draw(AXI));
    end
    fork
      expect_read(REG_ID, ID_VALUE, RESP_OKAY);
      expect_write(REG_SCRATCH, 32'h0BAD_F00D, 4'hF, RESP_OKAY);
    join
    expect_read(REG_SCRATCH, 32'h0BAD_F00D, RESP_OKAY);
    finish_pass();
    check_counters();
    expect_read(REG_SCALE, 32'h4000_0001, RESP_OKAY);
    $display("read and write met in one axi_clk cycle %0d times", same_cycle_meetings);
  endtask

  task automatic run_tap();
    logic [63:0] data;
    logic [3:0]  unlisted [3];
    power_up(16, 8);
    tap_wake();

    // IDCODE is the instruction after reset
    tap_expect_idcode();

    // SCAN bypasses the clock divider, which shows on axi_clk_out
    check_axi_clock(1'b1, "IDCODE");
    tap_load(IR_SCAN);
    check_axi_clock(1'b0, "SCAN");
    tap_expect_bypass("SCAN");
    tap_load(IR_IDCODE);
    check_axi_clock(1'b1, "IDCODE after SCAN");
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);

    // Test-Logic-Reset by tms leaves SCAN
    tap_load(IR_SCAN);
    check_axi_clock(1'b0, "SCAN");
    repeat (5) tap_move(1'b1);
    if (tap_state != TAP_RESET) begin
      fail("bench TAP model not in Test-Logic-Reset");
    end
    check_axi_clock(1'b1, "Test-Logic-Reset by tms");
    tap_expect_idcode();

    // trst_n with tck stopped
    tap_load(IR_SCAN);
    check_axi_clock(1'b0, "SCAN");
    #(3 * TCK_HALF);
    trst_n        = 1'b0;
    tap_state     = TAP_RESET;
    tap_tdo_known = 1'b0;
    check_axi_clock(1'b1, "trst_n low with tck stopped");
    trst_n = 1'b1;
    check_axi_clock(1'b1, "trst_n released with tck stopped");
    tap_wake();
    tap_expect_idcode();
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);

    // scans through Pause-DR and Pause-IR give the same bits as straight ones
    tap_scan_paused(1'b0, 32, 11, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read through Pause-DR %08h, expected %08h", data[31:0], IDCODE_VALUE));
    end
    tap_scan_paused(1'b1, 4, 2, {60'h0, IR_BYPASS}, data);
    if (data[3:0] !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR through Pause-IR gave %b, expected %b", data[3:0], IR_CAPTURE));
    end
    tap_expect_bypass("BYPASS loaded through Pause-IR");

    // Capture straight to Exit1 shifts nothing, so Update-IR loads the
    // captured 0001, which is IDCODE, and Update-DR changes nothing
    tap_scan_paused(1'b1, 0, 0, 64'h0, data);
    tap_scan_paused(1'b0, 0, 0, 64'h0, data);
    tap_expect_idcode();

    // the other instructions, beside traffic
    start_pass();
    fork
      finish_pass();
      begin
        tap_load(IR_IDCODE);
        tap_expect_idcode();
        tap_load(IR_BYPASS);
        tap_expect_bypass("BYPASS");
        unlisted = '{4'b0000, 4'b0110, 4'b1000};
        foreach (unlisted[slot]) begin
          tap_load(unlisted[slot]);
          tap_expect_bypass($sformatf("instruction %b", unlisted[slot]));
        end
        tap_load(IR_BIST_STATUS);
        tap_dr(32, 64'h0, data);
        if (data[31:0] !== 32'h0) begin
          fail($sformatf("BIST_STATUS through the TAP reads %08h before any BIST", data[31:0]));
        end
      end
    join
    check_counters();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0]  response;

    // all three resets together at their minimum length from the start state,
    // and an access on every interface in the first cycle after each
    streams_on = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n <= 1'b1;
        checks_armed = 1'b1;
      end
      begin
        tap_reset_running();
        tap_expect_idcode();
      end
      begin
        repeat (CORE_RESET_CYCLES + 2 * AXI_RESET_CYCLES) @(negedge clk);
        axi_release_with_read(REG_ID, ID_VALUE);
      end
    join

    // rst_n asserted in each clk cycle of a write and of a read
    expect_write(REG_SCALE, SCALE_ONE, 4'hF, RESP_OKAY);
    for (int offset = 0; offset < 8; offset++) begin
      value = 32'h5A00_0000 + offset;
      fork
        expect_write(REG_SCRATCH, value, 4'hF, RESP_OKAY);
        core_reset_at(offset);
      join
      expect_read(REG_SCRATCH, value, RESP_OKAY);
      fork
        expect_read(REG_SCRATCH, value, RESP_OKAY);
        core_reset_at(offset);
      join
    end
    expect_read(REG_SCALE, SCALE_ONE, RESP_OKAY);
    expect_write(REG_SCALE, case_scale, 4'hF, RESP_OKAY);

    // rst_n alone during the tile load
    start_pass();
    wait_tile_beats(500);
    core_reset(CORE_RESET_CYCLES);

    // rst_n alone while dQ records leave, then the counters read zero
    wait_results(28);
    read_register(REG_ROWS, value);
    if (value < 3) begin
      fail($sformatf("ROWS reads %0d after three dQ records", value));
    end
    core_reset(CORE_RESET_CYCLES);
    expect_counters_clear();

    // rst_n alone during the dK readout
    wait_results(8 * dq_record_total + 100);
    core_reset(CORE_RESET_CYCLES);

    // all three together in mid-traffic
    wait_results(12);
    expect_write(REG_SCRATCH, 32'h600D_F00D, 4'hF, RESP_OKAY);
    tap_load(IR_BYPASS);
    fork
      begin
        @(negedge clk);
        axi_rst_n <= 1'b0;
        pulse_core_reset(CORE_RESET_CYCLES);
        repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
        axi_release_with_read(REG_SCRATCH, 32'h0);
      end
      begin
        tap_reset_running();
        tap_expect_idcode();
      end
    join
    expect_write(REG_SCALE, case_scale, 4'hF, RESP_OKAY);

    // axi_rst_n alone with a read in flight, while the core goes on
    wait_results(20);
    expect_write(REG_SCRATCH, 32'h1234_5678, 4'hF, RESP_OKAY);
    fork
      axi_read(REG_SCRATCH, value, response);
      begin
        @(negedge axi_clk_out);
        @(negedge axi_clk_out);
        axi_rst_n <= 1'b0;
      end
    join
    repeat (AXI_RESET_CYCLES) @(negedge axi_clk_out);
    axi_release_with_read(REG_SCRATCH, 32'h0);
    expect_read(REG_SCALE, SCALE_RESET, RESP_OKAY);

    // trst_n alone, while the core goes on
    wait_results(40);
    tap_load(IR_BYPASS);
    tap_reset_running();
    tap_expect_idcode();

    finish_pass();
    check_counters();
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint      duration;
    power_up(16, 8);

    // axi_rst_n after, before and in the first cycle of the request pulse,
    // which is the cycle before the engine samples it. The write is taken at
    // the third rising edge after it is offered. The run that comes first
    // leaves the done flags and BIST_STATUS set, so a run that takes stale
    // flags ends early and shows.
    axi_reset_in_bist_write(5, 1);
    axi_reset_in_bist_write(2, 3);
    axi_reset_in_bist_write(3, 1);
    if (axi_reset_runs == 0 || axi_reset_no_runs == 0) begin
      fail($sformatf("axi_rst_n sweep gave %0d runs and %0d writes without a run, so it missed the request",
                     axi_reset_runs, axi_reset_no_runs));
    end

    // a run abandoned by rst_n
    expect_write(REG_BIST_CTRL, 32'h1, 4'hF, RESP_OKAY);
    repeat (3000) @(posedge clk);
    expect_read(REG_STATUS, 32'h4, RESP_OKAY);
    core_reset(CORE_RESET_CYCLES);
    expect_read(REG_BIST_STATUS, 32'h0, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, RESP_OKAY);

    // clean memories with requests ignored in mid-run, then a tile
    bist_extra_requests = 1'b1;
    bist_run(1'b0, status, duration);
    bist_extra_requests = 1'b0;
    check_bist_status(status, 1'b0, 0, 0);
    start_pass();
    finish_pass();

    // rst_n in mid-tile, then a tile
    start_pass();
    wait_results(20);
    core_reset(2 * CORE_RESET_CYCLES);
    finish_pass();

    // rst_n while results stall and the rows in flight back up, then a tile
    start_pass();
    wait_results(12);
    result_hold = 1200;
    repeat (1000) @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    finish_pass();
    check_counters();
  endtask

  // ==========================================================================
  // Pacing of each test
  // ==========================================================================

  task automatic set_pacing();
    clear_pacing();
    case (test_name)
      "workload", "same_key": begin
      end
      "bubbles": begin
        for (int stream = 0; stream < 4; stream++) begin
          bubble_percent[stream] = 35;
        end
      end
      "stalls": begin
        for (int stream = 0; stream < 3; stream++) begin
          bubble_percent[stream] = 10;
          pause_permille[stream] = 2;
          pause_low[stream]      = 50;
          pause_high[stream]     = 600;
        end
        bubble_percent[RESULT] = 30;
        pause_permille[RESULT] = 1;
        pause_low[RESULT]      = 100;
        pause_high[RESULT]     = 800;

        // rows stop inside a row, in the first and in a later tile
        forced_beat[ROW][0]   = 3 * ROW_BEATS + 5;
        forced_length[ROW][0] = 800;
        forced_beat[ROW][1]   = (row_total / 2) * ROW_BEATS + 8;
        forced_length[ROW][1] = 600;

        // tiles stop inside a tile
        forced_beat[TILE][0]   = 300;
        forced_length[TILE][0] = 600;
        forced_beat[TILE][1]   = TILE_BEATS + 700;
        forced_length[TILE][1] = 800;

        // coordinates stop inside a row, in two places
        for (int slot = 0, beat = coord_beat_count / 3; slot < 2 && beat < coord_beat_count; beat++) begin
          if (!coord_beats[beat][8]) begin
            forced_beat[COORD][slot]   = beat;
            forced_length[COORD][slot] = 600;
            slot++;
            beat += coord_beat_count / 3;
          end
        end

        // results stop long enough to fill every row in flight, and inside a dK record
        forced_beat[RESULT][0]   = 1;
        forced_length[RESULT][0] = 2500;
        forced_beat[RESULT][1]   = 8 * (row_total / tile_total) + 3;
        forced_length[RESULT][1] = 800;
      end
      default: begin
        for (int stream = 0; stream < 4; stream++) begin
          bubble_percent[stream] = 10;
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Control
  // ==========================================================================

  initial begin : control
    string text;
    int    fields;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test plusarg");
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case plusarg");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));

    // The bench cannot see the design's LANES, so a run at 4 lanes says so
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 4 && lanes != 8) begin
      fail($sformatf("+lanes=%0d, only 4 and 8 are allowed", lanes));
      $finish;
    end
    slot_cycles = 64 / lanes;
    if ($value$plusargs("fault=%s", text)) begin
      fault_on = 1'b1;
      fields = 0;
      for (int position = 0; position < text.len(); position++) begin
        if (text[position] == ",") begin
          fields++;
        end
      end
      if (fields == 2) begin
        text = {text, ",1"};
      end
      fields = $sscanf(text, "%d,%d,%d,%d", fault_macro, fault_addr, fault_bit, fault_value);
      if (fields != 4) begin
        fail($sformatf("cannot read +fault=%s", text));
        $finish;
      end
    end
    if ($value$plusargs("bist=%s", text)) begin
      bist_by_tap = text == "tap";
    end
    for (int stream = 0; stream < 6; stream++) begin
      random_state[stream] = (32'h9E37_79B9 * (seed + 1)) ^ (32'h85EB_CA6B * (stream + 1)) | 32'h1;
    end

    load_case();
    set_pacing();
    if (fault_on) begin
      check_fault_unused();
    end

    // cycle budget
    cycle_limit = 40000 + 6 * longint'(tile_beat_count + row_beat_count + 4 * coord_beat_count + result_beat_count);
    if (test_name == "bist") begin
      cycle_limit += BIST_TIMEOUT;
    end
    if (fault_on) begin
      cycle_limit += BIST_TIMEOUT;
    end

    $display("test %s, case %s, seed %0d%s", test_name, case_name, seed,
             fault_on ? $sformatf(", fault in macro %0d address %0d bit %0d", fault_macro, fault_addr, fault_bit) : "");
    case (test_name)
      "workload": run_workload();
      "same_key": run_same_key();
      "bubbles":  run_plain();
      "sparse":   run_plain();
      "stalls":   run_plain();
      "corners":  run_plain();
      "fault":    run_bist_only();
      "axi":      run_axi();
      "resets":   run_resets();
      "tap":      run_tap();
      "bist":     run_bist();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    if (fault_on) begin
      check_fault_bist();
    end
    $display("run %s took %0d clk cycles", test_name, cycle);
    if (test_name != "workload") begin
      $display("FIGURE cycles %0d", cycle);
    end
    run_complete = 1'b1;
    $finish;
  end

endmodule
