// Matrix lane
//
// One complex multiply-accumulate per cycle, 16 a bin: Y_c = sum_k M[c][k] X_k,
// rounded once by 2^14 and saturated. The spectrum vector is loaded once a
// step and rotated, so the multiplier always takes slot 0, and a coefficient
// word (two entries) arrives every other cycle. Each product is split at bit
// 14 into a low and a high accumulator, so the one-cycle loop is a 21-bit add.
module xpc_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // step start, one cycle before the bank access
  input  logic         step_start,
  input  logic [5:0]   step_bin,
  input  logic [6:0]   step_tag,

  // X_c in bits 32c + 31 .. 32c, one word of M every other cycle
  input  logic [127:0] spectrum_data,
  input  logic [63:0]  coef_data,

  // to the rotator
  output logic         phasor_request,
  output logic [7:0]   phasor_address,
  output logic         y_valid,
  output logic [31:0]  y_data,
  output logic [1:0]   y_channel,
  output logic [5:0]   y_bin,
  output logic [6:0]   y_tag
);

  localparam int VECTOR_GROUPS = 8;
  localparam int OPERAND_GROUPS = 2;

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // step sequencing; cycle 0 is the bank access
  logic [2:0] step_delay;
  logic [3:0] step_cycle;
  logic       mac_live;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;
  logic       acc_last;
  logic [3:0] a_index;
  logic [3:0] b_index;
  logic [3:0] c_index;
  logic [3:0] acc_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_delay <= '0;
      step_cycle <= '0;
      mac_live <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      acc_last <= 1'b0;
      y_valid <= 1'b0;
      phasor_request <= 1'b0;
    end else begin
      step_delay <= {step_delay[1:0], step_start};
      if (step_start)
        step_cycle <= '0;
      else
        step_cycle <= step_cycle + 1'b1;
      if (step_delay[2])
        mac_live <= 1'b1;
      else if (step_cycle == 4'd2)
        mac_live <= 1'b0;
      a_valid <= mac_live;
      b_valid <= a_valid;
      c_valid <= b_valid;
      acc_last <= c_valid & (c_index[1:0] == 2'd3);
      y_valid <= acc_last;
      phasor_request <= c_valid & (c_index[1:0] == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    a_index <= step_cycle - 4'd3;
    b_index <= a_index;
    c_index <= b_index;
    acc_index <= c_index;
  end

  // datapath clock
  logic gated_clk;
  logic datapath_enable;

  assign datapath_enable = step_start | (|step_delay) | mac_live | a_valid | b_valid | c_valid | acc_last;

  xpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // step bin and tag; the second copy covers the rotator requests and
  // outputs, which run up to cycle 22
  logic [5:0] bin_start;
  logic [6:0] tag_start;
  logic [5:0] bin_out;
  logic [6:0] tag_out;

  always_ff @(posedge gated_clk) begin
    if (step_start) begin
      bin_start <= step_bin;
      tag_start <= step_tag;
    end
    if (step_cycle == 4'd6) begin
      bin_out <= bin_start;
      tag_out <= tag_start;
    end
  end

  // cycle 2: lane vector register, rotated every cycle after the load
  logic [127:0] vector;
  logic [127:0] vector_rotated;

  assign vector_rotated = {vector[31:0], vector[127:32]};

  for (genvar g = 0; g < VECTOR_GROUPS; g++) begin : g_vector
    (* keep *) logic load;
    logic [15:0] part;

    (* keep *)
    always_ff @(posedge clk) begin
      load <= step_delay[1];
    end

    always_ff @(posedge gated_clk) begin
      if (load)
        part <= spectrum_data[16*g +: 16];
      else
        part <= vector_rotated[16*g +: 16];
    end

    assign vector[16*g +: 16] = part;
  end

  // coefficient operand, M[c][k] for the product in the next cycle
  logic [31:0] coef_operand;
  logic [31:0] coef_low;

  always_ff @(posedge gated_clk) begin
    coef_low <= coef_data[31:0];
  end

  for (genvar g = 0; g < OPERAND_GROUPS; g++) begin : g_operand
    (* keep *) logic load;

    (* keep *)
    always_ff @(posedge clk) begin
      load <= step_start | step_cycle[0];
    end

    always_ff @(posedge gated_clk) begin
      if (load)
        coef_operand[16*g +: 16] <= coef_data[32 + 16*g +: 16];
      else
        coef_operand[16*g +: 16] <= coef_low[16*g +: 16];
    end
  end

  // cycles 3 and 4: real and imaginary parts of the partial products
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;

  xpc_complex_partial #(
    .A_WIDTH   (16),
    .CONJUGATE (1'b0)
  ) u_partial (
    .clk     (gated_clk),
    .a_re    (vector[31:16]),
    .a_im    (vector[15:0]),
    .b       (coef_operand),
    .re_high (re_high),
    .re_low  (re_low),
    .im_high (im_high),
    .im_low  (im_low)
  );

  // cycle 5: full product, bits below 8 pass straight through
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  always_ff @(posedge gated_clk) begin
    product_re[7:0] <= re_low[7:0];
    product_re[33:8] <= 26'(re_high) + 26'(signed'(re_low[24:8]));
    product_im[7:0] <= im_low[7:0];
    product_im[33:8] <= 26'(im_high) + 26'(signed'(im_low[24:8]));
  end

  // cycles 6 to 9: accumulate four products. The low sum starts at 2^13 to
  // carry the rounding, so cycle 10 only adds its carries to the high sum.
  logic [16:0]        acc_re_low;
  logic signed [20:0] acc_re_high;
  logic [16:0]        acc_im_low;
  logic signed [20:0] acc_im_high;

  (* keep *) logic clear_re_low;
  (* keep *) logic clear_re_high;
  (* keep *) logic clear_im_low;
  (* keep *) logic clear_im_high;

  (* keep *)
  always_ff @(posedge clk) begin
    clear_re_low <= (b_index[1:0] == 2'd0);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    clear_re_high <= (b_index[1:0] == 2'd0);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    clear_im_low <= (b_index[1:0] == 2'd0);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    clear_im_high <= (b_index[1:0] == 2'd0);
  end

  always_ff @(posedge gated_clk) begin
    acc_re_low <= (clear_re_low ? 17'd8192 : acc_re_low) + 17'(product_re[13:0]);
    acc_re_high <= (clear_re_high ? 21'sd0 : acc_re_high) + 21'(signed'(product_re[33:14]));
    acc_im_low <= (clear_im_low ? 17'd8192 : acc_im_low) + 17'(product_im[13:0]);
    acc_im_high <= (clear_im_high ? 21'sd0 : acc_im_high) + 21'(signed'(product_im[33:14]));
  end

  // cycle 10: round and saturate
  logic signed [21:0] y_re;
  logic signed [21:0] y_im;

  assign y_re = 22'(acc_re_high) + 22'(signed'({1'b0, acc_re_low[16:14]}));
  assign y_im = 22'(acc_im_high) + 22'(signed'({1'b0, acc_im_low[16:14]}));

  always_ff @(posedge gated_clk) begin
    if (acc_last) begin
      y_data <= {saturate(y_re), saturate(y_im)};
      y_channel <= acc_index[3:2];
      y_bin <= bin_out;
      y_tag <= tag_out;
    end
  end

  // phasor read for channel c two cycles ahead of Y_c
  always_ff @(posedge clk) begin
    phasor_address <= {c_index[3:2], bin_out};
  end

endmodule
