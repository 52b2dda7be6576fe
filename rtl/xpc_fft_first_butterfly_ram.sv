// Span 32 first butterfly with its delay line in the register file
module xpc_fft_first_butterfly_ram (
  input  logic               clk,
  input  logic               second_half,
  input  logic [4:0]         write_address,
  input  logic [4:0]         read_address,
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

  logic [45:0]        read_data;
  logic signed [22:0] stored_i;
  logic signed [22:0] stored_q;
  logic signed [22:0] held_i;
  logic signed [22:0] held_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;

  // The write data register and the read data register sit inside the
  // 32-cycle loop, so the read address runs three entries ahead of the write.
  xpc_ram_32x46 u_line (
    .clk           (clk),
    .write         (1'b1),
    .write_address (write_address),
    .write_data    ({stored_i, stored_q}),
    .read          (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // register file output
  always_ff @(posedge clk) begin
    held_i <= read_data[45:23];
    held_q <= read_data[22:0];
  end

  assign sum_i = 24'(held_i) + 24'(in_i);
  assign sum_q = 24'(held_q) + 24'(in_q);
  assign difference_i = 24'(held_i) - 24'(in_i);
  assign difference_q = 24'(held_q) - 24'(in_q);

  always_ff @(posedge clk) begin
    out_i <= second_half ? clamp(sum_i) : held_i;
    out_q <= second_half ? clamp(sum_q) : held_q;
    stored_i <= second_half ? clamp(difference_i) : in_i;
    stored_q <= second_half ? clamp(difference_q) : in_q;
  end

endmodule
