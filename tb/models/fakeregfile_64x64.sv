// ============================================================================
// fakeregfile_64x64.sv : behavioural model of the fakeregfile_64x64 macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 64;

  // Never cleared, so power-up contents are whatever the simulator starts with
  logic [WIDTH-1:0] mem [DEPTH];

  string instance_path;
  string text;
  int    commas;
  int    fields;
  int    macro_number;
  int    fault_macro;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;
  bit    fault_here;

  // Fault plusarg
  // The four partitions are identical, so the global macro number is read
  // from the instance path (u_partN gives the partition, p = 0 without it).
  // A netlist may flatten the hierarchy into escaped names such as
  // \u_kv_store/u_kmem/u_ram, so escapes and blanks are dropped and slashes
  // read as dots before the path is matched.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i) == "/") begin
        plain = {plain, "."};
      end else if (path.substr(i, i) != "\\" && path.substr(i, i) != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit ends_with(string path, string tail);
    int start;
    start = path.len() - tail.len();
    if (start < 0) begin
      return 1'b0;
    end
    // A flattened netlist may prefix the escaped name with u_
    if (start >= 2 && path.substr(start - 2, start - 1) == "u_"
        && (start == 2 || path.substr(start - 3, start - 3) == ".")) begin
      return path.substr(start, path.len() - 1) == tail;
    end
    if (start > 0 && path.substr(start - 1, start - 1) != ".") begin
      return 1'b0;
    end
    return path.substr(start, path.len() - 1) == tail;
  endfunction

  function automatic int partition_of(string path);
    int part;
    part = 0;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part" && path.substr(i + 7, i + 7) == ".") begin
        part = path.substr(i + 6, i + 6).atoi();
      end
    end
    return part;
  endfunction

  function automatic int number_of(string path);
    int part;
    part = partition_of(path);
    if (ends_with(path, "u_dq_partial.u_file0.u_ram")) begin
      return 10 * part + 6;
    end
    if (ends_with(path, "u_dq_partial.u_file1.u_ram")) begin
      return 10 * part + 7;
    end
    if (ends_with(path, "u_dq_partial.u_file2.u_ram")) begin
      return 10 * part + 8;
    end
    if (ends_with(path, "u_dq_partial.u_file3.u_ram")) begin
      return 10 * part + 9;
    end
    if (ends_with(path, "u_lsemem.u_ram")) begin
      return 42;
    end
    return -1;
  endfunction

  // Variables stay at module level, because a local declaration would put an
  // unnamed block into the %m path. The field count comes from the commas, as
  // $sscanf in Verilator returns -1 when the text ends before the last field.
  initial begin
    instance_path = $sformatf("%m");
    macro_number = number_of(plain_path(instance_path));
    fault_here = 1'b0;
    fault_value = 1;
    if ($value$plusargs("fault=%s", text)) begin
      commas = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text.substr(i, i) == ",") begin
          commas++;
        end
      end
      if (commas == 2) begin
        fields = $sscanf(text, "%d,%d,%d", fault_macro, fault_addr, fault_bit);
      end else if (commas == 3) begin
        fields = $sscanf(text, "%d,%d,%d,%d", fault_macro, fault_addr, fault_bit, fault_value);
      end else begin
        fields = 0;
      end
      if (fields != commas + 1 || fault_macro < 0 || fault_macro > 47 || fault_value < 0 || fault_value > 1) begin
        $error("%m: cannot use +fault=%s (expected M,A,B[,V])", text);
      end else if (fault_macro == macro_number) begin
        if (fault_addr < 0 || fault_addr >= DEPTH || fault_bit < 0 || fault_bit >= WIDTH) begin
          $error("%m: +fault=%s is outside a %0dx%0d macro", text, DEPTH, WIDTH);
        end else begin
          fault_here = 1'b1;
          $display("%m: macro %0d address %0d bit %0d stuck at %0d", macro_number, fault_addr, fault_bit, fault_value);
        end
      end
    end
  end

  function automatic logic [WIDTH-1:0] read_word(logic [$clog2(DEPTH)-1:0] location);
    logic [WIDTH-1:0] word;
    word = mem[location];
    if (fault_here && int'(location) == fault_addr) begin
      word[fault_bit] = fault_value[0];
    end
    return word;
  endfunction

  // Write port
  // The mask is honoured here although the wrapper ties it to all ones.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown({wen_in, waddr_in})) begin
        for (int i = 0; i < DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port
  // With rclk and wclk on one clock, a read of the address being written in
  // the same cycle returns the old word.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if ($isunknown({ren_in, raddr_in})) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= read_word(raddr_in);
      end
    end
  end

endmodule
