// Tejat-XPC slice
//
// The top holds the pin registers, the two reset synchronizers and their
// cloned copies, the engine input multiplexer and the crossing of AXI requests
// into the core. Samples enter on the north edge, go through the input buffer,
// the engine and the spectrum banks to the lanes and the rotator, and come back
// through the engine to the reorder buffer and the DAC pins on the south edge.
module xpc #(
  parameter int LANES = `ifdef XPC_LANES `XPC_LANES `else 1 `endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        smp_start,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic [1:0]  smp_chan,

  output logic        dac_valid,
  input  logic        dac_ready,
  output logic [31:0] dac_data,
  output logic [1:0]  dac_chan,

  input  logic        lpb_valid,
  output logic        lpb_ready,
  input  logic [31:0] lpb_data,
  input  logic [1:0]  lpb_chan,
  input  logic [5:0]  lpb_bin,
  input  logic [7:0]  lpb_frame,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int STEP_COPIES = 4;
  localparam int STEP_INPUT = 0;
  localparam int STEP_OUTPUT = 1;
  localparam int STEP_ENGINE = 2;
  localparam int STEP_BANKS = 3;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Resets

  logic core_reset_sync;
  logic axi_reset_sync;

  xpc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset_sync)
  );

  xpc_reset_sync u_axi_reset_sync (
    .clk        (aclk),
    .reset_n_in (aresetn),
    .reset_out  (axi_reset_sync)
  );

  // first copies: ready and valid outputs; the loopback unit makes the later
  // copy of its logic from its own
  (* keep *) logic reset_copy_input_port;
  (* keep *) logic reset_copy_output_port;
  (* keep *) logic reset_copy_loopback;
  (* keep *) logic reset_copy_view_first;
  (* keep *) logic reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_input_port <= core_reset_sync;

  (* keep *) always_ff @(posedge clk)
    reset_copy_output_port <= core_reset_sync;

  (* keep *) always_ff @(posedge clk)
    reset_copy_loopback <= core_reset_sync;

  (* keep *) always_ff @(posedge clk)
    reset_copy_view_first <= core_reset_sync;

  (* keep *) always_ff @(posedge clk)
    reset_copy_trunk <= core_reset_sync;

  // second copies: the logic, one copy per unit
  (* keep *) logic reset_copy_sequencer;
  (* keep *) logic reset_copy_input;
  (* keep *) logic reset_copy_output;
  (* keep *) logic reset_copy_engine;
  (* keep *) logic reset_copy_banks;
  (* keep *) logic reset_copy_pass_control;
  (* keep *) logic reset_copy_rotator;
  (* keep *) logic reset_copy_lms;
  (* keep *) logic reset_copy_crossing;
  (* keep *) logic reset_copy_view_second;

  (* keep *) always_ff @(posedge clk)
    reset_copy_sequencer <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_input <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_output <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_engine <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_banks <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_pass_control <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_rotator <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_lms <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_crossing <= reset_copy_trunk;

  (* keep *) always_ff @(posedge clk)
    reset_copy_view_second <= reset_copy_trunk;

  logic [LANES-1:0] reset_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    (* keep *) logic reset_copy;

    (* keep *) always_ff @(posedge clk)
      reset_copy <= reset_copy_trunk;

    assign reset_lane[l] = reset_copy;
  end

  // The AXI slave sees the core in reset from the first copy until the
  // second copy releases the logic.
  logic core_reset_view;

  assign core_reset_view = reset_copy_view_first || reset_copy_view_second;

  // On the AXI side the synchronizer output itself clears the ready and valid
  // outputs, at the third aclk edge after aresetn falls, and a copy of it
  // resets the slave's logic.
  (* keep *) logic reset_copy_axi;

  (* keep *) always_ff @(posedge aclk)
    reset_copy_axi <= axi_reset_sync;

  // AXI reset as seen by the core, over the whole span of both
  (* keep *) logic reset_copy_axi_view;

  (* keep *) always_ff @(posedge clk)
    reset_copy_axi_view <= axi_reset_sync || reset_copy_axi;

  // ---------------------------------------------------------------------
  // AXI registers and requests, as seen by the core

  logic        lms_enable;
  logic [3:0]  step_size;
  logic        capture_request;
  logic        capture_answer;
  logic        flush_request;
  logic        flush_answer;
  logic        table_toggle;
  logic        table_write;
  logic        table_is_coef;
  logic [9:0]  table_index;
  logic [31:0] table_write_data;
  logic        table_answer;
  logic        table_error_hold;
  logic [31:0] table_read_hold;
  logic        table_outstanding;

  // ---------------------------------------------------------------------
  // Pin registers
  //
  // The sample pins are registered in the input unit, beside them on the north
  // edge, and the lpb pins go straight into the loopback register. dac_ready,
  // axi_bready and axi_rready go straight into the valid registers that they
  // release, because a valid must stay high until it is taken.

  logic        start_pin;

  always_ff @(posedge clk) begin
    start_pin <= smp_start;
  end

  logic        awvalid_pin;
  logic [15:2] awaddr_pin;
  logic        wvalid_pin;
  logic [31:0] wdata_pin;
  logic        arvalid_pin;
  logic [15:2] araddr_pin;

  always_ff @(posedge aclk) begin
    awvalid_pin <= axi_awvalid;
    awaddr_pin <= axi_awaddr[15:2];
    wvalid_pin <= axi_wvalid;
    wdata_pin <= axi_wdata;
    arvalid_pin <= axi_arvalid;
    araddr_pin <= axi_araddr[15:2];
  end

  // ---------------------------------------------------------------------
  // Sequencer

  logic                   frame_complete;
  logic                   frame_empty;
  logic [1:0]             half_free;
  logic                   stream_open;
  logic                   stream_running;
  logic                   check_guard;
  logic [STEP_COPIES-1:0] step_start;
  logic                   step_inverse;
  logic                   step_forward;
  logic [1:0]             step_slot;
  logic                   step_half;
  logic                   step_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             step_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   pass_start;
  logic [1:0]             pass_slot;
  logic [7:0]             pass_frame;
  logic [1:0]             stream_state;
  logic [15:0]            slip_count;
  logic [7:0]             next_frame;

  xpc_sequencer #(
    .LANES       (LANES),
    .STEP_COPIES (STEP_COPIES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (reset_copy_sequencer),
    .start          (start_pin),
    .frame_complete (frame_complete),
    .frame_empty    (frame_empty),
    .half_free      (half_free),
    .stream_open    (stream_open),
    .stream_running (stream_running),
    .check_guard    (check_guard),
    .step_start     (step_start),
    .step_inverse   (step_inverse),
    .step_forward   (step_forward),
    .step_slot      (step_slot),
    .step_half      (step_half),
    .step_first     (step_first),
    .step_frame     (step_frame),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .pass_frame     (pass_frame),
    .stream_state   (stream_state),
    .slip_count     (slip_count),
    .next_frame     (next_frame)
  );

  // ---------------------------------------------------------------------
  // Sample input

  logic        flush_request_core;
  logic        flush_done;
  logic        forward_valid;
  logic [31:0] forward_data;
  logic [5:0]  forward_tag;

  xpc_input #(
    .LANES (LANES)
  ) u_input (
    .clk            (clk),
    .rst_port       (reset_copy_input_port),
    .rst            (reset_copy_input),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_chan       (smp_chan),
    .smp_ready      (smp_ready),
    .stream_open    (stream_open),
    .stream_running (stream_running),
    .check_guard    (check_guard),
    .step_start     (step_start[STEP_INPUT]),
    .step_forward   (step_forward),
    .step_slot      (step_slot),
    .step_first     (step_first),
    .frame_complete (frame_complete),
    .frame_empty    (frame_empty),
    .flush_request  (flush_request_core),
    .flush_done     (flush_done),
    .forward_valid  (forward_valid),
    .forward_data   (forward_data),
    .forward_tag    (forward_tag)
  );

  // ---------------------------------------------------------------------
  // Engine and its input multiplexer

  logic        inverse_valid;
  logic [31:0] inverse_data;
  logic [5:0]  inverse_tag;
  logic        engine_in_valid;
  logic        engine_in_inverse;
  logic [31:0] engine_in_data;
  logic [5:0]  engine_in_tag;
  logic        engine_out_valid;
  logic        engine_out_inverse;
  logic [5:0]  engine_out_position;
  logic [31:0] engine_out_data;
  logic [5:0]  engine_out_tag;

  // inverse windows and forward windows never overlap
  assign engine_in_valid = inverse_valid || forward_valid;
  assign engine_in_inverse = inverse_valid;
  assign engine_in_data = inverse_valid ? inverse_data : forward_data;
  assign engine_in_tag = inverse_valid ? inverse_tag : forward_tag;

  xpc_fft #(
    .TAG_WIDTH (6)
  ) u_engine (
    .clk          (clk),
    .rst          (reset_copy_engine),
    .scan_en      (scan_en),
    .step_start   (step_start[STEP_ENGINE]),
    .in_valid     (engine_in_valid),
    .in_inverse   (engine_in_inverse),
    .in_data      (engine_in_data),
    .in_tag       (engine_in_tag),
    .out_valid    (engine_out_valid),
    .out_inverse  (engine_out_inverse),
    .out_position (engine_out_position),
    .out_data     (engine_out_data),
    .out_tag      (engine_out_tag)
  );

  // ---------------------------------------------------------------------
  // Pass: spectrum banks, pass control, lanes, rotator, LMS, loopback

  logic [1:0]             bank_read;
  logic [6:0]             bank_read_address;
  logic                   bank_read_half;
  logic                   bank_copy;
  logic [6:0]             bank_copy_address;
  logic                   z_valid;
  logic [31:0]            z_data;
  logic [1:0]             z_channel;
  logic [5:0]             z_bin;
  logic [6:0]             z_tag;
  logic [127:0]           lane_data;
  logic [255:0]           held_data;

  logic                   capture_request_core;
  logic                   capture_taken;
  logic                   held_valid;
  logic [7:0]             held_frame;
  logic                   lms_busy;
  logic                   pass_adapt;
  logic [3:0]             pass_step;
  logic                   lms_inflight;
  logic                   loopback_inflight;

  logic                   table_request;
  logic                   table_cancel;
  logic                   table_done;
  logic                   table_error;
  logic [31:0]            table_read_data;

  logic [LANES-1:0]       lane_step;
  logic [LANES-1:0][5:0]  lane_bin;
  logic [LANES-1:0][6:0]  lane_tag;
  logic [LANES-1:0]       coef_step;
  logic [LANES-1:0][5:0]  coef_bin;
  logic [LANES-1:0][63:0] coef_data;
  logic [1:0]             held_load;

  logic                   coef_read;
  logic                   coef_stage;
  logic                   coef_write;
  logic                   coef_bank;
  logic [7:0]             coef_address;
  logic                   coef_half;
  logic [31:0]            coef_write_data;
  logic [31:0]            coef_read_data;
  logic                   phasor_access;
  logic                   phasor_write;
  logic [7:0]             phasor_address;
  logic [31:0]            phasor_write_data;
  logic [31:0]            phasor_read_data;

  logic [LANES-1:0]       phasor_request;
  logic [LANES-1:0][7:0]  phasor_lane_address;
  logic [LANES-1:0]       y_valid;
  logic [LANES-1:0][31:0] y_data;
  logic [LANES-1:0][1:0]  y_channel;
  logic [LANES-1:0][5:0]  y_bin;
  logic [LANES-1:0][6:0]  y_tag;

  logic                   beat_valid;
  logic [31:0]            beat_data;
  logic [1:0]             beat_channel;
  logic [5:0]             beat_bin;
  logic [3:0]             beat_step;

  xpc_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk             (clk),
    .rst             (reset_copy_banks),
    .step_start      (step_start[STEP_BANKS]),
    .step_inverse    (step_inverse),
    .step_slot       (step_slot),
    .step_half       (step_half),
    .engine_valid    (engine_out_valid),
    .engine_inverse  (engine_out_inverse),
    .engine_position (engine_out_position),
    .engine_data     (engine_out_data),
    .engine_tag      (engine_out_tag),
    .inverse_valid   (inverse_valid),
    .inverse_data    (inverse_data),
    .inverse_tag     (inverse_tag),
    .read_request    (bank_read),
    .read_address    (bank_read_address),
    .read_half       (bank_read_half),
    .copy_request    (bank_copy),
    .copy_address    (bank_copy_address),
    .z_valid         (z_valid),
    .z_data          (z_data),
    .z_channel       (z_channel),
    .z_bin           (z_bin),
    .z_tag           (z_tag),
    .lane_data       (lane_data),
    .held_data       (held_data)
  );

  xpc_pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clk               (clk),
    .rst               (reset_copy_pass_control),
    .pass_start        (pass_start),
    .pass_slot         (pass_slot),
    .pass_frame        (pass_frame),
    .cfg_lms_enable    (lms_enable),
    .cfg_step          (step_size),
    .capture_request   (capture_request_core),
    .capture_taken     (capture_taken),
    .held_valid        (held_valid),
    .held_frame        (held_frame),
    .lms_busy          (lms_busy),
    .pass_adapt        (pass_adapt),
    .pass_step         (pass_step),
    .lms_inflight      (lms_inflight),
    .loopback_inflight (loopback_inflight),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_is_coef     (table_is_coef),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .table_cancel      (table_cancel),
    .table_done        (table_done),
    .table_error       (table_error),
    .table_read_data   (table_read_data),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_half    (bank_read_half),
    .bank_copy         (bank_copy),
    .bank_copy_address (bank_copy_address),
    .lane_step         (lane_step),
    .lane_bin          (lane_bin),
    .lane_tag          (lane_tag),
    .coef_step         (coef_step),
    .coef_bin          (coef_bin),
    .held_load         (held_load),
    .coef_read         (coef_read),
    .coef_stage        (coef_stage),
    .coef_write        (coef_write),
    .coef_bank         (coef_bank),
    .coef_address      (coef_address),
    .coef_half         (coef_half),
    .coef_write_data   (coef_write_data),
    .coef_read_data    (coef_read_data),
    .phasor_access     (phasor_access),
    .phasor_write      (phasor_write),
    .phasor_address    (phasor_address),
    .phasor_write_data (phasor_write_data),
    .phasor_read_data  (phasor_read_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    xpc_lane u_lane (
      .clk            (clk),
      .rst            (reset_lane[l]),
      .scan_en        (scan_en),
      .step_start     (lane_step[l]),
      .step_bin       (lane_bin[l]),
      .step_tag       (lane_tag[l]),
      .spectrum_data  (lane_data),
      .coef_data      (coef_data[l]),
      .phasor_request (phasor_request[l]),
      .phasor_address (phasor_lane_address[l]),
      .y_valid        (y_valid[l]),
      .y_data         (y_data[l]),
      .y_channel      (y_channel[l]),
      .y_bin          (y_bin[l]),
      .y_tag          (y_tag[l])
    );
  end

  xpc_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk              (clk),
    .rst              (reset_copy_rotator),
    .scan_en          (scan_en),
    .phasor_request   (phasor_request),
    .phasor_address   (phasor_lane_address),
    .y_valid          (y_valid),
    .y_data           (y_data),
    .y_channel        (y_channel),
    .y_bin            (y_bin),
    .y_tag            (y_tag),
    .table_access     (phasor_access),
    .table_write      (phasor_write),
    .table_address    (phasor_address),
    .table_write_data (phasor_write_data),
    .table_read_data  (phasor_read_data),
    .z_valid          (z_valid),
    .z_data           (z_data),
    .z_channel        (z_channel),
    .z_bin            (z_bin),
    .z_tag            (z_tag)
  );

  xpc_lms #(
    .LANES (LANES)
  ) u_lms (
    .clk              (clk),
    .rst              (reset_copy_lms),
    .scan_en          (scan_en),
    .coef_step        (coef_step),
    .coef_bin         (coef_bin),
    .coef_data        (coef_data),
    .held_data        (held_data),
    .held_load        (held_load),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_channel     (beat_channel),
    .beat_bin         (beat_bin),
    .beat_step        (beat_step),
    .table_read       (coef_read),
    .table_stage      (coef_stage),
    .table_write      (coef_write),
    .table_bank       (coef_bank),
    .table_address    (coef_address),
    .table_half       (coef_half),
    .table_write_data (coef_write_data),
    .table_read_data  (coef_read_data),
    .inflight         (lms_inflight)
  );

  // The loopback register stands beside the lpb pins and takes them directly.
  xpc_loopback #(
    .LANES (LANES)
  ) u_loopback (
    .clk          (clk),
    .rst          (reset_copy_loopback),
    .lpb_valid    (lpb_valid),
    .lpb_ready    (lpb_ready),
    .lpb_data     (lpb_data),
    .lpb_chan     (lpb_chan),
    .lpb_bin      (lpb_bin),
    .lpb_frame    (lpb_frame),
    .pass_start   (pass_start),
    .pass_adapt   (pass_adapt),
    .pass_step    (pass_step),
    .held_frame   (held_frame),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_channel (beat_channel),
    .beat_bin     (beat_bin),
    .beat_step    (beat_step),
    .inflight     (loopback_inflight)
  );

  // ---------------------------------------------------------------------
  // Reorder buffer and DAC

  xpc_output u_output (
    .clk             (clk),
    .rst_port        (reset_copy_output_port),
    .rst             (reset_copy_output),
    .step_start      (step_start[STEP_OUTPUT]),
    .step_inverse    (step_inverse),
    .step_half       (step_half),
    .engine_valid    (engine_out_valid),
    .engine_inverse  (engine_out_inverse),
    .engine_position (engine_out_position),
    .engine_channel  (engine_out_tag[4:3]),
    .engine_data     (engine_out_data),
    .dac_ready       (dac_ready),
    .dac_valid       (dac_valid),
    .dac_data        (dac_data),
    .dac_chan        (dac_chan),
    .half_free       (half_free)
  );

  // ---------------------------------------------------------------------
  // AXI slave

  xpc_axi #(
    .LANES (LANES)
  ) u_axi (
    .aclk             (aclk),
    .rst_port         (axi_reset_sync),
    .rst              (reset_copy_axi),
    .awvalid          (awvalid_pin),
    .awaddr           (awaddr_pin),
    .wvalid           (wvalid_pin),
    .wdata            (wdata_pin),
    .arvalid          (arvalid_pin),
    .araddr           (araddr_pin),
    .bready           (axi_bready),
    .rready           (axi_rready),
    .awready          (axi_awready),
    .wready           (axi_wready),
    .bvalid           (axi_bvalid),
    .bresp            (axi_bresp),
    .arready          (axi_arready),
    .rvalid           (axi_rvalid),
    .rdata            (axi_rdata),
    .rresp            (axi_rresp),
    .core_reset       (core_reset_view),
    .core_busy        (table_outstanding),
    .lms_enable       (lms_enable),
    .step_size        (step_size),
    .capture_request  (capture_request),
    .capture_answer   (capture_answer),
    .flush_request    (flush_request),
    .flush_answer     (flush_answer),
    .slip_count       (slip_count),
    .stream_state     (stream_state),
    .held_valid       (held_valid),
    .lms_busy         (lms_busy),
    .held_frame       (held_frame),
    .next_frame       (next_frame),
    .table_toggle     (table_toggle),
    .table_write      (table_write),
    .table_is_coef    (table_is_coef),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_answer     (table_answer),
    .table_error      (table_error_hold),
    .table_read_data  (table_read_hold)
  );

  // ---------------------------------------------------------------------
  // Requests from the AXI side into the core

  // Capture and flush: the AXI level stays high until it sees the answer
  // level rise, and the answer falls once the level has gone.
  always_ff @(posedge clk) begin
    if (reset_copy_crossing) begin
      capture_answer <= 1'b0;
      flush_answer <= 1'b0;
    end else begin
      if (capture_taken)
        capture_answer <= 1'b1;
      else if (!capture_request)
        capture_answer <= 1'b0;
      if (flush_done)
        flush_answer <= 1'b1;
      else if (!flush_request)
        flush_answer <= 1'b0;
    end
  end

  assign capture_request_core = capture_request && !capture_answer;
  assign flush_request_core = flush_request && !flush_answer;

  // Table port: the request toggle becomes a pulse, and every answer flips
  // the answer toggle with its data held beside it. While either side is in
  // reset the seen toggle follows the request, so no stale request goes out.
  logic table_seen;
  logic axi_reset_before;

  always_ff @(posedge clk) begin
    if (reset_copy_crossing || reset_copy_axi_view) begin
      table_seen <= table_toggle;
      table_request <= 1'b0;
    end else begin
      table_seen <= table_toggle;
      table_request <= table_toggle != table_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy_crossing) begin
      axi_reset_before <= 1'b0;
      table_cancel <= 1'b0;
      table_outstanding <= 1'b0;
      table_answer <= 1'b0;
    end else begin
      axi_reset_before <= reset_copy_axi_view;
      table_cancel <= reset_copy_axi_view && !axi_reset_before;
      if (table_cancel)
        table_outstanding <= 1'b0;
      else if (table_request)
        table_outstanding <= 1'b1;
      else if (table_done)
        table_outstanding <= 1'b0;
      if (table_done && !table_cancel)
        table_answer <= !table_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (table_done) begin
      table_error_hold <= table_error;
      table_read_hold <= table_read_data;
    end
  end

endmodule
