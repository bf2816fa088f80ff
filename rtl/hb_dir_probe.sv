// Tag compare of one directory bank pair, in the read cycle
module hb_dir_probe (
  input  logic [11:0] tag,
  input  logic        primary_half,
  input  logic [1:0][63:0] word,
  output logic        bucket_hit,
  output logic [10:0] slot,
  output logic        hit_half,
  output logic        hit_way
);

  // entry: valid 31, which-hash 30, tag 29:18, spare 17:11, slot 10:0
  logic [3:0]  entry_hit;
  logic [10:0] entry_slot [4];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign entry_hit[2*h+w] = word[h][32*w+31] && (word[h][32*w+30] == (h != primary_half))
                              && (word[h][32*w+18 +: 12] == tag);
      assign entry_slot[2*h+w] = word[h][32*w +: 11];
    end
  end

  // An ID sits in one place, except while an insert moves it, when it can be in both of
  // its buckets with the same slot. An OR of the hits is therefore enough.
  always_comb begin
    slot = '0;
    for (int e = 0; e < 4; e++) begin
      slot = slot | ({11{entry_hit[e]}} & entry_slot[e]);
    end
  end

  assign bucket_hit = |entry_hit;
  assign hit_half = entry_hit[2] || entry_hit[3];
  assign hit_way = entry_hit[1] || entry_hit[3];

endmodule
