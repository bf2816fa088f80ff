// Reset synchronizer: asynchronous assertion, release on the clock
module hb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In test the pin drives the reset directly, so that scan controls it.
  assign reset = test_mode ? !rst_n : !sync_stage2;

endmodule
