// Lane pass control
//
// We count pass cycles from pass_start and decode the fixed pass schedule
// (lane steps, held-slot reads, held copies) two cycles ahead of the memory
// access, so every command leaves from a register. The configuration is
// sampled at pass_start. The table port also lives here: a request waits for
// its commit point, takes its data from the lane's read of the word, or runs
// in a free slot when no pass is running.
module xpc_pass_control
  import xpc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // sequencer
  input  logic                  pass_start,
  input  logic [1:0]            pass_slot,
  input  logic [7:0]            pass_frame,

  // configuration and status
  input  logic                  cfg_lms_enable,
  input  logic [3:0]            cfg_step,
  input  logic                  capture_request,
  output logic                  capture_taken,
  output logic                  held_valid,
  output logic [7:0]            held_frame,
  output logic                  lms_busy,
  output logic                  pass_adapt,
  output logic [3:0]            pass_step,
  input  logic                  lms_inflight,
  input  logic                  loopback_inflight,

  // table port
  input  logic                  table_request,
  input  logic                  table_write,
  input  logic                  table_is_coef,
  input  logic [9:0]            table_index,
  input  logic [31:0]           table_write_data,
  input  logic                  table_cancel,
  output logic                  table_done,
  output logic                  table_error,
  output logic [31:0]           table_read_data,

  // spectrum bank commands
  output logic [1:0]            bank_read,
  output logic [6:0]            bank_read_address,
  output logic                  bank_read_half,
  output logic                  bank_copy,
  output logic [6:0]            bank_copy_address,

  // lane steps
  output logic [LANES-1:0]      lane_step,
  output logic [LANES-1:0][5:0] lane_bin,
  output logic [LANES-1:0][6:0] lane_tag,

  // coefficient reads and held spectra for the LMS
  output logic [LANES-1:0]      coef_step,
  output logic [LANES-1:0][5:0] coef_bin,
  output logic [1:0]            held_load,

  // coefficient table commands
  output logic                  coef_read,
  output logic                  coef_stage,
  output logic                  coef_write,
  output logic                  coef_bank,
  output logic [7:0]            coef_address,
  output logic                  coef_half,
  output logic [31:0]           coef_write_data,
  input  logic [31:0]           coef_read_data,

  // phasor table commands
  output logic                  phasor_access,
  output logic                  phasor_write,
  output logic [7:0]            phasor_address,
  output logic [31:0]           phasor_write_data,
  input  logic [31:0]           phasor_read_data
);

  localparam int PERIOD = frame_cycles(LANES);
  localparam int CW = $clog2(PERIOD);
  localparam int STEPS = 64 / LANES;
  localparam int GROUP = 64 / LANES;
  localparam int GW = $clog2(GROUP);

  // second held copy: two-lane step 2k + 1's word is read 2 (two lanes) or
  // 16 (one lane) cycles after step 2k's
  localparam int COPY_SECOND = (LANES == 2) ? 13 : 25;

  // decode cycle of the coefficient commit in the last lane step
  localparam int COMMIT_DECODE = 16 * (STEPS - 1) + 7;

  // last lane coefficient read and last rotator read, in pass cycles
  localparam int LANE_TAIL = PERIOD + 24;
  localparam int ROTATOR_TAIL = PERIOD + 16;

  // phasor writes land in cycle 16, between the previous pass's last
  // rotator read (cycle 15 of this pass) and this pass's first (cycle 17)
  localparam int PHASOR_DECODE = 14;

  localparam logic [2:0] RUN_READ = 3'd0;
  localparam logic [2:0] RUN_MODIFY = 3'd1;
  localparam logic [2:0] RUN_SNOOP_READ = 3'd2;
  localparam logic [2:0] RUN_SNOOP_WRITE = 3'd3;
  localparam logic [2:0] RUN_PHASOR_READ = 3'd4;
  localparam logic [2:0] RUN_PHASOR_WRITE = 3'd5;

  // pass cycle count
  logic [CW-1:0] cycle;
  logic [CW-1:0] now;
  logic          live;
  logic          live_now;

  assign now = pass_start ? '0 : cycle;
  assign live_now = pass_start | live;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      live <= 1'b0;
    end else begin
      cycle <= now + 1'b1;
      if (pass_start)
        live <= 1'b1;
      else if (now == CW'(PERIOD - 1))
        live <= 1'b0;
    end
  end

  // sampled at pass start
  logic       capture_pass;
  logic [1:0] slot;
  logic       adapt_sample;
  logic       adapt_now;
  logic       capture_now;

  assign adapt_sample = cfg_lms_enable & held_valid & ~capture_request;
  assign adapt_now = pass_start ? adapt_sample : pass_adapt;
  assign capture_now = pass_start ? capture_request : capture_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_adapt <= 1'b0;
      capture_pass <= 1'b0;
      capture_taken <= 1'b0;
      held_valid <= 1'b0;
      held_frame <= '0;
      pass_step <= 4'd8;
      slot <= '0;
    end else begin
      capture_taken <= pass_start & capture_request;
      if (pass_start) begin
        pass_adapt <= adapt_sample;
        capture_pass <= capture_request;
        pass_step <= cfg_step;
        slot <= pass_slot;
        if (capture_request) begin
          held_valid <= 1'b1;
          held_frame <= pass_frame;
        end
      end else if (now == CW'(PERIOD - 1)) begin
        pass_adapt <= 1'b0;
        capture_pass <= 1'b0;
      end
    end
  end

  assign lms_busy = pass_adapt | lms_inflight | loopback_inflight;

  // Schedule decode, two cycles ahead of each access. Lane l reads step j's
  // spectra in pass cycle 16j + 8 + 2l. Group k of two spectrum words reads
  // the held slot in cycles GROUP k + 2 and + 4 and copies it in + 12 and
  // + 16 (+ 28 with one lane), right behind the lane reads of those words.
  logic [3:0]    step_cycle;
  logic [GW-1:0] group_cycle;
  logic [3:0]    group_index;
  logic          token_valid;
  logic          token_lane;
  logic [4:0]    token_pair;
  logic          token_last;
  logic [5:0]    token_bin;
  logic          held_read_due;
  logic          copy_due;

  assign step_cycle = now[3:0];
  assign group_cycle = now[GW-1:0];
  assign group_index = now[CW-1:GW];

  if (LANES == 2) begin : g_two_lanes
    assign token_valid = live_now & ((step_cycle == 4'd6) | (step_cycle == 4'd8));
    assign token_lane = (step_cycle == 4'd8);
    assign token_pair = now[8:4];
  end else begin : g_one_lane
    assign token_valid = live_now & (step_cycle == 4'd6);
    assign token_lane = now[4];
    assign token_pair = now[9:5];
  end

  // step j handles bins 2m and 2m + 1, m = j/2 or 16 + (j - 1)/2
  assign token_bin = {token_pair[0], token_pair[4:1], token_lane};
  assign token_last = (now[CW-1:4] == (CW - 4)'(STEPS - 1));

  assign held_read_due = live_now & adapt_now & ((group_cycle == GW'(0)) | (group_cycle == GW'(2)));
  assign copy_due = live_now & capture_now & ((group_cycle == GW'(9)) | (group_cycle == GW'(COPY_SECOND)));

  // bank commands, one copy for each pair of banks
  for (genvar g = 0; g < 2; g++) begin : g_bank_read
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        bank_read[g] <= 1'b0;
      else
        bank_read[g] <= token_valid | held_read_due;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      bank_read_address <= {slot, token_pair[4:1], token_lane};
      bank_read_half <= token_pair[0];
    end else begin
      bank_read_address <= {2'd3, group_index, group_cycle[1]};
      bank_read_half <= 1'b0;
    end
    bank_copy_address <= {2'd3, group_index, group_cycle != GW'(9)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_copy <= 1'b0;
      held_load <= '0;
    end else begin
      bank_copy <= copy_due;
      held_load[0] <= live_now & adapt_now & (group_cycle == GW'(3));
      held_load[1] <= live_now & adapt_now & (group_cycle == GW'(5));
    end
  end

  // step starts, own copies for the lanes and for the coefficient reads
  for (genvar l = 0; l < LANES; l++) begin : g_lane_step
    logic token_here;

    assign token_here = token_valid & ((LANES == 1) | (token_lane == l[0]));

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        lane_step[l] <= 1'b0;
      else
        lane_step[l] <= token_here;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        coef_step[l] <= 1'b0;
      else
        coef_step[l] <= token_here;
    end

    always_ff @(posedge clk) begin
      if (token_here) begin
        lane_bin[l] <= token_bin;
        lane_tag[l] <= {slot, token_pair};
        coef_bin[l] <= token_bin;
      end
    end
  end

  // table request
  logic       pending;
  logic       request_write;
  logic       request_coef;
  logic [9:0] request_index;
  logic       request_late;
  logic [2:0] request_word;
  logic [5:0] request_bin;

  // table run
  logic       running;
  // Kept binary: a one-hot recode in synthesis would rename the register.
  (* fsm_encoding = "none" *)
  logic [2:0] run_kind;
  logic [4:0] timer;
  logic [4:0] timer_next;
  logic [3:0] snoop_upper;
  logic [4:0] snoop_time;

  // busy spans of the lanes and the rotator
  logic [CW:0] lane_count;
  logic [CW:0] rotator_count;
  logic        lane_busy;
  logic        rotator_busy;

  assign lane_busy = pass_start | (lane_count != '0);
  assign rotator_busy = pass_start | (rotator_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count <= '0;
      rotator_count <= '0;
    end else begin
      if (pass_start)
        lane_count <= (CW + 1)'(LANE_TAIL);
      else if (lane_count != '0)
        lane_count <= lane_count - 1'b1;
      if (pass_start)
        rotator_count <= (CW + 1)'(ROTATOR_TAIL);
      else if (rotator_count != '0)
        rotator_count <= rotator_count - 1'b1;
    end
  end

  // coefficient index {b, c, k}: bank b mod 2, word 2c + k/2 of bin b
  assign request_bin = request_index[9:4];
  assign request_word = {request_index[3:2], request_index[1]};

  // The lane reads this word in the last step at or after the commit read,
  // so the write is merged with that read instead.
  if (LANES == 2) begin : g_late_two
    assign request_late = (request_bin[5:1] == 5'd31) & (request_bin[0] | (request_word != 3'd0));
  end else begin : g_late_one
    assign request_late = (request_bin == 6'd63) & (request_word != 3'd0);
  end

  // launch decisions
  logic launch;
  logic launch_error;
  logic [2:0] launch_kind;
  logic token_match;
  logic free_coef;

  assign token_match = token_valid & (token_bin == request_bin);
  assign free_coef = ~lane_busy & ~lms_busy & now[0];

  always_comb begin
    launch = 1'b0;
    launch_error = 1'b0;
    launch_kind = RUN_READ;
    if (pending & ~running & ~table_cancel) begin
      if (!request_coef) begin
        if (!request_write) begin
          launch = ~now[0];
          launch_kind = RUN_PHASOR_READ;
        end else begin
          launch = rotator_busy ? (live_now & (now == CW'(PHASOR_DECODE))) : ~now[0];
          launch_kind = RUN_PHASOR_WRITE;
        end
      end else if (!request_write) begin
        if (lane_busy) begin
          launch = token_match;
          launch_kind = RUN_SNOOP_READ;
        end else begin
          launch = free_coef;
          launch_kind = RUN_READ;
        end
      end else if (lms_busy) begin
        launch_error = 1'b1;
      end else if (lane_busy) begin
        if (request_late) begin
          launch = token_match & token_last;
          launch_kind = RUN_SNOOP_WRITE;
        end else begin
          launch = live_now & (now == CW'(COMMIT_DECODE));
          launch_kind = RUN_MODIFY;
        end
      end else begin
        launch = free_coef;
        launch_kind = RUN_MODIFY;
      end
    end
  end

  assign timer_next = launch ? '0 : timer + 1'b1;

  // Snoop times are 2w + 3, so only the upper bits are stored. A register for
  // bit 0 would hold a constant 1, which synthesis removes.
  assign snoop_time = {snoop_upper, 1'b1};

  // Actions by timer value, counted from the cycle after the launch. A
  // coefficient read sees the data two cycles after its access, a modify
  // writes in the fourth odd slot after its read, and a snoop follows the
  // lane's read of word w at cycle 2w + 1.
  logic [2:0] kind_next;
  logic       running_next;
  logic       capture;
  logic       finish;

  assign kind_next = launch ? launch_kind : run_kind;
  assign running_next = launch | running;

  always_comb begin
    capture = 1'b0;
    finish = 1'b0;
    if (running) begin
      case (run_kind)
        RUN_READ: begin
          capture = (timer == 5'd3);
          finish = capture;
        end
        RUN_MODIFY: begin
          finish = (timer == 5'd5);
        end
        RUN_SNOOP_READ: begin
          capture = (timer == snoop_time);
          finish = capture;
        end
        RUN_SNOOP_WRITE: begin
          finish = (timer == snoop_time + 5'd3);
        end
        RUN_PHASOR_READ: begin
          capture = (timer == 5'd3);
          finish = capture;
        end
        default: begin
          finish = (timer == 5'd1);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      running <= 1'b0;
      run_kind <= RUN_READ;
      timer <= '0;
      table_done <= 1'b0;
      table_error <= 1'b0;
      coef_read <= 1'b0;
      coef_stage <= 1'b0;
      coef_write <= 1'b0;
      phasor_access <= 1'b0;
      phasor_write <= 1'b0;
    end else begin
      table_done <= 1'b0;
      table_error <= 1'b0;
      coef_read <= 1'b0;
      coef_stage <= 1'b0;
      coef_write <= 1'b0;
      phasor_access <= 1'b0;
      phasor_write <= 1'b0;
      timer <= timer_next;
      run_kind <= kind_next;
      if (table_cancel) begin
        pending <= 1'b0;
        running <= 1'b0;
      end else if (table_request & ~pending) begin
        pending <= 1'b1;
      end else if (launch_error) begin
        pending <= 1'b0;
        table_done <= 1'b1;
        table_error <= 1'b1;
      end else begin
        running <= running_next & ~finish;
        if (finish) begin
          pending <= 1'b0;
          table_done <= 1'b1;
        end
        if (running_next & ~finish) begin
          case (kind_next)
            RUN_READ: begin
              coef_read <= (timer_next == 5'd0);
            end
            RUN_MODIFY: begin
              coef_read <= (timer_next == 5'd0);
              coef_stage <= (timer_next == 5'd3);
              coef_write <= (timer_next == 5'd4);
            end
            RUN_SNOOP_WRITE: begin
              coef_stage <= (timer_next == snoop_time);
              coef_write <= (timer_next == snoop_time + 5'd2);
            end
            RUN_PHASOR_READ: begin
              phasor_access <= (timer_next == 5'd0);
            end
            RUN_PHASOR_WRITE: begin
              phasor_access <= (timer_next == 5'd0);
              phasor_write <= (timer_next == 5'd0);
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // request fields and read data
  always_ff @(posedge clk) begin
    if (table_request & ~pending) begin
      request_write <= table_write;
      request_coef <= table_is_coef;
      request_index <= table_index;
      coef_write_data <= table_write_data;
      phasor_write_data <= table_write_data;
    end
    if (launch)
      snoop_upper <= {1'b0, request_word} + 4'd1;
    if (capture)
      table_read_data <= (run_kind == RUN_PHASOR_READ) ? phasor_read_data : coef_read_data;
  end

  assign coef_bank = request_bin[0];
  assign coef_address = {request_bin[5:1], request_word};
  assign coef_half = request_index[0];
  assign phasor_address = request_index[7:0];

endmodule
