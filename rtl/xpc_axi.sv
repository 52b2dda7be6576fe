// AXI4-Lite slave and control registers, on aclk
//
// The slave takes one access at a time, a write first when both wait. Inputs
// come from pin registers, and each ready is a one-cycle pulse raised the
// cycle after valid is seen. The edge that ends the pulse is the handshake
// edge; the pin registers take the valids there, and the slave acts on the
// access one cycle later only if they were still high. A master drops valid
// before its handshake only when its reset falls, and such an access then has
// no effect and no response. Table accesses go to the core on a request
// toggle and finish on its answer toggle, while capture and flush are levels
// held until the core answers with a level.
module xpc_axi #(
  parameter int LANES = 2
) (
  input  logic        aclk,
  input  logic        rst_port,
  input  logic        rst,

  input  logic        awvalid,
  input  logic [15:2] awaddr,
  input  logic        wvalid,
  input  logic [31:0] wdata,
  input  logic        arvalid,
  input  logic [15:2] araddr,
  input  logic        bready,
  input  logic        rready,
  output logic        awready,
  output logic        wready,
  output logic        bvalid,
  output logic [1:0]  bresp,
  output logic        arready,
  output logic        rvalid,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  input  logic        core_reset,
  input  logic        core_busy,

  output logic        lms_enable,
  output logic [3:0]  step_size,
  output logic        capture_request,
  input  logic        capture_answer,
  output logic        flush_request,
  input  logic        flush_answer,

  input  logic [15:0] slip_count,
  input  logic [1:0]  stream_state,
  input  logic        held_valid,
  input  logic        lms_busy,
  input  logic [7:0]  held_frame,
  input  logic [7:0]  next_frame,

  output logic        table_toggle,
  output logic        table_write,
  output logic        table_is_coef,
  output logic [9:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_answer,
  input  logic        table_error,
  input  logic [31:0] table_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5850_0100 | 32'(LANES);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCEPT = 3'd1;
  localparam logic [2:0] CORE_WAIT = 3'd2;
  localparam logic [2:0] RESPOND = 3'd3;
  localparam logic [2:0] TAKEN = 3'd4;

  logic [2:0]  state;
  logic        is_write;
  logic [15:2] address;
  logic [31:0] write_data;

  logic        hit_register;
  logic        hit_phasor;
  logic        hit_coef;
  logic [2:0]  register_index;
  logic [31:0] register_value;

  logic        capture_seen;
  logic        flush_seen;
  logic        table_seen;
  logic        capture_answered;
  logic        flush_answered;
  logic        table_answered;
  logic        respond_now;
  logic [1:0]  respond_code;
  logic [31:0] respond_data;
  logic        accept_write;
  logic        accept_read;
  logic        taken;
  logic        open;

  // new accesses wait while the core is in reset or still has a table access
  assign open = !core_reset && !core_busy;
  assign accept_write = (state == IDLE) && open && awvalid && wvalid;
  assign accept_read = (state == IDLE) && open && arvalid && !accept_write;

  // in TAKEN the pin registers hold the valids of the handshake edge
  assign taken = (state == TAKEN) && (is_write ? (awvalid && wvalid) : arvalid);

  // address decode
  assign register_index = address[4:2];
  assign hit_register = (address[15:5] == 11'd0) && (register_index <= 3'd4);
  assign hit_phasor = address[15:10] == 6'b000100;
  assign hit_coef = address[15:12] == 4'h4;

  always_comb begin
    case (register_index)
      3'd0:
        register_value = ID_VALUE;
      3'd1:
        register_value = {29'd0, flush_request, capture_request, lms_enable};
      3'd2:
        register_value = {28'd0, step_size};
      3'd3:
        register_value = {held_frame, 4'd0, lms_busy, held_valid, stream_state, slip_count};
      3'd4:
        register_value = {24'd0, next_frame};
      default:
        register_value = 32'd0;
    endcase
  end

  // answers from the core
  assign capture_answered = capture_answer && !capture_seen;
  assign flush_answered = flush_answer && !flush_seen;
  assign table_answered = table_answer != table_seen;

  always_ff @(posedge aclk) begin
    capture_seen <= capture_answer;
    flush_seen <= flush_answer;
  end

  always_ff @(posedge aclk) begin
    if (rst || core_reset || state != CORE_WAIT)
      table_seen <= table_answer;
    else if (table_answered)
      table_seen <= table_answer;
  end

  // access sequence
  always_ff @(posedge aclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (accept_write || accept_read)
            state <= ACCEPT;
        ACCEPT:
          state <= TAKEN;
        TAKEN:
          if (!taken)
            state <= IDLE;
          else if ((hit_phasor || hit_coef) && !core_reset)
            state <= CORE_WAIT;
          else
            state <= RESPOND;
        CORE_WAIT:
          if (core_reset || table_answered)
            state <= RESPOND;
        RESPOND:
          if ((bvalid && bready) || (rvalid && rready))
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge aclk) begin
    if (state == IDLE) begin
      is_write <= accept_write;
      address <= accept_write ? awaddr : araddr;
      write_data <= wdata;
    end
  end

  // ready pulses, one cycle after valid is seen
  always_ff @(posedge aclk) begin
    if (rst_port || rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= accept_write;
      wready <= accept_write;
      arready <= accept_read;
    end
  end

  // responses; bready and rready go straight into the valid registers
  always_comb begin
    respond_now = 1'b0;
    respond_code = OKAY;
    respond_data = 32'd0;
    if (taken) begin
      if (hit_register) begin
        respond_now = 1'b1;
        respond_data = is_write ? 32'd0 : register_value;
      end else if (hit_phasor || hit_coef) begin
        respond_now = core_reset;
        respond_code = SLVERR;
      end else begin
        respond_now = 1'b1;
        respond_code = DECERR;
      end
    end else if (state == CORE_WAIT) begin
      respond_now = core_reset || table_answered;
      if (core_reset || table_error)
        respond_code = SLVERR;
      if (!core_reset && !table_error && !is_write)
        respond_data = table_read_data;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst_port || rst) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      bvalid <= (bvalid && !bready) || (respond_now && is_write);
      rvalid <= (rvalid && !rready) || (respond_now && !is_write);
    end
  end

  // Response codes start at OKAY, so that no output is unknown after reset.
  always_ff @(posedge aclk) begin
    if (rst_port || rst) begin
      bresp <= 2'b00;
      rresp <= 2'b00;
    end else if (respond_now) begin
      bresp <= respond_code;
      rresp <= respond_code;
    end
  end

  always_ff @(posedge aclk) begin
    if (respond_now) begin
      rdata <= respond_data;
    end
  end

  // CTRL and STEP
  always_ff @(posedge aclk) begin
    if (rst) begin
      lms_enable <= 1'b0;
      step_size <= 4'd8;
    end else if (taken && is_write && hit_register) begin
      if (register_index == 3'd1)
        lms_enable <= write_data[0];
      if (register_index == 3'd2)
        step_size <= write_data[3:0];
    end
  end

  // a request clears on the rising answer, which wins over a new write
  always_ff @(posedge aclk) begin
    if (rst)
      capture_request <= 1'b0;
    else if (capture_answered)
      capture_request <= 1'b0;
    else if (taken && is_write && hit_register && register_index == 3'd1 && write_data[1])
      capture_request <= 1'b1;
  end

  always_ff @(posedge aclk) begin
    if (rst)
      flush_request <= 1'b0;
    else if (flush_answered)
      flush_request <= 1'b0;
    else if (taken && is_write && hit_register && register_index == 3'd1 && write_data[2])
      flush_request <= 1'b1;
  end

  // table request to the core
  always_ff @(posedge aclk) begin
    if (rst)
      table_toggle <= 1'b0;
    else if (taken && (hit_phasor || hit_coef) && !core_reset)
      table_toggle <= !table_toggle;
  end

  always_ff @(posedge aclk) begin
    if (state == TAKEN) begin
      table_write <= is_write;
      table_is_coef <= hit_coef;
      table_index <= hit_coef ? address[11:2] : {2'd0, address[9:2]};
      table_write_data <= write_data;
    end
  end

endmodule
