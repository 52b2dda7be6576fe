// Radix-2^2 first butterfly with a flip-flop delay line
module xpc_fft_first_butterfly #(
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               second_half,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  function automatic logic signed [22:0] clamp(input logic signed [23:0] value);
    if (value[23] != value[22])
      return {value[23], {22{~value[23]}}};
    return value[22:0];
  endfunction

  logic signed [22:0] entry_i;
  logic signed [22:0] entry_q;
  logic signed [22:0] held_i;
  logic signed [22:0] held_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;

  assign sum_i = 24'(held_i) + 24'(in_i);
  assign sum_q = 24'(held_q) + 24'(in_q);
  assign difference_i = 24'(held_i) - 24'(in_i);
  assign difference_q = 24'(held_q) - 24'(in_q);

  always_ff @(posedge clk) begin
    out_i <= second_half ? clamp(sum_i) : held_i;
    out_q <= second_half ? clamp(sum_q) : held_q;
  end

  assign entry_i = second_half ? clamp(difference_i) : in_i;
  assign entry_q = second_half ? clamp(difference_q) : in_q;

  // Delay line, one named register per tap. An unpacked array here is
  // inferred as a memory, and Yosys then widens and renumbers its words.
  for (genvar tap = 0; tap < DEPTH; tap++) begin : g_tap
    logic signed [22:0] line_i;
    logic signed [22:0] line_q;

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

endmodule
