// Transform engine
//
// A 64-point radix-2^2 single-path delay feedback pipeline takes one point a
// cycle in natural order and gives the bins in bit-reversed order. Inverse
// blocks use the same pipeline by conjugating the input and the output. A
// phase counter restarted by step_start drives every stage select, and the
// datapath runs on a clock that is gated off when no valid block is inside.
module xpc_fft
  import xpc_pkg::*;
#(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 step_start,
  input  logic                 in_valid,
  input  logic                 in_inverse,
  input  logic [31:0]          in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_inverse,
  output logic [5:0]           out_position,
  output logic [31:0]          out_data,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // cycle, counted from input point 0 on the port, in which each stage input holds point 0
  localparam int SPAN32_START = 2;
  localparam int SPAN16_START = SPAN32_START + 33;
  localparam int TWIDDLE0_START = SPAN16_START + 18;
  localparam int SPAN8_START = TWIDDLE0_START + 3;
  localparam int SPAN4_START = SPAN8_START + 9;
  localparam int TWIDDLE1_START = SPAN4_START + 6;
  localparam int SPAN2_START = TWIDDLE1_START + 3;
  localparam int SPAN1_START = SPAN2_START + 3;
  localparam int ROUND_START = SPAN1_START + 3;

  // extra output registers that make the latency exactly ENGINE_LATENCY
  localparam int PAD = ENGINE_LATENCY - ROUND_START - 1;

  // the gate stays open from the cycle after point 0 up to the capture of the last output
  localparam int OPEN_CYCLES = ENGINE_LATENCY + 62;

  logic                 gated_clk;
  logic [5:0]           phase;
  logic [7:0]           gate_count;
  logic [7:0]           gate_next;
  logic                 gate_open;

  logic                 entry_valid;
  logic                 entry_inverse;
  logic [TAG_WIDTH-1:0] entry_tag;
  logic                 exit_valid;
  logic                 exit_inverse;
  logic [TAG_WIDTH-1:0] exit_tag;

  (* keep *) logic      convert_inverse;
  (* keep *) logic      round_inverse;

  logic [5:0]           span32_index;
  logic [5:0]           span16_index;
  logic [5:0]           span8_index;
  logic [5:0]           span4_index;
  logic [5:0]           span2_index;
  logic [5:0]           span1_index;
  (* keep *) logic      span32_second;
  (* keep *) logic      span16_second;
  (* keep *) logic      span16_rotate;
  (* keep *) logic      span8_second;
  (* keep *) logic      span4_second;
  (* keep *) logic      span4_rotate;
  (* keep *) logic      span2_second;
  (* keep *) logic      span1_second;
  (* keep *) logic      span1_rotate;
  logic [5:0]           twiddle0_position;
  logic [5:0]           twiddle1_position;
  logic [4:0]           write_address;
  logic [4:0]           read_address;

  logic signed [15:0]   input_i;
  logic signed [15:0]   input_q;
  logic signed [16:0]   conjugate_q;
  logic signed [22:0]   convert_i;
  logic signed [22:0]   convert_q;
  logic signed [22:0]   span32_i;
  logic signed [22:0]   span32_q;
  logic signed [22:0]   span16_i;
  logic signed [22:0]   span16_q;
  logic signed [22:0]   twiddle0_i;
  logic signed [22:0]   twiddle0_q;
  logic signed [22:0]   span8_i;
  logic signed [22:0]   span8_q;
  logic signed [22:0]   span4_i;
  logic signed [22:0]   span4_q;
  logic signed [22:0]   twiddle1_i;
  logic signed [22:0]   twiddle1_q;
  logic signed [22:0]   span2_i;
  logic signed [22:0]   span2_q;
  logic signed [22:0]   span1_i;
  logic signed [22:0]   span1_q;
  // one, two and negative of wI, then of wQ
  logic [7:0]           booth0 [6];
  logic [7:0]           booth1 [6];
  logic signed [23:0]   round_operand_q;
  logic signed [15:0]   rounded_i;
  logic signed [15:0]   rounded_q;

  function automatic logic signed [15:0] output_clamp(input logic signed [23:0] value);
    logic signed [19:0] shifted;
    shifted = 20'(value >>> 4);
    if (shifted > 20'sd32767)
      return 16'sd32767;
    if (shifted < -20'sd32768)
      return -16'sd32768;
    return shifted[15:0];
  endfunction

  // phase counter, 0 when point 0 of a block is on the input port
  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (step_start)
      phase <= 6'(1 - INPUT_DELAY);
    else
      phase <= phase + 6'd1;
  end

  // Block descriptors, two blocks in flight at most. A descriptor sits in
  // exit from 65 to 128 cycles after its point 0, which covers both the
  // rounding stage and the first output.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      exit_valid <= 1'b0;
    end else if (phase == 6'd0) begin
      entry_valid <= in_valid;
      exit_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 6'd0) begin
      entry_inverse <= in_inverse;
      entry_tag <= in_tag;
      exit_inverse <= entry_inverse;
      exit_tag <= entry_tag;
    end
  end

  // clock gate
  assign gate_next = (phase == 6'd0 && in_valid) ? 8'(OPEN_CYCLES)
                   : (gate_count != 8'd0) ? gate_count - 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_count <= '0;
      gate_open <= 1'b0;
    end else begin
      gate_count <= gate_next;
      gate_open <= gate_next != 8'd0;
    end
  end

  xpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage selects, one register set per stage, loaded a cycle ahead
  assign span32_index = phase + 6'(1 - SPAN32_START);
  assign span16_index = phase + 6'(1 - SPAN16_START);
  assign span8_index = phase + 6'(1 - SPAN8_START);
  assign span4_index = phase + 6'(1 - SPAN4_START);
  assign span2_index = phase + 6'(1 - SPAN2_START);
  assign span1_index = phase + 6'(1 - SPAN1_START);

  always_ff @(posedge clk) begin
    span32_second <= span32_index[5];
    span16_second <= span16_index[4];
    span16_rotate <= span16_index[5];
    span8_second <= span8_index[3];
    span4_second <= span4_index[2];
    span4_rotate <= span4_index[3];
    span2_second <= span2_index[1];
    span1_second <= span1_index[0];
    span1_rotate <= span1_index[1];
    twiddle0_position <= phase + 6'(2 - TWIDDLE0_START);
    twiddle1_position <= phase + 6'(2 - TWIDDLE1_START);
    write_address <= phase[4:0];
    read_address <= phase[4:0] + 5'd3;
  end

  // direction for the output conjugation
  always_ff @(posedge clk) begin
    if (phase == 6'(ROUND_START - 1))
      round_inverse <= exit_inverse;
  end

  // output control
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (phase == 6'(ENGINE_LATENCY - 1))
      out_valid <= exit_valid;
  end

  always_ff @(posedge clk) begin
    if (phase == 6'(ENGINE_LATENCY - 1)) begin
      out_inverse <= exit_inverse;
      out_tag <= exit_tag;
    end
    out_position <= phase + 6'(1 - ENGINE_LATENCY);
  end

  // The input register stays on clk, because the gate opens only in the
  // cycle after point 0 is on the port.
  always_ff @(posedge clk) begin
    input_i <= in_data[31:16];
    input_q <= in_data[15:0];
    convert_inverse <= in_inverse;
  end

  // a = 16 x, or (16 ZI, -16 ZQ) for an inverse block
  assign conjugate_q = convert_inverse ? -17'(input_q) : 17'(input_q);

  always_ff @(posedge gated_clk) begin
    convert_i <= {{3{input_i[15]}}, input_i, 4'd0};
    convert_q <= {{2{conjugate_q[16]}}, conjugate_q, 4'd0};
  end

  // level 0
  xpc_fft_first_butterfly_ram u_span32 (
    .clk           (gated_clk),
    .second_half   (span32_second),
    .write_address (write_address),
    .read_address  (read_address),
    .in_i          (convert_i),
    .in_q          (convert_q),
    .out_i         (span32_i),
    .out_q         (span32_q)
  );

  xpc_fft_second_butterfly #(.DEPTH(16)) u_span16 (
    .clk         (gated_clk),
    .second_half (span16_second),
    .rotate      (span16_rotate),
    .in_i        (span32_i),
    .in_q        (span32_q),
    .out_i       (span16_i),
    .out_q       (span16_q)
  );

  xpc_fft_twiddle #(.LEVEL(0)) u_twiddle0 (
    .clk        (gated_clk),
    .position   (twiddle0_position),
    .one_i      (booth0[0]),
    .two_i      (booth0[1]),
    .negative_i (booth0[2]),
    .one_q      (booth0[3]),
    .two_q      (booth0[4]),
    .negative_q (booth0[5])
  );

  xpc_fft_multiply u_multiply0 (
    .clk        (gated_clk),
    .in_i       (span16_i),
    .in_q       (span16_q),
    .one_i      (booth0[0]),
    .two_i      (booth0[1]),
    .negative_i (booth0[2]),
    .one_q      (booth0[3]),
    .two_q      (booth0[4]),
    .negative_q (booth0[5]),
    .out_i      (twiddle0_i),
    .out_q      (twiddle0_q)
  );

  // level 1
  xpc_fft_first_butterfly #(.DEPTH(8)) u_span8 (
    .clk         (gated_clk),
    .second_half (span8_second),
    .in_i        (twiddle0_i),
    .in_q        (twiddle0_q),
    .out_i       (span8_i),
    .out_q       (span8_q)
  );

  xpc_fft_second_butterfly #(.DEPTH(4)) u_span4 (
    .clk         (gated_clk),
    .second_half (span4_second),
    .rotate      (span4_rotate),
    .in_i        (span8_i),
    .in_q        (span8_q),
    .out_i       (span4_i),
    .out_q       (span4_q)
  );

  xpc_fft_twiddle #(.LEVEL(1)) u_twiddle1 (
    .clk        (gated_clk),
    .position   (twiddle1_position),
    .one_i      (booth1[0]),
    .two_i      (booth1[1]),
    .negative_i (booth1[2]),
    .one_q      (booth1[3]),
    .two_q      (booth1[4]),
    .negative_q (booth1[5])
  );

  xpc_fft_multiply u_multiply1 (
    .clk        (gated_clk),
    .in_i       (span4_i),
    .in_q       (span4_q),
    .one_i      (booth1[0]),
    .two_i      (booth1[1]),
    .negative_i (booth1[2]),
    .one_q      (booth1[3]),
    .two_q      (booth1[4]),
    .negative_q (booth1[5]),
    .out_i      (twiddle1_i),
    .out_q      (twiddle1_q)
  );

  // level 2
  xpc_fft_first_butterfly #(.DEPTH(2)) u_span2 (
    .clk         (gated_clk),
    .second_half (span2_second),
    .in_i        (twiddle1_i),
    .in_q        (twiddle1_q),
    .out_i       (span2_i),
    .out_q       (span2_q)
  );

  xpc_fft_second_butterfly #(.DEPTH(1)) u_span1 (
    .clk         (gated_clk),
    .second_half (span1_second),
    .rotate      (span1_rotate),
    .in_i        (span2_i),
    .in_q        (span2_q),
    .out_i       (span1_i),
    .out_q       (span1_q)
  );

  // round(a / 16), with the inverse Q negated first: (~aQ + 9) >> 4 is (8 - aQ) >> 4
  assign round_operand_q = round_inverse ? ~24'(span1_q) : 24'(span1_q);

  always_ff @(posedge gated_clk) begin
    rounded_i <= output_clamp(24'(span1_i) + 24'sd8);
    rounded_q <= output_clamp(round_operand_q + 24'sd8 + 24'(round_inverse));
  end

  if (PAD == 0) begin : g_direct
    assign out_data = {rounded_i, rounded_q};
  end else begin : g_pad
    logic [31:0] pad [PAD];

    always_ff @(posedge gated_clk) begin
      pad[0] <= {rounded_i, rounded_q};
      for (int stage = 1; stage < PAD; stage++)
        pad[stage] <= pad[stage - 1];
    end

    assign out_data = pad[PAD - 1];
  end

endmodule
