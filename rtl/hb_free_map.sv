// Free map of the 2,048 atom slots, kept as bit 63 of each velocity word (set while the slot holds
// an atom), and the search for a free slot.
// The search reads one row of all eight velocity banks in a cycle when they are otherwise idle and
// checks the eight bits in the next. The lowest free bank of the row becomes the candidate, which
// waits until an allocation takes it, and the same row is then read again. An empty map therefore
// hands out slots 0, 1, 2 and on, visiting the banks in turn. A count of used slots tells the
// engine when no slot is free.
module hb_free_map
  import hb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              banks_busy,
  input  logic [BANKS-1:0]  row_used,
  output logic              scan_read,
  output logic [ROW_W-1:0]  scan_row,
  input  logic              allocate,
  input  logic              free,
  output logic              has_free,
  output logic              candidate_valid,
  output logic [SLOT_W-1:0] candidate_slot
);

  logic              scan_check;
  logic [BANKS-1:0]  row_free;
  logic [2:0]        first_bank;
  logic [SLOT_W:0]   used_count;

  assign row_free = ~row_used;
  assign scan_read = !candidate_valid & !scan_check & !banks_busy;
  assign has_free = !used_count[SLOT_W];

  always_comb begin
    first_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (row_free[b]) begin
        first_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_check <= 1'b0;
      scan_row <= '0;
      candidate_valid <= 1'b0;
      used_count <= '0;
    end else begin
      scan_check <= scan_read;
      if (scan_check & !(|row_free)) begin
        scan_row <= scan_row + 1'b1;
      end
      if (allocate) begin
        candidate_valid <= 1'b0;
      end else if (scan_check & (|row_free)) begin
        candidate_valid <= 1'b1;
      end
      used_count <= used_count + (SLOT_W+1)'(allocate) - (SLOT_W+1)'(free);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_check) begin
      candidate_slot <= {scan_row, first_bank};
    end
  end

endmodule
