// Midpoint filter: keeps a term whose bounding-box centre, taken from atom 0 with wraparound,
// lies in the home box. The first stage takes the minimum images from atom 0, the signs of the pairwise
// differences and the offset of atom 0 from the box. The second picks the bounding box and adds up
// the centre offset, and the last cycle compares it with the box size, ahead of the tuple register.
module hb_midpoint
  import hb_pkg::*;
#(
  parameter int TAG_W = 3
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [COORD_W-1:0] box_lo [3],
  input  logic [COORD_W-1:0] box_size_m1 [3],

  input  logic               issue,
  input  logic [TAG_W-1:0]   issue_tag,
  input  logic [PORTS-1:1]   issue_atoms,
  input  logic [POS_W-1:0]   issue_position [PORTS],

  output logic               resolve_valid,
  output logic [TAG_W-1:0]   resolve_tag,
  output logic               keep
);

  localparam int SUM_W = COORD_W + 1;

  logic [COORD_W-1:0] position [PORTS][3];
  logic [COORD_W-1:0] pair_difference [3][3];

  logic [COORD_W-1:0] difference [3][1:PORTS-1];
  logic [2:0]         pair_sign [3];
  logic [COORD_W-1:0] offset [3];
  logic [PORTS-1:1]   atom_valid;
  logic               difference_valid;
  logic [TAG_W-1:0]   difference_tag;

  logic [COORD_W-1:0] centre_offset [3];
  logic               centre_valid;
  logic [TAG_W-1:0]   centre_tag;
  logic [2:0]         axis_pass;

  for (genvar k = 0; k < PORTS; k++) begin : gen_position
    for (genvar a = 0; a < 3; a++) begin : gen_axis
      assign position[k][a] = issue_position[k][a*COORD_W +: COORD_W];
    end
  end

  // Differences between atoms 1 to 3 equal the differences of their minimum images modulo
  // 2^32, so the second stage gets the pairwise order from their signs alone.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      pair_difference[a][0] = position[2][a] - position[1][a];
      pair_difference[a][1] = position[3][a] - position[1][a];
      pair_difference[a][2] = position[3][a] - position[2][a];
    end
  end

  // first stage: images from atom 0
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      for (int i = 1; i < PORTS; i++) begin
        difference[a][i] <= position[i][a] - position[0][a];
      end
      for (int p = 0; p < 3; p++) begin
        pair_sign[a][p] <= pair_difference[a][p][COORD_W-1];
      end
      offset[a] <= position[0][a] - box_lo[a];
    end
    atom_valid <= issue_atoms;
    difference_tag <= issue_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= issue;
    end
  end

  // second stage: bounding box and centre
  for (genvar a = 0; a < 3; a++) begin : gen_box
    logic [COORD_W-1:0] d1;
    logic [COORD_W-1:0] d2;
    logic [COORD_W-1:0] d3;
    logic               negative1;
    logic               negative2;
    logic               negative3;
    logic               le12;
    logic               le13;
    logic               le23;
    logic [3:1]         low_select;
    logic [3:1]         high_select;
    logic [COORD_W-1:0] low;
    logic [COORD_W-1:0] high;
    logic [SUM_W-1:0]   doubled;
    logic [SUM_W-1:0]   low_wide;
    logic [SUM_W-1:0]   high_wide;
    logic [COORD_W-1:0] partial;
    logic [COORD_W-1:0] majority;

    assign d1 = difference[a][1];
    assign d2 = difference[a][2];
    assign d3 = difference[a][3];
    assign negative1 = d1[COORD_W-1];
    assign negative2 = d2[COORD_W-1];
    assign negative3 = d3[COORD_W-1];

    // signed di <= dj: the sign of di when the signs differ, else a non-negative pairwise difference
    assign le12 = (negative1 != negative2) ? negative1 : !pair_sign[a][0];
    assign le13 = (negative1 != negative3) ? negative1 : !pair_sign[a][1];
    assign le23 = (negative2 != negative3) ? negative2 : !pair_sign[a][2];

    // Ties go to the lower index for the minimum and to the higher index for the maximum, and
    // atoms beyond the count never win, so at most one select is set and none stands for atom 0.
    assign low_select[1] = atom_valid[1] && negative1 && (le12 || !atom_valid[2]) && (le13 || !atom_valid[3]);
    assign low_select[2] = atom_valid[2] && negative2 && !le12 && (le23 || !atom_valid[3]);
    assign low_select[3] = atom_valid[3] && negative3 && !le13 && !le23;

    assign high_select[1] = atom_valid[1] && !negative1 && (!le12 || !atom_valid[2]) && (!le13 || !atom_valid[3]);
    assign high_select[2] = atom_valid[2] && !negative2 && le12 && (!le23 || !atom_valid[3]);
    assign high_select[3] = atom_valid[3] && !negative3 && le13 && le23;

    assign low = ({COORD_W{low_select[1]}} & d1)
               | ({COORD_W{low_select[2]}} & d2)
               | ({COORD_W{low_select[3]}} & d3);
    assign high = ({COORD_W{high_select[1]}} & d1)
                | ({COORD_W{high_select[2]}} & d2)
                | ({COORD_W{high_select[3]}} & d3);

    // (c - box_lo) mod 2^32 is bits 32:1 of 2 * offset + low + high, taken mod 2^33. After the
    // carry-save step that is bits 32:1 of the XOR plus bits 31:0 of the majority.
    assign doubled = {offset[a], 1'b0};
    assign low_wide = {low[COORD_W-1], low};
    assign high_wide = {high[COORD_W-1], high};
    assign partial = doubled[SUM_W-1:1] ^ low_wide[SUM_W-1:1] ^ high_wide[SUM_W-1:1];
    assign majority = (doubled[COORD_W-1:0] & low_wide[COORD_W-1:0])
                    | (doubled[COORD_W-1:0] & high_wide[COORD_W-1:0])
                    | (low_wide[COORD_W-1:0] & high_wide[COORD_W-1:0]);

    always_ff @(posedge clk) begin
      centre_offset[a] <= partial + majority;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_tag <= difference_tag;
  end

  // box compare, registered by the tuple output
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      axis_pass[a] = (centre_offset[a] <= box_size_m1[a]);
    end
  end

  assign keep = &axis_pass;
  assign resolve_valid = centre_valid;
  assign resolve_tag = centre_tag;

endmodule
