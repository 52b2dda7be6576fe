// Reset synchronizer. Both edges of the reset are taken through two flops,
// so the outputs that it clears change only at clock edges.
module xpc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  (* keep *) logic stage1;
  (* keep *) logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = ~stage2;

endmodule
