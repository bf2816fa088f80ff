// Tag compare of one directory bank pair and the stash, in the read cycle
module hb_dir_probe (
  input  logic [21:0] id,
  input  logic        primary_half,
  input  logic [1:0][63:0] word,
  input  logic [7:0]  stash_valid,
  input  logic [21:0] stash_id [8],
  input  logic [10:0] stash_slot [8],
  output logic        found,
  output logic [10:0] slot,
  output logic        bucket_hit,
  output logic        hit_half,
  output logic        hit_way,
  output logic        stash_hit,
  output logic [2:0]  stash_index
);

  // entry: valid 31, which-hash 30, tag 29:18, spare 17:11, slot 10:0
  logic [3:0]  entry_hit;
  logic [10:0] entry_slot [4];
  logic [7:0]  stash_match;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign entry_hit[2*h+w] = word[h][32*w+31] && (word[h][32*w+30] == (h != primary_half))
                              && (word[h][32*w+18 +: 12] == id[21:10]);
      assign entry_slot[2*h+w] = word[h][32*w +: 11];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stash_match[k] = stash_valid[k] && (stash_id[k] == id);
    end
  end

  // An ID sits in one place, except while an insert moves it, when it can be in both of
  // its buckets with the same slot. An OR of the hits is therefore enough.
  always_comb begin
    slot = '0;
    for (int e = 0; e < 4; e++) begin
      slot = slot | ({11{entry_hit[e]}} & entry_slot[e]);
    end
    for (int k = 0; k < 8; k++) begin
      slot = slot | ({11{stash_match[k]}} & stash_slot[k]);
    end
  end

  always_comb begin
    stash_index = '0;
    for (int k = 0; k < 8; k++) begin
      if (stash_match[k]) begin
        stash_index = stash_index | k[2:0];
      end
    end
  end

  assign bucket_hit = |entry_hit;
  assign hit_half = entry_hit[2] || entry_hit[3];
  assign hit_way = entry_hit[1] || entry_hit[3];
  assign stash_hit = |stash_match;
  assign found = bucket_hit || stash_hit;

endmodule
