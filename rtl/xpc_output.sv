// Reorder buffer and DAC stream
//
// Inverse outputs pair up as points r and r + 32, one word written on an even
// cycle, and the DAC side reads one word per sample on an odd cycle, in frame
// order, into a prefetch queue. A frame is released RELEASE_OFFSET cycles after
// the step that wrote it. The reads pace a DAC that is always ready at one
// sample in two cycles, and after a pause the queue drains at one a cycle.
module xpc_output
  import xpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  input  logic        step_start,
  input  logic        step_inverse,
  input  logic        step_half,

  input  logic        engine_valid,
  input  logic        engine_inverse,
  input  logic [5:0]  engine_position,
  input  logic [1:0]  engine_channel,
  input  logic [31:0] engine_data,

  input  logic        dac_ready,
  output logic        dac_valid,
  output logic [31:0] dac_data,
  output logic [1:0]  dac_chan,

  output logic [1:0]  half_free
);

  // the first DAC read is decided four cycles before the sample is offered
  localparam logic [8:0] RELEASE_COUNT = 9'(RELEASE_OFFSET - 5);

  // Eight words keep a DAC that is ready 43% of the time (odd gaps of one to
  // seven cycles) within about 520 cycles of each release, against the 640
  // that the next write of the same reorder half allows.
  localparam int QUEUE_DEPTH = 8;

  // step parity
  logic        odd;

  // inverse writes
  logic        write_half;
  logic [31:0] first_point;
  logic        write_now;
  logic [4:0]  write_row;

  // release
  logic        release_armed;
  logic [8:0]  release_count;
  logic        release_half;
  logic        fire;
  logic        pending_valid;
  logic        pending_half;
  logic        start;
  logic        start_half;

  // reader
  logic        reader_active;
  logic        reader_half;
  logic [5:0]  reader_point;
  logic [1:0]  reader_channel;
  logic        current_half;
  logic [5:0]  current_point;
  logic [1:0]  current_channel;
  logic        read_now;
  logic        last_read;
  logic [3:0]  reserved;
  logic [1:0]  read_stage;
  logic [4:0]  read_meta [2];

  // prefetch queue: data, channel, last of frame, half
  logic [31:0] fifo_data [QUEUE_DEPTH];
  logic [3:0]  fifo_meta [QUEUE_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        push;
  logic        pop;

  // DAC handshake
  logic        taken;
  logic        dac_last;
  logic        dac_half;

  // reorder buffer port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // reset copies, one per group of at most 24 flops
  (* keep *) logic reset_copy_reader;
  (* keep *) logic reset_copy_queue;

  (* keep *) always_ff @(posedge clk)
    reset_copy_reader <= rst;

  (* keep *) always_ff @(posedge clk)
    reset_copy_queue <= rst;

  // step parity, even at step_start
  always_ff @(posedge clk) begin
    if (step_start)
      odd <= 1'b1;
    else
      odd <= !odd;
  end

  // inverse outputs, paired into words
  always_ff @(posedge clk) begin
    if (step_start && step_inverse)
      write_half <= step_half;
  end

  always_ff @(posedge clk) begin
    if (engine_valid && engine_inverse && !engine_position[0])
      first_point <= engine_data;
  end

  // The pair is written in the cycle after its second point, which is even
  // only because INPUT_DELAY + ENGINE_LATENCY is even; the slot assertion
  // below catches a change of either.
  assign write_now = engine_valid && engine_inverse && engine_position[0];

  for (genvar b = 0; b < 5; b++) begin : g_row
    assign write_row[b] = engine_position[5 - b];
  end

  // release timer
  always_ff @(posedge clk) begin
    if (reset_copy_reader) begin
      release_armed <= 1'b0;
    end else if (step_start && step_inverse) begin
      release_armed <= 1'b1;
    end else if (release_armed && release_count == 9'd0) begin
      release_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start && step_inverse) begin
      release_count <= RELEASE_COUNT;
      release_half <= step_half;
    end else if (release_count != 9'd0) begin
      release_count <= release_count - 9'd1;
    end
  end

  assign fire = release_armed && (release_count == 9'd0);

  // a frame released while the reader is busy waits here
  assign start = !odd && !reader_active && (pending_valid || fire);
  assign start_half = pending_valid ? pending_half : release_half;

  always_ff @(posedge clk) begin
    if (reset_copy_reader) begin
      pending_valid <= 1'b0;
    end else if (fire && !(start && !pending_valid)) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire)
      pending_half <= release_half;
  end

  // reader, one word for each sample, decided on even cycles
  assign current_half = reader_active ? reader_half : start_half;
  assign current_point = reader_active ? reader_point : 6'd16;
  assign current_channel = reader_active ? reader_channel : 2'd0;
  assign read_now = !odd && (reader_active || start) && (reserved != 4'(QUEUE_DEPTH));
  assign last_read = (current_point == 6'd63) && (current_channel == 2'd3);

  always_ff @(posedge clk) begin
    if (reset_copy_reader) begin
      reader_active <= 1'b0;
    end else if (read_now) begin
      reader_active <= !last_read;
    end else if (start) begin
      reader_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      reader_half <= current_half;
      reader_channel <= current_channel + 2'd1;
      reader_point <= current_point + 6'(current_channel == 2'd3);
    end else if (start) begin
      reader_half <= start_half;
      reader_channel <= 2'd0;
      reader_point <= 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_reader)
      reserved <= '0;
    else
      reserved <= reserved + 4'(read_now) - 4'(pop);
  end

  // read pipeline: access, read data
  always_ff @(posedge clk) begin
    if (reset_copy_reader)
      read_stage <= '0;
    else
      read_stage <= {read_stage[0], read_now};
  end

  always_ff @(posedge clk) begin
    read_meta[0] <= {current_point[5], current_channel, last_read, current_half};
    read_meta[1] <= read_meta[0];
  end

  // prefetch queue
  assign push = read_stage[1];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= read_meta[1][4] ? ram_read_data[31:0] : ram_read_data[63:32];
      fifo_meta[fifo_write] <= read_meta[1][3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= '0;
    end else begin
      if (push)
        fifo_write <= fifo_write + 3'd1;
      if (pop)
        fifo_read <= fifo_read + 3'd1;
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // DAC handshake. dac_ready goes straight from its pin into the output
  // registers, because dac_valid must stay high until the sample is taken.
  assign taken = dac_valid && dac_ready;
  assign pop = (!dac_valid || taken) && (fifo_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst_port || reset_copy_queue)
      dac_valid <= 1'b0;
    else if (pop)
      dac_valid <= 1'b1;
    else if (taken)
      dac_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dac_data <= fifo_data[fifo_read];
      dac_chan <= fifo_meta[fifo_read][3:2];
      dac_last <= fifo_meta[fifo_read][1];
      dac_half <= fifo_meta[fifo_read][0];
    end
  end

  // reorder halves
  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      half_free <= 2'b11;
    end else begin
      if (taken && dac_last)
        half_free[dac_half] <= 1'b1;
      if (step_start && step_inverse)
        half_free[step_half] <= 1'b0;
    end
  end

  // reorder buffer port, registered in front of the macro
  always_ff @(posedge clk) begin
    if (reset_copy_queue) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_now || read_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now)
      ram_address <= {write_half, engine_channel, write_row};
    else
      ram_address <= {current_half, current_channel, current_point[4:0]};
    ram_write_data <= {first_point, engine_data};
  end

  xpc_ram_256x64 u_reorder (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // slot table: inverse writes never meet DAC reads
  assert property (@(posedge clk) disable iff (reset_copy_reader || reset_copy_queue) !(write_now && read_now));

  // at most one frame waits for the reader
  assert property (@(posedge clk) disable iff (reset_copy_reader || reset_copy_queue) !(fire && pending_valid));

endmodule
