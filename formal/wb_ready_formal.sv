// Formal harness of the registered intg_wb_ready: the rehome unit fed by the import framing, every other
// input free, in functional mode
module wb_ready_formal
  import hb_pkg::*;
#(
  parameter int RESET_CYCLES = 0
) (
  input  logic                clk,
  input  logic                net_clk,
  input  logic                reset,
  input  logic                net_reset,
  input  logic                net_link_reset,
  input  logic                core_link_reset,
  input  logic                core_reset_seen,
  input  logic                imp_valid,
  input  logic [FLIT_W-1:0]   imp_data,
  input  logic [COORD_W-1:0]  box_lo [3],
  input  logic [COORD_W-1:0]  box_size_m1 [3],
  input  logic                marker_accepted,
  input  logic                fence_idle,
  input  logic                intg_out_ready,
  input  logic                intg_wb_valid,
  input  logic [RECORD_W-1:0] intg_wb_data,
  input  logic                dir_cmd_ready,
  input  logic                dir_rsp_valid,
  input  logic                dir_rsp_found,
  input  logic [SLOT_W-1:0]   dir_rsp_slot,
  input  logic                wq_pop,
  input  logic                so_data_valid,
  input  logic [WORD_W-1:0]   so_data,
  input  logic                exp_pkt_ready,
  input  logic [31:0]         cfg_read_data
);

  // chip reset of the bounded runs
  // With RESET_CYCLES set, every reset input is held for that many clk_core cycles from the start and
  // clk_net follows clk_core, so that the import link starts empty as after a reset of both domains. Four
  // cycles give three clk_net edges, the last of which clears the synchronizer of the read pointer. The
  // proof leaves it at zero and starts from a single cycle of the core reset.
  if (RESET_CYCLES > 0) begin : gen_chip_reset
    logic [2:0] reset_count = '0;

    always_ff @(posedge clk) begin
      if (reset_count != 3'(RESET_CYCLES))
        reset_count <= reset_count + 1'b1;
    end

    always_comb begin
      if (reset_count != 3'(RESET_CYCLES))
        assume (reset && net_reset && net_link_reset && core_link_reset && core_reset_seen && net_clk == clk);
    end
  end

  logic              imp_credit;
  logic              imp_pkt_valid;
  logic              imp_pkt_offer_next;
  logic              imp_pkt_ready;
  logic [FLIT_W-1:0] imp_pkt_flit0;
  logic [FLIT_W-1:0] imp_pkt_flit1;

  hb_link_import u_import (
    .scan_en(1'b0),
    .clk_net(net_clk),
    .net_reset(net_reset),
    .net_link_reset(net_link_reset),
    .imp_valid(imp_valid),
    .imp_data(imp_data),
    .imp_credit(imp_credit),
    .clk_core(clk),
    .core_reset(reset),
    .core_link_reset(core_link_reset),
    .core_reset_seen(core_reset_seen),
    .imp_pkt_valid(imp_pkt_valid),
    .imp_pkt_offer_next(imp_pkt_offer_next),
    .imp_pkt_ready(imp_pkt_ready),
    .imp_pkt_flit0(imp_pkt_flit0),
    .imp_pkt_flit1(imp_pkt_flit1)
  );

  logic                sweep_active;
  logic [ROW_W-1:0]    sweep_row;
  logic                accept_enable;
  logic                step_active;
  logic                intg_out_valid;
  logic [RECORD_W-1:0] intg_out_data;
  logic                intg_wb_ready;
  logic                dir_cmd_valid;
  logic [1:0]          dir_cmd_op;
  logic [ID_W-1:0]     dir_cmd_id;
  logic [SLOT_W-1:0]   dir_cmd_slot;
  logic [WRITE_DEPTH-1:0] wq_valid;
  logic [SLOT_W-1:0]   wq_slot [WRITE_DEPTH];
  logic [ID_W-1:0]     wq_id [WRITE_DEPTH];
  logic [WORD_W-1:0]   wq_word [WRITE_DEPTH];
  logic                so_read_valid;
  logic [SLOT_W-1:0]   so_read_slot;
  logic                exp_pkt_valid;
  logic                exp_pkt_two;
  logic [FLIT_W-1:0]   exp_pkt_flit0;
  logic [FLIT_W-1:0]   exp_pkt_flit1;
  logic                cfg_write;
  logic                cfg_read;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_write_data;
  logic                count_arrival_dropped;
  logic                count_exported;
  logic                count_inserted;
  logic                count_removed;
  logic                count_step;

  hb_rehome u_rehome (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .*
  );

endmodule

// The rule that intg_wb_ready replaced, on the present state, must hold whenever the register is high
// outside a reset, so that a writeback never starts beside an import packet or in a cycle that turns to DONE.
module wb_ready_rule (
  input logic       clk,
  input logic       reset,
  input logic       intg_wb_ready,
  input logic [2:0] job_state,
  input logic       sweeping,
  input logic       done_due,
  input logic       import_open,
  input logic       imp_pkt_valid,
  input logic       import_turn,
  input logic       take_writeback,
  input logic       take_import
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (reset);
  end

  always_ff @(posedge clk) begin
    if (started && !reset && intg_wb_ready) begin
      assert (job_state == 3'd0);
      assert (!sweeping);
      assert (!done_due);
      assert (!(import_open && imp_pkt_valid && import_turn));
    end
    if (started)
      assert (!(take_writeback && take_import));
  end

endmodule

bind hb_rehome wb_ready_rule u_rule (.job_state(3'(job_state)), .*);
