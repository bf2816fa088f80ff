// Scan shift through every chain of the home_buffer netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHECKED_BITS = 32;
  localparam integer MAX_BITS = 8192;

  reg clk_core = 0;
  reg clk_net = 0;
  reg rst_core_n = 1;
  reg rst_net_n = 1;
  reg term_valid = 0;
  reg [127:0] term_data = 0;
  reg tuple_ready = 0;
  reg intg_out_ready = 0;
  reg intg_wb_valid = 0;
  reg [191:0] intg_wb_data = 0;
  reg imp_valid = 0;
  reg [127:0] imp_data = 0;
  reg exp_credit = 0;
  reg scan_en = 1;
  reg test_mode = 1;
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

  // Chain lengths and inversion from the trace
  integer chain_length [0:8];
  reg chain_invert [0:8];
  initial begin
`include "chains.vh"
  end

  // Shift clocks, 10 ns each, clk_net a quarter period behind
  always #5 clk_core = !clk_core;
  initial begin
    #2.5;
    forever #5 clk_net = !clk_net;
  end

  // Per chain: a 32-bit LFSR stream of its own, what went in, and the outcome
  // Only the first CHECKED_BITS bits vary, and the input then holds, because every transition has to
  // ripple through the whole chain and the rest of the logic, which sets the run time.
  reg [31:0] lfsr [0:8];
  reg [MAX_BITS:1] sent [0:8];
  integer edges [0:8];
  integer checked [0:8];
  integer mismatches [0:8];
  integer first_bad [0:8];
  integer chain;

  initial
    for (chain = 0; chain < 9; chain = chain + 1) begin
      lfsr[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);
      edges[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      shift_step(chain);
    end

  // Next bit onto scan_in, and the check of scan_out after each edge of the chain's clock
  task shift_step(input integer index);
    reg expected;
    integer length;
    begin
      length = chain_length[index];
      if (edges[index] >= length && checked[index] < CHECKED_BITS) begin
        expected = sent[index][edges[index] - length + 1] ^ chain_invert[index];
        if (scan_out[index] !== expected) begin
          mismatches[index] = mismatches[index] + 1;
          if (first_bad[index] < 0)
            first_bad[index] = edges[index];
        end
        checked[index] = checked[index] + 1;
      end
      if (edges[index] < CHECKED_BITS)
        lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
      sent[index][edges[index] + 1] = lfsr[index][0];
      scan_in[index] = lfsr[index][0];
    end
  endtask

  integer core_chain;
  always @(negedge clk_core)
    for (core_chain = 0; core_chain < 8; core_chain = core_chain + 1)
      shift_step(core_chain);
  always @(negedge clk_net)
    shift_step(8);

  always @(posedge clk_core)
    for (core_chain = 0; core_chain < 8; core_chain = core_chain + 1)
      edges[core_chain] = edges[core_chain] + 1;
  always @(posedge clk_net)
    edges[8] = edges[8] + 1;

  integer longest;
  integer failed;
  initial begin
    #1;
    longest = 0;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      if (chain_length[chain] < 1 || chain_length[chain] + CHECKED_BITS > MAX_BITS) begin
        $display("SCAN FAIL chain %0d: length %0d out of range", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    repeat (longest + CHECKED_BITS + 2) @(posedge clk_core);
    @(posedge clk_net);
    #3;

    failed = 0;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      if (mismatches[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed = failed + 1;
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, chain_length[chain], mismatches[chain], checked[chain], first_bad[chain]);
      end else
        $display("SCAN chain %0d: %0d flops, %0d bits out after exactly %0d edges",
                 chain, chain_length[chain], checked[chain], chain_length[chain]);
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
