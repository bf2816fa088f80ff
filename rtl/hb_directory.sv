// Atom directory: a two-choice hashed table in four 256x64 banks plus an eight-entry stash.
// A bucket is one word of two entries, and an ID's two buckets sit in banks b and b xor 2,
// a bank pair, so that one access reads both. Each pair grants one access a cycle, to the
// reset sweep, then the command engine, then lookup lane 0, then lane 1. Tags are compared
// in the read cycle and the lane results are registered. One stash compare serves both
// pairs, so while the stash holds any ID the directory grants one access a cycle.
module hb_directory
  import hb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              sweep_active,
  input  logic [ROW_W-1:0]  sweep_row,

  input  logic              lookup_valid [2],
  output logic              lookup_ready [2],
  input  logic [ID_W-1:0]   lookup_id [2],
  output logic              lookup_done [2],
  output logic              lookup_found [2],
  output logic [SLOT_W-1:0] lookup_slot [2],
  output logic              cancel_valid,
  output logic [ID_W-1:0]   cancel_id,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_op,
  input  logic [ID_W-1:0]   cmd_id,
  input  logic [SLOT_W-1:0] cmd_slot,
  output logic              rsp_valid,
  output logic              rsp_found,
  output logic [SLOT_W-1:0] rsp_slot
);

  // lane hashes
  logic [9:0] lane_fold [2];
  logic [7:0] lane_offset [2];
  logic [9:0] lane_bucket [2];

  for (genvar i = 0; i < 2; i++) begin : g_lane
    hb_dir_hash u_hash (
      .tag(lookup_id[i][21:10]),
      .fold(lane_fold[i]),
      .offset(lane_offset[i])
    );

    assign lane_bucket[i] = lookup_id[i][9:0] ^ lane_fold[i];
  end

  // command engine
  logic              engine_request;
  logic              engine_write;
  logic              engine_pair;
  logic              engine_write_half;
  logic [7:0]        engine_row [2];
  logic [63:0]       engine_word;
  logic [ID_W-1:0]   engine_id;
  logic              engine_primary_half;
  logic              engine_grant;
  logic [7:0]        stash_valid;
  logic [ID_W-1:0]   stash_id [8];
  logic [SLOT_W-1:0] stash_slot [8];

  // pair arbitration
  logic stash_busy;
  logic pair_engine [2];
  logic pair_lane [2][2];

  assign stash_busy = |stash_valid;
  assign engine_grant = !sweep_active && engine_request;
  assign lookup_ready[0] = !sweep_active && !(engine_request && (stash_busy || engine_pair == lane_bucket[0][0]));
  assign lookup_ready[1] = !sweep_active && !(engine_request && (stash_busy || engine_pair == lane_bucket[1][0]))
                       && !(lookup_valid[0] && (stash_busy || lane_bucket[0][0] == lane_bucket[1][0]));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_engine[p] = engine_grant && (engine_pair == p[0]);
      pair_lane[0][p] = lookup_ready[0] && lookup_valid[0] && (lane_bucket[0][0] == p[0]);
      pair_lane[1][p] = lookup_ready[1] && lookup_valid[1] && (lane_bucket[1][0] == p[0]);
    end
  end

  // banks: bank = {half, pair}
  logic              bank_enable [4];
  logic              bank_write [4];
  logic [ROW_W-1:0]  bank_addr [4];
  logic [63:0]       bank_write_data [4];
  logic [63:0]       bank_read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic p;
      logic h;
      p = b[0];
      h = b[1];
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_write_data[b] = engine_word;
      bank_addr[b] = (lane_bucket[0][1] == h) ? lane_bucket[0][9:2] : lane_bucket[0][9:2] ^ lane_offset[0];
      if (sweep_active) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_write_data[b] = '0;
        bank_addr[b] = sweep_row;
      end else if (pair_engine[p]) begin
        bank_enable[b] = !engine_write || (engine_write_half == h);
        bank_write[b] = engine_write && (engine_write_half == h);
        bank_addr[b] = engine_row[h];
      end else if (pair_lane[0][p]) begin
        bank_enable[b] = 1'b1;
      end else if (pair_lane[1][p]) begin
        bank_enable[b] = 1'b1;
        bank_addr[b] = (lane_bucket[1][1] == h) ? lane_bucket[1][9:2] : lane_bucket[1][9:2] ^ lane_offset[1];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hb_sram_256x64 u_bucket (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_addr[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // read cycle context
  logic              read_lane [2][2];
  logic              read_stash_pair;
  logic [ID_W-1:0]   read_id [2];
  logic              read_primary_half [2];

  always_ff @(posedge clk) begin
    read_stash_pair <= pair_engine[1] || pair_lane[0][1] || pair_lane[1][1];
    for (int p = 0; p < 2; p++) begin
      read_lane[0][p] <= pair_lane[0][p];
      read_lane[1][p] <= pair_lane[1][p];
      if (pair_engine[p]) begin
        read_id[p] <= engine_id;
        read_primary_half[p] <= engine_primary_half;
      end else if (pair_lane[0][p]) begin
        read_id[p] <= lookup_id[0];
        read_primary_half[p] <= lane_bucket[0][1];
      end else begin
        read_id[p] <= lookup_id[1];
        read_primary_half[p] <= lane_bucket[1][1];
      end
    end

    if (reset) begin
      for (int p = 0; p < 2; p++) begin
        read_lane[0][p] <= 1'b0;
        read_lane[1][p] <= 1'b0;
      end
    end
  end

  // stash compare, on the one pair read while the stash holds an ID
  logic [7:0]        stash_match;
  logic              stash_hit;
  logic [2:0]        stash_index;
  logic [SLOT_W-1:0] stash_hit_slot;

  always_comb begin
    stash_index = '0;
    stash_hit_slot = '0;
    for (int k = 0; k < 8; k++) begin
      stash_match[k] = stash_valid[k] && (stash_id[k] == read_id[read_stash_pair]);
      if (stash_match[k]) begin
        stash_index = stash_index | k[2:0];
      end
      stash_hit_slot = stash_hit_slot | ({SLOT_W{stash_match[k]}} & stash_slot[k]);
    end
  end

  assign stash_hit = |stash_match;

  // tag compare per pair
  logic [1:0][63:0]  pair_word [2];
  logic              probe_found [2];
  logic [SLOT_W-1:0] probe_slot [2];
  logic              probe_bucket_hit [2];
  logic [SLOT_W-1:0] probe_bucket_slot [2];
  logic              probe_hit_half [2];
  logic              probe_hit_way [2];
  logic              probe_stash_hit [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_word[p][0] = bank_read_data[p];
    assign pair_word[p][1] = bank_read_data[p+2];

    hb_dir_probe u_probe (
      .tag(read_id[p][21:10]),
      .primary_half(read_primary_half[p]),
      .word(pair_word[p]),
      .bucket_hit(probe_bucket_hit[p]),
      .slot(probe_bucket_slot[p]),
      .hit_half(probe_hit_half[p]),
      .hit_way(probe_hit_way[p])
    );

    assign probe_stash_hit[p] = stash_hit && (read_stash_pair == p);
    assign probe_found[p] = probe_bucket_hit[p] || probe_stash_hit[p];
    assign probe_slot[p] = probe_bucket_slot[p] | (probe_stash_hit[p] ? stash_hit_slot : '0);
  end

  // lane results
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      lookup_done[i] <= read_lane[i][0] || read_lane[i][1];
      lookup_found[i] <= read_lane[i][1] ? probe_found[1] : probe_found[0];
      lookup_slot[i] <= read_lane[i][1] ? probe_slot[1] : probe_slot[0];
    end

    if (reset) begin
      lookup_done[0] <= 1'b0;
      lookup_done[1] <= 1'b0;
    end
  end

  hb_dir_engine u_engine (
    .clk(clk),
    .reset(reset),
    .sweep_active(sweep_active),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_id(cmd_id),
    .cmd_slot(cmd_slot),
    .rsp_valid(rsp_valid),
    .rsp_found(rsp_found),
    .rsp_slot(rsp_slot),
    .request(engine_request),
    .write(engine_write),
    .pair(engine_pair),
    .write_half(engine_write_half),
    .row(engine_row),
    .write_word(engine_word),
    .id(engine_id),
    .primary_half(engine_primary_half),
    .grant(engine_grant),
    .word(pair_word[engine_pair]),
    .found(probe_found[engine_pair]),
    .found_slot(probe_slot[engine_pair]),
    .bucket_hit(probe_bucket_hit[engine_pair]),
    .hit_half(probe_hit_half[engine_pair]),
    .hit_way(probe_hit_way[engine_pair]),
    .stash_hit(probe_stash_hit[engine_pair]),
    .stash_index(stash_index),
    .stash_valid(stash_valid),
    .stash_id(stash_id),
    .stash_slot(stash_slot),
    .cancel_valid(cancel_valid),
    .cancel_id(cancel_id)
  );

endmodule
