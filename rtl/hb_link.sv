// Import and export links with their reset handling. Every FIFO pointer resets with the network
// reset, each side from its own copy of it, so no pointer is ever reset on one side alone.
// A core reset leaves the pointers and the framing running.
module hb_link
  import hb_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_net,
  input  logic              core_reset,
  input  logic              net_reset,
  input  logic              net_reset_core,
  input  logic              core_reset_net,
  input  logic              scan_en,

  input  logic              imp_valid,
  input  logic [FLIT_W-1:0] imp_data,
  output logic              imp_credit,

  output logic              exp_valid,
  output logic [FLIT_W-1:0] exp_data,
  input  logic              exp_credit,

  output logic              imp_pkt_valid,
  output logic              imp_pkt_offer_next,
  input  logic              imp_pkt_ready,
  output logic [FLIT_W-1:0] imp_pkt_flit0,
  output logic [FLIT_W-1:0] imp_pkt_flit1,

  input  logic              exp_pkt_valid,
  output logic              exp_pkt_ready,
  input  logic              exp_pkt_two,
  input  logic [FLIT_W-1:0] exp_pkt_flit0,
  input  logic [FLIT_W-1:0] exp_pkt_flit1
);

  logic       core_reset_seen;
  logic       net_reset_seen;
  logic       core_reset_seen_net;
  logic [1:0] core_settle;
  logic [2:0] net_settle;
  logic       core_link_reset;
  logic       net_link_reset;

  // The link logic that keeps running through a reset of the other domain takes that reset only
  // through a register, so that no flop of it samples a reset as it asserts: the framing through
  // a core reset, and the core side handshakes through a network reset.
  hb_sync u_core_reset_sync (
    .clk(clk_core),
    .d(core_reset),
    .q(core_reset_seen)
  );

  hb_sync u_net_reset_sync (
    .clk(clk_net),
    .d(core_reset_net),
    .q(core_reset_seen_net)
  );

  // One register only, because the core side must stop reading the import FIFO before the net side's
  // reset pointer or its first new flit can reach it. The first new flit is written at least three
  // clk_net edges after the reset asserts, so this holds while clk_core is less than 1.5 times
  // slower than clk_net.
  always_ff @(posedge clk_core) begin
    net_reset_seen <= net_reset_core;
  end

  // After a network reset each side holds its link logic until the other side's pointers are seen
  // at zero. Even for a very short rst_net_n pulse, the net side pointers reset within one clk_net
  // cycle and the core side ones within three clk_core cycles, and either is seen clean on the other
  // side three cycles of that clock later.
  always_ff @(posedge clk_core) begin
    if (net_reset_seen) begin
      core_settle <= '1;
    end else if (core_settle != '0) begin
      core_settle <= core_settle - 1'b1;
    end
  end

  always_ff @(posedge clk_net) begin
    if (net_reset) begin
      net_settle <= '1;
    end else if (net_settle != '0) begin
      net_settle <= net_settle - 1'b1;
    end
  end

  assign core_link_reset = net_reset_seen || core_settle != '0;
  assign net_link_reset = net_reset || net_settle != '0;

  hb_link_import u_import (
    .scan_en(scan_en),
    .clk_net(clk_net),
    .net_reset(net_reset),
    .net_link_reset(net_link_reset),
    .imp_valid(imp_valid),
    .imp_data(imp_data),
    .imp_credit(imp_credit),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .core_link_reset(core_link_reset),
    .core_reset_seen(core_reset_seen),
    .imp_pkt_valid(imp_pkt_valid),
    .imp_pkt_offer_next(imp_pkt_offer_next),
    .imp_pkt_ready(imp_pkt_ready),
    .imp_pkt_flit0(imp_pkt_flit0),
    .imp_pkt_flit1(imp_pkt_flit1)
  );

  hb_link_export u_export (
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_link_reset(core_link_reset),
    .core_reset_seen(core_reset_seen),
    .exp_pkt_valid(exp_pkt_valid),
    .exp_pkt_ready(exp_pkt_ready),
    .exp_pkt_two(exp_pkt_two),
    .exp_pkt_flit0(exp_pkt_flit0),
    .exp_pkt_flit1(exp_pkt_flit1),
    .clk_net(clk_net),
    .net_link_reset(net_link_reset),
    .core_reset_seen_net(core_reset_seen_net),
    .exp_valid(exp_valid),
    .exp_data(exp_data),
    .exp_credit(exp_credit)
  );

endmodule
