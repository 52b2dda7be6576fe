// Two-stage synchronizer for a level
module xpc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  (* keep *) logic stage1;
  (* keep *) logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
