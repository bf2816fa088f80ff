// Four-state reset check of the home_buffer netlist
`timescale 1ns/1fs

module xcheck_tb;

  // Cycles of a domain's own clock
  localparam integer RELEASE_GRACE = 4;   // after a reset pin rises, until every control output must be known
  localparam integer ASSERT_GRACE = 2;    // after a reset pin falls, until the reset values must show
  localparam integer SWEEP = 256;
  localparam integer READY_BY = 300;      // term_ready must have risen this many cycles after release

  reg clk_core = 0;
  reg clk_net = 0;
  reg rst_core_n = 0;
  reg rst_net_n = 0;
  reg term_valid = 0;
  reg [127:0] term_data = 0;
  reg tuple_ready = 1;
  reg intg_out_ready = 1;
  reg intg_wb_valid = 0;
  reg [191:0] intg_wb_data = 0;
  reg imp_valid = 0;
  reg [127:0] imp_data = 0;
  reg exp_credit = 0;
  reg scan_en = 0;
  reg test_mode = 0;
  reg [8:0] scan_in = 0;
  wire term_ready;
  wire tuple_valid;
  wire [455:0] tuple_data;
  wire intg_out_valid;
  wire [191:0] intg_out_data;
  wire intg_wb_ready;
  wire imp_credit;
  wire exp_valid;
  wire [127:0] exp_data;
  wire [8:0] scan_out;

`include "ports.vh"

  always #0.46875 clk_core = !clk_core;
  always #0.4 clk_net = !clk_net;

  integer errors = 0;
  task fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XCHECK FAIL at %0.3f ns: %0s", $realtime, what);
    end
  endtask

  // Cycle counts since the last edge of each reset pin
  integer core_cycle = 0;
  integer net_cycle = 0;
  integer core_since_release = -1;
  integer core_since_assert = -1;
  integer net_since_release = -1;
  integer net_since_assert = -1;
  reg core_known = 0;
  reg net_known = 0;
  reg term_ready_seen = 0;
  integer exp_flits = 0;
  integer credits = 0;
  integer terms_taken = 0;
  integer wait_cycles;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (rst_core_n) begin
      core_since_release = core_since_release + 1;
      core_since_assert = -1;
    end else begin
      core_since_assert = core_since_assert + 1;
      core_since_release = -1;
    end
    if (core_since_release == RELEASE_GRACE)
      core_known = 1;
  end

  always @(posedge clk_net) begin
    net_cycle = net_cycle + 1;
    if (rst_net_n) begin
      net_since_release = net_since_release + 1;
      net_since_assert = -1;
    end else begin
      net_since_assert = net_since_assert + 1;
      net_since_release = -1;
    end
    if (net_since_release == RELEASE_GRACE)
      net_known = 1;
  end

  // Core outputs, judged mid-cycle
  always @(negedge clk_core) begin
    if (core_known) begin
      if (^term_ready === 1'bx) fail("term_ready unknown");
      if (^tuple_valid === 1'bx) fail("tuple_valid unknown");
      if (^intg_out_valid === 1'bx) fail("intg_out_valid unknown");
      if (^intg_wb_ready === 1'bx) fail("intg_wb_ready unknown");
    end
    if (tuple_valid === 1'b1 && ^tuple_data === 1'bx) fail("tuple_data unknown while tuple_valid");
    if (intg_out_valid === 1'b1 && ^intg_out_data === 1'bx) fail("intg_out_data unknown while intg_out_valid");
    if (core_since_assert >= ASSERT_GRACE) begin
      if (term_ready !== 1'b0) fail("term_ready not low in core reset");
      if (intg_wb_ready !== 1'b0) fail("intg_wb_ready not low in core reset");
      if (tuple_valid !== 1'b0) fail("tuple_valid not low in core reset");
      if (intg_out_valid !== 1'b0) fail("intg_out_valid not low in core reset");
    end
    if (core_since_release >= 0 && core_since_release < SWEEP) begin
      if (term_ready !== 1'b0) fail("term_ready high in the reset sweep");
      if (intg_wb_ready !== 1'b0) fail("intg_wb_ready high in the reset sweep");
    end
    if (core_since_release >= 0 && term_ready === 1'b1)
      term_ready_seen = 1;
    if (core_since_release == READY_BY && !term_ready_seen)
      fail("term_ready has not risen after the reset sweep");
  end

  // Link outputs
  always @(negedge clk_net) begin
    if (net_known) begin
      if (^imp_credit === 1'bx) fail("imp_credit unknown");
      if (^exp_valid === 1'bx) fail("exp_valid unknown");
    end
    if (exp_valid === 1'b1) begin
      exp_flits = exp_flits + 1;
      if (^exp_data === 1'bx) fail("exp_data unknown while exp_valid");
    end
    if (imp_credit === 1'b1)
      credits = credits + 1;
    if (net_since_assert >= ASSERT_GRACE) begin
      if (exp_valid !== 1'b0) fail("exp_valid not low in net reset");
      if (imp_credit !== 1'b0) fail("imp_credit not low in net reset");
    end
  end

  always @(posedge clk_core)
    if (term_valid && term_ready === 1'b1)
      terms_taken = terms_taken + 1;

  task core_cycles(input integer count);
    repeat (count) @(negedge clk_core);
  endtask

  task net_cycles(input integer count);
    repeat (count) @(negedge clk_net);
  endtask

  initial begin
    // Both resets from time zero, with the clocks running
    net_cycles(20);
    rst_net_n = 1;
    core_cycles(24);
    rst_core_n = 1;
    core_cycles(READY_BY + 10);

    // One CFG_READ of terms_accepted and one term whose IDs are unknown
    @(negedge clk_net);
    imp_valid = 1;
    imp_data = {4'd6, 84'd0, 8'h10, 32'd0};
    @(negedge clk_net);
    imp_valid = 0;
    imp_data = 0;
    @(negedge clk_core);
    term_valid = 1;
    term_data = {2'd1, 8'd3, 30'd77, 44'd0, 22'd2, 22'd1};
    for (wait_cycles = 0; wait_cycles < 50 && terms_taken == 0; wait_cycles = wait_cycles + 1)
      @(negedge clk_core);
    term_valid = 0;
    if (terms_taken != 1) fail("the term was not accepted within 50 cycles");
    core_cycles(100);
    if (exp_flits != 1) fail("CFG_READ was not answered by exactly one flit");
    if (credits != 1) fail("the import flit did not return exactly one credit");

    // Core reset alone, asserted mid-cycle
    #0.2 rst_core_n = 0;
    core_cycles(8);
    rst_core_n = 1;
    core_cycles(READY_BY + 10);

    // Network reset alone
    #0.1 rst_net_n = 0;
    net_cycles(8);
    rst_net_n = 1;
    net_cycles(40);

    if (errors == 0)
      $display("XCHECK PASS core_cycles %0d net_cycles %0d", core_cycle, net_cycle);
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
