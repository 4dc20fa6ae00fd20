// Reset synchronizer that asserts and releases on the second clock edge
module upc_reset_sync_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // no asynchronous clear, so the reset never lands inside a cycle
  always_ff @(posedge clk) begin
    sync_stage1 <= arst_n;
    sync_stage2 <= sync_stage1;
  end

  // scan controls the reset directly from the pad
  assign rst_n = test_mode ? arst_n : sync_stage2;

endmodule
