// Reset synchronizer: asynchronous assertion, release on the clock
//
// With REGISTERED set, a register after the two stages drives the reset, so that the reset reaches the
// registers of its domain as an ordinary register-to-register path and acts one edge after the synchronizer
// takes it. Without it the second stage drives the reset, which then acts at the first edge after the pin.
module hb_reset_sync #(
  parameter bit REGISTERED = 1'b0
) (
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

  logic synchronized;

  if (REGISTERED) begin : gen_registered
    logic reset_stage;

    always_ff @(posedge clk) begin
      reset_stage <= !sync_stage2;
    end

    assign synchronized = reset_stage;
  end else begin : gen_direct
    assign synchronized = !sync_stage2;
  end

  // In test the pin drives the reset directly, so that scan controls it.
  assign reset = test_mode ? !rst_n : synchronized;

endmodule
