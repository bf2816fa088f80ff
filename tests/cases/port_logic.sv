// Deliberately bad outputs for scripts/check_port_registers.py: only q_reg and q_tie may pass
module port_logic (
  input  logic       clk,
  input  logic       reset,
  input  logic       select,
  input  logic [3:0] d,
  output logic [3:0] q_reg,
  output logic [3:0] q_mux,
  output logic       q_gate,
  output logic       q_feed,
  output logic [1:0] q_tie
);

  logic [3:0] first;
  logic [3:0] second;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
    end else begin
      first <= d;
    end
    second <= first;
  end

  assign q_reg = first;
  assign q_mux = select ? first : second;
  assign q_gate = second[0] && !reset;
  assign q_feed = select;
  assign q_tie = 2'b01;

endmodule
