// Top of the formal run: clk_core toggles at every step of the solver, and every other input of the
// harness, clk_net included, is free
module wb_ready_clock;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  wb_ready_formal u_harness (.clk(clk));

endmodule
