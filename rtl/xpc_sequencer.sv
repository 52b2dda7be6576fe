// Frame sequencer
//
// The first smp_start taken while idle fixes the cadence: step n is due
// P(n + 1) + MARGIN cycles after the pulse. At each due point the step starts
// if the due frame is complete or empty and the reorder half of its inverse
// window is free; otherwise it waits for the next point on the 64-cycle grid
// and the slip counter counts one. An empty frame ends the stream, which then
// runs three more steps with inverse windows only before going idle.
module xpc_sequencer
  import xpc_pkg::*;
#(
  parameter int LANES = 2,
  parameter int STEP_COPIES = 5
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  input  logic                   frame_complete,
  input  logic                   frame_empty,
  input  logic [1:0]             half_free,

  output logic                   stream_open,
  output logic                   stream_running,
  output logic                   check_guard,

  output logic [STEP_COPIES-1:0] step_start,
  output logic                   step_inverse,
  output logic                   step_forward,
  output logic [1:0]             step_slot,
  output logic                   step_half,
  output logic                   step_first,
  output logic [7:0]             step_frame,

  output logic                   pass_start,
  output logic [1:0]             pass_slot,
  output logic [7:0]             pass_frame,

  output logic [1:0]             stream_state,
  output logic [15:0]            slip_count,
  output logic [7:0]             next_frame
);

  localparam int PERIOD = frame_cycles(LANES);

  // start comes from the pin register, so it is seen one cycle after the
  // pulse and the countdown is loaded one cycle after that
  localparam int FIRST_COUNT = PERIOD + MARGIN - 2;

  // the last reorder write of an inverse window, counted from its step
  localparam int DRAIN_END = INPUT_DELAY + ENGINE_LATENCY + 4 * 64 + 1;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  logic [1:0]  state;
  logic [10:0] countdown;
  logic [10:0] step_cycle;
  logic [1:0]  stream_steps;
  logic [1:0]  drain_steps;
  logic [1:0]  slot;
  logic [7:0]  frame;
  logic        slipped;
  logic        pass_due;
  logic [1:0]  pending_slot;
  logic [7:0]  pending_frame;

  logic        running;
  logic        decide;
  logic        inverse_due;
  logic        half_ok;
  logic        frame_ok;
  logic        go;
  logic        forward;
  logic        ending;
  logic        retry;
  logic        pass_now;

  // reset copies, one per group of at most 24 flops
  (* keep *) logic reset_copy_control;
  (* keep *) logic reset_copy_status;

  (* keep *) always_ff @(posedge clk)
    reset_copy_control <= rst;

  (* keep *) always_ff @(posedge clk)
    reset_copy_status <= rst;

  // decision at the cycle before a due point
  assign running = state == RUNNING;
  assign decide = (state != IDLE) && (countdown == 11'd1) && (drain_steps != 2'd3);
  assign inverse_due = stream_steps == 2'd3;
  assign half_ok = !inverse_due || half_free[~frame[0]];
  assign frame_ok = !running || frame_complete || frame_empty;
  assign go = decide && half_ok && frame_ok;
  assign forward = running && frame_complete;
  assign ending = go && running && !frame_complete;
  assign retry = decide && !go;
  assign pass_now = pass_due && (state != IDLE) && (step_cycle == 11'(PASS_OFFSET - 1));

  // stream state
  always_ff @(posedge clk) begin
    if (reset_copy_control) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= RUNNING;
        RUNNING:
          if (ending)
            state <= DRAINING;
        DRAINING:
          if (drain_steps == 2'd3 && step_cycle == 11'(DRAIN_END - 1))
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_control)
      stream_open <= 1'b0;
    else
      stream_open <= (state == IDLE) && start;
  end

  // due point countdown and step cycle
  always_ff @(posedge clk) begin
    if (state == IDLE)
      countdown <= 11'(FIRST_COUNT);
    else if (go)
      countdown <= 11'(PERIOD);
    else if (retry)
      countdown <= 11'(SLIP_GRID);
    else
      countdown <= countdown - 11'd1;
  end

  always_ff @(posedge clk) begin
    if (go)
      step_cycle <= '0;
    else if (step_cycle != '1)
      step_cycle <= step_cycle + 11'd1;
  end

  // input guard ahead of each due point
  always_ff @(posedge clk) begin
    if (reset_copy_control)
      check_guard <= 1'b0;
    else
      check_guard <= running && (countdown >= 11'd2) && (countdown <= 11'd5);
  end

  // step start copies
  for (genvar g = 0; g < STEP_COPIES; g++) begin : g_step_start
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (reset_copy_control)
        copy <= 1'b0;
      else
        copy <= go;
    end

    assign step_start[g] = copy;
  end

  // step description
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      step_forward <= 1'b0;
    end else if (go) begin
      step_inverse <= inverse_due;
      step_forward <= forward;
      step_slot <= slot;
      step_half <= ~frame[0];
      step_first <= stream_steps == 2'd0;
      step_frame <= frame;
    end
  end

  // stream counters
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      stream_steps <= '0;
      drain_steps <= '0;
      slot <= '0;
      frame <= next_frame;
    end else if (go) begin
      if (stream_steps != 2'd3)
        stream_steps <= stream_steps + 2'd1;
      if (!running || ending)
        drain_steps <= drain_steps + 2'd1;
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      frame <= frame + 8'd1;
    end
  end

  // slips
  always_ff @(posedge clk) begin
    if (go || state == IDLE)
      slipped <= 1'b0;
    else if (retry)
      slipped <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_copy_status)
      slip_count <= '0;
    else if (retry && !slipped && slip_count != '1)
      slip_count <= slip_count + 16'd1;
  end

  // frame numbers
  always_ff @(posedge clk) begin
    if (reset_copy_control)
      next_frame <= '0;
    else if (go && forward)
      next_frame <= next_frame + 8'd1;
  end

  // pass of the frame before
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pass_due <= 1'b0;
    end else if (go) begin
      pass_due <= step_forward;
      pending_slot <= step_slot;
      pending_frame <= step_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_control)
      pass_start <= 1'b0;
    else
      pass_start <= pass_now;
  end

  always_ff @(posedge clk) begin
    if (pass_now) begin
      pass_slot <= pending_slot;
      pass_frame <= pending_frame;
    end
  end

  assign stream_running = running;
  assign stream_state = state;

endmodule
