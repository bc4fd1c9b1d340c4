// ============================================================================
// res_out.sv : result stream with record tags and counters
// ============================================================================

module res_out #(
  parameter int RES_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Words from the accumulators and partitions
  input  logic                       push_valid,
  input  logic                       push_kind,
  input  logic [255:0]               push_data,
  output logic [$clog2(RES_DEPTH):0] res_count,

  // Row and tile events from the scheduler
  input  logic                       tile_start,
  input  logic                       row_retire,
  input  logic [11:0]                row_coords,

  // Result stream
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [255:0]               res_data,
  output logic                       res_kind,
  output logic [15:0]                res_index,
  output logic [2:0]                 res_word,
  output logic                       res_last,

  // Events and counters
  output logic                       record_sent,
  output logic [31:0]                coord_count,
  output logic [31:0]                row_count
);

  // --------------------------------------------------------------------------
  // Record tags
  // --------------------------------------------------------------------------

  logic [2:0]  push_word;
  logic [15:0] dq_index;
  logic [6:0]  dk_index;
  logic [15:0] push_index;

  assign push_index = push_kind ? {9'd0, dk_index} : dq_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_word <= 3'd0;
      dq_index  <= 16'd0;
      dk_index  <= 7'd0;
    end else begin
      if (push_valid) begin
        push_word <= push_word + 3'd1;
      end
      if (push_valid && (push_word == 3'd7) && push_kind) begin
        dk_index <= dk_index + 7'd1;
      end
      if (tile_start) begin
        dq_index <= 16'd0;
      end else if (push_valid && (push_word == 3'd7) && !push_kind) begin
        dq_index <= dq_index + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result FIFO
  // --------------------------------------------------------------------------

  // Entry: {kind, index, word, last, data}
  localparam int ENTRY_W = 1 + 16 + 3 + 1 + 256;
  localparam int PTR_W   = $clog2(RES_DEPTH);

  logic [RES_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [PTR_W-1:0]                  wr_ptr;
  logic [PTR_W-1:0]                  rd_ptr;
  logic [ENTRY_W-1:0]                head;
  logic                              head_valid;
  logic                              load;

  logic [1:0][ENTRY_W-1:0]           out_entry;
  logic [1:0]                        out_full;
  logic                              out_fill;
  logic                              out_head;
  logic                              accept;

  assign head       = entry[rd_ptr];
  assign head_valid = (res_count != '0);
  assign load       = head_valid && !out_full[out_fill];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      res_count <= '0;
    end else begin
      if (push_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (load) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      res_count <= res_count + (PTR_W + 1)'(push_valid) - (PTR_W + 1)'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[wr_ptr] <= {push_kind, push_index, push_word, push_word == 3'd7, push_data};
    end
  end

  // --------------------------------------------------------------------------
  // Output pair
  // --------------------------------------------------------------------------

  // The FIFO fills whichever entry is free and the port shows the older one.
  // res_ready arrives late, so it only moves the head and the full flags,
  // and never enables the wide entries.
  assign accept = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 2'b00;
      out_fill <= 1'b0;
      out_head <= 1'b0;
    end else begin
      if (load) begin
        out_fill <= !out_fill;
      end
      if (accept) begin
        out_head <= !out_head;
      end
      for (int e = 0; e < 2; e++) begin
        if (load && (out_fill == 1'(e))) begin
          out_full[e] <= 1'b1;
        end else if (accept && (out_head == 1'(e))) begin
          out_full[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load && (out_fill == 1'(e))) begin
        out_entry[e] <= head;
      end
    end
  end

  assign res_valid = out_full[out_head];
  assign {res_kind, res_index, res_word, res_last, res_data} = out_entry[out_head];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A row's coordinates count as retired when its dQ record has left, so the
  // per-row counts wait here in issue order.
  logic [31:0][11:0] retire_count;
  logic [4:0]        retire_wr;
  logic [4:0]        retire_rd;
  logic              retire_push;
  logic [11:0]       retire_value;
  logic [11:0]       retire_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_push <= 1'b0;
    end else begin
      retire_push <= row_retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_value <= row_coords;
  end

  // The departure is registered first, because res_ready arrives late in
  // the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
    end else begin
      record_sent <= res_valid && res_ready && !res_kind && res_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_wr   <= 5'd0;
      retire_rd   <= 5'd0;
      coord_count <= 32'd0;
      row_count   <= 32'd0;
    end else begin
      if (retire_push) begin
        retire_wr <= retire_wr + 5'd1;
      end
      if (record_sent) begin
        retire_rd <= retire_rd + 5'd1;
        row_count <= row_count + 32'd1;
      end
      coord_count <= coord_count + {20'd0, retire_add};
    end
  end

  always_ff @(posedge clk) begin
    if (retire_push) begin
      retire_count[retire_wr] <= retire_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_add <= 12'd0;
    end else begin
      retire_add <= record_sent ? retire_count[retire_rd] : 12'd0;
    end
  end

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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) push_valid |-> (res_count < (PTR_W + 1)'(RES_DEPTH)) || load)
    else $error("res_out: push into a full result FIFO");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_index) && $stable(res_word) && $stable(res_kind))
    else $error("res_out: result beat changed before it was accepted");
`endif

endmodule
