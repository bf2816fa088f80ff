// Term front end: accepts term descriptors, resolves their atom IDs to slots through the
// reuse window and the directory, and pushes each resolved term to the gather unit.
// Accepted terms wait in a four-entry queue and leave it in order. Atoms that wait for a
// lookup take its result from the window's lanes, and the head term can leave in the cycle
// its last result arrives. A term with an unknown ID is dropped and counted.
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

  localparam int DEPTH = 4;

  // offered term
  logic              accept;
  logic [ID_W-1:0]   atom_id [4];
  logic [1:0]        atom_count;
  logic [3:0]        atom_used;

  assign accept = term_valid && term_ready;
  assign atom_count = term_data[TERM_COUNT_LSB +: 2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      atom_id[k] = term_data[ID_W*k +: ID_W];
      atom_used[k] = (k[1:0] <= atom_count);
    end
  end

  // window and lookup lanes
  logic [3:0]        atom_resolved;
  logic [3:0]        atom_unknown;
  logic [SLOT_W-1:0] atom_slot [4];
  logic [3:0]        atom_entry [4];
  logic              room;
  logic              result_valid [2];
  logic [3:0]        result_entry [2];

  hb_fe_window u_window (
    .clk(clk),
    .reset(reset),
    .accept(accept),
    .atom_id(atom_id),
    .atom_used(atom_used),
    .atom_resolved(atom_resolved),
    .atom_unknown(atom_unknown),
    .atom_slot(atom_slot),
    .atom_entry(atom_entry),
    .room(room),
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

  // term queue
  logic [TERM_ID_W-1:0] queue_term_id [DEPTH];
  logic [TYPE_W-1:0]    queue_type [DEPTH];
  logic [1:0]           queue_count [DEPTH];
  logic [ID_W-1:0]      queue_id [DEPTH][4];
  logic [SLOT_W-1:0]    queue_slot [DEPTH][4];
  logic [3:0]           queue_resolved [DEPTH];
  logic                 queue_unknown [DEPTH];
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           occupancy;

  // lookup results reaching each waiting atom, whose slot field holds its window entry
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
  logic [3:0] head_ready;
  logic       head_unknown;
  logic       drop;
  logic       pop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_ready[k] = queue_resolved[head][k] || (result_take[head][k] && result_found[head][k]);
      push_slot[k] = queue_resolved[head][k] ? queue_slot[head][k] : result_slot[head][k];
      push_id[k] = queue_id[head][k];
      push_atom_valid[k] = (k[1:0] <= queue_count[head]);
    end
  end

  assign head_unknown = queue_unknown[head];
  assign push_valid = (occupancy != 3'd0) && !head_unknown && (&head_ready) && push_ready && asm_free_valid;
  assign drop = (occupancy != 3'd0) && head_unknown;
  assign pop = push_valid || drop;
  assign push_entry = asm_free_entry;
  assign push_term_id = queue_term_id[head];
  assign push_type = queue_type[head];
  assign push_count = queue_count[head];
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
    end

    if (accept) begin
      queue_term_id[tail] <= term_data[TERM_TID_LSB +: TERM_ID_W];
      queue_type[tail] <= term_data[TERM_TYPE_LSB +: TYPE_W];
      queue_count[tail] <= atom_count;
      queue_resolved[tail] <= atom_resolved;
      queue_unknown[tail] <= |atom_unknown;
      for (int k = 0; k < 4; k++) begin
        queue_id[tail][k] <= atom_id[k];
        queue_slot[tail][k] <= atom_resolved[k] ? atom_slot[k] : SLOT_W'(atom_entry[k]);
      end
      tail <= tail + 2'd1;
    end

    if (pop) begin
      head <= head + 2'd1;
    end

    occupancy <= occupancy + {2'b0, accept} - {2'b0, pop};

    if (reset) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end
  end

  // term_ready is registered, so it must leave room for a term accepted at this edge
  logic [2:0] occupancy_next;

  assign occupancy_next = occupancy + {2'b0, accept} - {2'b0, pop};

  always_ff @(posedge clk) begin
    term_ready <= accept_enable && room && (occupancy_next < 3'(DEPTH)) && !reset;
    count_term_accepted <= accept && !reset;
  end

  assign idle = (occupancy == 3'd0) && !term_ready;

endmodule
