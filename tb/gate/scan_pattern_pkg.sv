// ============================================================================
// scan_pattern_pkg.sv : scan shift stimulus and log format
// ============================================================================

package scan_pattern_pkg;

  localparam int LEAD_BITS   = 48;
  localparam int RANDOM_BITS = 256;
  localparam int LINE_BITS   = 100;

  function automatic int pattern_cycles(input int longest);
    return LEAD_BITS + (longest + 16) + RANDOM_BITS + (longest + 16);
  endfunction

  // Walking one, alternating run longer than the chain, pseudo-random run,
  // then zeros to flush. The one's position, the alternating phase and the
  // random seed differ by chain, so two crossed chains of equal length fail.
  function automatic void build_pattern(input int chain, input int longest, ref bit pattern[]);
    int          position;
    logic [15:0] lfsr;

    pattern = new[pattern_cycles(longest)];
    foreach (pattern[i]) begin
      pattern[i] = 1'b0;
    end

    // walking one
    pattern[8 + chain % 32] = 1'b1;
    position = LEAD_BITS;

    // alternating
    for (int i = 0; i < longest + 16; i++) begin
      pattern[position] = ((i + chain) % 2) == 0;
      position++;
    end

    // pseudo-random, x^16 + x^14 + x^13 + x^11 + 1
    lfsr = 16'hACE1 ^ 16'(chain * 16'h9E37);
    if (lfsr == 16'h0) begin
      lfsr = 16'h1;
    end
    for (int i = 0; i < RANDOM_BITS; i++) begin
      pattern[position] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      position++;
    end
  endfunction

  // One log line per LINE_BITS cycles: KIND CHAIN FIRST_CYCLE BITS
  function automatic void print_stream(input string kind, input int chain, ref logic stream[]);
    string text;
    int    first;

    first = 0;
    text = "";
    foreach (stream[i]) begin
      text = {text, $sformatf("%b", stream[i])};
      if (text.len() == LINE_BITS || i == stream.size() - 1) begin
        $display("%s %0d %0d %s", kind, chain, first, text);
        first = i + 1;
        text = "";
      end
    end
  endfunction

endpackage
