// Coefficient banks and LMS update
//
// Bank b mod 2 holds bin b's matrix, eight 64-bit words of two entries. The
// lanes read in the even cycles, and LMS writes and table accesses use the
// odd ones. A beat reaches the LMS three cycles before the lane reads word 2c
// of its bin, so the old coefficients are taken from that read as they pass
// and the two updated words go back into the next free odd slots of the bank.
// The multipliers take LANES of the beat's four entries a cycle, which is
// just the rate at which LANES lanes send beats.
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

  // entries taken a cycle, operand turns a beat, and stages up to the add
  localparam int ENTRIES = LANES;
  localparam int TURNS = 4 / ENTRIES;
  localparam int TW = $clog2(TURNS);
  localparam int DEPTH = (ENTRIES == 2) ? 6 : 5;

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'h7fff;
    else if (value < -21'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // lane read sequencers, word w of the bin in cycle 2w after the start
  logic [LANES-1:0]      request;
  logic [LANES-1:0][2:0] request_word;
  logic [LANES-1:0][5:0] request_bin;

  for (genvar l = 0; l < LANES; l++) begin : g_sequencer
    logic       active;
    logic       odd;
    logic [2:0] word;
    logic [5:0] bin;

    assign request[l] = coef_step[l] | (active & odd);
    assign request_word[l] = coef_step[l] ? 3'd0 : word;
    assign request_bin[l] = coef_step[l] ? coef_bin[l] : bin;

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

  // operand turns, the first in the beat's own cycle
  logic [TW-1:0] turn_count;
  logic          turn_take;
  logic [TW-1:0] turn;
  logic [1:0]    turn_entry;

  assign turn_take = beat_valid | (turn_count != '0);
  assign turn = beat_valid ? '0 : turn_count;
  assign turn_entry = 2'(ENTRIES * turn);

  always_ff @(posedge clk) begin
    if (rst)
      turn_count <= '0;
    else if (turn_take)
      turn_count <= TW'(turn + 1'b1);
  end

  // stage valids, stage 0 holds the operands
  logic [DEPTH-1:0] stage_valid;
  logic             finish;
  logic             defer;
  logic             result_valid;
  logic             result_defer;
  logic             hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], turn_take};
      result_valid <= finish;
    end
  end

  assign inflight = turn_take | (|stage_valid) | result_valid | hold_valid;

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

  // stage 0: the error from the beat, then ENTRIES held entries each turn
  logic             turn_lane;
  logic             turn_half;
  logic             select_lane;
  logic             select_half;
  logic [3:0][31:0] held_values;
  logic [31:0]      held_channel;

  assign select_lane = beat_valid ? beat_bin[0] : turn_lane;
  assign select_half = beat_valid ? beat_bin[5] : turn_half;

  for (genvar k = 0; k < 4; k++) begin : g_held_value
    assign held_values[k] = select_half ? held[select_lane][64*k +: 32] : held[select_lane][64*k + 32 +: 32];
  end

  // The error is loaded only with a beat, so its word is selected by the
  // beat's bin alone, which keeps beat_valid off the subtraction path.
  logic [3:0][31:0] beat_values;

  for (genvar k = 0; k < 4; k++) begin : g_beat_value
    assign beat_values[k] = beat_bin[5] ? held[beat_bin[0]][64*k +: 32] : held[beat_bin[0]][64*k + 32 +: 32];
  end

  assign held_channel = beat_values[beat_channel];

  logic signed [16:0]       error_re;
  logic signed [16:0]       error_im;
  logic [ENTRIES-1:0][31:0] operand;
  logic [DEPTH-1:0][1:0]    stage_entry;
  logic [DEPTH-1:0][6:0]    stage_row;
  logic [DEPTH-1:0]         stage_bank;
  logic [DEPTH-1:0][3:0]    stage_step;

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      error_re <= 17'(signed'(held_channel[31:16])) - 17'(signed'(beat_data[31:16]));
      error_im <= 17'(signed'(held_channel[15:0])) - 17'(signed'(beat_data[15:0]));
      turn_lane <= beat_bin[0];
      turn_half <= beat_bin[5];
      stage_row[0] <= {beat_bin[5:1], beat_channel};
      stage_bank[0] <= beat_bin[0];
      stage_step[0] <= beat_step;
    end
    stage_entry[0] <= turn_entry;
    stage_entry[DEPTH-1:1] <= stage_entry[DEPTH-2:0];
    stage_row[DEPTH-1:1] <= stage_row[DEPTH-2:0];
    stage_bank[DEPTH-1:1] <= stage_bank[DEPTH-2:0];
    stage_step[DEPTH-1:1] <= stage_step[DEPTH-2:0];
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_operand
    always_ff @(posedge gated_clk) begin
      operand[n] <= held_values[ENTRIES * turn + n];
    end
  end

  // stages 1 to 4, one copy for each entry taken in a cycle
  logic [ENTRIES-1:0][19:0] delta_re;
  logic [ENTRIES-1:0][19:0] delta_im;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    // stages 1 and 2: real part eI xI + eQ xQ, imaginary part eQ xI - eI xQ
    logic signed [25:0] re_high;
    logic signed [25:0] re_low;
    logic signed [25:0] im_high;
    logic signed [25:0] im_low;

    xpc_complex_partial #(
      .A_WIDTH   (17),
      .CONJUGATE (1'b1)
    ) u_partial (
      .clk     (gated_clk),
      .a_re    (error_re),
      .a_im    (error_im),
      .b       (operand[n]),
      .re_high (re_high),
      .re_low  (re_low),
      .im_high (im_high),
      .im_low  (im_low)
    );

    // stage 3: product divided by 2^15, rounded down; the bits below do not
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

    // stage 4: shift by STEP, one halving step left for the add
    logic signed [19:0] shifted_re;
    logic signed [19:0] shifted_im;

    always_ff @(posedge gated_clk) begin
      shifted_re <= scaled_re >>> stage_step[3];
      shifted_im <= scaled_im >>> stage_step[3];
    end

    // With two entries a cycle the second word's deltas would be ready a
    // cycle before the lane has read that word, so both words wait here.
    if (DEPTH == 6) begin : g_wait
      logic [19:0] waited_re;
      logic [19:0] waited_im;

      always_ff @(posedge gated_clk) begin
        waited_re <= shifted_re;
        waited_im <= shifted_im;
      end

      assign delta_re[n] = waited_re;
      assign delta_im[n] = waited_im;
    end else begin : g_direct
      assign delta_re[n] = shifted_re;
      assign delta_im[n] = shifted_im;
    end
  end

  // coefficient banks and their read registers
  logic [1:0][63:0] coef_read_word;

  // Add stage: the deltas go onto the coefficients the lane has just read.
  // The last halving step rounds half up, so its bit 0 enters as the carry.
  logic                     add_low;
  logic [63:0]              old_word;
  logic [ENTRIES-1:0][31:0] new_entry;

  assign add_low = stage_entry[DEPTH-1][0];
  assign old_word = coef_read_word[stage_bank[DEPTH-1]];

  for (genvar n = 0; n < ENTRIES; n++) begin : g_add
    logic               low;
    logic [31:0]        old_entry;
    logic signed [15:0] old_re;
    logic signed [15:0] old_im;
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;

    assign low = (n == 1) | add_low;
    assign old_entry = low ? old_word[31:0] : old_word[63:32];
    assign old_re = old_entry[31:16];
    assign old_im = old_entry[15:0];
    assign sum_re = 21'(old_re) + 21'(signed'(delta_re[n][19:1])) + 21'(delta_re[n][0]);
    assign sum_im = 21'(old_im) + 21'(signed'(delta_im[n][19:1])) + 21'(delta_im[n][0]);
    assign new_entry[n] = {saturate(sum_re), saturate(sum_im)};
  end

  // result word, one half at a time with one entry a cycle
  logic [63:0] result_word;
  logic [7:0]  result_address;
  logic        result_bank;

  for (genvar h = 0; h < 2; h++) begin : g_result
    localparam int SOURCE = (ENTRIES == 2) ? h : 0;

    logic load;

    assign load = stage_valid[DEPTH-1] & ((ENTRIES == 2) | (add_low == h[0]));

    always_ff @(posedge gated_clk) begin
      if (load)
        result_word[63 - 32*h -: 32] <= new_entry[SOURCE];
    end
  end

  // With two entries a cycle the second word is complete in a lane slot and
  // waits a cycle in the hold register. With one entry a cycle both words
  // are complete in free slots.
  assign finish = stage_valid[DEPTH-1] & ((ENTRIES == 2) | add_low);
  assign defer = (ENTRIES == 2) & stage_entry[DEPTH-1][1];

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      result_address <= {stage_row[DEPTH-1], stage_entry[DEPTH-1][1]};
      result_bank <= stage_bank[DEPTH-1];
      result_defer <= defer;
    end
  end

  logic [63:0] hold_word;
  logic [7:0]  hold_address;
  logic        hold_bank;

  if (ENTRIES == 2) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst)
        hold_valid <= 1'b0;
      else
        hold_valid <= result_valid & result_defer;
    end

    always_ff @(posedge gated_clk) begin
      if (result_valid & result_defer) begin
        hold_word <= result_word;
        hold_address <= result_address;
        hold_bank <= result_bank;
      end
    end
  end else begin : g_no_hold
    assign hold_valid = 1'b0;
    assign hold_word = '0;
    assign hold_address = '0;
    assign hold_bank = 1'b0;
  end

  // beats come at least TURNS cycles apart
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(beat_valid & (turn_count != '0)));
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
    logic       lane_request;
    logic [7:0] lane_address;
    logic       result_write;
    logic       hold_write;
    logic       table_read_here;
    logic       table_write_here;

    if (LANES == 2) begin : g_request_two
      assign lane_request = request[b];
      assign lane_address = {request_bin[b][5:1], request_word[b]};
    end else begin : g_request_one
      assign lane_request = request[0] & (request_bin[0][0] == b[0]);
      assign lane_address = {request_bin[0][5:1], request_word[0]};
    end

    assign result_write = result_valid & ~result_defer & (result_bank == b[0]);
    assign hold_write = hold_valid & (hold_bank == b[0]);
    assign table_read_here = table_read & (table_bank == b[0]);
    assign table_write_here = table_write & (table_bank == b[0]);

    // LMS write selects, registered a cycle ahead in copies
    logic result_next;
    logic hold_next;

    assign result_next = finish & ~defer & (stage_bank[DEPTH-1] == b[0]);
    assign hold_next = result_valid & result_defer & (result_bank == b[0]);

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
        ram_enable <= lane_request | result_write | hold_write | table_read_here | table_write_here;
        ram_write <= ~lane_request & (result_write | hold_write | (~table_read_here & table_write_here));
        access_read <= lane_request | (~result_write & ~hold_write & table_read_here);
        read_done <= access_read;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_request)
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
        assert (!(lane_request & (result_write | hold_write | table_read_here | table_write_here)));
        assert (!(result_write & (hold_write | table_read_here | table_write_here)));
        assert (!(hold_write & (table_read_here | table_write_here)));
      end
    end
  end

endmodule
