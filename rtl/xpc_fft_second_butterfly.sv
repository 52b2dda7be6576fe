// Radix-2^2 second butterfly with the -j rotation and the halving step
module xpc_fft_second_butterfly #(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               second_half,
  input  logic               rotate,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  function automatic logic signed [22:0] halve(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd1) >>> 1;
    if (rounded[23] != rounded[22])
      return {rounded[23], {22{~rounded[23]}}};
    return rounded[22:0];
  endfunction

  logic signed [23:0] entry_i;
  logic signed [23:0] entry_q;
  logic signed [23:0] held_i;
  logic signed [23:0] held_q;
  logic signed [22:0] operand_i;
  logic signed [22:0] operand_q;
  logic signed [23:0] plus_i;
  logic signed [23:0] plus_q;
  logic signed [23:0] minus_i;
  logic signed [23:0] minus_q;
  logic signed [23:0] sum_q;
  logic signed [23:0] difference_q;
  logic signed [23:0] unrounded_i;
  logic signed [23:0] unrounded_q;

  // -j y is (yQ, -yI), so swap the operand and trade the Q add for a subtract
  assign operand_i = rotate ? in_q : in_i;
  assign operand_q = rotate ? in_i : in_q;

  assign plus_i = held_i + 24'(operand_i);
  assign plus_q = held_q + 24'(operand_q);
  assign minus_i = held_i - 24'(operand_i);
  assign minus_q = held_q - 24'(operand_q);

  assign sum_q = rotate ? minus_q : plus_q;
  assign difference_q = rotate ? plus_q : minus_q;

  always_ff @(posedge clk) begin
    unrounded_i <= second_half ? plus_i : held_i;
    unrounded_q <= second_half ? sum_q : held_q;
  end

  assign entry_i = second_half ? minus_i : 24'(in_i);
  assign entry_q = second_half ? difference_q : 24'(in_q);

  // The line keeps differences before the halving step, which takes the
  // rounding out of the loop. That matters most at a depth of one. Each tap
  // is its own register, since Yosys would take an unpacked array for a
  // memory and renumber its words.
  for (genvar tap = 0; tap < DEPTH; tap++) begin : g_tap
    logic signed [23:0] line_i;
    logic signed [23:0] line_q;

    if (tap == 0) begin : g_first
      always_ff @(posedge clk) begin
        line_i <= entry_i;
        line_q <= entry_q;
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        line_i <= g_tap[tap - 1].line_i;
        line_q <= g_tap[tap - 1].line_q;
      end
    end
  end

  assign held_i = g_tap[DEPTH - 1].line_i;
  assign held_q = g_tap[DEPTH - 1].line_q;

  // halving step
  always_ff @(posedge clk) begin
    out_i <= halve(unrounded_i);
    out_q <= halve(unrounded_q);
  end

endmodule
