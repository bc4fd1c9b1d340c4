// ============================================================================
// fp_unit_tb.sv : vector testbench for the FP library
// ============================================================================

module fp_unit_tb;

  import sbu_pkg::*;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic  clk;
  fp32_t a;
  fp32_t b;
  fp32_t y_add;
  fp32_t y_mul;
  fp32_t y_bmul;
  fp32_t y_prod;
  fp32_t y_exp;

  initial begin
    clk = 1'b0;
    a   = '0;
    b   = '0;
  end

  always #5 clk = ~clk;

  fp32_add u_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (y_add)
  );

  fp32_mul u_mul (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (y_mul)
  );

  fp32_bf16_mul u_bmul (
    .clk (clk),
    .a   (a),
    .b   (b[15:0]),
    .y   (y_bmul)
  );

  bf16_prod u_prod (
    .clk (clk),
    .a   (a[15:0]),
    .b   (b[15:0]),
    .y   (y_prod)
  );

  pexp u_exp (
    .clk (clk),
    .x   (a),
    .y   (y_exp)
  );

  // --------------------------------------------------------------------------
  // Vector run
  // --------------------------------------------------------------------------

  string operation;
  string path;
  int    latency;
  int    handle;
  int    count;
  int    compared;
  int    mismatches;
  fp32_t result;
  fp32_t vec_a[$];
  fp32_t vec_b[$];
  fp32_t vec_y[$];

  initial begin
    if (!$value$plusargs("op=%s", operation) || !$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "usage: +op=add|mul|bmul|prod|exp +vectors=FILE");
    end

    case (operation)
      "add"   : latency = FP_ADD_LAT;
      "mul"   : latency = FP_MUL_LAT;
      "bmul"  : latency = FPB_MUL_LAT;
      "prod"  : latency = BF_MUL_LAT;
      "exp"   : latency = EXP_LAT;
      default : $fatal(1, "unknown operation %s", operation);
    endcase

    // Read the file
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(handle, "%h\n", count) != 1 || count <= 0) begin
      $fatal(1, "%s: no vector count on the first line", path);
    end
    for (int k = 0; k < count; k++) begin
      fp32_t value_a;
      fp32_t value_b;
      fp32_t value_y;
      if ($fscanf(handle, "%h %h %h\n", value_a, value_b, value_y) != 3) begin
        $fatal(1, "%s: line %0d is not three hex words", path, k + 2);
      end
      vec_a.push_back(value_a);
      vec_b.push_back(value_b);
      vec_y.push_back(value_y);
    end
    $fclose(handle);

    // One vector a cycle, outputs checked latency cycles later
    compared   = 0;
    mismatches = 0;
    for (int k = 0; k < count + latency - 1; k++) begin
      if (k < count) begin
        a = vec_a[k];
        b = vec_b[k];
      end
      @(posedge clk);
      #1;
      if (k >= latency - 1) begin
        case (operation)
          "add"   : result = y_add;
          "mul"   : result = y_mul;
          "bmul"  : result = y_bmul;
          "prod"  : result = y_prod;
          default : result = y_exp;
        endcase
        if (result !== vec_y[k - latency + 1]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH %s vector %0d: a %08h b %08h got %08h expected %08h", operation,
                     k - latency + 1, vec_a[k - latency + 1], vec_b[k - latency + 1], result,
                     vec_y[k - latency + 1]);
          end
        end
        compared++;
      end
    end

    $display("RESULT %s vectors %0d compared %0d mismatches %0d", operation, count, compared, mismatches);
    if (compared != count || mismatches != 0) begin
      $fatal(1, "%s failed", operation);
    end
    $finish;
  end

endmodule
