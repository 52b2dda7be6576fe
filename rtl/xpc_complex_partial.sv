// Front two stages of a complex product with a 16-bit operand
//
// Forms a * b, or a * conj(b) with CONJUGATE, as four partial sums: the real
// and imaginary parts against the signed high byte of b and against its
// unsigned low byte, which the caller joins as high * 256 + low. The first
// stage takes each byte of b as two nibbles, so that it holds only a product
// by four bits, and the second stage adds the nibble products back up.
module xpc_complex_partial #(
  parameter int A_WIDTH = 16,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a_re,
  input  logic signed [A_WIDTH-1:0] a_im,
  input  logic [31:0]               b,
  output logic signed [A_WIDTH+8:0] re_high,
  output logic signed [A_WIDTH+8:0] re_low,
  output logic signed [A_WIDTH+8:0] im_high,
  output logic signed [A_WIDTH+8:0] im_low
);

  localparam int P = A_WIDTH + 4;
  localparam int W = A_WIDTH + 9;

  // nibbles of b, the top one signed
  logic signed [4:0] b_re_nibble [4];
  logic signed [4:0] b_im_nibble [4];

  assign b_re_nibble[3] = {b[31], b[31:28]};
  assign b_re_nibble[2] = {1'b0, b[27:24]};
  assign b_re_nibble[1] = {1'b0, b[23:20]};
  assign b_re_nibble[0] = {1'b0, b[19:16]};
  assign b_im_nibble[3] = {b[15], b[15:12]};
  assign b_im_nibble[2] = {1'b0, b[11:8]};
  assign b_im_nibble[1] = {1'b0, b[7:4]};
  assign b_im_nibble[0] = {1'b0, b[3:0]};

  // stage 1: nibble products
  logic signed [P-1:0] re_re [4];
  logic signed [P-1:0] im_im [4];
  logic signed [P-1:0] re_im [4];
  logic signed [P-1:0] im_re [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      re_re[k] <= a_re * b_re_nibble[k];
      im_im[k] <= a_im * b_im_nibble[k];
      re_im[k] <= a_re * b_im_nibble[k];
      im_re[k] <= a_im * b_re_nibble[k];
    end
  end

  // stage 2: byte products, real and imaginary parts
  logic signed [W-1:0] re_re_high;
  logic signed [W-1:0] re_re_low;
  logic signed [W-1:0] im_im_high;
  logic signed [W-1:0] im_im_low;
  logic signed [W-1:0] re_im_high;
  logic signed [W-1:0] re_im_low;
  logic signed [W-1:0] im_re_high;
  logic signed [W-1:0] im_re_low;

  assign re_re_high = (W'(re_re[3]) <<< 4) + W'(re_re[2]);
  assign re_re_low = (W'(re_re[1]) <<< 4) + W'(re_re[0]);
  assign im_im_high = (W'(im_im[3]) <<< 4) + W'(im_im[2]);
  assign im_im_low = (W'(im_im[1]) <<< 4) + W'(im_im[0]);
  assign re_im_high = (W'(re_im[3]) <<< 4) + W'(re_im[2]);
  assign re_im_low = (W'(re_im[1]) <<< 4) + W'(re_im[0]);
  assign im_re_high = (W'(im_re[3]) <<< 4) + W'(im_re[2]);
  assign im_re_low = (W'(im_re[1]) <<< 4) + W'(im_re[0]);

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      re_high <= re_re_high + im_im_high;
      re_low <= re_re_low + im_im_low;
      im_high <= im_re_high - re_im_high;
      im_low <= im_re_low - re_im_low;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      re_high <= re_re_high - im_im_high;
      re_low <= re_re_low - im_im_low;
      im_high <= re_im_high + im_re_high;
      im_low <= re_im_low + im_re_low;
    end
  end

endmodule
