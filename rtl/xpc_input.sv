// Sample input and input buffer
//
// Samples taken from the pin registers are paired per channel into 64-bit
// words and go through a
// four-word queue into a 128-sample ring per channel, on the odd cycles of a
// forward window and on any cycle outside it. The forward window reads block
// n of each channel one word in two cycles and puts its points on the engine
// input. Per-channel counters relative to the due frame give the sequencer
// its checks, and smp_ready falls before any channel could overrun its ring.
module xpc_input
  import xpc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [1:0]  smp_chan,
  output logic        smp_ready,

  input  logic        stream_open,
  input  logic        stream_running,
  input  logic        check_guard,
  input  logic        step_start,
  input  logic        step_forward,
  input  logic [1:0]  step_slot,
  input  logic        step_first,
  output logic        frame_complete,
  output logic        frame_empty,

  input  logic        flush_request,
  output logic        flush_done,

  output logic        forward_valid,
  output logic [31:0] forward_data,
  output logic [5:0]  forward_tag
);

  localparam int PERIOD = frame_cycles(LANES);

  // step cycle of the first forward access, in units of 256 cycles
  localparam int WINDOW_BLOCK = PERIOD / 512;

  // 128-sample ring less the 16 overlap samples of the block being read
  localparam logic [7:0] RING_ROOM = 8'd112;

  // a registered ready leaves up to three beats uncounted
  localparam logic [7:0] READY_ROOM = 8'd3;

  localparam logic [2:0] FLUSH_NONE = 3'd0;
  localparam logic [2:0] FLUSH_SETTLE = 3'd1;
  localparam logic [2:0] FLUSH_COUNT = 3'd2;
  localparam logic [2:0] FLUSH_FILL = 3'd3;
  localparam logic [2:0] FLUSH_CLOSED = 3'd4;

  // pin registers and handshake
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [1:0]  sample_channel;
  logic [3:0]  sample_select;
  logic        ready_seen;
  logic        take_sample;
  logic        ready_next;

  // channel state, relative to the due frame
  logic [7:0]  ahead [4];
  logic [7:0]  space [4];
  logic [6:0]  position [4];
  logic [31:0] pair [4];

  // accepted or filled sample, with its channel also one-hot
  logic        take;
  logic [1:0]  take_channel;
  logic [3:0]  take_select;
  logic [31:0] take_data;
  logic [6:0]  take_position;
  logic [31:0] take_pair;
  logic        advance;

  // flush fill
  logic [2:0]  flush_state;
  logic        flush_seen;
  logic [3:0]  over_0;
  logic [3:0]  over_48;
  logic [3:0]  over_96;
  logic [7:0]  fill_target;
  logic [7:0]  remaining [4];
  logic [3:0]  can_fill;
  logic        fill_next;
  logic [1:0]  fill_pick;
  logic        fill_valid;
  logic [1:0]  fill_channel;
  logic [3:0]  fill_select;
  logic        fill_finished;

  // write queue
  logic [71:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;
  logic        queue_ok;

  // forward readout
  logic [10:0] decide_cycle;
  logic        window_forward;
  logic [1:0]  window_slot;
  logic        window_first;
  logic [5:0]  read_base;
  logic [5:0]  block_base;
  logic        read_next;
  logic [1:0]  read_channel;
  logic [4:0]  read_word;
  logic [3:0]  block_done;
  logic [4:0]  read_stage;
  logic [5:0]  read_meta [5];
  logic [63:0] read_word_data;
  logic [31:0] second_point;

  // input buffer port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // reset copies, one per group of at most 24 flops
  (* keep *) logic reset_copy_queue;
  (* keep *) logic reset_copy_readout;

  (* keep *) always_ff @(posedge clk)
    reset_copy_queue <= rst;

  (* keep *) always_ff @(posedge clk)
    reset_copy_readout <= rst;

  // Sample registers beside the pins. The channel is also kept one-hot, so
  // that the channel selects below are a single level of logic.
  always_ff @(posedge clk) begin
    sample_valid <= smp_valid;
    sample_data <= smp_data;
    sample_channel <= smp_chan;
    for (int c = 0; c < 4; c++)
      sample_select[c] <= smp_chan == 2'(c);
  end

  // ready and take
  assign take_sample = sample_valid && ready_seen;

  always_ff @(posedge clk) begin
    if (reset_copy_queue)
      ready_seen <= 1'b0;
    else
      ready_seen <= smp_ready;
  end

  assign take = take_sample || fill_valid;
  assign take_channel = fill_valid ? fill_channel : sample_channel;
  assign take_select = fill_valid ? fill_select : sample_select;
  assign take_data = fill_valid ? 32'd0 : sample_data;
  assign advance = step_start && step_forward;

  always_comb begin
    take_position = '0;
    take_pair = '0;
    for (int c = 0; c < 4; c++) begin
      if (take_select[c]) begin
        take_position = take_position | position[c];
        take_pair = take_pair | pair[c];
      end
    end
  end

  // Ahead of each due point, ready stays low while the due frame is empty: a
  // beat taken there would be counted after the check and then lost when the
  // check ends the stream. The ring room is not checked in the cycle that
  // clears the counters.
  always_comb begin
    ready_next = stream_running && (flush_state == FLUSH_NONE) && !flush_seen && queue_ok;
    ready_next = ready_next && !(check_guard && frame_empty);
    if (!stream_open) begin
      for (int c = 0; c < 4; c++) begin
        if (space[c] < READY_ROOM)
          ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port || reset_copy_queue)
      smp_ready <= 1'b0;
    else
      smp_ready <= ready_next;
  end

  // per-channel counters and pairing
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic hit;

    assign hit = take && take_select[c];

    always_ff @(posedge clk) begin
      if (stream_open) begin
        ahead[c] <= '0;
        space[c] <= RING_ROOM;
        position[c] <= '0;
      end else begin
        ahead[c] <= ahead[c] + 8'(hit) - (advance ? 8'd48 : 8'd0);
        space[c] <= space[c] - 8'(hit) + (block_done[c] ? 8'd48 : 8'd0);
        position[c] <= position[c] + 7'(hit);
      end
    end

    always_ff @(posedge clk) begin
      if (hit && !position[c][0])
        pair[c] <= take_data;
    end

    assign over_0[c] = ahead[c] != 8'd0;
    assign over_48[c] = ahead[c] > 8'd48;
    assign over_96[c] = ahead[c] > 8'd96;
  end

  // frame checks for the sequencer
  always_ff @(posedge clk) begin
    frame_complete <= (ahead[0] >= 8'd48) && (ahead[1] >= 8'd48) && (ahead[2] >= 8'd48) && (ahead[3] >= 8'd48);
    frame_empty <= (over_0 == 4'd0);
  end

  // Flush fill up to the end of the last frame holding a sample. The count of
  // zeros per channel is taken once, after the last accepted beat has been
  // counted; a due-frame advance moves a channel and its target together, so
  // the count stays right. One zero leaves per cycle from a registered pick,
  // which needs room for the one still in flight.
  assign flush_seen = flush_request && !flush_done;

  always_comb begin
    if (over_96 != 4'd0)
      fill_target = 8'd144;
    else if (over_48 != 4'd0)
      fill_target = 8'd96;
    else if (over_0 != 4'd0)
      fill_target = 8'd48;
    else
      fill_target = 8'd0;
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      can_fill[c] = (remaining[c] != 8'd0) && (space[c][7:1] != 7'd0);
    fill_pick = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (can_fill[c])
        fill_pick = 2'(c);
    end
  end

  assign fill_next = (flush_state == FLUSH_FILL) && (can_fill != 4'd0) && (queue_count <= 3'd2);
  assign fill_finished = (flush_state == FLUSH_FILL) && !fill_valid && (remaining[0] == 8'd0) &&
                         (remaining[1] == 8'd0) && (remaining[2] == 8'd0) && (remaining[3] == 8'd0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (flush_state == FLUSH_COUNT)
        remaining[c] <= fill_target - ahead[c];
      else if (fill_next && fill_pick == 2'(c))
        remaining[c] <= remaining[c] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_queue)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_next;
  end

  always_ff @(posedge clk) begin
    fill_channel <= fill_pick;
    for (int c = 0; c < 4; c++)
      fill_select[c] <= fill_pick == 2'(c);
  end

  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      flush_state <= FLUSH_NONE;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_NONE:
          if (flush_seen) begin
            if (stream_running)
              flush_state <= FLUSH_SETTLE;
            else
              flush_done <= 1'b1;
          end
        FLUSH_SETTLE:
          flush_state <= FLUSH_COUNT;
        FLUSH_COUNT:
          flush_state <= FLUSH_FILL;
        FLUSH_FILL:
          if (fill_finished) begin
            flush_state <= FLUSH_CLOSED;
            flush_done <= 1'b1;
          end
        default:
          if (!stream_running)
            flush_state <= FLUSH_NONE;
          else if (flush_seen)
            flush_done <= 1'b1;
      endcase
    end
  end

  // write queue
  assign push = take && take_position[0];
  assign pop = (queue_count != 3'd0) && !read_next;
  assign queue_ok = (queue_count < 3'd3) || ((queue_count == 3'd3) && pop);

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write] <= {take_channel, take_position[6:1], take_pair, take_data};
  end

  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Forward window schedule. decide_cycle is the step cycle of the access
  // that the next cycle decides, so the read decision leaves from a register.
  always_ff @(posedge clk) begin
    if (step_start)
      decide_cycle <= 11'd3;
    else if (decide_cycle != '1)
      decide_cycle <= decide_cycle + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_copy_readout)
      window_forward <= 1'b0;
    else if (step_start)
      window_forward <= step_forward;
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      window_slot <= step_slot;
      window_first <= step_first;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_open) begin
      read_base <= 6'd56;
    end else if (advance) begin
      block_base <= read_base;
      read_base <= read_base + 6'd24;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_readout)
      read_next <= 1'b0;
    else
      read_next <= window_forward && (decide_cycle[10:8] == 3'(WINDOW_BLOCK)) && !decide_cycle[0];
    read_channel <= decide_cycle[7:6];
    read_word <= decide_cycle[5:1];
  end

  for (genvar c = 0; c < 4; c++) begin : g_block_done
    assign block_done[c] = read_next && (read_channel == 2'(c)) && (read_word == 5'd31);
  end

  // input buffer port, registered in front of the macro
  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= read_next || pop;
      ram_write <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next)
      ram_address <= {read_channel, block_base + 6'(read_word)};
    else
      ram_address <= queue[queue_read][71:64];
    ram_write_data <= queue[queue_read][63:0];
  end

  xpc_ram_256x64 u_buffer (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // readout pipeline: access, read data, word, first point, second point
  always_ff @(posedge clk) begin
    if (reset_copy_readout)
      read_stage <= '0;
    else
      read_stage <= {read_stage[3:0], read_next};
  end

  always_ff @(posedge clk) begin
    read_meta[0] <= {window_first && (read_word < 5'd8), read_channel, window_slot, window_first};
    for (int s = 1; s < 5; s++)
      read_meta[s] <= read_meta[s - 1];
  end

  always_ff @(posedge clk) begin
    if (read_stage[1])
      read_word_data <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset_copy_readout)
      forward_valid <= 1'b0;
    else
      forward_valid <= read_stage[3] || read_stage[4];
  end

  // overlap of a stream's first block reads as zeros
  always_ff @(posedge clk) begin
    if (read_stage[3]) begin
      forward_data <= read_meta[3][5] ? 32'd0 : read_word_data[63:32];
      forward_tag <= {1'b0, read_meta[3][4:0]};
      second_point <= read_meta[3][5] ? 32'd0 : read_word_data[31:0];
    end else if (read_stage[4]) begin
      forward_data <= second_point;
    end
  end

endmodule
