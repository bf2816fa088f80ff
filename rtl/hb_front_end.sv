// Term front end: registers each term, resolves its atom IDs to slots through the reuse window
// and the directory, and pushes the resolved terms in order to the gather unit.
// The window compares the term register in the cycle after acceptance, registers the lookup
// requests, and the term then waits in a four-entry queue. A waiting atom holds its window entry
// in its slot field and takes the slot from the lookup lane that returns it, and the head term can
// leave in that cycle.
module hb_front_end
  import hb_pkg::*;
#(
  parameter int ASM_DEPTH = 8,
  localparam int ENTRY_W = $clog2(ASM_DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 term_valid,
  output logic                 term_ready,
  input  logic [TERM_W-1:0]    term_data,
  input  logic                 accept_enable,
  output logic                 marker_accepted,
  output logic                 idle,

  output logic                 lookup_valid [2],
  input  logic                 lookup_ready [2],
  output logic [ID_W-1:0]      lookup_id [2],
  input  logic                 lookup_done [2],
  input  logic                 lookup_found [2],
  input  logic [SLOT_W-1:0]    lookup_slot [2],
  input  logic                 cancel_valid,
  input  logic [ID_W-1:0]      cancel_id,

  input  logic                 asm_free_valid,
  input  logic [ENTRY_W-1:0]   asm_free_entry,
  input  logic                 push_ready,
  output logic                 push_valid,
  output logic [ENTRY_W-1:0]   push_entry,
  output logic [TERM_ID_W-1:0] push_term_id,
  output logic [TYPE_W-1:0]    push_type,
  output logic [1:0]           push_count,
  output logic [PORTS-1:0]     push_atom_valid,
  output logic [SLOT_W-1:0]    push_slot [PORTS],
  output logic [ID_W-1:0]      push_id [PORTS],

  output logic                 count_term_accepted,
  output logic                 count_term_unknown
);

  // A term with a miss waits four cycles from acceptance to push, so a term a cycle needs four entries.
  localparam int DEPTH = 4;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // term register
  logic              accept;
  logic              marker;
  logic              marker_accept;
  logic              term_loaded;
  logic [TERM_W-1:0] term;
  logic [ID_W-1:0]   atom_id [4];
  logic [1:0]        atom_count;
  logic [3:0]        atom_used;

  assign accept = term_valid && term_ready;

  // A count of zero marks the end of the term list. The marker takes the handshake but never loads
  // the term register. term_ready falls at once behind it and stays low while the registered pulse
  // reaches the rehome unit, which then holds it low until the step has ended.
  assign marker = term_data[TERM_COUNT_LSB +: 2] == 2'd0;
  assign marker_accept = accept && marker;
  assign atom_count = term[TERM_COUNT_LSB +: 2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      atom_id[k] = term[ID_W*k +: ID_W];
      atom_used[k] = (k[1:0] <= atom_count);
    end
  end

  // window and lookup lanes
  logic              advance;
  logic [3:0]        atom_resolved;
  logic [3:0]        atom_unknown;
  logic [SLOT_W-1:0] atom_slot [4];
  logic              room;
  logic              room_next;
  logic              result_valid [2];
  logic [3:0]        result_entry [2];
  logic [COUNT_W-1:0] occupancy;

  // The term register moves on only while the queue has space at the start of the cycle,
  // which keeps the queue's pop off the lookup request path, and while the window has room.
  assign advance = term_loaded && (occupancy != COUNT_W'(DEPTH)) && room;

  hb_fe_window u_window (
    .clk(clk),
    .reset(reset),
    .advance(advance),
    .atom_id(atom_id),
    .atom_used(atom_used),
    .atom_resolved(atom_resolved),
    .atom_unknown(atom_unknown),
    .atom_slot(atom_slot),
    .room(room),
    .room_next(room_next),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_id(lookup_id),
    .lookup_done(lookup_done),
    .lookup_found(lookup_found),
    .lookup_slot(lookup_slot),
    .cancel_valid(cancel_valid),
    .cancel_id(cancel_id),
    .result_valid(result_valid),
    .result_entry(result_entry)
  );

  // term queue, written at the one-hot tail and read at the one-hot head
  logic [TERM_ID_W-1:0] queue_term_id [DEPTH];
  logic [TYPE_W-1:0]    queue_type [DEPTH];
  logic [1:0]           queue_count [DEPTH];
  logic [ID_W-1:0]      queue_id [DEPTH][4];
  logic [SLOT_W-1:0]    queue_slot [DEPTH][4];
  logic [3:0]           queue_resolved [DEPTH];
  logic                 queue_unknown [DEPTH];
  logic [DEPTH-1:0]     head;
  logic [DEPTH-1:0]     tail;

  // lookup results reaching each waiting atom
  logic [3:0]        result_take [DEPTH];
  logic [3:0]        result_found [DEPTH];
  logic [SLOT_W-1:0] result_slot [DEPTH][4];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 4; k++) begin
        logic take [2];
        for (int i = 0; i < 2; i++) begin
          take[i] = result_valid[i] && (result_entry[i] == queue_slot[e][k][3:0]);
        end
        result_take[e][k] = !queue_resolved[e][k] && (take[0] || take[1]);
        result_found[e][k] = take[0] ? lookup_found[0] : lookup_found[1];
        result_slot[e][k] = take[0] ? lookup_slot[0] : lookup_slot[1];
      end
    end
  end

  // head term, with results arriving this cycle
  logic                 head_valid;
  logic                 head_unknown;
  logic [3:0]           head_ready;
  logic                 drop;
  logic                 pop;

  always_comb begin
    head_unknown = 1'b0;
    head_ready = '0;
    push_term_id = '0;
    push_type = '0;
    push_count = '0;
    for (int k = 0; k < 4; k++) begin
      push_slot[k] = '0;
      push_id[k] = '0;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (head[e]) begin
        head_unknown = head_unknown | queue_unknown[e];
        push_term_id = push_term_id | queue_term_id[e];
        push_type = push_type | queue_type[e];
        push_count = push_count | queue_count[e];
        for (int k = 0; k < 4; k++) begin
          head_ready[k] = head_ready[k] | queue_resolved[e][k] | (result_take[e][k] & result_found[e][k]);
          push_slot[k] = push_slot[k] | (queue_resolved[e][k] ? queue_slot[e][k] : result_slot[e][k]);
          push_id[k] = push_id[k] | queue_id[e][k];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      push_atom_valid[k] = (k[1:0] <= push_count);
    end
  end

  assign head_valid = (occupancy != '0);
  assign push_valid = head_valid && !head_unknown && (&head_ready) && push_ready && asm_free_valid;
  assign drop = head_valid && head_unknown;
  assign pop = push_valid || drop;
  assign push_entry = asm_free_entry;
  assign count_term_unknown = drop;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (result_take[e][k]) begin
          queue_resolved[e][k] <= result_found[e][k];
          queue_slot[e][k] <= result_slot[e][k];
        end
      end
      if (|(result_take[e] & ~result_found[e])) begin
        queue_unknown[e] <= 1'b1;
      end

      if (advance && tail[e]) begin
        queue_term_id[e] <= term[TERM_TID_LSB +: TERM_ID_W];
        queue_type[e] <= term[TERM_TYPE_LSB +: TYPE_W];
        queue_count[e] <= atom_count;
        queue_resolved[e] <= atom_resolved;
        queue_unknown[e] <= |atom_unknown;
        for (int k = 0; k < 4; k++) begin
          queue_id[e][k] <= atom_id[k];
          queue_slot[e][k] <= atom_slot[k];
        end
      end
    end

    if (advance) begin
      tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
    end

    if (pop) begin
      head <= {head[DEPTH-2:0], head[DEPTH-1]};
    end

    occupancy <= occupancy + COUNT_W'(advance) - COUNT_W'(pop);

    if (accept) begin
      term <= term_data;
    end

    if (accept) begin
      term_loaded <= !marker;
    end else if (advance) begin
      term_loaded <= 1'b0;
    end

    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      occupancy <= '0;
      term_loaded <= 1'b0;
    end
  end

  // term_ready is registered, so it promises that the term register is free at the next edge
  logic               loaded_next;
  logic [COUNT_W-1:0] occupancy_next;

  assign loaded_next = accept || (term_loaded && !advance);
  assign occupancy_next = occupancy + COUNT_W'(advance) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    term_ready <= accept_enable && !marker_accept && !marker_accepted
                  && (!loaded_next || (occupancy_next != COUNT_W'(DEPTH) && room_next)) && !reset;
    count_term_accepted <= accept && !marker && !reset;
    marker_accepted <= marker_accept && !reset;
  end

  assign idle = !term_loaded && !head_valid && !term_ready;

endmodule
