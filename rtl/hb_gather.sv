// Gather unit: reads the atoms of each pushed term from the eight position banks, assembles the
// tuple and passes it through the midpoint filter. Port k queues atom k of every term in order,
// each bank grants one access a cycle to the oldest term among the port heads, and the crossbar
// brings each read word to its port.
// The banks also serve the reset sweep, the write queue of the rehome unit and stream-out reads.
module hb_gather
  import hb_pkg::*;
#(
  parameter int ASM_DEPTH = 8,
  parameter int ENTRY_W = $clog2(ASM_DEPTH),
  parameter int WQ_DEPTH = hb_pkg::WRITE_DEPTH
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 sweep_active,
  input  logic [ROW_W-1:0]     sweep_row,
  input  logic [COORD_W-1:0]   box_lo [3],
  input  logic [COORD_W-1:0]   box_size_m1 [3],
  output logic                 idle,

  output logic                 asm_free_valid,
  output logic [ENTRY_W-1:0]   asm_free_entry,
  output logic                 push_ready,
  input  logic                 push_valid,
  input  logic [ENTRY_W-1:0]   push_entry,
  input  logic [TERM_ID_W-1:0] push_term_id,
  input  logic [TYPE_W-1:0]    push_type,
  input  logic [1:0]           push_count,
  input  logic [PORTS-1:0]     push_atom_valid,
  input  logic [SLOT_W-1:0]    push_slot [PORTS],
  input  logic [ID_W-1:0]      push_id [PORTS],

  input  logic [WQ_DEPTH-1:0]  wq_valid,
  input  logic [SLOT_W-1:0]    wq_slot [WQ_DEPTH],
  input  logic [ID_W-1:0]      wq_id [WQ_DEPTH],
  input  logic [WORD_W-1:0]    wq_word [WQ_DEPTH],
  output logic                 wq_pop,

  input  logic                 so_read_valid,
  input  logic [SLOT_W-1:0]    so_read_slot,
  output logic                 so_data_valid,
  output logic [WORD_W-1:0]    so_data,

  output logic                 tuple_valid,
  input  logic                 tuple_ready,
  output logic [TUPLE_W-1:0]   tuple_data,

  output logic                 count_id_fail,
  output logic                 count_filtered,
  output logic                 count_tuple_sent
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 3;
  localparam int BANK_W = $clog2(BANKS);
  localparam int SEQUENCE_W = ENTRY_W + 1;
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  // port heads
  logic [PORTS-1:0]   queue_space;
  logic [PORTS-1:0]   head_valid;
  logic [SLOT_W-1:0]  head_slot [PORTS];
  logic [ID_W-1:0]    head_id [PORTS];
  logic [ENTRY_W-1:0] head_entry [PORTS];
  logic [BANK_W-1:0]  head_bank [PORTS];
  logic [ROW_W-1:0]   head_row [PORTS];
  logic [PORTS-1:0]   head_blocked;
  logic [PORTS-1:0]   port_grant;

  // age order
  logic [SEQUENCE_W-1:0] push_sequence;
  logic [SEQUENCE_W-1:0] head_sequence [PORTS];
  logic [PORTS-1:0]      following_valid;
  logic [SEQUENCE_W-1:0] following_sequence [PORTS];
  logic [PORTS-1:0]      head_load;
  logic [PAIRS-1:0]      head_first;
  logic [PAIRS-1:0]      first_after_load_first;
  logic [PAIRS-1:0]      first_after_load_second;
  logic [PAIRS-1:0]      first_after_load_both;
  logic [PAIRS-1:0]      head_first_next;
  logic [PORTS-1:0]      older [PORTS];
  logic [PORTS-1:0]      oldest;
  logic [SEQUENCE_W-1:0] oldest_sequence;
  logic [SEQUENCE_W-1:0] lag;
  logic                  sequence_space;

  // banks
  logic [PORTS-1:0]   bank_request [BANKS];
  logic [PORTS-1:0]   bank_grant [BANKS];
  logic [BANKS-1:0]   stream_read;
  logic [BANKS-1:0]   queue_write;
  logic [BANKS-1:0]   queue_write_taken;
  logic [WORD_W-1:0]  write_word;
  logic [WORD_W-1:0]  bank_word [BANKS];
  logic [ATOM_W-1:0]  bank_atom [BANKS];
  logic [BANKS-1:0]   bank_id_ok;

  // ports
  logic [PORTS-1:0]   port_valid;
  logic [PORTS-1:0]   port_ok;
  logic [ENTRY_W-1:0] port_entry [PORTS];
  logic [ATOM_W-1:0]  port_atom [PORTS];

  // assembly and filter
  logic                    asm_free_ready;
  logic                    read_valid;
  logic [PORTS-1:1]        read_atoms;
  logic [TUPLE_W-1:0]      read_tuple;
  logic [POS_W-1:0]        read_position [PORTS];
  logic                    issue;
  logic [OUTPUT_DEPTH-1:0] issue_tag;
  logic                    resolve_valid;
  logic [OUTPUT_DEPTH-1:0] resolve_tag;
  logic                    keep;

  // stream-out
  logic [BANKS-1:0]   stream_select;
  logic [BANKS-1:0]   stream_word_select;
  logic [WORD_W-1:0]  stream_word;

  // request queues
  for (genvar k = 0; k < PORTS; k++) begin : gen_port
    logic [WQ_DEPTH-1:0] write_match;

    hb_gather_queue #(
      .DEPTH(QUEUE_DEPTH),
      .ENTRY_W(ENTRY_W),
      .SEQUENCE_W(SEQUENCE_W)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .push(push_valid && push_atom_valid[k]),
      .push_slot(push_slot[k]),
      .push_id(push_id[k]),
      .push_entry(push_entry),
      .push_sequence(push_sequence),
      .space(queue_space[k]),
      .head_valid(head_valid[k]),
      .head_slot(head_slot[k]),
      .head_id(head_id[k]),
      .head_entry(head_entry[k]),
      .head_sequence(head_sequence[k]),
      .following_valid(following_valid[k]),
      .following_sequence(following_sequence[k]),
      .pop(port_grant[k])
    );

    assign head_bank[k] = head_slot[k][BANK_W-1:0];
    assign head_row[k] = head_slot[k][SLOT_W-1:BANK_W];

    // a head that matches a queued write waits until the write is done
    for (genvar e = 0; e < WQ_DEPTH; e++) begin : gen_match
      assign write_match[e] = wq_valid[e] && (wq_slot[e] == head_slot[k]);
    end

    assign head_blocked[k] = (write_match != '0);
    assign head_load[k] = !head_valid[k] || port_grant[k];
  end

  assign idle = (head_valid == '0);

  // requests and grants per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < PORTS; k++) begin
        bank_request[b][k] = head_valid[k] && !head_blocked[k] && (head_bank[k] == BANK_W'(b));
      end
    end
  end

  always_comb begin
    port_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_grant = port_grant | bank_grant[b];
    end
  end

  // Age order of the port heads. Every push takes the next sequence number, and for each pair of
  // ports the order of next cycle's heads is prepared for each case of which heads reload, so
  // that the grant only selects among ready results. A newly pushed request is younger than every
  // head, and a tie between two atoms of one term goes to the lower port.
  always_ff @(posedge clk) begin
    if (reset) begin
      push_sequence <= '0;
    end else if (push_valid) begin
      push_sequence <= push_sequence + 1'b1;
    end
  end

  function automatic logic not_younger(input logic [SEQUENCE_W-1:0] first,
                                       input logic [SEQUENCE_W-1:0] second);
    logic [SEQUENCE_W-1:0] distance;
    distance = second - first;
    return !distance[SEQUENCE_W-1];
  endfunction

  always_comb begin
    int p;
    p = 0;
    for (int j = 0; j < PORTS; j++) begin
      for (int k = j + 1; k < PORTS; k++) begin
        first_after_load_first[p] = following_valid[j]
                                    && not_younger(following_sequence[j], head_sequence[k]);
        first_after_load_second[p] = !following_valid[k]
                                     || not_younger(head_sequence[j], following_sequence[k]);
        first_after_load_both[p] = !following_valid[k]
                                   || (following_valid[j]
                                       && not_younger(following_sequence[j], following_sequence[k]));
        case ({head_load[j], head_load[k]})
          2'b00: head_first_next[p] = head_first[p];
          2'b10: head_first_next[p] = first_after_load_first[p];
          2'b01: head_first_next[p] = first_after_load_second[p];
          default: head_first_next[p] = first_after_load_both[p];
        endcase
        p++;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_first <= head_first_next;
  end

  always_comb begin
    int p;
    p = 0;
    for (int j = 0; j < PORTS; j++) begin
      older[j][j] = 1'b0;
      for (int k = j + 1; k < PORTS; k++) begin
        older[j][k] = head_first[p];
        older[k][j] = !head_first[p];
        p++;
      end
    end
  end

  // Pushes wait while the oldest head is half the sequence range behind, because the modulo
  // compare is exact only within that range. Terms of fewer atoms can pass a head that waits for
  // its bank, so the range is not bounded by ASM_DEPTH alone.
  always_comb begin
    oldest_sequence = '0;
    for (int k = 0; k < PORTS; k++) begin
      oldest[k] = head_valid[k];
      for (int j = 0; j < PORTS; j++) begin
        if (j != k) begin
          oldest[k] = oldest[k] && (!head_valid[j] || older[k][j]);
        end
      end
      oldest_sequence = oldest_sequence | ({SEQUENCE_W{oldest[k]}} & head_sequence[k]);
    end
  end

  assign lag = push_sequence + SEQUENCE_W'(push_valid) - oldest_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_space <= 1'b1;
    end else begin
      sequence_space <= (head_valid == '0) || !lag[SEQUENCE_W-1];
    end
  end

  // sweep, write-queue head and stream-out accesses
  assign write_word = sweep_active ? '0 : wq_word[0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stream_read[b] = so_read_valid && (so_read_slot[BANK_W-1:0] == BANK_W'(b));
      queue_write[b] = wq_valid[0] && (wq_slot[0][BANK_W-1:0] == BANK_W'(b));
    end
  end

  assign wq_pop = (queue_write_taken != '0);

  // position banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    hb_bank u_bank (
      .clk(clk),
      .sweep_active(sweep_active),
      .sweep_row(sweep_row),
      .stream_read(stream_read[b]),
      .stream_row(so_read_slot[SLOT_W-1:BANK_W]),
      .queue_write(queue_write[b]),
      .queue_row(wq_slot[0][SLOT_W-1:BANK_W]),
      .write_word(write_word),
      .queue_write_taken(queue_write_taken[b]),
      .request(bank_request[b]),
      .request_row(head_row),
      .request_id(head_id),
      .older(older),
      .grant(bank_grant[b]),
      .word(bank_word[b]),
      .id_ok(bank_id_ok[b])
    );

    assign bank_atom[b] = {bank_word[b][WORD_TYPE_LSB +: TYPE_W], bank_word[b][POS_W-1:0]};
  end

  // crossbar and port registers
  hb_crossbar #(
    .ENTRY_W(ENTRY_W)
  ) u_crossbar (
    .clk(clk),
    .reset(reset),
    .grant(port_grant),
    .grant_bank(head_bank),
    .grant_entry(head_entry),
    .bank_atom(bank_atom),
    .bank_id_ok(bank_id_ok),
    .port_valid(port_valid),
    .port_ok(port_ok),
    .port_entry(port_entry),
    .port_atom(port_atom)
  );

  // assembly buffer
  hb_assembly #(
    .ASM_DEPTH(ASM_DEPTH),
    .ENTRY_W(ENTRY_W)
  ) u_assembly (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .free_valid(asm_free_ready),
    .free_entry(asm_free_entry),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .push_term_id(push_term_id),
    .push_type(push_type),
    .push_count(push_count),
    .push_atom_valid(push_atom_valid),
    .port_valid(port_valid),
    .port_ok(port_ok),
    .port_entry(port_entry),
    .port_atom(port_atom),
    .read_valid(read_valid),
    .read_atoms(read_atoms),
    .read_tuple(read_tuple),
    .read_taken(issue),
    .count_id_fail(count_id_fail)
  );

  assign asm_free_valid = asm_free_ready;
  assign push_ready = asm_free_ready && (queue_space == '1) && sequence_space;

  // midpoint filter
  for (genvar k = 0; k < PORTS; k++) begin : gen_read_position
    assign read_position[k] = read_tuple[k*ATOM_W +: POS_W];
  end

  hb_midpoint #(
    .TAG_W(OUTPUT_DEPTH)
  ) u_midpoint (
    .clk(clk),
    .reset(reset),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .issue(issue),
    .issue_tag(issue_tag),
    .issue_atoms(read_atoms),
    .issue_position(read_position),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .keep(keep)
  );

  // tuple output
  hb_tuple_out #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_tuple_out (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .offer(read_valid),
    .issue(issue),
    .issue_tag(issue_tag),
    .issue_tuple(read_tuple),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .keep(keep),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .count_filtered(count_filtered),
    .count_tuple_sent(count_tuple_sent)
  );

  // Stream-out data returns three cycles after the read, from the bank output register.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_select <= '0;
      stream_word_select <= '0;
      so_data_valid <= 1'b0;
    end else begin
      stream_select <= stream_read;
      stream_word_select <= stream_select;
      so_data_valid <= (stream_word_select != '0);
    end
  end

  always_comb begin
    stream_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      stream_word = stream_word | ({WORD_W{stream_word_select[b]}} & bank_word[b]);
    end
  end

  always_ff @(posedge clk) begin
    so_data <= stream_word;
  end

endmodule
