// ============================================================================
// slot_sched.sv : slot grid, row register and tile switch
// ============================================================================

module slot_sched #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Row summaries and coordinate queues
  input  logic                  info_valid,
  input  logic                  info_tile_end,
  input  logic [3:0]            info_mask,
  input  logic [3:0][8:0]       info_more,
  input  logic [3:0][4:0]       info_key,
  output logic                  info_pop,
  input  logic [3:0][4:0]       queue_head,
  input  logic [3:0]            queue_head_valid,
  output logic [3:0]            queue_pop,

  // Ring
  input  logic [5:0]            rows_complete,
  output logic                  ring_read,
  output logic [7:0]            ring_raddr,
  output logic                  ring_release,
  input  logic [127:0]          q_rdata,
  input  logic [127:0]          do_rdata,
  output logic                  lse_re,
  output logic [5:0]            lse_raddr,
  input  logic [63:0]           lse_rdata,

  // Tile load
  output logic                  load_enable,
  input  logic                  load_done,

  // Result side
  input  logic                  record_sent,
  input  logic                  dk_read,
  output logic                  row_retire,
  output logic [11:0]           row_coords,
  output logic                  tile_start,

  // Score scale from the registers
  input  logic [31:0]           scale_in,

  // Broadcast fields, one cycle ahead of the source register
  output logic                  bc_slot,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic [2:0]            bc_row,
  output logic [31:0]           bc_lse,
  output logic [31:0]           bc_dd,
  output logic [31:0]           bc_scale,
  output logic [255:0]          bc_data,
  output logic [4:0]            bc_rd_key,
  output logic [2:0]            bc_rd_word,
  output logic                  bc_tile,
  output logic [3:0]            cd_valid,
  output logic [3:0][4:0]       cd_key,
  output logic [3:0]            cd_any,
  output logic [3:0]            cd_rd,

  // Status
  output logic                  tile_loaded,
  output logic                  switching,
  output logic [31:0]           tile_count
);

  localparam int SLOT       = 64 / LANES;
  localparam int STEP       = SLOT / 8;
  localparam int PHASE_W    = $clog2(SLOT);
  localparam int STEP_SHIFT = $clog2(STEP);

  // dK words wait in the 256 words of the dQ accumulator banks.
  localparam int DK_BUFFER  = 256;
  localparam int CREDIT_W   = 9;

  // The partition asks for at least 8 idle cycles before the first dK read.
  localparam int DRAIN_CYCLES = (SLOT > 8) ? SLOT : 8;

  typedef enum logic [2:0] {
    ST_LOAD,
    ST_START,
    ST_RUN,
    ST_DRAIN,
    ST_WAIT,
    ST_SWITCH
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  logic [PHASE_W-1:0] phase;
  logic               grid_slot;
  logic               row_active;
  logic [3:0][8:0]    row_remaining;
  logic [3:0]         row_any;
  logic               row_tile_end;
  logic [2:0]         row_tag;
  logic [5:0]         rows_issued;
  logic [5:0]         in_flight;

  logic               start_ok;
  logic               work;
  logic               slot_first;
  logic               slot_last;
  logic [3:0]         take;
  logic [3:0]         slot_valid;
  logic [3:0][4:0]    slot_key;
  logic [3:0]         slot_any;
  logic [3:0][8:0]    remaining_next;
  logic [11:0]        coords_in_row;

  assign grid_slot = (state == ST_RUN) && (phase == '0);

  // A new row needs its summary, its ring entry complete and a free
  // accumulator row.
  assign start_ok   = info_valid && (rows_complete != rows_issued) && (in_flight < 6'd32);
  assign work       = grid_slot && (row_active || start_ok);
  assign slot_first = work && !row_active;
  assign info_pop   = slot_first;

  // The first slot takes every stripe's first key from the summary, later
  // slots take the queue heads. A stripe whose next key is not sorted yet
  // idles and takes it in a later slot.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p] = row_active && (row_remaining[p] != 9'd0) && queue_head_valid[p];
      if (row_active) begin
        slot_valid[p]     = work && take[p];
        slot_key[p]       = queue_head[p];
        remaining_next[p] = row_remaining[p] - 9'(take[p]);
      end else begin
        slot_valid[p]     = work && info_mask[p];
        slot_key[p]       = info_key[p];
        remaining_next[p] = info_more[p];
      end
    end
  end

  assign queue_pop     = (work && row_active) ? take : 4'd0;
  assign slot_any      = row_active ? row_any : info_mask;
  assign slot_last     = work && (remaining_next == '0);

  // Coordinates of the row for the status count
  logic            retire_pending;
  logic [3:0]      retire_mask;
  logic [3:0][8:0] retire_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= slot_first;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first) begin
      retire_mask <= info_mask;
      retire_more <= info_more;
    end
  end

  assign coords_in_row = 12'(retire_mask[0]) + 12'(retire_mask[1]) + 12'(retire_mask[2]) + 12'(retire_mask[3])
                       + 12'(retire_more[0]) + 12'(retire_more[1]) + 12'(retire_more[2]) + 12'(retire_more[3]);

  assign row_retire = retire_pending;
  assign row_coords = coords_in_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active    <= 1'b0;
      row_remaining <= '0;
      row_any       <= 4'd0;
      row_tile_end  <= 1'b0;
      row_tag       <= 3'd0;
      rows_issued   <= 6'd0;
    end else if (work) begin
      row_active    <= !slot_last;
      row_remaining <= remaining_next;
      if (slot_first) begin
        row_any      <= info_mask;
        row_tile_end <= info_tile_end;
        row_tag      <= rows_issued[2:0];
        rows_issued  <= rows_issued + 6'd1;
      end
    end
  end

  logic slot_tile_end;

  assign slot_tile_end = row_active ? row_tile_end : info_tile_end;

  // Rows in flight, from the first slot until the dQ record has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + {5'd0, slot_first} - {5'd0, record_sent};
    end
  end

  // --------------------------------------------------------------------------
  // Tile sequence
  // --------------------------------------------------------------------------

  logic [4:0]          drain_count;
  logic [10:0]         read_count;
  logic [10:0]         dk_received;
  logic [CREDIT_W-1:0] credit;
  logic                read_issue;
  logic                tile_q;
  logic [31:0]         scale_q;
  logic                tile_last_slot;
  logic                readout_done;

  assign load_enable = (state == ST_LOAD) || (state == ST_SWITCH);
  assign read_issue  = (state == ST_SWITCH) && !read_count[10] && (credit != '0);
  assign tile_start  = (state == ST_START);
  assign tile_loaded = (state == ST_RUN) || (state == ST_DRAIN);
  assign switching   = (state == ST_DRAIN) || (state == ST_WAIT) || (state == ST_SWITCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= ST_LOAD;
      phase          <= '0;
      drain_count    <= 5'd0;
      read_count     <= 11'd0;
      dk_received    <= 11'd0;
      credit         <= '0;
      tile_count     <= 32'd0;
      tile_q         <= 1'b0;
      tile_last_slot <= 1'b0;
      readout_done   <= 1'b0;
    end else begin
      tile_q <= (state == ST_START);
      if (state == ST_RUN) begin
        phase <= (phase == PHASE_W'(SLOT - 1)) ? '0 : phase + 1'b1;
      end else begin
        phase <= '0;
      end
      if (read_issue) begin
        read_count <= read_count + 11'd1;
      end
      if (dk_read) begin
        dk_received <= dk_received + 11'd1;
      end
      // The tile's last slot is registered before the state changes. The
      // grid is then at phase 1, so no slot is decided in between.
      tile_last_slot <= slot_last && slot_tile_end;
      readout_done   <= dk_read && (dk_received == 11'd1023);
      if (readout_done) begin
        tile_count <= tile_count + 32'd1;
      end
      if (state == ST_SWITCH) begin
        credit <= credit - CREDIT_W'(read_issue) + CREDIT_W'(dk_read);
      end
      case (state)
        ST_LOAD: begin
          if (load_done) begin
            state <= ST_START;
          end
        end
        ST_START: begin
          state <= ST_RUN;
        end
        ST_RUN: begin
          if (tile_last_slot) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          drain_count <= 5'(DRAIN_CYCLES);
          if (in_flight == 6'd0) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          drain_count <= drain_count - 5'd1;
          read_count  <= 11'd0;
          dk_received <= 11'd0;
          credit      <= CREDIT_W'(DK_BUFFER);
          if (drain_count == 5'd1) begin
            state <= ST_SWITCH;
          end
        end
        ST_SWITCH: begin
          if (load_done && dk_received[10]) begin
            state <= ST_START;
          end
        end
        default: begin
          state <= ST_LOAD;
        end
      endcase
    end
  end

  // Scale is taken once per tile
  always_ff @(posedge clk) begin
    if (state == ST_START) begin
      scale_q <= scale_in;
    end
  end

  assign bc_tile  = tile_q;
  assign bc_scale = scale_q;

  // dK read commands
  // Keys run 0 to 127, so the partition is key[6:5] of the running count.
  logic       rd_valid_q;
  logic [1:0] rd_part_q;
  logic [4:0] rd_key_q;
  logic [2:0] rd_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_part_q <= read_count[9:8];
    rd_key_q  <= read_count[7:3];
    rd_word_q <= read_count[2:0];
  end

  assign bc_rd_key  = rd_key_q;
  assign bc_rd_word = rd_word_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cd_rd[p] = rd_valid_q && (rd_part_q == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Ring reads of a first slot
  // --------------------------------------------------------------------------

  logic       read_active;
  logic [2:0] read_word;
  logic [4:0] read_slot;
  logic       read_sub;
  logic       read_return;
  logic       lse_return;
  logic [2:0] return_word;

  // At LANES = 4 a word is read every second cycle, which leaves the odd
  // cycles to the row stream.
  assign ring_read    = read_active && !read_sub;
  assign ring_raddr   = {read_slot, read_word};
  assign lse_re       = ring_read && (read_word == 3'd0);
  assign lse_raddr    = {1'b0, read_slot};
  assign ring_release = ring_read && (read_word == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word   <= 3'd0;
      read_sub    <= 1'b0;
      read_return <= 1'b0;
      lse_return  <= 1'b0;
    end else begin
      if (slot_first) begin
        read_active <= 1'b1;
        read_word   <= 3'd0;
        read_sub    <= 1'b0;
      end else if (read_active) begin
        if (STEP > 1) begin
          read_sub <= ~read_sub;
        end
        if (ring_read) begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'd7) begin
            read_active <= 1'b0;
          end
        end
      end
      read_return <= ring_read;
      lse_return  <= lse_re;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first) begin
      read_slot <= rows_issued[4:0];
    end
    return_word <= read_word;
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------

  logic [7:0][127:0] row_q;
  logic [7:0][127:0] row_do;
  logic [31:0]       row_lse;
  logic [31:0]       row_dd;

  always_ff @(posedge clk) begin
    if (read_return) begin
      row_q[return_word]  <= q_rdata;
      row_do[return_word] <= do_rdata;
    end
    if (lse_return) begin
      row_lse <= lse_rdata[31:0];
      row_dd  <= lse_rdata[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Slot fields, aligned with the ring read data
  // --------------------------------------------------------------------------

  logic            slot_b;
  logic            first_b;
  logic            last_b;
  logic [2:0]      row_b;
  logic [3:0]      valid_b;
  logic [3:0][4:0] key_b;
  logic [3:0]      any_b;
  logic            slot_c;
  logic            first_c;
  logic            last_c;
  logic [2:0]      row_c;
  logic [3:0]      valid_c;
  logic [3:0][4:0] key_c;
  logic [3:0]      any_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_b  <= 1'b0;
      first_b <= 1'b0;
      last_b  <= 1'b0;
      valid_b <= 4'd0;
      slot_c  <= 1'b0;
      first_c <= 1'b0;
      last_c  <= 1'b0;
      valid_c <= 4'd0;
    end else begin
      slot_b  <= grid_slot;
      first_b <= slot_first;
      last_b  <= slot_last;
      valid_b <= slot_valid;
      slot_c  <= slot_b;
      first_c <= first_b;
      last_c  <= last_b;
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    row_b <= slot_first ? rows_issued[2:0] : row_tag;
    any_b <= work ? slot_any : 4'd0;
    key_b <= slot_key;
    row_c <= row_b;
    any_c <= any_b;
    key_c <= key_b;
  end

  assign bc_slot  = slot_c;
  assign bc_first = first_c;
  assign bc_last  = last_c;
  assign bc_row   = row_c;
  assign cd_valid = valid_c;
  assign cd_key   = key_c;
  assign cd_any   = any_c;

  // Slot cycle and word select
  logic [PHASE_W-1:0] out_cycle;
  logic [PHASE_W-1:0] out_index;
  logic [2:0]         out_word;

  assign out_index = slot_c ? '0 : out_cycle;
  assign out_word  = 3'(out_index >> STEP_SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cycle <= '0;
    end else begin
      out_cycle <= out_index + 1'b1;
    end
  end

  // First slot words come straight from the ring, later ones from the row
  // register.
  assign bc_data = read_return ? {do_rdata, q_rdata} : {row_do[out_word], row_q[out_word]};
  assign bc_lse  = lse_return ? lse_rdata[31:0] : row_lse;
  assign bc_dd   = lse_return ? lse_rdata[63:32] : row_dd;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks wait until the reset has been low at a clock edge, because
  // rst_n comes from a register that powers up undefined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic run_b;
  logic run_c;

  always_ff @(posedge clk) begin
    run_b <= (state == ST_RUN);
    run_c <= run_b;
  end

  // Slot spacing, restarted whenever the grid stops
  logic [7:0] slot_gap;
  logic       slot_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_gap  <= 8'd0;
      slot_seen <= 1'b0;
    end else if (bc_slot) begin
      slot_gap  <= 8'd1;
      slot_seen <= 1'b1;
    end else begin
      slot_gap  <= (slot_gap == 8'hFF) ? slot_gap : slot_gap + 8'd1;
      slot_seen <= slot_seen && run_c;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) bc_slot && slot_seen |-> (slot_gap == 8'(SLOT)))
    else $error("slot_sched: bc_slot off the slot grid");

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) slot_seen && run_c && (slot_gap == 8'(SLOT)) |-> bc_slot)
    else $error("slot_sched: slot grid shifted");

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (in_flight <= 6'd32))
    else $error("slot_sched: more than 32 rows in flight");

`endif

endmodule
