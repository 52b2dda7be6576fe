// Skew rotator and phasor table
//
// Z_c = round(Y_c R_c / 2^15), saturated. Both lanes share the rotator: a
// lane asks for its phasor two cycles before its Y arrives, and lane 1 runs
// two cycles behind lane 0, so rotator reads take the odd cycles of the
// phasor table and table reads and writes the even ones.
module xpc_rotator #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // lanes
  input  logic [LANES-1:0]       phasor_request,
  input  logic [LANES-1:0][7:0]  phasor_address,
  input  logic [LANES-1:0]       y_valid,
  input  logic [LANES-1:0][31:0] y_data,
  input  logic [LANES-1:0][1:0]  y_channel,
  input  logic [LANES-1:0][5:0]  y_bin,
  input  logic [LANES-1:0][6:0]  y_tag,

  // phasor table port
  input  logic                  table_access,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_write_data,
  output logic [31:0]           table_read_data,

  // corrected values
  output logic                  z_valid,
  output logic [31:0]           z_data,
  output logic [1:0]            z_channel,
  output logic [5:0]            z_bin,
  output logic [6:0]            z_tag
);

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // phasor table, input registers loaded from the owner of the next cycle
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        access_read;
  logic        read_done;
  logic        lane_request;
  logic [7:0]  lane_address;

  if (LANES == 2) begin : g_two_lanes
    assign lane_request = phasor_request[0] | phasor_request[1];
    assign lane_address = phasor_request[0] ? phasor_address[0] : phasor_address[1];
  end else begin : g_one_lane
    assign lane_request = phasor_request[0];
    assign lane_address = phasor_address[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      access_read <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_enable <= lane_request | table_access;
      ram_write <= ~lane_request & table_access & table_write;
      access_read <= lane_request | (table_access & ~table_write);
      read_done <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_request)
      ram_address <= lane_address;
    else
      ram_address <= table_address;
    ram_write_data <= table_write_data;
  end

  xpc_ram_256x32 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // phasor register beside the table
  logic [31:0] phasor;

  always_ff @(posedge clk) begin
    if (read_done)
      phasor <= ram_read_data;
  end

  assign table_read_data = phasor;

  // stage valids
  logic       operand_valid;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;
  logic       lane_select;

  if (LANES == 2) begin : g_select_two
    assign lane_select = y_valid[1];
  end else begin : g_select_one
    assign lane_select = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      operand_valid <= |y_valid;
      a_valid <= operand_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      z_valid <= c_valid;
    end
  end

  // datapath clock
  logic gated_clk;
  logic datapath_enable;

  assign datapath_enable = (|y_valid) | operand_valid | a_valid | b_valid | c_valid;

  xpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // cycle 11: operands, Y from the lane that is due and its phasor
  logic [31:0] y_operand;
  logic [31:0] r_operand;
  logic [1:0]  operand_channel;
  logic [5:0]  operand_bin;
  logic [6:0]  operand_tag;

  always_ff @(posedge gated_clk) begin
    y_operand <= y_data[lane_select];
    r_operand <= phasor;
    operand_channel <= y_channel[lane_select];
    operand_bin <= y_bin[lane_select];
    operand_tag <= y_tag[lane_select];
  end

  // cycles 12 and 13: real and imaginary parts of the partial products
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;
  logic [1:0]         a_channel;
  logic [5:0]         a_bin;
  logic [6:0]         a_tag;
  logic [1:0]         b_channel;
  logic [5:0]         b_bin;
  logic [6:0]         b_tag;

  xpc_complex_partial #(
    .A_WIDTH   (16),
    .CONJUGATE (1'b0)
  ) u_partial (
    .clk     (gated_clk),
    .a_re    (y_operand[31:16]),
    .a_im    (y_operand[15:0]),
    .b       (r_operand),
    .re_high (re_high),
    .re_low  (re_low),
    .im_high (im_high),
    .im_low  (im_low)
  );

  always_ff @(posedge gated_clk) begin
    a_channel <= operand_channel;
    a_bin <= operand_bin;
    a_tag <= operand_tag;
    b_channel <= a_channel;
    b_bin <= a_bin;
    b_tag <= a_tag;
  end

  // cycle 14: full product above bit 14, the bits below only matter for
  // rounding at bit 15, which the next stage takes from bit 14
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic [1:0]         c_channel;
  logic [5:0]         c_bin;
  logic [6:0]         c_tag;
  logic signed [33:0] full_re;
  logic signed [33:0] full_im;

  assign full_re = {26'(re_high) + 26'(signed'(re_low[24:8])), re_low[7:0]};
  assign full_im = {26'(im_high) + 26'(signed'(im_low[24:8])), im_low[7:0]};

  always_ff @(posedge gated_clk) begin
    product_re <= full_re[33:14];
    product_im <= full_im[33:14];
    c_channel <= b_channel;
    c_bin <= b_bin;
    c_tag <= b_tag;
  end

  // cycle 15: round half up by 2^15 and saturate, first output registered
  logic signed [19:0] z_re;
  logic signed [19:0] z_im;

  assign z_re = (product_re + 20'sd1) >>> 1;
  assign z_im = (product_im + 20'sd1) >>> 1;

  always_ff @(posedge gated_clk) begin
    if (c_valid) begin
      z_data <= {saturate(z_re), saturate(z_im)};
      z_channel <= c_channel;
      z_bin <= c_bin;
      z_tag <= c_tag;
    end
  end

  // the lanes never ask in the same cycle, and a table access only comes in
  // the even cycles
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(lane_request & table_access));
  end

  if (LANES == 2) begin : g_lane_check
    always_ff @(posedge clk) begin
      if (!rst)
        assert (!(phasor_request[0] & phasor_request[1]));
    end
  end

endmodule
