// Atom home buffer of one compute node
module home_buffer #(
  parameter int ASM_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_net,
  input  logic         rst_net_n,

  input  logic         term_valid,
  output logic         term_ready,
  input  logic [127:0] term_data,

  output logic         tuple_valid,
  input  logic         tuple_ready,
  output logic [455:0] tuple_data,

  output logic         intg_out_valid,
  input  logic         intg_out_ready,
  output logic [191:0] intg_out_data,

  input  logic         intg_wb_valid,
  output logic         intg_wb_ready,
  input  logic [191:0] intg_wb_data,

  input  logic         imp_valid,
  input  logic [127:0] imp_data,
  output logic         imp_credit,

  output logic         exp_valid,
  output logic [127:0] exp_data,
  input  logic         exp_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import hb_pkg::*;

  localparam int ENTRY_W = $clog2(ASM_DEPTH);

  // resets, one synchronizer per domain and direction
  // Each domain's own reset is registered after its synchronizer, so that it reaches that domain's registers as
  // a register-to-register path. The copies for the other domain each drive one register there.
  logic core_reset;
  logic net_reset;
  logic net_reset_core;
  logic core_reset_net;

  hb_reset_sync #(.REGISTERED(1'b1)) u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  hb_reset_sync #(.REGISTERED(1'b1)) u_net_reset (
    .clk(clk_net),
    .rst_n(rst_net_n),
    .test_mode(test_mode),
    .reset(net_reset)
  );

  hb_reset_sync u_net_reset_core (
    .clk(clk_core),
    .rst_n(rst_net_n),
    .test_mode(test_mode),
    .reset(net_reset_core)
  );

  hb_reset_sync u_core_reset_net (
    .clk(clk_net),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset_net)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration
  logic [COORD_W-1:0] box_lo [3];
  logic [COORD_W-1:0] box_size_m1 [3];

  // reset sweep of directory and position valid bits
  logic             sweep_active;
  logic [ROW_W-1:0] sweep_row;

  // step fence
  logic accept_enable;
  logic marker_accepted;
  logic front_end_idle;
  logic gather_idle;

  // front end to gather
  logic               asm_free_valid;
  logic [ENTRY_W-1:0] asm_free_entry;
  logic               push_ready;
  logic               push_valid;
  logic [ENTRY_W-1:0] push_entry;
  logic [TERM_ID_W-1:0] push_term_id;
  logic [TYPE_W-1:0]  push_type;
  logic [1:0]         push_count;
  logic [PORTS-1:0]   push_atom_valid;
  logic [SLOT_W-1:0]  push_slot [PORTS];
  logic [ID_W-1:0]    push_id [PORTS];

  // rehome unit to directory
  logic              dir_cmd_valid;
  logic              dir_cmd_ready;
  logic [1:0]        dir_cmd_op;
  logic [ID_W-1:0]   dir_cmd_id;
  logic [SLOT_W-1:0] dir_cmd_slot;
  logic              dir_rsp_valid;
  logic              dir_rsp_found;
  logic [SLOT_W-1:0] dir_rsp_slot;

  // directory to front end
  logic              lookup_valid [2];
  logic              lookup_ready [2];
  logic [ID_W-1:0]   lookup_id [2];
  logic              lookup_done [2];
  logic              lookup_found [2];
  logic [SLOT_W-1:0] lookup_slot [2];
  logic              cancel_valid;
  logic [ID_W-1:0]   cancel_id;

  // write queue, oldest entry first
  logic [WRITE_DEPTH-1:0] wq_valid;
  logic [SLOT_W-1:0]      wq_slot [WRITE_DEPTH];
  logic [ID_W-1:0]        wq_id [WRITE_DEPTH];
  logic [WORD_W-1:0]      wq_word [WRITE_DEPTH];
  logic                   wq_pop;

  // stream-out position reads
  logic              so_read_valid;
  logic [SLOT_W-1:0] so_read_slot;
  logic              so_data_valid;
  logic [WORD_W-1:0] so_data;

  // packets between the link and the rehome unit
  logic              imp_pkt_valid;
  logic              imp_pkt_offer_next;
  logic              imp_pkt_ready;
  logic [FLIT_W-1:0] imp_pkt_flit0;
  logic [FLIT_W-1:0] imp_pkt_flit1;
  logic              exp_pkt_valid;
  logic              exp_pkt_ready;
  logic              exp_pkt_two;
  logic [FLIT_W-1:0] exp_pkt_flit0;
  logic [FLIT_W-1:0] exp_pkt_flit1;

  // register access from the rehome unit
  logic        cfg_write;
  logic        cfg_read;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_write_data;
  logic [31:0] cfg_read_data;

  // event counts
  logic count_term_accepted;
  logic count_term_unknown;
  logic count_id_fail;
  logic count_filtered;
  logic count_tuple_sent;
  logic count_arrival_dropped;
  logic count_exported;
  logic count_inserted;
  logic count_removed;
  logic count_step;
  logic step_active;

  hb_front_end #(
    .ASM_DEPTH(ASM_DEPTH)
  ) u_front_end (
    .clk(clk_core),
    .reset(core_reset),
    .term_valid(term_valid),
    .term_ready(term_ready),
    .term_data(term_data),
    .accept_enable(accept_enable),
    .marker_accepted(marker_accepted),
    .idle(front_end_idle),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_id(lookup_id),
    .lookup_done(lookup_done),
    .lookup_found(lookup_found),
    .lookup_slot(lookup_slot),
    .cancel_valid(cancel_valid),
    .cancel_id(cancel_id),
    .asm_free_valid(asm_free_valid),
    .asm_free_entry(asm_free_entry),
    .push_ready(push_ready),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .push_term_id(push_term_id),
    .push_type(push_type),
    .push_count(push_count),
    .push_atom_valid(push_atom_valid),
    .push_slot(push_slot),
    .push_id(push_id),
    .count_term_accepted(count_term_accepted),
    .count_term_unknown(count_term_unknown)
  );

  hb_directory u_directory (
    .clk(clk_core),
    .reset(core_reset),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_id(lookup_id),
    .lookup_done(lookup_done),
    .lookup_found(lookup_found),
    .lookup_slot(lookup_slot),
    .cancel_valid(cancel_valid),
    .cancel_id(cancel_id),
    .cmd_valid(dir_cmd_valid),
    .cmd_ready(dir_cmd_ready),
    .cmd_op(dir_cmd_op),
    .cmd_id(dir_cmd_id),
    .cmd_slot(dir_cmd_slot),
    .rsp_valid(dir_rsp_valid),
    .rsp_found(dir_rsp_found),
    .rsp_slot(dir_rsp_slot)
  );

  hb_gather #(
    .ASM_DEPTH(ASM_DEPTH)
  ) u_gather (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .idle(gather_idle),
    .asm_free_valid(asm_free_valid),
    .asm_free_entry(asm_free_entry),
    .push_ready(push_ready),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .push_term_id(push_term_id),
    .push_type(push_type),
    .push_count(push_count),
    .push_atom_valid(push_atom_valid),
    .push_slot(push_slot),
    .push_id(push_id),
    .wq_valid(wq_valid),
    .wq_slot(wq_slot),
    .wq_id(wq_id),
    .wq_word(wq_word),
    .wq_pop(wq_pop),
    .so_read_valid(so_read_valid),
    .so_read_slot(so_read_slot),
    .so_data_valid(so_data_valid),
    .so_data(so_data),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .count_id_fail(count_id_fail),
    .count_filtered(count_filtered),
    .count_tuple_sent(count_tuple_sent)
  );

  hb_rehome u_rehome (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .accept_enable(accept_enable),
    .marker_accepted(marker_accepted),
    .fence_idle(front_end_idle & gather_idle),
    .step_active(step_active),
    .intg_out_valid(intg_out_valid),
    .intg_out_ready(intg_out_ready),
    .intg_out_data(intg_out_data),
    .intg_wb_valid(intg_wb_valid),
    .intg_wb_ready(intg_wb_ready),
    .intg_wb_data(intg_wb_data),
    .dir_cmd_valid(dir_cmd_valid),
    .dir_cmd_ready(dir_cmd_ready),
    .dir_cmd_op(dir_cmd_op),
    .dir_cmd_id(dir_cmd_id),
    .dir_cmd_slot(dir_cmd_slot),
    .dir_rsp_valid(dir_rsp_valid),
    .dir_rsp_found(dir_rsp_found),
    .dir_rsp_slot(dir_rsp_slot),
    .wq_valid(wq_valid),
    .wq_slot(wq_slot),
    .wq_id(wq_id),
    .wq_word(wq_word),
    .wq_pop(wq_pop),
    .so_read_valid(so_read_valid),
    .so_read_slot(so_read_slot),
    .so_data_valid(so_data_valid),
    .so_data(so_data),
    .imp_pkt_valid(imp_pkt_valid),
    .imp_pkt_offer_next(imp_pkt_offer_next),
    .imp_pkt_ready(imp_pkt_ready),
    .imp_pkt_flit0(imp_pkt_flit0),
    .imp_pkt_flit1(imp_pkt_flit1),
    .exp_pkt_valid(exp_pkt_valid),
    .exp_pkt_ready(exp_pkt_ready),
    .exp_pkt_two(exp_pkt_two),
    .exp_pkt_flit0(exp_pkt_flit0),
    .exp_pkt_flit1(exp_pkt_flit1),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .count_arrival_dropped(count_arrival_dropped),
    .count_exported(count_exported),
    .count_inserted(count_inserted),
    .count_removed(count_removed),
    .count_step(count_step)
  );

  hb_link u_link (
    .clk_core(clk_core),
    .clk_net(clk_net),
    .core_reset(core_reset),
    .net_reset(net_reset),
    .net_reset_core(net_reset_core),
    .core_reset_net(core_reset_net),
    .scan_en(scan_en),
    .imp_valid(imp_valid),
    .imp_data(imp_data),
    .imp_credit(imp_credit),
    .exp_valid(exp_valid),
    .exp_data(exp_data),
    .exp_credit(exp_credit),
    .imp_pkt_valid(imp_pkt_valid),
    .imp_pkt_offer_next(imp_pkt_offer_next),
    .imp_pkt_ready(imp_pkt_ready),
    .imp_pkt_flit0(imp_pkt_flit0),
    .imp_pkt_flit1(imp_pkt_flit1),
    .exp_pkt_valid(exp_pkt_valid),
    .exp_pkt_ready(exp_pkt_ready),
    .exp_pkt_two(exp_pkt_two),
    .exp_pkt_flit0(exp_pkt_flit0),
    .exp_pkt_flit1(exp_pkt_flit1)
  );

  hb_config u_config (
    .clk(clk_core),
    .reset(core_reset),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .step_active(step_active),
    .count_term_accepted(count_term_accepted),
    .count_term_unknown(count_term_unknown),
    .count_id_fail(count_id_fail),
    .count_filtered(count_filtered),
    .count_tuple_sent(count_tuple_sent),
    .count_arrival_dropped(count_arrival_dropped),
    .count_exported(count_exported),
    .count_inserted(count_inserted),
    .count_removed(count_removed),
    .count_step(count_step)
  );

endmodule
