// Schedule constants shared by the units
package xpc_pkg;

  // cycles from the start pulse's frame boundary to step 0
  localparam int MARGIN = 64;

  // pass of frame n starts this many cycles after step n + 1
  localparam int PASS_OFFSET = 128;

  // first DAC sample of frame n, in cycles after step n + 3
  localparam int RELEASE_OFFSET = 384;

  // engine input point (step cycle x) reaches the engine input port at x + INPUT_DELAY
  localparam int INPUT_DELAY = 4;

  // engine input port to engine output port, cycles
  localparam int ENGINE_LATENCY = 82;

  // a slipped step starts on this grid
  localparam int SLIP_GRID = 64;

  function automatic int frame_cycles(input int lanes);
    return 1024 / lanes;
  endfunction

endpackage
