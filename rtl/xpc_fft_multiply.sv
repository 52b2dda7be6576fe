// Twiddle multiplier, three register stages
//
// We form each part of (aI wI - aQ wQ, aI wQ + aQ wI) as one sum of sixteen
// radix-4 Booth rows, eight for each product. The first stage selects the
// rows and compresses them to three in carry-save form, the second compresses
// to two and resolves the carry out of the 15 bits that the shift drops, and
// the third adds the upper 24 bits and clamps the result to 23 bits.
module xpc_fft_multiply (
  input  logic               clk,
  input  logic signed [22:0] in_i,
  input  logic signed [22:0] in_q,
  input  logic [7:0]         one_i,
  input  logic [7:0]         two_i,
  input  logic [7:0]         negative_i,
  input  logic [7:0]         one_q,
  input  logic [7:0]         two_q,
  input  logic [7:0]         negative_q,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  localparam int WIDTH = 39;
  localparam int ROWS = 18;
  localparam int LEVELS = 5;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  // Every row carries its sign bit inverted, which adds 2^24 at the row's
  // offset. One constant row takes those back for both products, and it has
  // no bits below 25.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 8; digit++)
      total = total - (WIDTH'(2) << (24 + 2 * digit));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  function automatic logic [24:0] pick(input logic signed [22:0] value, input logic one,
                                       input logic two, input logic negative);
    logic [24:0] wide;
    wide = 25'(value);
    return (one ? wide : (two ? {wide[23:0], 1'b0} : 25'd0)) ^ {25{negative}};
  endfunction

  // the +1 that completes the negative of the digit below rides in the free
  // bit under this row
  function automatic logic [WIDTH-1:0] place(input logic [24:0] picked, input int digit,
                                             input logic negative_below);
    logic [WIDTH-1:0] row;
    row = WIDTH'({~picked[24], picked[23:0]}) << (2 * digit);
    if (digit > 0)
      row[2 * digit - 2] = negative_below;
    return row;
  endfunction

  function automatic logic signed [22:0] clamp(input logic signed [23:0] value);
    if (value[23] != value[22])
      return {value[23], {22{~value[23]}}};
    return value[22:0];
  endfunction

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [7:0]       one_a;
    logic [7:0]       two_a;
    logic [7:0]       negative_a;
    logic [7:0]       one_b;
    logic [7:0]       two_b;
    logic [7:0]       negative_b;
    logic [7:0]       below_a;
    logic [7:0]       below_b;
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] saved [3];
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_carry;
    logic [15:0]      low;
    logic [23:0]      high_sum;
    logic [23:0]      high_carry;
    logic             low_carry;
    logic [23:0]      total;
    logic signed [22:0] result;

    // I part: aI wI + aQ (-wQ), Q part: aI wQ + aQ wI
    if (part == 0) begin : g_real
      assign one_a = one_i;
      assign two_a = two_i;
      assign negative_a = negative_i;
      assign one_b = one_q;
      assign two_b = two_q;
      assign negative_b = ~negative_q;
    end else begin : g_imaginary
      assign one_a = one_q;
      assign two_a = two_q;
      assign negative_a = negative_q;
      assign one_b = one_i;
      assign two_b = two_i;
      assign negative_b = negative_i;
    end

    assign below_a = {negative_a[6:0], 1'b0};
    assign below_b = {negative_b[6:0], 1'b0};

    // Booth rows
    always_comb begin
      for (int digit = 0; digit < 8; digit++) begin
        rows[digit] = place(pick(in_i, one_a[digit], two_a[digit], negative_a[digit]),
                               digit, below_a[digit]);
        rows[8 + digit] = place(pick(in_q, one_b[digit], two_b[digit], negative_b[digit]),
                                   digit, below_b[digit]);
      end
      rows[16] = CORRECTION | (WIDTH'(negative_a[7]) << 14);
      // the last +1 of product b plus the 2^14 rounding offset
      rows[17] = WIDTH'({negative_b[7], ~negative_b[7]}) << 14;
    end

    // carry-save compression, 18 rows to 3
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      localparam int GROUPS = COUNT / 3;

      logic [WIDTH-1:0] source [COUNT];
      logic [WIDTH-1:0] compressed [rows_after(level + 1)];

      for (genvar row = 0; row < COUNT; row++) begin : g_source
        if (level == 0) begin : g_booth
          assign source[row] = rows[row];
        end else begin : g_previous
          assign source[row] = g_level[level - 1].compressed[row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = source[3 * group];
        assign second = source[3 * group + 1];
        assign third = source[3 * group + 2];
        assign compressed[2 * group] = first ^ second ^ third;
        assign compressed[2 * group + 1] =
          ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
        assign compressed[2 * GROUPS + rest] = source[3 * GROUPS + rest];
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < 3; row++)
        saved[row] <= g_level[LEVELS - 1].compressed[row];
    end

    // last compression and the carry into bit 15
    assign final_sum = saved[0] ^ saved[1] ^ saved[2];
    assign final_carry = ((saved[0] & saved[1]) | (saved[0] & saved[2]) | (saved[1] & saved[2])) << 1;
    assign low = {1'b0, final_sum[14:0]} + {1'b0, final_carry[14:0]};

    always_ff @(posedge clk) begin
      high_sum <= final_sum[38:15];
      high_carry <= final_carry[38:15];
      low_carry <= low[15];
    end

    // upper bits and clamp
    assign total = high_sum + high_carry + {23'd0, low_carry};

    always_ff @(posedge clk) begin
      result <= clamp(signed'(total));
    end
  end

  assign out_i = g_part[0].result;
  assign out_q = g_part[1].result;

endmodule
