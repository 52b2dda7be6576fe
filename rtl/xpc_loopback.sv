// Loopback register and its pipeline to the LMS
//
// A taken beat waits here until the pass reaches its slot, pass cycle
// 16j + 4c + 2l (16(2j + l) + 4c with one lane), and then leaves whether or
// not it will be used. One cycle later it is kept only if the pass adapts
// and its frame is the held frame. Five stages in all bring it to the LMS
// three cycles before the lane reads the first coefficient word it updates.
// With two lanes a second entry stands behind the register, so that a source
// can run one beat ahead.
//
// rst is a first reset copy and clears lpb_ready. The register and its
// pipeline take their reset from a copy of it one cycle later, and lpb_ready
// stays low until that copy releases them, so that no beat is taken at an
// edge at which they are in reset.
module xpc_loopback
  import xpc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,

  // east-edge port
  input  logic        lpb_valid,
  output logic        lpb_ready,
  input  logic [31:0] lpb_data,
  input  logic [1:0]  lpb_chan,
  input  logic [5:0]  lpb_bin,
  input  logic [7:0]  lpb_frame,

  // pass state
  input  logic        pass_start,
  input  logic        pass_adapt,
  input  logic [3:0]  pass_step,
  input  logic [7:0]  held_frame,

  // to the LMS
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [1:0]  beat_channel,
  output logic [5:0]  beat_bin,
  output logic [3:0]  beat_step,
  output logic        inflight
);

  localparam int PERIOD = frame_cycles(LANES);
  localparam int CW = $clog2(PERIOD);
  localparam int STAGES = 5;

  (* keep *) logic reset_copy_logic;

  (* keep *) always_ff @(posedge clk)
    reset_copy_logic <= rst;

  // pass cycle, valid from cycle 1 on; cycle 0 is pass_start itself
  logic [CW-1:0] count;
  logic          running;

  always_ff @(posedge clk) begin
    if (reset_copy_logic) begin
      count <= '0;
      running <= 1'b0;
    end else begin
      if (pass_start)
        count <= CW'(1);
      else
        count <= count + 1'b1;
      if (pass_start)
        running <= 1'b1;
      else if (count == CW'(PERIOD - 1))
        running <= 1'b0;
    end
  end

  // slot of a beat for channel c and bin b
  logic [CW-1:0] slot_in;
  logic [4:0]    pair;

  assign pair = {lpb_bin[4:1], lpb_bin[5]};

  if (LANES == 2) begin : g_slot_two
    assign slot_in = {pair, lpb_chan, lpb_bin[0], 1'b0};
  end else begin : g_slot_one
    assign slot_in = {pair, lpb_bin[0], lpb_chan, 2'b00};
  end

  // loopback register
  logic          full;
  logic          accept;
  logic          leave;
  logic [CW-1:0] slot;
  logic [31:0]   hold_data;
  logic [1:0]    hold_chan;
  logic [5:0]    hold_bin;
  logic [7:0]    hold_frame;

  assign accept = lpb_valid & lpb_ready;
  assign leave = full & ((pass_start & (slot == '0)) | (running & (count == slot)));

  if (LANES == 2) begin : g_second
    // Two-lane slots are two cycles apart, so one entry could take each beat
    // only in the cycle before its slot. The second entry fills only behind a
    // beat that stays and empties into the register when that beat leaves.
    logic          spare_full;
    logic [CW-1:0] spare_slot;
    logic [31:0]   spare_data;
    logic [1:0]    spare_chan;
    logic [5:0]    spare_bin;
    logic [7:0]    spare_frame;
    logic          stay;

    assign stay = full & ~leave;

    always_ff @(posedge clk) begin
      if (reset_copy_logic) begin
        full <= 1'b0;
        spare_full <= 1'b0;
      end else begin
        full <= accept | spare_full | stay;
        spare_full <= stay & (accept | spare_full);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || reset_copy_logic)
        lpb_ready <= 1'b0;
      else
        lpb_ready <= ~(stay & (accept | spare_full));
    end

    always_ff @(posedge clk) begin
      if (spare_full & leave) begin
        slot <= spare_slot;
        hold_data <= spare_data;
        hold_chan <= spare_chan;
        hold_bin <= spare_bin;
        hold_frame <= spare_frame;
      end else if (accept & ~stay) begin
        slot <= slot_in;
        hold_data <= lpb_data;
        hold_chan <= lpb_chan;
        hold_bin <= lpb_bin;
        hold_frame <= lpb_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (accept & stay) begin
        spare_slot <= slot_in;
        spare_data <= lpb_data;
        spare_chan <= lpb_chan;
        spare_bin <= lpb_bin;
        spare_frame <= lpb_frame;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      if (reset_copy_logic)
        full <= 1'b0;
      else
        full <= accept | (full & ~leave);
    end

    always_ff @(posedge clk) begin
      if (rst || reset_copy_logic)
        lpb_ready <= 1'b0;
      else
        lpb_ready <= ~(accept | (full & ~leave));
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        slot <= slot_in;
        hold_data <= lpb_data;
        hold_chan <= lpb_chan;
        hold_bin <= lpb_bin;
        hold_frame <= lpb_frame;
      end
    end
  end

  // stage 1: the beat has left its slot
  logic        left;
  logic [31:0] left_data;
  logic [1:0]  left_chan;
  logic [5:0]  left_bin;
  logic [7:0]  left_frame;

  always_ff @(posedge clk) begin
    if (reset_copy_logic)
      left <= 1'b0;
    else
      left <= leave;
  end

  always_ff @(posedge clk) begin
    left_data <= hold_data;
    left_chan <= hold_chan;
    left_bin <= hold_bin;
    left_frame <= hold_frame;
  end

  // stages 2 to 5: kept beats only
  logic [STAGES-2:0]        keep_valid;
  logic [STAGES-2:0][31:0]  keep_data;
  logic [STAGES-2:0][1:0]   keep_chan;
  logic [STAGES-2:0][5:0]   keep_bin;
  logic [STAGES-2:0][3:0]   keep_step;

  always_ff @(posedge clk) begin
    if (reset_copy_logic)
      keep_valid <= '0;
    else
      keep_valid <= {keep_valid[STAGES-3:0], left & pass_adapt & (left_frame == held_frame)};
  end

  always_ff @(posedge clk) begin
    keep_data <= {keep_data[STAGES-3:0], left_data};
    keep_chan <= {keep_chan[STAGES-3:0], left_chan};
    keep_bin <= {keep_bin[STAGES-3:0], left_bin};
    keep_step <= {keep_step[STAGES-3:0], pass_step};
  end

  assign beat_valid = keep_valid[STAGES-2];
  assign beat_data = keep_data[STAGES-2];
  assign beat_channel = keep_chan[STAGES-2];
  assign beat_bin = keep_bin[STAGES-2];
  assign beat_step = keep_step[STAGES-2];
  assign inflight = |keep_valid;

endmodule
