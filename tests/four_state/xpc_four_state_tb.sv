// Four-state reset check of xpc: no handshake or status output is X or Z after reset
`timescale 1ns/1fs

module xpc_four_state_tb;

  localparam int LANES = `ifdef XPC_LANES `XPC_LANES `else 1 `endif;

  localparam real HALF = 0.4445;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int FRAMES = 2;
  localparam int STREAM_CYCLES = 6400;
  localparam int OUTPUTS = 12;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        smp_start = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic [1:0]  smp_chan = '0;
  logic        dac_ready = 1'b1;
  logic        lpb_valid = 1'b0;
  logic [31:0] lpb_data = '0;
  logic [1:0]  lpb_chan = '0;
  logic [5:0]  lpb_bin = '0;
  logic [7:0]  lpb_frame = '0;
  logic        axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hf;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        smp_ready;
  logic        dac_valid;
  logic [31:0] dac_data;
  logic [1:0]  dac_chan;
  logic        lpb_ready;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  xpc dut (.*);

  // Clocks from one zero edge, aclk rising on every other clk rising edge
  initial forever begin
    #HALF clk = 1'b1; aclk = 1'b1;
    #HALF clk = 1'b0;
    #HALF clk = 1'b1; aclk = 1'b0;
    #HALF clk = 1'b0;
  end

  // Checks, once per clk cycle at the falling edge
  //
  // The resets assert at time 0. The core outputs must be low within 4 clk
  // cycles. The AXI outputs are cleared by the aresetn synchronizer's two
  // stages and the output register, so they are checked from the third aclk
  // edge, 6 clk cycles.
  localparam int CORE_SETTLE = 4;
  localparam int AXI_SETTLE = 6;

  int cycle = 0;
  int checks = 0;
  int high [OUTPUTS];
  int idle_unknown [OUTPUTS];
  int errors = 0;

  task automatic check(input int index, input string name, input logic [7:0] value,
                       input logic qualifier);
    if (qualifier !== 1'b1) begin
      if ($isunknown(value))
        idle_unknown[index]++;
    end else if ($isunknown(value)) begin
      $display("UNKNOWN %s = %b at cycle %0d (%0t)", name, value, cycle, $realtime);
      errors++;
    end else if (value != 0) begin
      high[index]++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle >= CORE_SETTLE) begin
      checks++;
      check(0, "smp_ready", smp_ready, 1'b1);
      check(1, "dac_valid", dac_valid, 1'b1);
      check(2, "lpb_ready", lpb_ready, 1'b1);
      check(3, "scan_out", scan_out, 1'b1);
      check(4, "dac_chan", dac_chan, dac_valid);
    end
    if (cycle >= AXI_SETTLE) begin
      check(5, "axi_awready", axi_awready, 1'b1);
      check(6, "axi_wready", axi_wready, 1'b1);
      check(7, "axi_bvalid", axi_bvalid, 1'b1);
      check(8, "axi_arready", axi_arready, 1'b1);
      check(9, "axi_rvalid", axi_rvalid, 1'b1);
      check(10, "axi_bresp", axi_bresp, 1'b1);
      check(11, "axi_rresp", axi_rresp, 1'b1);
    end
    if (errors != 0)
      $fatal(1, "%0d unknown control output value(s) at cycle %0d", errors, cycle);
  end

  // Sample producer, channels in turn, every sample zero
  int samples_wanted = 0;
  int samples_sent = 0;
  bit ready_seen = 1'b0;

  always @(negedge clk) begin
    if (smp_valid && ready_seen)
      samples_sent++;
    smp_valid <= samples_sent < samples_wanted;
    smp_chan <= samples_sent[1:0];
    ready_seen = smp_ready;
  end

  int dac_beats = 0;

  always @(negedge clk)
    if (dac_valid === 1'b1 && dac_ready)
      dac_beats++;

  // AXI master, driving at the falling edge of aclk
  logic [3:0] axi_flags;

  assign axi_flags = {axi_bvalid, axi_rvalid, axi_awready, axi_arready};

  task automatic await(input int index, input string name);
    int limit;
    for (limit = 0; axi_flags[index] !== 1'b1; limit++) begin
      if (limit == 200)
        $fatal(1, "no %s within 200 aclk cycles", name);
      @(negedge aclk);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    await(0, "arready");
    @(negedge aclk);
    axi_arvalid = 1'b0;
    await(2, "rvalid");
    data = axi_rdata;
    response = axi_rresp;
    $display("read  0x%04h: data %h, response %0d", address, data, response);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    @(negedge aclk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    await(1, "awready");
    @(negedge aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    await(3, "bvalid");
    response = axi_bresp;
    $display("write 0x%04h: data %h, response %0d", address, data, response);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] data, input logic [1:0] response);
    logic [31:0] read_data;
    logic [1:0]  read_response;
    axi_read(address, read_data, read_response);
    if (read_response !== response || (read_data & mask) !== (data & mask))
      $fatal(1, "read 0x%04h: expected data %h (mask %h), response %0d", address, data,
             mask, response);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] response);
    logic [1:0] write_response;
    axi_write(address, data, write_response);
    if (write_response !== response)
      $fatal(1, "write 0x%04h: expected response %0d", address, response);
  endtask

  // Watchdog
  initial begin
    #((RESET_CYCLES + IDLE_CYCLES + STREAM_CYCLES + 2000) * 2 * HALF);
    $fatal(1, "time-out at cycle %0d", cycle);
  end

`ifdef BROKEN
  // Negative run: the smp_ready register is held at X for two cycles after reset
  initial begin
    wait (rst_n);
    repeat (100) @(negedge clk);
    $display("forcing the smp_ready register to X");
    force dut.\u_input.smp_ready = 1'bx;
    repeat (2) @(negedge clk);
    release dut.\u_input.smp_ready ;
  end
