// ============================================================================
// tap_driver.sv : IEEE 1149.1 master for the gate-level harnesses
// ============================================================================

`timescale 1ns / 1ps

module tap_driver #(
  parameter time HALF = 10ns
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
  end

  // tms and tdi change in the low phase, tdo is sampled at the rising edge
  task automatic step(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(HALF);
    data_out = tdo;
    tck = 1'b1;
    #(HALF);
    tck = 1'b0;
  endtask

  task automatic move(input logic mode);
    logic ignored;
    step(mode, 1'b0, ignored);
  endtask

  // trst_n for one period with tms high, then Run-Test/Idle
  task automatic reset();
    trst_n = 1'b0;
    tms = 1'b1;
    #(2 * HALF);
    trst_n = 1'b1;
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic load_ir(input logic [3:0] code);
    logic ignored;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int position = 0; position < 4; position++) begin
      step(position == 3, code[position], ignored);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int position = 0; position < length; position++) begin
      step(position == length - 1, data_in[position], data_out[position]);
    end
    move(1'b1);
    move(1'b0);
  endtask

endmodule
