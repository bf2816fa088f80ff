// Directory hash of an atom ID's 12-bit tag (ID bits 21:10).
// bucket0 = id[9:0] ^ fold, bucket1 = bucket0 ^ {offset, 2'b10}, bank = bucket[1:0], row = bucket[9:2].
module hb_dir_hash (
  input  logic [11:0] tag,
  output logic [9:0]  fold,
  output logic [7:0]  offset
);

  assign fold = tag[9:0] ^ {tag[11:10], 8'b0};
  assign offset = tag[11:4] ^ {tag[3:0], tag[3:0]};

endmodule
