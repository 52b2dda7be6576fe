// Spectrum banks and their crossbar
//
// Bank c holds channel c's spectra, four slots of 32 words. The engine side
// (forward writes, inverse reads) owns the bank in the odd cycles of a step
// and the pass side (lane reads, held copies, held-slot reads, corrected
// writes) in the even ones, so the two never meet. Every bank input comes
// from one register loaded from the owner of the next cycle, and each read
// lands in its own register beside the bank, one for each side.
module xpc_banks #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // sequencer
  input  logic         step_start,
  input  logic         step_inverse,
  input  logic [1:0]   step_slot,
  input  logic         step_half,

  // engine output
  input  logic         engine_valid,
  input  logic         engine_inverse,
  input  logic [5:0]   engine_position,
  input  logic [31:0]  engine_data,
  input  logic [5:0]   engine_tag,

  // engine input, inverse blocks
  output logic         inverse_valid,
  output logic [31:0]  inverse_data,
  output logic [5:0]   inverse_tag,

  // pass-side commands
  input  logic [1:0]   read_request,
  input  logic [6:0]   read_address,
  input  logic         read_half,
  input  logic         copy_request,
  input  logic [6:0]   copy_address,

  // corrected results
  input  logic         z_valid,
  input  logic [31:0]  z_data,
  input  logic [1:0]   z_channel,
  input  logic [5:0]   z_bin,
  input  logic [6:0]   z_tag,

  // read data to the lanes and the LMS
  output logic [127:0] lane_data,
  output logic [255:0] held_data
);

  localparam int DATA_GROUPS = 3;
  localparam int GROUP_BITS = 22;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Corrected pair of channel c is written this many cycles after its second
  // half arrives, which keeps it clear of the lane reads, held copies and
  // held-slot reads of the same bank.
  function automatic int write_delay(input int channel);
    if (LANES == 1)
      return 2;
    else if (channel == 0 || channel == 2)
      return 4;
    else
      return 8;
  endfunction

  // forward pairs
  logic        forward_pending;
  logic        forward_taken;
  logic [31:0] forward_high;
  logic [63:0] forward_word;
  logic [6:0]  forward_address;
  logic [1:0]  forward_bank;

  always_ff @(posedge clk) begin
    if (rst)
      forward_pending <= 1'b0;
    else if (engine_valid & ~engine_inverse & engine_position[0])
      forward_pending <= 1'b1;
    else if (forward_taken)
      forward_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (engine_valid & ~engine_inverse) begin
      if (!engine_position[0]) begin
        forward_high <= engine_data;
      end else begin
        forward_word <= {forward_high, engine_data};
        forward_address <= {engine_tag[2:1], bitrev5(engine_position[5:1])};
        forward_bank <= engine_tag[4:3];
      end
    end
  end

  // inverse reads, words 0, 2, ..., 30, 1, 3, ..., 31 of each channel
  logic       inverse_active;
  logic [7:0] inverse_count;
  logic [1:0] inverse_slot;
  logic       inverse_block_half;
  logic       inverse_issue;
  logic [6:0] inverse_index;
  logic [1:0] inverse_bank;
  logic [6:0] inverse_address;

  assign inverse_issue = (step_start & step_inverse) | (inverse_active & ~inverse_count[0]);
  assign inverse_index = step_start ? 7'd0 : inverse_count[7:1];
  assign inverse_bank = inverse_index[6:5];
  assign inverse_address = {step_start ? step_slot : inverse_slot, inverse_index[3:0], inverse_index[4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_active <= 1'b0;
      inverse_count <= '0;
    end else begin
      if (step_start)
        inverse_count <= 8'd1;
      else
        inverse_count <= inverse_count + 1'b1;
      if (step_start)
        inverse_active <= step_inverse;
      else if (inverse_count == 8'd254)
        inverse_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      inverse_slot <= step_slot;
      inverse_block_half <= step_half;
    end
  end

  // Inverse read pipeline: access, SRAM read, read register, engine input.
  // These four registers are the engine's INPUT_DELAY.
  logic        inverse_access;
  logic        inverse_read_done;
  logic        inverse_out_high;
  logic        inverse_out_low;
  logic [1:0]  inverse_access_bank;
  logic [1:0]  inverse_read_bank;
  logic [1:0]  inverse_out_bank;
  logic [31:0] inverse_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_access <= 1'b0;
      inverse_read_done <= 1'b0;
      inverse_out_high <= 1'b0;
      inverse_out_low <= 1'b0;
      inverse_valid <= 1'b0;
    end else begin
      inverse_access <= inverse_issue;
      inverse_read_done <= inverse_access;
      inverse_out_high <= inverse_read_done;
      inverse_out_low <= inverse_out_high;
      inverse_valid <= inverse_out_high | inverse_out_low;
    end
  end

  always_ff @(posedge clk) begin
    inverse_access_bank <= inverse_bank;
    inverse_read_bank <= inverse_access_bank;
    inverse_out_bank <= inverse_read_bank;
  end

  // engine-side read registers, selected by channel
  logic [3:0][63:0] engine_read;
  logic [63:0]      engine_word;

  assign engine_word = engine_read[inverse_out_bank];

  always_ff @(posedge clk) begin
    if (inverse_out_high) begin
      inverse_data <= engine_word[63:32];
      inverse_low <= engine_word[31:0];
      inverse_tag <= {1'b1, inverse_out_bank, 1'b0, inverse_block_half, 1'b0};
    end else begin
      inverse_data <= inverse_low;
    end
  end

  // pass-side read data; the lanes take their half in cycle 2
  logic [3:0][63:0] pass_read;
  logic [3:0]       pass_half;

  for (genvar c = 0; c < 4; c++) begin : g_crossbar
    assign lane_data[32*c +: 32] = pass_half[c] ? pass_read[c][31:0] : pass_read[c][63:32];
    assign held_data[64*c +: 64] = pass_read[c];
  end

  // forward pairs go to one bank at a time
  logic [3:0] forward_here;

  assign forward_taken = |forward_here;

  // banks
  for (genvar c = 0; c < 4; c++) begin : g_bank
    localparam int DELAY = write_delay(c);

    // The engine owns the bank in the odd cycles counted from step_start.
    // engine_slot is high in the cycle before each of them, when the input
    // registers are loaded; its copies select the write data below.
    (* keep *) logic engine_slot;
    (* keep *) logic copy_slot;
    (* keep *) logic corrected_slot;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        engine_slot <= 1'b0;
      else if (step_start)
        engine_slot <= 1'b0;
      else
        engine_slot <= ~engine_slot;
    end

    // corrected pair and its write
    logic [63:0] pair;
    logic [6:0]  corrected_address;
    logic [7:0]  arrival;
    logic        arrive;
    logic        corrected_due;

    assign arrive = z_valid & (z_channel == c[1:0]) & z_bin[0];

    always_ff @(posedge clk) begin
      if (rst)
        arrival <= '0;
      else
        arrival <= {arrival[6:0], arrive};
    end

    if (DELAY == 2) begin : g_short
      assign corrected_due = arrive;
    end else begin : g_long
      assign corrected_due = arrival[DELAY - 3];
    end

    always_ff @(posedge clk) begin
      if (z_valid & (z_channel == c[1:0])) begin
        if (!z_bin[0])
          pair[63:32] <= z_data;
        else
          pair[31:0] <= z_data;
      end
      if (arrive)
        corrected_address <= z_tag;
    end

    // held copy, command one cycle ahead
    logic [6:0] copy_target;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        copy_slot <= 1'b0;
      else
        copy_slot <= copy_request;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        corrected_slot <= 1'b0;
      else
        corrected_slot <= corrected_due;
    end

    always_ff @(posedge clk) begin
      if (copy_request)
        copy_target <= copy_address;
    end

    // cycle 0: input registers, loaded from the owner of the next cycle
    logic        ram_enable;
    logic        ram_write;
    logic [6:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;
    logic        access_pass_read;
    logic        access_engine_read;
    logic        access_half;
    logic        pass_read_done;
    logic        engine_read_done;
    logic        read_done_half;
    logic        pass_request;

    assign pass_request = read_request[c / 2];
    assign forward_here[c] = engine_slot & forward_pending & (forward_bank == c[1:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        access_pass_read <= 1'b0;
        access_engine_read <= 1'b0;
      end else begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        access_pass_read <= 1'b0;
        access_engine_read <= 1'b0;
        if (engine_slot) begin
          if (forward_here[c]) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
          end else if (inverse_issue & (inverse_bank == c[1:0])) begin
            ram_enable <= 1'b1;
            access_engine_read <= 1'b1;
          end
        end else begin
          if (pass_request) begin
            ram_enable <= 1'b1;
            access_pass_read <= 1'b1;
          end else if (copy_slot | corrected_slot) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (engine_slot) begin
        if (forward_here[c])
          ram_address <= forward_address;
        else
          ram_address <= inverse_address;
      end else begin
        if (pass_request)
          ram_address <= read_address;
        else if (copy_slot)
          ram_address <= copy_target;
        else
          ram_address <= corrected_address;
      end
      access_half <= read_half;
    end

    // write data in groups, each with its own copy of the selects
    for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
      localparam int LOW = g * GROUP_BITS;
      localparam int WIDTH = (g == DATA_GROUPS - 1) ? 64 - LOW : GROUP_BITS;

      (* keep *) logic engine_copy;
      (* keep *) logic held_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          engine_copy <= 1'b0;
        else if (step_start)
          engine_copy <= 1'b0;
        else
          engine_copy <= ~engine_copy;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          held_copy <= 1'b0;
        else
          held_copy <= copy_request;
      end

      always_ff @(posedge clk) begin
        if (engine_copy)
          ram_write_data[LOW +: WIDTH] <= forward_word[LOW +: WIDTH];
        else if (held_copy)
          ram_write_data[LOW +: WIDTH] <= pass_read[c][LOW +: WIDTH];
        else
          ram_write_data[LOW +: WIDTH] <= pair[LOW +: WIDTH];
      end
    end

    xpc_ram_128x64 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );

    // cycle 1: read registers beside the bank, one for each side
    always_ff @(posedge clk) begin
      if (rst) begin
        pass_read_done <= 1'b0;
        engine_read_done <= 1'b0;
      end else begin
        pass_read_done <= access_pass_read;
        engine_read_done <= access_engine_read;
      end
    end

    always_ff @(posedge clk) begin
      read_done_half <= access_half;
      if (pass_read_done) begin
        pass_read[c] <= ram_read_data;
        pass_half[c] <= read_done_half;
      end
      if (engine_read_done)
        engine_read[c] <= ram_read_data;
    end

    // one owner per cycle; the pass side must never land in an engine cycle
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(engine_slot & (pass_request | copy_slot | corrected_slot)));
        assert (!(pass_request & (copy_slot | corrected_slot)));
        assert (!(copy_slot & corrected_slot));
        assert (!(inverse_issue & (inverse_bank == c[1:0]) & ~engine_slot));
        assert (!(forward_here[c] & inverse_issue & (inverse_bank == c[1:0])));
      end
    end
  end

endmodule