`endif

  // Sequence
  initial begin
    // Both resets for their minimum length, released together between edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Registers, the unmapped space and one phasor through the core
    expect_read(16'h0000, '1, 32'h5850_0100 | LANES, 2'd0);
    expect_write(16'h0008, 32'd3, 2'd0);
    expect_read(16'h0008, '1, 32'd3, 2'd0);
    expect_read(16'h0100, '1, 32'd0, 2'd3);
    expect_write(16'h1000, 32'h7fff_0000, 2'd0);
    expect_read(16'h1000, '1, 32'h7fff_0000, 2'd0);

    // A short stream of zero samples, which ends when they run out
    @(negedge clk);
    smp_start = 1'b1;
    @(negedge clk);
    smp_start = 1'b0;
    samples_wanted = FRAMES * 192;
    repeat (STREAM_CYCLES) @(negedge clk);
    if (samples_sent != FRAMES * 192)
      $fatal(1, "%0d of %0d samples taken", samples_sent, FRAMES * 192);
    if (dac_beats != FRAMES * 192)
      $fatal(1, "%0d of %0d DAC samples sent", dac_beats, FRAMES * 192);
    expect_read(16'h000c, 32'h0003_ffff, 32'd0, 2'd0);

    repeat (20) @(negedge clk);
    $display("%0d cycles checked, %0d samples in, %0d DAC samples out", checks, samples_sent,
             dac_beats);
    $display("output       last      high cycles  X while idle");
    $display("smp_ready    %8b  %11d", smp_ready, high[0]);
    $display("dac_valid    %8b  %11d", dac_valid, high[1]);
    $display("lpb_ready    %8b  %11d", lpb_ready, high[2]);
    $display("scan_out     %8b  %11d", scan_out, high[3]);
    $display("dac_chan     %8b  %11d  %4d", dac_chan, high[4], idle_unknown[4]);
    $display("axi_awready  %8b  %11d", axi_awready, high[5]);
    $display("axi_wready   %8b  %11d", axi_wready, high[6]);
    $display("axi_bvalid   %8b  %11d", axi_bvalid, high[7]);
    $display("axi_arready  %8b  %11d", axi_arready, high[8]);
    $display("axi_rvalid   %8b  %11d", axi_rvalid, high[9]);
    $display("axi_bresp    %8b  %11d  %4d", axi_bresp, high[10], idle_unknown[10]);
    $display("axi_rresp    %8b  %11d  %4d", axi_rresp, high[11], idle_unknown[11]);
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
