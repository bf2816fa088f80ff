// Home box test of one position, the specification's (x - box_lo) mod 2^32 <= box_size_m1 per axis.
// We keep the upper bound box_lo + box_size_m1 in registers, with a flag for a box that wraps past
// 2^32, so that the test itself is two comparisons side by side rather than a subtraction followed by
// a comparison. The sum is formed in two 16-bit halves over two cycles; it settles two cycles after a
// box write, long before a step can use it.
module hb_rehome_box
  import hb_pkg::*;
(
  input  logic               clk,
  input  logic [COORD_W-1:0] box_lo [3],
  input  logic [COORD_W-1:0] box_size_m1 [3],
  input  logic [POS_W-1:0]   position,
  output logic               in_box
);

  localparam int HALF_W = COORD_W / 2;

  logic [2:0] axis_in_box;

  for (genvar a = 0; a < 3; a++) begin : gen_axis
    logic [HALF_W:0]    low_sum;
    logic [HALF_W:0]    high_sum;
    logic [COORD_W-1:0] box_hi;
    logic               box_wrap;
    logic [COORD_W-1:0] coordinate;
    logic               above_lo;
    logic               below_hi;

    always_ff @(posedge clk) begin
      low_sum <= {1'b0, box_lo[a][HALF_W-1:0]} + {1'b0, box_size_m1[a][HALF_W-1:0]};
      high_sum <= {1'b0, box_lo[a][COORD_W-1:HALF_W]} + {1'b0, box_size_m1[a][COORD_W-1:HALF_W]}
                  + (HALF_W+1)'(low_sum[HALF_W]);
    end

    assign box_hi = {high_sum[HALF_W-1:0], low_sum[HALF_W-1:0]};
    assign box_wrap = high_sum[HALF_W];

    assign coordinate = position[a*COORD_W +: COORD_W];
    assign above_lo = coordinate >= box_lo[a];
    assign below_hi = coordinate <= box_hi;
    assign axis_in_box[a] = box_wrap ? (above_lo | below_hi) : (above_lo & below_hi);
  end

  assign in_box = &axis_in_box;

endmodule
