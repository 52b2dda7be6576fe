// Handshake and reset testbench of the xpc top
//
// Three cases of the handshake rules in "Clocks, resets and modes" and of the
// AMBA AXI protocol specification (handshake process, and reset), each run at
// the lane count given by the LANES parameter:
//
//   +test=phasor  While the slice is idle, a phasor write is offered and
//                 aresetn falls after AWREADY and WREADY rise and before the
//                 next aclk edge, and the master drops its valids there. No
//                 handshake completes, so the word must keep its old value and
//                 no write response may come.
//   +test=flush   The same with a write of FLUSH to CTRL while a stream runs
//                 with a producer that is always ready. The stream must run on:
//                 STATE reads running, CTRL reads 0, and the slice keeps taking
//                 samples at the stream's rate.
//   +test=loopback  rst_n falls and rises with lpb_valid raised 0 to 7 cycles
//                 after the fall. At no clk edge may lpb_valid and lpb_ready be
//                 high while the loopback unit's logic is in reset, which the
//                 bench reads from the unit's reset copy (no output shows it).
//                 XPC_LPB_LOGIC_RESET names that signal, for another version
//                 of the RTL.
//
// It prints BENCH PASS or BENCH FAIL as its last line.
`timescale 1ns/1ps

module xpc_handshake_tb #(
  parameter int LANES = 1
);

  localparam int FRAME = LANES == 2 ? 512 : 1024;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_PHASOR = 16'h13AC;

  // clk, and aclk rising with every other rising edge of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      aclk = 1'b1;
      #1.0;
      aclk = 1'b0;
      #1.0;
    end
  end

  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        smp_start = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic [1:0]  smp_chan = '0;
  logic        dac_valid;
  logic        dac_ready = 1'b1;
  logic [31:0] dac_data;
  logic [1:0]  dac_chan;
  logic        lpb_valid = 1'b0;
  logic        lpb_ready;
  logic [31:0] lpb_data = '0;
  logic [1:0]  lpb_chan = '0;
  logic [5:0]  lpb_bin = '0;
  logic [7:0]  lpb_frame = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [7:0]  scan_out;

  xpc #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .smp_start   (smp_start),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_chan    (smp_chan),
    .dac_valid   (dac_valid),
    .dac_ready   (dac_ready),
    .dac_data    (dac_data),
    .dac_chan    (dac_chan),
    .lpb_valid   (lpb_valid),
    .lpb_ready   (lpb_ready),
    .lpb_data    (lpb_data),
    .lpb_chan    (lpb_chan),
    .lpb_bin     (lpb_bin),
    .lpb_frame   (lpb_frame),
    .axi_awvalid (awvalid),
    .axi_awready (awready),
    .axi_awaddr  (awaddr),
    .axi_wvalid  (wvalid),
    .axi_wready  (wready),
    .axi_wdata   (wdata),
    .axi_wstrb   (4'hF),
    .axi_bvalid  (bvalid),
    .axi_bready  (bready),
    .axi_bresp   (bresp),
    .axi_arvalid (arvalid),
    .axi_arready (arready),
    .axi_araddr  (araddr),
    .axi_rvalid  (rvalid),
    .axi_rready  (rready),
    .axi_rdata   (rdata),
    .axi_rresp   (rresp),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  // ---------------------------------------------------------------------
  // AXI master: drives 0.1 ns after an aclk edge, samples at the edge

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int n = 0;
    @(posedge aclk);
    #0.1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    resp = 2'b11;
    forever begin
      @(posedge aclk);
      if (awvalid && awready)
        aw_done = 1'b1;
      if (wvalid && wready)
        w_done = 1'b1;
      if (bvalid && bready) begin
        resp = bresp;
        #0.1;
        bready = 1'b0;
        break;
      end
      #0.1;
      if (aw_done)
        awvalid = 1'b0;
      if (w_done)
        wvalid = 1'b0;
      if (++n > 4 * FRAME) begin
        fail($sformatf("write of 0x%04h not answered", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp);
    bit ar_done = 1'b0;
    int n = 0;
    @(posedge aclk);
    #0.1;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    data = '0;
    resp = 2'b11;
    forever begin
      @(posedge aclk);
      if (arvalid && arready)
        ar_done = 1'b1;
      if (rvalid && rready) begin
        data = rdata;
        resp = rresp;
        #0.1;
        rready = 1'b0;
        break;
      end
      #0.1;
      if (ar_done)
        arvalid = 1'b0;
      if (++n > 4 * FRAME) begin
        fail($sformatf("read of 0x%04h not answered", address));
        arvalid = 1'b0;
        rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("%s: read of 0x%04h answered %0d", what, address, resp));
    else if ((data & mask) !== value)
      fail($sformatf("%s: read of 0x%04h gave 0x%08h under mask 0x%08h, expected 0x%08h",
                     what, address, data, mask, value));
    else
      $display("%s: 0x%04h reads 0x%08h", what, address, data);
  endtask

  // A write whose handshake never completes: the master offers it, the
  // readies rise, and before the next aclk edge aresetn falls and the master
  // drops its valids. aresetn stays low for 16 aclk cycles.
  task automatic axi_write_cut(input logic [15:0] address, input logic [31:0] data);
    int n = 0;
    @(posedge aclk);
    #0.1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    do begin
      @(posedge aclk);
      #0.1;
      n++;
    end while (!(awready && wready) && n < 4 * FRAME);
    if (!(awready && wready)) begin
      fail("AWREADY and WREADY never rose together");
      return;
    end
    // between the edge that raised the readies and the next clk edge
    #0.3;
    aresetn = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(posedge aclk);
    if (!(awready && wready))
      fail("the readies were not high at the edge after they rose, so the case was not made");
    repeat (15) @(posedge aclk);
    #0.1;
    aresetn = 1'b1;
    bready = 1'b0;
    // the slave leaves its reset a few aclk edges later
    repeat (8) @(posedge aclk);
  endtask

  // no write response may come for a write that never completed
  logic watch_b = 1'b0;
  always @(posedge aclk)
    if (watch_b && bvalid)
      fail("write response for a write whose handshake never completed");

  // ---------------------------------------------------------------------
  // Producer: always offers the next sample, channels in turn

  logic producing = 1'b0;
  longint taken = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready)
      taken <= taken + 1;
  end

  always @(posedge clk) begin
    #0.1;
    smp_valid <= producing;
    smp_chan <= 2'(taken);
    smp_data <= {16'(taken * 37), 16'(taken * 11)};
  end

  task automatic start_stream();
    @(posedge clk);
    #0.1;
    smp_start = 1'b1;
    @(posedge clk);
    #0.1;
    smp_start = 1'b0;
    producing = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Loopback: a handshake at an edge at which the loopback logic is in reset

  int lpb_in_reset = 0;
  int lpb_near_reset = 0;
  logic lpb_logic_reset;
`ifndef XPC_LPB_LOGIC_RESET
  `define XPC_LPB_LOGIC_RESET dut.u_loopback.reset_copy_logic
`endif
  assign lpb_logic_reset = `XPC_LPB_LOGIC_RESET;

  always @(posedge clk) begin
    if (lpb_valid && lpb_ready && lpb_logic_reset) begin
      lpb_in_reset++;
      fail("loopback beat taken at an edge at which the loopback logic is in reset");
    end
    if (lpb_valid && lpb_ready && !rst_n)
      lpb_near_reset++;
  end

  // ---------------------------------------------------------------------

  task automatic reset_all();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  task automatic test_phasor();
    logic [1:0] resp;
    axi_write(ADDR_PHASOR, 32'h1234_5678, resp);
    if (resp !== 2'b00)
      fail($sformatf("phasor write answered %0d", resp));
    expect_read(ADDR_PHASOR, 32'hFFFF_FFFF, 32'h1234_5678, "before the cut write");
    watch_b = 1'b1;
    axi_write_cut(ADDR_PHASOR, 32'hDA8C_AB2B);
    repeat (20) @(posedge aclk);
    watch_b = 1'b0;
    expect_read(ADDR_PHASOR, 32'hFFFF_FFFF, 32'h1234_5678, "after the cut write");
  endtask

  task automatic test_flush();
    longint n_before;
    longint n_after;
    start_stream();
    repeat (4 * FRAME) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h0003_0000, 32'h0001_0000, "running before the cut write");
    n_before = taken;
    repeat (FRAME) @(posedge clk);
    n_before = taken - n_before;
    watch_b = 1'b1;
    axi_write_cut(ADDR_CTRL, 32'h0000_0004);
    repeat (3 * FRAME) @(posedge clk);
    watch_b = 1'b0;
    n_after = taken;
    repeat (FRAME) @(posedge clk);
    n_after = taken - n_after;
    $display("samples taken in a frame period: %0d before, %0d after the cut write", n_before, n_after);
    if (n_before < 190)
      fail($sformatf("the producer ran at %0d samples a frame period before the cut write", n_before));
    if (n_after < n_before - 4)
      fail($sformatf("%0d samples taken in a frame period after the cut write, %0d before", n_after, n_before));
    expect_read(ADDR_STATUS, 32'h0003_0000, 32'h0001_0000, "running after the cut write");
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0000, "CTRL after the cut write");
  endtask

  task automatic test_loopback();
    for (int k = 0; k < 8; k++) begin
      lpb_valid = 1'b0;
      repeat (40) @(posedge clk);
      if (!lpb_ready)
        fail("lpb_ready low with the loopback register empty");
      #0.1;
      rst_n = 1'b0;
      repeat (k) @(posedge clk);
      #0.1;
      lpb_valid = 1'b1;
      lpb_data = 32'(k);
      repeat (12) @(posedge clk);
      #0.1;
      lpb_valid = 1'b0;
      rst_n = 1'b1;
    end
    repeat (40) @(posedge clk);
    $display("loopback handshakes while rst_n was low: %0d; at an edge with the logic in reset: %0d",
             lpb_near_reset, lpb_in_reset);
    if (lpb_near_reset == 0)
      fail("no loopback handshake came near the reset, so the case was not made");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "phasor";
    $display("xpc_handshake_tb: test %s, %0d lane(s)", name, LANES);
    reset_all();
    case (name)
      "phasor": test_phasor();
      "flush": test_flush();
      "loopback": test_loopback();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(40 * FRAME * 1.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
