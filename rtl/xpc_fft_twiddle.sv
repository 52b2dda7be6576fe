// Twiddle factor for one transform level, Booth-recoded for the multiplier
module xpc_fft_twiddle #(
  parameter int LEVEL = 0
) (
  input  logic       clk,
  input  logic [5:0] position,
  output logic [7:0] one_i,
  output logic [7:0] two_i,
  output logic [7:0] negative_i,
  output logic [7:0] one_q,
  output logic [7:0] two_q,
  output logic [7:0] negative_q
);

  // round(32768 cos(2 pi t / 64)) for t = 0 to 16
  function automatic int cosine(input int t);
    case (t)
      0:       return 32768;
      1:       return 32610;
      2:       return 32138;
      3:       return 31357;
      4:       return 30274;
      5:       return 28899;
      6:       return 27246;
      7:       return 25330;
      8:       return 23170;
      9:       return 20788;
      10:      return 18205;
      11:      return 15447;
      12:      return 12540;
      13:      return 9512;
      14:      return 6393;
      15:      return 3212;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] clamp(input int value);
    return (value > 32767) ? 16'd32767 : 16'(value);
  endfunction

  // W(t) = (cos, -sin) by quarter-wave symmetry
  function automatic logic [31:0] twiddle(input int t);
    int near;
    int far;
    near = cosine(t % 16);
    far = cosine(16 - t % 16);
    case (t / 16)
      0:       return {clamp(near), clamp(-far)};
      1:       return {clamp(-far), clamp(-near)};
      2:       return {clamp(-near), clamp(far)};
      default: return {clamp(far), clamp(near)};
    endcase
  endfunction

  // exponent m r 64 / L for a position, with r = 0, 2, 1, 3 in quarters 0 to 3
  function automatic int exponent(input int point);
    int length;
    int quarter;
    int m;
    int r;
    length = (LEVEL == 0) ? 64 : 16;
    quarter = length / 4;
    m = point % quarter;
    case ((point % length) / quarter)
      0:       r = 0;
      1:       r = 2;
      2:       r = 1;
      default: r = 3;
    endcase
    return m * r * 64 / length;
  endfunction

  function automatic logic [2:0] booth(input logic [2:0] bits);
    // {negative, two, one}
    case (bits)
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      3'b111:         return 3'b100;
      default:        return 3'b000;
    endcase
  endfunction

  // radix-4 Booth digits of both parts, {negative, two, one} per digit
  function automatic logic [47:0] digits(input logic [31:0] value);
    logic [16:0] recode_i;
    logic [16:0] recode_q;
    logic [47:0] result;
    recode_i = {value[31:16], 1'b0};
    recode_q = {value[15:0], 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      result[3 * digit +: 3] = booth(recode_i[2 * digit +: 3]);
      result[24 + 3 * digit +: 3] = booth(recode_q[2 * digit +: 3]);
    end
    return result;
  endfunction

  // The table folds to constants at elaboration, so the lookup is a plain
  // ROM with no negation or recoding after it.
  logic [47:0] rom [64];
  logic [47:0] selected;

  for (genvar point = 0; point < 64; point++) begin : g_rom
    assign rom[point] = digits(twiddle(exponent(point)));
  end

  always_ff @(posedge clk) begin
    selected <= rom[position];
  end

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    assign {negative_i[digit], two_i[digit], one_i[digit]} = selected[3 * digit +: 3];
    assign {negative_q[digit], two_q[digit], one_q[digit]} = selected[24 + 3 * digit +: 3];
  end

endmodule
