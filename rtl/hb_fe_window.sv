// Reuse window of 16 looked-up IDs and the two directory lookup lanes.
// The IDs in the term register are compared with every entry, and a miss of atom k takes the
// entry at the pointer of column k, so an entry is only ever written from one atom position.
// Unless older entries wait, the first miss of each bank pair goes to its lane's request register
// at once, and the window issues the other pending entries later. The directory grants a request
// from that register in a later cycle. A cancel drops a resolved entry and sends a pending one
// whose lookup has been granted back for another lookup.
module hb_fe_window
  import hb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              advance,
  input  logic [ID_W-1:0]   atom_id [4],
  input  logic [3:0]        atom_used,
  output logic [3:0]        atom_resolved,
  output logic [3:0]        atom_unknown,
  output logic [SLOT_W-1:0] atom_slot [4],
  output logic              room,
  output logic              room_next,

  output logic              lookup_valid [2],
  input  logic              lookup_ready [2],
  output logic [ID_W-1:0]   lookup_id [2],
  input  logic              lookup_done [2],
  input  logic              lookup_found [2],
  input  logic [SLOT_W-1:0] lookup_slot [2],
  input  logic              cancel_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ID_W-1:0]   cancel_id,
  // verilator lint_on UNUSEDSIGNAL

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

  // entry j sits in column j[1:0] and row j[3:2]
  entry_state_t      state [ENTRIES];
  logic [ID_W-1:0]   entry_id [ENTRIES];
  logic [SLOT_W-1:0] entry_slot [ENTRIES];
  logic [1:0]        pointer [4];

  logic [ENTRIES-1:0] resolved;
  logic [ENTRIES-1:0] pending;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      resolved[j] = (state[j] == RESOLVED);
      pending[j] = (state[j] == NEED) || (state[j] == FLIGHT);
    end
  end

  // cancel match
  // Only the low ID bits are compared. A false match costs one more lookup and nothing else,
  // because a cancelled resolved entry is simply dropped and a pending one is looked up again.
  localparam int CANCEL_W = 10;

  logic [ENTRIES-1:0] cancel_hit;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      cancel_hit[j] = cancel_valid && (state[j] != EMPTY) && (entry_id[j][CANCEL_W-1:0] == cancel_id[CANCEL_W-1:0]);
    end
  end

  // lookups in flight, one register per cycle of directory latency after the grant
  // A cancel in the cycle of the result keeps the result out of the window, which looks the ID
  // up again, but the waiting terms still take it. They were accepted before the cancel, so
  // either outcome is allowed for them, and the cancel stays off the push path.
  logic [3:0]         request_entry [2];
  logic               track_issue [2];
  logic [3:0]         track_issue_entry [2];
  logic               track_read [2];
  logic [3:0]         track_read_entry [2];
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] result_arrive [2];
  logic [ENTRIES-1:0] result_hit [2];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      granted[j] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        granted[j] = granted[j] || (track_issue[i] && track_issue_entry[i] == j[3:0])
                   || (track_read[i] && track_read_entry[i] == j[3:0]);
      end
    end
    for (int i = 0; i < 2; i++) begin
      result_entry[i] = track_read_entry[i];
      result_valid[i] = lookup_done[i] && track_read[i];
      for (int j = 0; j < ENTRIES; j++) begin
        result_arrive[i][j] = result_valid[i] && (track_read_entry[i] == j[3:0]);
        result_hit[i][j] = result_arrive[i][j] && !cancel_hit[j];
      end
    end
  end

  // term register against the window
  // A resolved entry cancelled in this cycle still hits, because a term already accepted may
  // take the old slot: the bank's ID check drops the term if the slot has been refilled.
  logic [ENTRIES-1:0] hit [4];
  logic [3:0]         hit_any;
  logic [3:0]         hit_entry [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_entry[k] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        hit[k][j] = (state[j] != EMPTY) && (entry_id[j] == atom_id[k]);
        if (hit[k][j]) begin
          hit_entry[k] = hit_entry[k] | j[3:0];
        end
      end
      hit_any[k] = |hit[k];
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

  // allocation, one entry per missing atom in its own column
  logic [3:0] allocate;
  logic [3:0] allocate_entry [4];
  logic [3:0] atom_pair;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allocate[k] = advance && atom_used[k] && !hit_any[k] && !repeated[k];
      allocate_entry[k] = {pointer[k], k[1:0]};
      atom_pair[k] = atom_id[k][0] ^ atom_id[k][10];
    end
  end

  // lanes
  // Lane i serves bank pair i, which is ID bit 0 xor ID bit 10. An entry that waits in the
  // window belongs to an older term, so the lowest such entry goes first, alone, and the term
  // register issues nothing meanwhile. The directory grants one lane a cycle while its stash
  // holds an ID, and this keeps the oldest term from starving there. A request register takes a
  // new lookup when it is empty or granted in this cycle.
  logic [ENTRIES-1:0] need;
  logic [ENTRIES-1:0] need_select;
  logic               need_any;
  logic [3:0]         need_entry;
  logic [ID_W-1:0]    need_id;
  logic               need_pair;
  logic [3:0]         candidate [2];
  logic [3:0]         candidate_first [2];
  logic [ID_W-1:0]    candidate_id [2];
  logic [3:0]         candidate_entry [2];
  logic               lane_open [2];
  logic               load [2];
  logic [ID_W-1:0]    load_id [2];
  logic [3:0]         load_entry [2];
  logic [3:0]         atom_issued;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      need[j] = (state[j] == NEED);
    end
    need_select = need & (~need + 16'd1);
    need_any = |need;
    need_id = '0;
    need_entry = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (need_select[j]) begin
        need_id = need_id | entry_id[j];
        need_entry = need_entry | j[3:0];
      end
    end
    need_pair = need_id[0] ^ need_id[10];
  end

  always_comb begin
    atom_issued = '0;
    for (int i = 0; i < 2; i++) begin
      lane_open[i] = !lookup_valid[i] || lookup_ready[i];
      for (int k = 0; k < 4; k++) begin
        candidate[i][k] = allocate[k] && (atom_pair[k] == i[0]);
      end
      candidate_first[i] = candidate[i] & (~candidate[i] + 4'd1);
      candidate_id[i] = '0;
      candidate_entry[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (candidate_first[i][k]) begin
          candidate_id[i] = candidate_id[i] | atom_id[k];
          candidate_entry[i] = candidate_entry[i] | allocate_entry[k];
        end
      end

      if (need_any) begin
        load[i] = lane_open[i] && (need_pair == i[0]);
        load_id[i] = need_id;
        load_entry[i] = need_entry;
      end else begin
        load[i] = lane_open[i] && (|candidate[i]);
        load_id[i] = candidate_id[i];
        load_entry[i] = candidate_entry[i];
      end
      if (!need_any && lane_open[i]) begin
        atom_issued = atom_issued | candidate_first[i];
      end
    end
  end

  // state of each atom as it enters the term queue, with the entry index while it waits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SLOT_W-1:0] slot;
      logic              result_now [2];
      slot = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        slot = slot | ({SLOT_W{hit[k][j] && resolved[j]}} & entry_slot[j]);
      end
      for (int i = 0; i < 2; i++) begin
        result_now[i] = |(hit[k] & result_arrive[i]);
        if (result_now[i]) begin
          slot = slot | lookup_slot[i];
        end
      end
      atom_resolved[k] = !atom_used[k] || (|(hit[k] & resolved))
                       || (result_now[0] && lookup_found[0]) || (result_now[1] && lookup_found[1]);
      atom_unknown[k] = atom_used[k] && ((result_now[0] && !lookup_found[0]) || (result_now[1] && !lookup_found[1]));
      if (atom_resolved[k]) begin
        atom_slot[k] = slot;
      end else if (hit_any[k]) begin
        atom_slot[k] = SLOT_W'(hit_entry[k]);
      end else begin
        atom_slot[k] = SLOT_W'(allocate_entry[first[k]]);
      end
    end
  end

  // Room for the term register: it may take the entry at any column pointer, so none of these
  // may wait for a lookup. room_next gives the same for the next cycle, when the pointer has moved
  // on by at most one. A free entry stays free until it is taken, and one whose result returns
  // in this cycle is free from the next.
  logic [ENTRIES-1:0] free_next;
  logic [3:0]         column_room;
  logic [3:0]         column_room_next;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      free_next[j] = !pending[j] || result_hit[0][j] || result_hit[1][j];
    end
    for (int c = 0; c < 4; c++) begin
      logic [1:0] row_next;
      row_next = pointer[c] + 2'd1;
      column_room[c] = !pending[{pointer[c], c[1:0]}];
      column_room_next[c] = free_next[{pointer[c], c[1:0]}] && free_next[{row_next, c[1:0]}];
    end
  end

  assign room = &column_room;
  assign room_next = &column_room_next;

  // entry updates
  // An allocated entry never waits for a lookup, so no lookup result or cancel can be lost to the
  // write. A cancel leaves a lookup that has not been granted alone: the directory grants it at
  // the earliest at the edge that commits the change, so it reads the new state.
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [1:0] column;
      logic [1:0] row;
      column = j[1:0];
      row = j[3:2];
      if (allocate[column] && pointer[column] == row) begin
        entry_id[j] <= atom_id[column];
        state[j] <= atom_issued[column] ? FLIGHT : NEED;
      end else if (cancel_hit[j] && resolved[j]) begin
        state[j] <= EMPTY;
      end else if (cancel_hit[j] && granted[j]) begin
        state[j] <= NEED;
      end else if (result_hit[0][j] || result_hit[1][j]) begin
        if (result_hit[0][j] ? lookup_found[0] : lookup_found[1]) begin
          state[j] <= RESOLVED;
        end else begin
          state[j] <= EMPTY;
        end
        entry_slot[j] <= result_hit[0][j] ? lookup_slot[0] : lookup_slot[1];
      end else if (need_select[j] && load[need_pair]) begin
        state[j] <= FLIGHT;
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (lane_open[i]) begin
        lookup_valid[i] <= load[i];
        lookup_id[i] <= load_id[i];
        request_entry[i] <= load_entry[i];
      end
      track_issue[i] <= lookup_valid[i] && lookup_ready[i];
      track_issue_entry[i] <= request_entry[i];
      track_read[i] <= track_issue[i] && !cancel_hit[track_issue_entry[i]];
      track_read_entry[i] <= track_issue_entry[i];
    end

    for (int k = 0; k < 4; k++) begin
      if (allocate[k]) begin
        pointer[k] <= pointer[k] + 2'd1;
      end
    end

    if (reset) begin
      for (int j = 0; j < ENTRIES; j++) begin
        state[j] <= EMPTY;
      end
      for (int i = 0; i < 2; i++) begin
        lookup_valid[i] <= 1'b0;
        track_issue[i] <= 1'b0;
        track_read[i] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        pointer[k] <= '0;
      end
    end
  end

endmodule
