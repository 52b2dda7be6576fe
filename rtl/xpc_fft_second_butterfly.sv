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

  // The line keeps differences before the halving step, which takes the
  // rounding out of the loop. That matters most at a depth of one.
  logic signed [23:0] line_i [DEPTH];
  logic signed [23:0] line_q [DEPTH];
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

  assign held_i = line_i[DEPTH - 1];
  assign held_q = line_q[DEPTH - 1];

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

    line_i[0] <= second_half ? minus_i : 24'(in_i);
    line_q[0] <= second_half ? difference_q : 24'(in_q);
    for (int tap = 1; tap < DEPTH; tap++) begin
      line_i[tap] <= line_i[tap - 1];
      line_q[tap] <= line_q[tap - 1];
    end
  end

  // halving step
  always_ff @(posedge clk) begin
    out_i <= halve(unrounded_i);
    out_q <= halve(unrounded_q);
  end

endmodule
