// Scan shift bench for the netlist of xpc (scripts/scan_shift.sh)
//
// Holds scan_en high, pulses clk and aclk together and pushes a pseudo-random
// bit into every scan_in each cycle. Each cycle k, before its rising edge, it
// writes "k scan_in scan_out" (hex) to the trace: scan_in is the bit shifted in
// at that edge, scan_out the output after edge k-1. scripts/scan_shift.py
// judges the trace. Plusargs: +cycles=N +trace=FILE +seed=S.
`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  xpc dut (
    .clk      (clk),
    .aclk     (aclk),
    .rst_n    (1'b1),
    .aresetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  longint unsigned state;
  int cycles;
  int seed;
  int trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan_shift_tb: +cycles and +trace are required");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_name);
      $fatal(1);
    end
    $fdisplay(trace, "scan_shift_tb cycles %0d", cycles);
    for (int k = 0; k < cycles; k++) begin
      #3;
      // xorshift64
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      $fdisplay(trace, "%0d %02h %02h", k, state[7:0], scan_out);
      scan_in = state[7:0];
      #2 clk = 1'b1; aclk = 1'b1;
      #5 clk = 1'b0; aclk = 1'b0;
    end
    $fdisplay(trace, "scan_shift_tb done");
    $fclose(trace);
    $finish;
  end
endmodule
