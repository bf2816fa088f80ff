// Reuse window of the last 16 looked-up IDs and the two directory lookup lanes.
// An offered term's IDs are compared with the window before the term register loads, and
// its misses take entries from a round-robin pointer, marked as needing a lookup.
// Lane i looks up entries whose bank pair is i, so the two lanes never meet in the directory.
// A cancel drops a resolved entry and sends a pending one back for another lookup.
module hb_fe_window
  import hb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              accept,
  input  logic [ID_W-1:0]   atom_id [4],
  input  logic [3:0]        atom_used,
  output logic [3:0]        atom_resolved,
  output logic [3:0]        atom_unknown,
  output logic [SLOT_W-1:0] atom_slot [4],
  output logic [3:0]        atom_entry [4],
  output logic              room,

  output logic              lookup_valid [2],
  input  logic              lookup_ready [2],
  output logic [ID_W-1:0]   lookup_id [2],
  input  logic              lookup_done [2],
  input  logic              lookup_found [2],
  input  logic [SLOT_W-1:0] lookup_slot [2],
  input  logic              cancel_valid,
  input  logic [ID_W-1:0]   cancel_id,

  output logic              result_valid [2],
  output logic [3:0]        result_entry [2]
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    EMPTY,
    NEED,
    FLIGHT,
    RESOLVED
  } entry_state_t;

  entry_state_t      state [ENTRIES];
  logic [ID_W-1:0]   entry_id [ENTRIES];
  logic [SLOT_W-1:0] entry_slot [ENTRIES];
  logic [3:0]        pointer;

  // cancel match
  logic [ENTRIES-1:0] cancel_hit;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      cancel_hit[j] = cancel_valid && (state[j] != EMPTY) && (entry_id[j] == cancel_id);
    end
  end

  // lookups in flight, one register per cycle of directory latency
  logic       track_issue [2];
  logic [3:0] track_issue_entry [2];
  logic       track_read [2];
  logic [3:0] track_read_entry [2];
  logic [ENTRIES-1:0] result_hit [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      result_entry[i] = track_read_entry[i];
      result_valid[i] = lookup_done[i] && track_read[i] && !cancel_hit[track_read_entry[i]];
      for (int j = 0; j < ENTRIES; j++) begin
        result_hit[i][j] = result_valid[i] && (track_read_entry[i] == j[3:0]);
      end
    end
  end

  // offered term against the window
  logic [ENTRIES-1:0] hit [4];
  logic [3:0]         hit_entry [4];
  logic [ENTRIES-1:0] usable;
  logic [ENTRIES-1:0] resolved;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      resolved[j] = (state[j] == RESOLVED);
      usable[j] = (state[j] != EMPTY) && !(resolved[j] && cancel_hit[j]);
    end
    for (int k = 0; k < 4; k++) begin
      hit_entry[k] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        hit[k][j] = usable[j] && (entry_id[j] == atom_id[k]);
        if (hit[k][j]) begin
          hit_entry[k] = hit_entry[k] | j[3:0];
        end
      end
    end
  end

  // repeated IDs within the term follow their first occurrence
  logic [3:0] repeated;
  logic [1:0] first [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      repeated[k] = 1'b0;
      first[k] = k[1:0];
      for (int m = 2; m >= 0; m--) begin
        if (m < k && atom_used[m] && atom_id[m] == atom_id[k]) begin
          repeated[k] = 1'b1;
          first[k] = m[1:0];
        end
      end
    end
  end

  // allocation in ID order from the pointer
  logic [3:0] allocate;
  logic [1:0] allocate_rank [4];
  logic [3:0] allocate_entry [4];
  logic [2:0] allocate_count;

  always_comb begin
    allocate_count = '0;
    for (int k = 0; k < 4; k++) begin
      allocate[k] = atom_used[k] && !(|hit[k]) && !repeated[k];
      allocate_rank[k] = allocate_count[1:0];
      allocate_entry[k] = pointer + 4'(allocate_count);
      allocate_count = allocate_count + {2'b0, allocate[k]};
    end
  end

  // entry j takes the atom whose rank equals its distance from the pointer
  logic [3:0]      take_atom [ENTRIES];
  logic [ENTRIES-1:0] taken;
  logic [ID_W-1:0] take_id [ENTRIES];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [3:0] distance;
      distance = j[3:0] - pointer;
      take_id[j] = '0;
      for (int k = 0; k < 4; k++) begin
        take_atom[j][k] = accept && allocate[k] && (distance == {2'b0, allocate_rank[k]});
        take_id[j] = take_id[j] | ({ID_W{take_atom[j][k]}} & atom_id[k]);
      end
      taken[j] = |take_atom[j];
    end
  end

  // state of each atom as it enters the term queue
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SLOT_W-1:0] slot;
      logic              hit_resolved;
      logic              result_now [2];
      slot = '0;
      hit_resolved = |(hit[k] & resolved);
      for (int j = 0; j < ENTRIES; j++) begin
        slot = slot | ({SLOT_W{hit[k][j] && resolved[j]}} & entry_slot[j]);
      end
      for (int i = 0; i < 2; i++) begin
        result_now[i] = |(hit[k] & result_hit[i]);
        if (result_now[i]) begin
          slot = slot | lookup_slot[i];
        end
      end
      atom_slot[k] = slot;
      atom_resolved[k] = !atom_used[k] || hit_resolved
                       || (result_now[0] && lookup_found[0]) || (result_now[1] && lookup_found[1]);
      atom_unknown[k] = atom_used[k] && ((result_now[0] && !lookup_found[0]) || (result_now[1] && !lookup_found[1]));
      atom_entry[k] = (|hit[k]) ? hit_entry[k] : allocate_entry[first[k]];
    end
  end

  // lane selection, lowest entry first
  // The bank pair is bit 0 of the first bucket, which is ID bit 0 xor tag bit 0.
  logic [ENTRIES-1:0] select [2];
  logic [3:0]         select_entry [2];
  logic               issue [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [ENTRIES-1:0] need;
      for (int j = 0; j < ENTRIES; j++) begin
        need[j] = (state[j] == NEED) && ((entry_id[j][0] ^ entry_id[j][10]) == i[0]);
      end
      select[i] = need & (~need + 16'd1);
      lookup_valid[i] = |need;
      lookup_id[i] = '0;
      select_entry[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (select[i][j]) begin
          lookup_id[i] = lookup_id[i] | entry_id[j];
          select_entry[i] = select_entry[i] | j[3:0];
        end
      end
      issue[i] = lookup_valid[i] && lookup_ready[i];
    end
  end

  // Room for the next term: the eight entries from the pointer cover this cycle's allocation
  // and the next one, and none of them may still wait for its lookup.
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] pending;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      ahead[j] = (4'(j[3:0] - pointer) < 4'd8);
      pending[j] = (state[j] == NEED) || (state[j] == FLIGHT);
    end
  end

  assign room = !(|(ahead & pending));

  // entry updates
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (taken[j]) begin
        entry_id[j] <= take_id[j];
        state[j] <= NEED;
      end else if (cancel_hit[j] && resolved[j]) begin
        state[j] <= EMPTY;
      end else if (cancel_hit[j]) begin
        state[j] <= NEED;
      end else if (result_hit[0][j] || result_hit[1][j]) begin
        if (result_hit[0][j] ? lookup_found[0] : lookup_found[1]) begin
          state[j] <= RESOLVED;
        end else begin
          state[j] <= EMPTY;
        end
        entry_slot[j] <= result_hit[0][j] ? lookup_slot[0] : lookup_slot[1];
      end else if ((issue[0] && select[0][j]) || (issue[1] && select[1][j])) begin
        state[j] <= FLIGHT;
      end
    end

    for (int i = 0; i < 2; i++) begin
      track_issue[i] <= issue[i] && !cancel_hit[select_entry[i]];
      track_issue_entry[i] <= select_entry[i];
      track_read[i] <= track_issue[i] && !cancel_hit[track_issue_entry[i]];
      track_read_entry[i] <= track_issue_entry[i];
    end

    if (accept) begin
      pointer <= pointer + 4'(allocate_count);
    end

    if (reset) begin
      for (int j = 0; j < ENTRIES; j++) begin
        state[j] <= EMPTY;
      end
      for (int i = 0; i < 2; i++) begin
        track_issue[i] <= 1'b0;
        track_read[i] <= 1'b0;
      end
      pointer <= '0;
    end
  end

endmodule
