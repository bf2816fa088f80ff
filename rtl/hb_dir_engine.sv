// Directory command engine: lookups, inserts and deletes for the rehome unit, one at a time.
// An insert that finds both buckets full walks up to 16 moves with reads alone, then makes
// the moves from the free end backwards, so that a resident ID is always in one of its
// buckets. A walk that ends without a free entry has changed nothing, and the insert starts
// a new walk from its two buckets, up to four walks. Without a path after the fourth the ID
// goes to the eight-entry stash, and with the stash full the insert is refused and nothing
// changes.
module hb_dir_engine
  import hb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              sweep_active,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_op,
  input  logic [ID_W-1:0]   cmd_id,
  input  logic [SLOT_W-1:0] cmd_slot,
  output logic              rsp_valid,
  output logic              rsp_found,
  output logic [SLOT_W-1:0] rsp_slot,

  output logic              request,
  output logic              write,
  output logic              pair,
  output logic              write_half,
  output logic [7:0]        row [2],
  output logic [63:0]       write_word,
  output logic [ID_W-1:0]   id,
  output logic              primary_half,
  input  logic              grant,

  input  logic [1:0][63:0]  word,
  input  logic              found,
  input  logic [SLOT_W-1:0] found_slot,
  input  logic              bucket_hit,
  input  logic              hit_half,
  input  logic              hit_way,
  input  logic              stash_hit,
  input  logic [2:0]        stash_index,

  output logic [7:0]        stash_valid,
  output logic [ID_W-1:0]   stash_id [8],
  output logic [SLOT_W-1:0] stash_slot [8],
  output logic              cancel_valid,
  output logic [ID_W-1:0]   cancel_id
);

  localparam int MOVES = 16;
  localparam int WALKS = 4;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CHECK,
    PICK,
    WRITE,
    STASH
  } state_t;

  typedef enum logic [1:0] {
    PROBE,
    SEARCH,
    MOVE,
    PLACE
  } phase_t;

  state_t            state;
  phase_t            phase;
  logic [1:0]        op;
  logic [SLOT_W-1:0] slot;
  logic [4:0]        depth;
  logic [1:0]        walk;
  logic              start_half;
  logic [7:0]        path_row [MOVES+1];
  logic              path_way [MOVES+1];
  logic [7:0]        candidate_row [2];
  logic [2:0]        stash_target;
  logic [ID_W-1:0]   moved_id;
  logic [6:0]        lfsr;

  // command hash
  logic [9:0] cmd_fold;
  logic [7:0] cmd_offset;
  logic [9:0] cmd_bucket;

  hb_dir_hash u_cmd_hash (
    .tag(cmd_id[21:10]),
    .fold(cmd_fold),
    .offset(cmd_offset)
  );

  assign cmd_bucket = cmd_id[9:0] ^ cmd_fold;

  // the held ID's two buckets, for a new walk
  logic [9:0] id_fold;
  logic [7:0] id_offset;
  logic [7:0] id_row;
  logic       walk_again;

  hb_dir_hash u_id_hash (
    .tag(id[21:10]),
    .fold(id_fold),
    .offset(id_offset)
  );

  assign id_row = id[9:2] ^ id_fold[9:2];
  assign walk_again = (walk != 2'(WALKS - 1));

  // read-cycle view of the bucket being searched or moved
  logic        current_half;
  logic        source_half;
  logic [31:0] entry [2][2];
  logic [7:0]  current_offset [2];

  assign current_half = (phase == PROBE) ? (primary_half ^ lfsr[0]) : (start_half ^ depth[0]);
  assign source_half = !current_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign entry[h][w] = word[h][32*w +: 32];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_current
    logic [9:0] unused_fold;

    hb_dir_hash u_current_hash (
      .tag(entry[current_half][w][29:18]),
      .fold(unused_fold),
      .offset(current_offset[w])
    );
  end

  // free way for an insert, primary bucket first
  logic       free_any;
  logic       free_half;
  logic       free_way;
  logic [3:0] free;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 2; w++) begin
        free[2*h+w] = !entry[primary_half ^ h[0]][w][31];
      end
    end
  end

  assign free_any = |free;
  assign free_half = primary_half ^ !(free[0] || free[1]);
  assign free_way = (free[0] || free[1]) ? !free[0] : !free[2];

  // entry moved by this step, with its which-hash bit flipped, and its ID for the cancel
  logic [31:0] moved_entry;
  logic [9:0]  moved_fold;
  logic [7:0]  moved_offset;
  logic [9:0]  moved_low;

  assign moved_entry = entry[source_half][path_way[depth-1]] ^ 32'h4000_0000;

  hb_dir_hash u_moved_hash (
    .tag(moved_entry[29:18]),
    .fold(moved_fold),
    .offset(moved_offset)
  );

  assign moved_low = {row[source_half], source_half, pair}
                   ^ moved_fold
                   ^ (moved_entry[30] ? 10'd0 : {moved_offset, 2'b10});

  // entry written by this check, and the word that carries it
  logic [31:0] new_entry;
  logic        edit_half;
  logic        edit_way;
  logic [31:0] edit_entry;
  logic [63:0] edit_word;

  assign new_entry = {1'b1, 1'b0, id[21:10], 7'd0, slot};

  always_comb begin
    if (phase == MOVE) begin
      edit_half = current_half;
      edit_way = path_way[depth];
      edit_entry = moved_entry;
    end else if (phase == PROBE && op == DIR_DELETE) begin
      edit_half = hit_half;
      edit_way = hit_way;
      edit_entry = '0;
    end else if (phase == PROBE) begin
      edit_half = free_half;
      edit_way = free_way;
      edit_entry = new_entry ^ {1'b0, free_half != primary_half, 30'd0};
    end else begin
      edit_half = start_half;
      edit_way = path_way[0];
      edit_entry = new_entry ^ {1'b0, start_half != primary_half, 30'd0};
    end
    edit_word = word[edit_half];
    // Constant part-selects: Yosys makes a variable one a negative shift, which Verilator misreads.
    if (edit_way) begin
      edit_word[63:32] = edit_entry;
    end else begin
      edit_word[31:0] = edit_entry;
    end
  end

  // revisit check: the next bucket lies in the other half, where path steps of the other parity sit
  logic [1:0] revisit;

  always_comb begin
    revisit = '0;
    for (int j = 0; j < MOVES; j++) begin
      if (j < depth && j[0] != depth[0]) begin
        for (int w = 0; w < 2; w++) begin
          if (path_row[j] == candidate_row[w]) begin
            revisit[w] = 1'b1;
          end
        end
      end
    end
  end

  logic pick_way;

  assign pick_way = lfsr[1] ^ revisit[lfsr[1]];

  // stash free entry
  logic       stash_full;
  logic [2:0] stash_free;

  always_comb begin
    stash_free = '0;
    for (int k = 7; k >= 0; k--) begin
      if (!stash_valid[k]) begin
        stash_free = k[2:0];
      end
    end
  end

  assign stash_full = &stash_valid;

  // bank pair access
  assign request = (state == READ) || (state == WRITE);
  assign write = (state == WRITE);
  assign cmd_ready = (state == IDLE) && !sweep_active && !reset;

  // cancel in the cycle whose edge commits the change
  assign cancel_valid = (state == WRITE && grant) || (state == STASH && (op == DIR_DELETE || !stash_full));
  assign cancel_id = (state == STASH) ? id : moved_id;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[5:0], lfsr[6] ^ lfsr[5]};
    rsp_valid <= 1'b0;

    case (state)
      IDLE: begin
        if (cmd_ready && cmd_valid) begin
          op <= cmd_op;
          id <= cmd_id;
          slot <= cmd_slot;
          pair <= cmd_bucket[0];
          primary_half <= cmd_bucket[1];
          row[cmd_bucket[1]] <= cmd_bucket[9:2];
          row[!cmd_bucket[1]] <= cmd_bucket[9:2] ^ cmd_offset;
          phase <= PROBE;
          depth <= '0;
          walk <= '0;
          state <= READ;
        end
      end

      READ: begin
        if (grant) begin
          state <= CHECK;
        end
      end

      CHECK: begin
        write_half <= edit_half;
        write_word <= edit_word;
        moved_id <= (phase == MOVE) ? {moved_entry[29:18], moved_low} : id;
        candidate_row[0] <= row[current_half] ^ current_offset[0];
        candidate_row[1] <= row[current_half] ^ current_offset[1];
        if (phase == PROBE || phase == SEARCH) begin
          path_row[depth] <= row[current_half];
        end

        case (phase)
          PROBE: begin
            if (op == DIR_LOOKUP) begin
              rsp_valid <= 1'b1;
              rsp_found <= found;
              rsp_slot <= found_slot;
              state <= IDLE;
            end else if (op == DIR_DELETE) begin
              slot <= found_slot;
              stash_target <= stash_index;
              if (bucket_hit) begin
                state <= WRITE;
              end else if (stash_hit) begin
                state <= STASH;
              end else begin
                rsp_valid <= 1'b1;
                rsp_found <= 1'b0;
                rsp_slot <= '0;
                state <= IDLE;
              end
            end else if (free_any) begin
              state <= WRITE;
            end else begin
              start_half <= current_half;
              phase <= SEARCH;
              state <= PICK;
            end
          end

          SEARCH: begin
            if (!entry[current_half][0][31] || !entry[current_half][1][31]) begin
              path_way[depth] <= entry[current_half][0][31];
              phase <= MOVE;
              state <= READ;
            end else if (depth == 5'(MOVES) && walk_again) begin
              walk <= walk + 2'd1;
              row[primary_half] <= id_row;
              row[!primary_half] <= id_row ^ id_offset;
              depth <= '0;
              phase <= PROBE;
              state <= READ;
            end else if (depth == 5'(MOVES)) begin
              state <= STASH;
            end else begin
              state <= PICK;
            end
          end

          MOVE, PLACE: begin
            state <= WRITE;
          end
        endcase
      end

      PICK: begin
        if (&revisit && walk_again) begin
          walk <= walk + 2'd1;
          row[primary_half] <= id_row;
          row[!primary_half] <= id_row ^ id_offset;
          depth <= '0;
          phase <= PROBE;
          state <= READ;
        end else if (&revisit) begin
          state <= STASH;
        end else begin
          path_way[depth] <= pick_way;
          row[!current_half] <= candidate_row[pick_way];
          depth <= depth + 5'd1;
          phase <= SEARCH;
          state <= READ;
        end
      end

      WRITE: begin
        if (grant) begin
          if (phase != MOVE) begin
            rsp_valid <= 1'b1;
            rsp_found <= 1'b1;
            rsp_slot <= slot;
            state <= IDLE;
          end else if (depth == 5'd1) begin
            depth <= '0;
            phase <= PLACE;
            state <= READ;
          end else begin
            row[current_half] <= path_row[depth-2];
            depth <= depth - 5'd1;
            state <= READ;
          end
        end
      end

      STASH: begin
        rsp_valid <= 1'b1;
        rsp_found <= (op == DIR_DELETE) || !stash_full;
        rsp_slot <= slot;
        state <= IDLE;
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (reset) begin
      state <= IDLE;
      rsp_valid <= 1'b0;
      lfsr <= 7'd1;
    end
  end

  // stash
  always_ff @(posedge clk) begin
    if (state == STASH) begin
      if (op == DIR_DELETE) begin
        stash_valid[stash_target] <= 1'b0;
      end else if (!stash_full) begin
        stash_valid[stash_free] <= 1'b1;
        stash_id[stash_free] <= id;
        stash_slot[stash_free] <= slot;
      end
    end

    if (reset) begin
      stash_valid <= '0;
    end
  end

endmodule
