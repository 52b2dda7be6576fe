// Coefficient banks and LMS update
//
// Bank b mod 2 holds bin b's matrix, eight 64-bit words of two entries. The
// lanes read in the even cycles; LMS writes and table accesses use the odd
// ones. A beat reaches the LMS three cycles before the lane reads word 2c of
// its bin, so the old coefficients are taken from that read as they pass and
// the two updated words go back into the next free odd slots of the bank.
module xpc_lms #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lane coefficient reads, start one cycle before word 0 is read
  input  logic [LANES-1:0]       coef_step,
  input  logic [LANES-1:0][5:0]  coef_bin,
  output logic [LANES-1:0][63:0] coef_data,

  // held spectra, bank c's word in bits 64c + 63 .. 64c
  input  logic [255:0]           held_data,
  input  logic [1:0]             held_load,

  // loopback beats that adapt
  input  logic                   beat_valid,
  input  logic [31:0]            beat_data,
  input  logic [1:0]             beat_channel,
  input  logic [5:0]             beat_bin,
  input  logic [3:0]             beat_step,

  // coefficient table port
  input  logic                   table_read,
  input  logic                   table_stage,
  input  logic                   table_write,
  input  logic                   table_bank,
  input  logic [7:0]             table_address,
  input  logic                   table_half,
  input  logic [31:0]            table_write_data,
  output logic [31:0]            table_read_data,

  output logic                   inflight
);

  localparam int DATA_GROUPS = 3;
  localparam int GROUP_BITS = 22;

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'h7fff;
    else if (value < -21'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // lane read sequencers, word w of the bin in cycle 2w after the start
  logic [LANES-1:0]      issue;
  logic [LANES-1:0][2:0] issue_word;
  logic [LANES-1:0][5:0] issue_bin;

  for (genvar l = 0; l < LANES; l++) begin : g_sequencer
    logic       active;
    logic       odd;
    logic [2:0] word;
    logic [5:0] bin;

    assign issue[l] = coef_step[l] | (active & odd);
    assign issue_word[l] = coef_step[l] ? 3'd0 : word;
    assign issue_bin[l] = coef_step[l] ? coef_bin[l] : bin;

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        odd <= 1'b0;
        word <= '0;
      end else if (coef_step[l]) begin
        active <= 1'b1;
        odd <= 1'b0;
        word <= 3'd1;
      end else if (active) begin
        odd <= ~odd;
        if (odd) begin
          word <= word + 1'b1;
          if (word == 3'd7)
            active <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (coef_step[l])
        bin <= coef_bin[l];
    end
  end

  // update pipeline valids
  logic       second_pending;
  logic       op_valid;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;
  logic       shift_valid;
  logic       round_valid;
  logic       result_valid;
  logic       hold_valid;
  logic       op_odd;
  logic       a_odd;
  logic       b_odd;
  logic       c_odd;
  logic       shift_odd;
  logic       round_odd;
  logic       result_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      op_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      shift_valid <= 1'b0;
      round_valid <= 1'b0;
      result_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      second_pending <= beat_valid;
      op_valid <= beat_valid | second_pending;
      a_valid <= op_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      shift_valid <= c_valid;
      round_valid <= shift_valid;
      result_valid <= round_valid;
      hold_valid <= result_valid & result_odd;
    end
  end

  always_ff @(posedge clk) begin
    op_odd <= ~beat_valid;
    a_odd <= op_odd;
    b_odd <= a_odd;
    c_odd <= b_odd;
    shift_odd <= c_odd;
    round_odd <= shift_odd;
    result_odd <= round_odd;
  end

  assign inflight = beat_valid | second_pending | op_valid | a_valid | b_valid | c_valid | shift_valid | round_valid | result_valid | hold_valid;

  // datapath clock
  logic gated_clk;
  logic datapath_enable;

  assign datapath_enable = inflight;

  xpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // held spectra, one word pair for each lane position; each copy has its
  // own clock gate, opened only in the cycle that loads it
  logic [1:0][255:0] held;

  for (genvar l = 0; l < 2; l++) begin : g_held
    logic held_clk;

    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_load[l]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    logic [255:0] words;

    always_ff @(posedge held_clk) begin
      words <= held_data;
    end

    assign held[l] = words;
  end

  // operand stage: the beat's word 2c, then word 2c + 1 in the next cycle
  logic        second_lane;
  logic        second_half;
  logic [6:0]  second_address;
  logic        select_lane;
  logic        select_half;
  logic        select_second;
  logic [3:0][31:0] held_values;

  assign select_lane = beat_valid ? beat_bin[0] : second_lane;
  assign select_half = beat_valid ? beat_bin[5] : second_half;
  assign select_second = ~beat_valid;

  for (genvar k = 0; k < 4; k++) begin : g_held_value
    assign held_values[k] = select_half ? held[select_lane][64*k +: 32] : held[select_lane][64*k + 32 +: 32];
  end

  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic [31:0]        x_a;
  logic [31:0]        x_b;
  logic [7:0]         op_address;
  logic               op_bank;
  logic [3:0]         op_step;
  logic [31:0]        held_channel;

  assign held_channel = held_values[beat_channel];

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      error_re <= 17'(signed'(held_channel[31:16])) - 17'(signed'(beat_data[31:16]));
      error_im <= 17'(signed'(held_channel[15:0])) - 17'(signed'(beat_data[15:0]));
      second_lane <= beat_bin[0];
      second_half <= beat_bin[5];
      second_address <= {beat_bin[5:1], beat_channel};
      op_step <= beat_step;
    end
    x_a <= select_second ? held_values[2] : held_values[0];
    x_b <= select_second ? held_values[3] : held_values[1];
    op_address <= beat_valid ? {beat_bin[5:1], beat_channel, 1'b0} : {second_address, 1'b1};
    op_bank <= select_lane;
  end

  // word address and bank along the pipeline
  logic [7:0] a_address;
  logic       a_bank;
  logic [3:0] a_step;
  logic [7:0] b_address;
  logic       b_bank;
  logic [3:0] b_step;
  logic [7:0] c_address;
  logic       c_bank;
  logic [3:0] c_step;
  logic [7:0] shift_address;
  logic       shift_bank;
  logic [7:0] round_address;
  logic       round_bank;

  always_ff @(posedge gated_clk) begin
    a_address <= op_address;
    a_bank <= op_bank;
    a_step <= op_step;
    b_address <= a_address;
    b_bank <= a_bank;
    b_step <= a_step;
    c_address <= b_address;
    c_bank <= b_bank;
    c_step <= b_step;
    shift_address <= c_address;
    shift_bank <= c_bank;
    round_address <= shift_address;
    round_bank <= shift_bank;
  end

  // cycles 1 to 5, one copy for each entry of the word
  logic [1:0][19:0] delta_re;
  logic [1:0][19:0] delta_im;

  for (genvar n = 0; n < 2; n++) begin : g_entry
    logic [31:0]       x;
    logic signed [7:0] x_i_high;
    logic signed [7:0] x_q_high;
    logic signed [8:0] x_i_low;
    logic signed [8:0] x_q_low;

    assign x = (n == 0) ? x_a : x_b;
    assign x_i_high = x[31:24];
    assign x_q_high = x[15:8];
    assign x_i_low = {1'b0, x[23:16]};
    assign x_q_low = {1'b0, x[7:0]};

    // cycle 1: partial products e * conj(x), x split into a signed high and
    // an unsigned low byte
    logic signed [24:0] re_i_high;
    logic signed [24:0] re_i_low;
    logic signed [24:0] im_q_high;
    logic signed [24:0] im_q_low;
    logic signed [24:0] im_i_high;
    logic signed [24:0] im_i_low;
    logic signed [24:0] re_q_high;
    logic signed [24:0] re_q_low;

    always_ff @(posedge gated_clk) begin
      re_i_high <= error_re * x_i_high;
      re_i_low <= error_re * x_i_low;
      im_q_high <= error_im * x_q_high;
      im_q_low <= error_im * x_q_low;
      im_i_high <= error_im * x_i_high;
      im_i_low <= error_im * x_i_low;
      re_q_high <= error_re * x_q_high;
      re_q_low <= error_re * x_q_low;
    end

    // cycle 2: real part eI xI + eQ xQ, imaginary part eQ xI - eI xQ
    logic signed [25:0] re_high;
    logic signed [25:0] re_low;
    logic signed [25:0] im_high;
    logic signed [25:0] im_low;

    always_ff @(posedge gated_clk) begin
      re_high <= 26'(re_i_high) + 26'(im_q_high);
      re_low <= 26'(re_i_low) + 26'(im_q_low);
      im_high <= 26'(im_i_high) - 26'(re_q_high);
      im_low <= 26'(im_i_low) - 26'(re_q_low);
    end

    // cycle 3: product divided by 2^15, rounded down; the bits below do not
    // reach a rounding at 2^16 or above
    logic signed [26:0] upper_re;
    logic signed [26:0] upper_im;
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;

    assign upper_re = 27'(re_high) + 27'(signed'(re_low[25:8]));
    assign upper_im = 27'(im_high) + 27'(signed'(im_low[25:8]));

    always_ff @(posedge gated_clk) begin
      scaled_re <= upper_re[26:7];
      scaled_im <= upper_im[26:7];
    end

    // cycle 4: shift by STEP
    logic signed [19:0] shifted_re;
    logic signed [19:0] shifted_im;

    always_ff @(posedge gated_clk) begin
      shifted_re <= scaled_re >>> c_step;
      shifted_im <= scaled_im >>> c_step;
    end

    // cycle 5: round half up, the last halving step
    logic signed [19:0] rounded_re;
    logic signed [19:0] rounded_im;

    always_ff @(posedge gated_clk) begin
      rounded_re <= (shifted_re + 20'sd1) >>> 1;
      rounded_im <= (shifted_im + 20'sd1) >>> 1;
    end

    assign delta_re[n] = rounded_re;
    assign delta_im[n] = rounded_im;
  end

  // coefficient banks and their read registers
  logic [1:0][63:0] coef_read_word;

  // cycle 6: add to the coefficients the lane has just read
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic [63:0] result_word;
  logic [7:0]  result_address;
  logic        result_bank;
  logic [63:0] hold_word;
  logic [7:0]  hold_address;
  logic        hold_bank;

  assign old_word = coef_read_word[round_bank];

  for (genvar n = 0; n < 2; n++) begin : g_add
    logic signed [15:0] old_re;
    logic signed [15:0] old_im;
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;

    assign old_re = old_word[63 - 32*n -: 16];
    assign old_im = old_word[47 - 32*n -: 16];
    assign sum_re = 21'(old_re) + 21'(signed'(delta_re[n]));
    assign sum_im = 21'(old_im) + 21'(signed'(delta_im[n]));
    assign new_word[63 - 32*n -: 32] = {saturate(sum_re), saturate(sum_im)};
  end

  always_ff @(posedge gated_clk) begin
    if (round_valid) begin
      result_word <= new_word;
      result_address <= round_address;
      result_bank <= round_bank;
    end
    if (result_valid & result_odd) begin
      hold_word <= result_word;
      hold_address <= result_address;
      hold_bank <= result_bank;
    end
  end

  // table write staging, the 32-bit entry merged into the word just read
  logic [63:0] stage_word;
  logic [63:0] table_word;

  assign table_word = coef_read_word[table_bank];
  assign table_read_data = table_half ? table_word[31:0] : table_word[63:32];

  always_ff @(posedge clk) begin
    if (table_stage) begin
      if (table_half)
        stage_word <= {table_word[63:32], table_write_data};
      else
        stage_word <= {table_write_data, table_word[31:0]};
    end
  end

  // LANES = 1 reads both banks from one lane; the bank of the step stays
  // selected from its word 0 until its word 7 has been taken
  logic [1:0] step_delay;
  logic       step_bank;
  logic       lane_bank;

  always_ff @(posedge clk) begin
    if (rst)
      step_delay <= '0;
    else
      step_delay <= {step_delay[0], coef_step[0]};
  end

  always_ff @(posedge clk) begin
    if (coef_step[0])
      step_bank <= coef_bin[0][0];
    if (step_delay[1])
      lane_bank <= step_bank;
  end

  if (LANES == 2) begin : g_lane_data_two
    assign coef_data[0] = coef_read_word[0];
    assign coef_data[1] = coef_read_word[1];
  end else begin : g_lane_data_one
    assign coef_data[0] = coef_read_word[lane_bank];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       lane_issue;
    logic [7:0] lane_address;
    logic       result_write;
    logic       hold_write;
    logic       table_read_here;
    logic       table_write_here;

    if (LANES == 2) begin : g_issue_two
      assign lane_issue = issue[b];
      assign lane_address = {issue_bin[b][5:1], issue_word[b]};
    end else begin : g_issue_one
      assign lane_issue = issue[0] & (issue_bin[0][0] == b[0]);
      assign lane_address = {issue_bin[0][5:1], issue_word[0]};
    end

    assign result_write = result_valid & ~result_odd & (result_bank == b[0]);
    assign hold_write = hold_valid & (hold_bank == b[0]);
    assign table_read_here = table_read & (table_bank == b[0]);
    assign table_write_here = table_write & (table_bank == b[0]);

    // LMS write selects, registered a cycle ahead in copies
    logic result_next;
    logic hold_next;

    assign result_next = round_valid & ~round_odd & (round_bank == b[0]);
    assign hold_next = result_valid & result_odd & (result_bank == b[0]);

    // input registers
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;
    logic        access_read;
    logic        read_done;

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        access_read <= 1'b0;
        read_done <= 1'b0;
      end else begin
        ram_enable <= lane_issue | result_write | hold_write | table_read_here | table_write_here;
        ram_write <= ~lane_issue & (result_write | hold_write | (~table_read_here & table_write_here));
        access_read <= lane_issue | (~result_write & ~hold_write & table_read_here);
        read_done <= access_read;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_issue)
        ram_address <= lane_address;
      else if (result_write)
        ram_address <= result_address;
      else if (hold_write)
        ram_address <= hold_address;
      else
        ram_address <= table_address;
    end

    for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
      localparam int LOW = g * GROUP_BITS;
      localparam int WIDTH = (g == DATA_GROUPS - 1) ? 64 - LOW : GROUP_BITS;

      (* keep *) logic use_result;
      (* keep *) logic use_hold;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          use_result <= 1'b0;
        else
          use_result <= result_next;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          use_hold <= 1'b0;
        else
          use_hold <= hold_next;
      end

      always_ff @(posedge clk) begin
        if (use_result)
          ram_write_data[LOW +: WIDTH] <= result_word[LOW +: WIDTH];
        else if (use_hold)
          ram_write_data[LOW +: WIDTH] <= hold_word[LOW +: WIDTH];
        else
          ram_write_data[LOW +: WIDTH] <= stage_word[LOW +: WIDTH];
      end
    end

    xpc_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );

    // read register beside the bank
    always_ff @(posedge clk) begin
      if (read_done)
        coef_read_word[b] <= ram_read_data;
    end

    // lane reads in even cycles, everything else in odd ones
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(lane_issue & (result_write | hold_write | table_read_here | table_write_here)));
        assert (!(result_write & (hold_write | table_read_here | table_write_here)));
        assert (!(hold_write & (table_read_here | table_write_here)));
      end
    end
  end

endmodule
