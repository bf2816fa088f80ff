// Clock gate for the formal build, where load_enables.py has turned each gated register into a load
// enable: the output carries the enable itself.
module hb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable | test_enable;

endmodule
