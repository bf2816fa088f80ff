// Testbench of the final revision's gather unit with a write queue that the bench drives itself

// The top-level bench cannot reach a forward, because the write queue has one entry and that write's own bank
// is busy with it. Here the bench plays a write queue of four entries, a depth that the gather unit takes as a
// parameter. Stream-out reads hold bank 0, so a head write to bank 0 stays put and later writes to banks 1
// and 2 pile up behind it, and gathers of those slots meet one to three queued writes. The reference model
// takes each gather's word at its grant from the newest matching entry, or from the SRAM contents when none
// matches.
module forward_tb;

  import hb_pkg::*;

  localparam int ASM_DEPTH = 6;
  localparam int ENTRY_W = $clog2(ASM_DEPTH);
  localparam int WQ_DEPTH = 4;
  localparam int TRAFFIC_CYCLES = 100000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int SWEEP_ROWS = 256;
  localparam int HOLD_BANK = 0;
  localparam int MAX_MESSAGES = 20;

  // least coverage for a pass
  localparam int MIN_FORWARDS = 200;
  localparam int MIN_FORWARD_FAILS = 20;
  localparam int MIN_NEWEST = 20;
  localparam int MIN_REFILLED = 20;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // inputs, driven at the falling edge
  logic                   reset = 1'b1;
  logic                   sweep_active = 1'b0;
  logic [ROW_W-1:0]       sweep_row = '0;
  logic [COORD_W-1:0]     box_lo [3] = '{default: '0};
  logic [COORD_W-1:0]     box_size_m1 [3] = '{default: '1};
  logic                   push_valid = 1'b0;
  logic [ENTRY_W-1:0]     push_entry = '0;
  logic [TERM_ID_W-1:0]   push_term_id = '0;
  logic [TYPE_W-1:0]      push_type = '0;
  logic [1:0]             push_count = '0;
  logic [PORTS-1:0]       push_atom_valid = '0;
  logic [SLOT_W-1:0]      push_slot [PORTS] = '{default: '0};
  logic [ID_W-1:0]        push_id [PORTS] = '{default: '0};
  logic [WQ_DEPTH-1:0]    wq_valid = '0;
  logic [SLOT_W-1:0]      wq_slot [WQ_DEPTH] = '{default: '0};
  logic [ID_W-1:0]        wq_id [WQ_DEPTH] = '{default: '0};
  logic [WORD_W-1:0]      wq_word [WQ_DEPTH] = '{default: '0};
  logic                   so_read_valid = 1'b0;
  logic [SLOT_W-1:0]      so_read_slot = '0;
  logic                   tuple_ready = 1'b0;

  // outputs
  logic                   idle;
  logic                   asm_free_valid;
  logic [ENTRY_W-1:0]     asm_free_entry;
  logic                   push_ready;
  logic                   wq_pop;
  logic                   so_data_valid;
  logic [WORD_W-1:0]      so_data;
  logic                   tuple_valid;
  logic [TUPLE_W-1:0]     tuple_data;
  logic                   count_id_fail;
  logic                   count_filtered;
  logic                   count_tuple_sent;

  hb_gather #(
    .ASM_DEPTH(ASM_DEPTH),
    .WQ_DEPTH(WQ_DEPTH)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .idle(idle),
    .asm_free_valid(asm_free_valid),
    .asm_free_entry(asm_free_entry),
    .push_ready(push_ready),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .push_term_id(push_term_id),
    .push_type(push_type),
    .push_count(push_count),
    .push_atom_valid(push_atom_valid),
    .push_slot(push_slot),
    .push_id(push_id),
    .wq_valid(wq_valid),
    .wq_slot(wq_slot),
    .wq_id(wq_id),
    .wq_word(wq_word),
    .wq_pop(wq_pop),
    .so_read_valid(so_read_valid),
    .so_read_slot(so_read_slot),
    .so_data_valid(so_data_valid),
    .so_data(so_data),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .count_id_fail(count_id_fail),
    .count_filtered(count_filtered),
    .count_tuple_sent(count_tuple_sent)
  );

  // reporting and random numbers
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("CHECK FAILED at %0t: %s", $time, message);
  endfunction

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return (limit == 0) ? 0 : random_state[63:32] % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // reference model
  typedef struct {
    logic [SLOT_W-1:0] slot;
    logic [ID_W-1:0]   id;
    logic [WORD_W-1:0] word;
  } write_t;

  typedef struct {
    int                term_id;
    logic [SLOT_W-1:0] slot;
    logic [ID_W-1:0]   id;
  } request_t;

  typedef struct {
    int                          atoms;
    bit [PORTS-1:0]              granted;
    bit [PORTS-1:0]              ok;
    logic [PORTS-1:0][ATOM_W-1:0] atom;
  } term_t;

  // a forwarded word whose queue register may change before the select
  typedef struct {
    int                index;
    logic [WORD_W-1:0] word;
    int                cycles_left;
  } forward_t;

  write_t            queue [$];
  logic [WORD_W-1:0] memory [SLOTS];
  request_t          port_requests [PORTS][$];
  request_t          pushed_requests [PORTS][$];
  term_t             terms [int];
  forward_t          watched [$];
  logic [ID_W-1:0]   newest_id [int];
  logic [ID_W-1:0]   slot_ids [int][$];
  bit                slot_deleted [int];
  int                slots [$];

  int next_term_id = 1;
  int next_atom_id = 1000;
  bit traffic = 1'b0;
  bit hold = 1'b0;
  int term_percent = 60;
  int write_percent = 30;
  int hold_flip_percent = 5;

  // coverage and counts
  int grants = 0;
  int forwards = 0;
  int forward_fails = 0;
  int newest_of_several = 0;
  int refilled = 0;
  int tuples = 0;
  int failed_terms = 0;
  int id_fail_pulses = 0;
  int filtered = 0;

  function automatic logic [WORD_W-1:0] make_word(bit valid, logic [ID_W-1:0] id, logic [TYPE_W-1:0] atom_type,
                                                  logic [POS_W-1:0] position);
    logic [WORD_W-1:0] word = '0;
    word[WORD_VALID] = valid;
    word[WORD_ID_LSB +: ID_W] = id;
    word[WORD_TYPE_LSB +: TYPE_W] = atom_type;
    word[POS_W-1:0] = position;
    return word;
  endfunction

  function automatic logic [POS_W-1:0] random_position();
    return {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
  endfunction

  function automatic int bank_of(logic [SLOT_W-1:0] slot);
    return int'(slot[2:0]);
  endfunction

  // word a gather of this slot returns when granted now
  function automatic logic [WORD_W-1:0] word_at_grant(logic [SLOT_W-1:0] slot, output int index, output int match_count);
    index = -1;
    match_count = 0;
    foreach (queue[e])
      if (queue[e].slot == slot) begin
        index = e;
        match_count++;
      end
    return (index >= 0) ? queue[index].word : memory[slot];
  endfunction

  // a bank that no sweep, stream-out read or head write takes must grant a waiting head
  function automatic bit bank_free(int bank);
    if (sweep_active)
      return 1'b0;
    if (so_read_valid && bank_of(so_read_slot) == bank)
      return 1'b0;
    if (queue.size() > 0 && bank_of(queue[0].slot) == bank)
      return 1'b0;
    return 1'b1;
  endfunction

  // sampled at the rising edge
  always @(posedge clk) begin
    if (!reset) begin
      bit [BANKS-1:0] waiting;
      bit [BANKS-1:0] granted;
      waiting = '0;
      granted = '0;

      // grants
      for (int k = 0; k < PORTS; k++) begin
        if (port_requests[k].size() > 0)
          waiting[bank_of(port_requests[k][0].slot)] = 1'b1;
        if (dut.port_grant[k]) begin
          request_t request;
          logic [WORD_W-1:0] word;
          int index;
          int match_count;
          if (port_requests[k].size() == 0) begin
            fail($sformatf("port %0d granted with no request", k));
            continue;
          end
          request = port_requests[k].pop_front();
          word = word_at_grant(request.slot, index, match_count);
          granted[bank_of(request.slot)] = 1'b1;
          grants++;
          terms[request.term_id].granted[k] = 1'b1;
          terms[request.term_id].ok[k] = word[WORD_VALID] && (word[WORD_ID_LSB +: ID_W] == request.id);
          terms[request.term_id].atom[k] = {word[WORD_TYPE_LSB +: TYPE_W], word[POS_W-1:0]};
          if (index >= 0) begin
            forwards++;
            if (!terms[request.term_id].ok[k])
              forward_fails++;
            if (match_count > 1)
              newest_of_several++;
            watched.push_back('{index: index, word: word, cycles_left: 2});
          end
        end
      end
      for (int b = 0; b < BANKS; b++)
        if (waiting[b] && bank_free(b) && !granted[b])
          fail($sformatf("bank %0d was free and granted none of the heads waiting for it", b));

      // requests pushed at this edge
      for (int k = 0; k < PORTS; k++)
        while (pushed_requests[k].size() > 0)
          port_requests[k].push_back(pushed_requests[k].pop_front());

      // head write
      if (wq_pop) begin
        if (queue.size() == 0) begin
          fail("write queue popped while empty");
        end else begin
          memory[queue[0].slot] = queue[0].word;
          void'(queue.pop_front());
        end
      end

      // outputs
      if (tuple_valid && tuple_ready)
        check_tuple(tuple_data);
      if (count_id_fail)
        id_fail_pulses++;
      if (count_filtered)
        filtered++;
    end
  end

  task automatic check_tuple(logic [TUPLE_W-1:0] tuple);
    int term_id = int'(tuple[TUPLE_TID_LSB +: TERM_ID_W]);
    term_t t;
    tuples++;
    if (!terms.exists(term_id)) begin
      fail($sformatf("tuple of unknown or finished term %0d", term_id));
      return;
    end
    t = terms[term_id];
    for (int k = 0; k < t.atoms; k++) begin
      if (!t.granted[k])
        fail($sformatf("term %0d: tuple before the grant of atom %0d", term_id, k));
      else if (!t.ok[k])
        fail($sformatf("term %0d: tuple although atom %0d fails its ID check", term_id, k));
      else if (tuple[k*ATOM_W +: ATOM_W] !== t.atom[k])
        fail($sformatf("term %0d atom %0d: %h, expected %h", term_id, k, tuple[k*ATOM_W +: ATOM_W], t.atom[k]));
    end
    terms.delete(term_id);
  endtask

  // A term is done when all its atoms are granted. One that fails an ID check gives no tuple and is only counted,
  // so it is retired here once it can no longer give a tuple.
  function automatic void retire_failed_terms();
    int done [$];
    foreach (terms[term_id]) begin
      term_t t = terms[term_id];
      bit all_granted = 1'b1;
      bit all_ok = 1'b1;
      for (int k = 0; k < t.atoms; k++) begin
        all_granted &= t.granted[k];
        all_ok &= t.ok[k];
      end
      if (all_granted && !all_ok)
        done.push_back(term_id);
    end
    foreach (done[i]) begin
      terms.delete(done[i]);
      failed_terms++;
    end
  endfunction

  // A captured word is safe only if it survives the queue changing under it before the select.
  function automatic void watch_refills();
    for (int i = watched.size() - 1; i >= 0; i--) begin
      if (watched[i].index >= queue.size() || queue[watched[i].index].word !== watched[i].word) begin
        refilled++;
        watched.delete(i);
      end else if (--watched[i].cycles_left == 0) begin
        watched.delete(i);
      end
    end
  endfunction

  // stimulus, driven at the falling edge
  function automatic write_t random_write(int slot);
    write_t write;
    logic [ID_W-1:0] id = newest_id.exists(slot) ? newest_id[slot] : '0;
    bit valid = 1'b1;
    if (!newest_id.exists(slot) || slot_deleted[slot] || chance(5)) begin
      // arrival of a new atom, which may refill a deleted slot
      id = ID_W'(next_atom_id++);
      newest_id[slot] = id;
      slot_ids[slot].push_back(id);
      slot_deleted[slot] = 1'b0;
    end else if (chance(5)) begin
      valid = 1'b0;
      slot_deleted[slot] = 1'b1;
    end
    write.slot = SLOT_W'(slot);
    write.id = id;
    write.word = make_word(valid, id, TYPE_W'(random_below(256)), random_position());
    return write;
  endfunction

  function automatic logic [ID_W-1:0] request_id(int slot);
    if (chance(95) || !slot_ids.exists(slot))
      return newest_id[slot];
    return slot_ids[slot][random_below(slot_ids[slot].size())];
  endfunction

  task automatic drive();
    // queue as the bench holds it
    for (int e = 0; e < WQ_DEPTH; e++) begin
      wq_valid[e] <= (e < queue.size());
      wq_slot[e] <= (e < queue.size()) ? queue[e].slot : '0;
      wq_id[e] <= (e < queue.size()) ? queue[e].id : '0;
      wq_word[e] <= (e < queue.size()) ? queue[e].word : '0;
    end

    if (traffic && chance(hold_flip_percent))
      hold = !hold;
    so_read_valid <= traffic && hold;
    so_read_slot <= SLOT_W'(HOLD_BANK);
    tuple_ready <= chance(90);

    push_valid <= 1'b0;
    if (traffic && push_ready && asm_free_valid && chance(term_percent)) begin
      int atoms = 2 + random_below(3);
      int term_id = next_term_id++;
      term_t t;
      t.atoms = atoms;
      t.granted = '0;
      t.ok = '0;
      t.atom = '0;
      terms[term_id] = t;
      push_valid <= 1'b1;
      push_entry <= asm_free_entry;
      push_term_id <= TERM_ID_W'(term_id);
      push_type <= TYPE_W'(random_below(256));
      push_count <= 2'(atoms - 1);
      for (int k = 0; k < PORTS; k++) begin
        int slot = slots[random_below(slots.size())];
        request_t request;
        request.term_id = term_id;
        request.slot = SLOT_W'(slot);
        request.id = request_id(slot);
        push_atom_valid[k] <= (k < atoms);
        push_slot[k] <= request.slot;
        push_id[k] <= request.id;
        if (k < atoms)
          pushed_requests[k].push_back(request);
      end
    end
  endtask

  // The bench's queue takes a new write at the rising edge, after the grants of that cycle are judged, so a
  // write pushed in the cycle of a grant comes after it.
  task automatic push_write();
    if (traffic && queue.size() < WQ_DEPTH && chance(write_percent))
      queue.push_back(random_write(slots[random_below(slots.size())]));
  endtask

  initial begin
    // slots: rows 0 and 1 of banks 0 to 2, bank 0 being the one that stream-out reads hold
    for (int row = 0; row < 2; row++)
      for (int bank = 0; bank < 3; bank++)
        slots.push_back(8 * row + bank);
    foreach (memory[s])
      memory[s] = '0;

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // reset sweep, which clears every row
    sweep_active <= 1'b1;
    for (int row = 0; row < SWEEP_ROWS; row++) begin
      sweep_row <= ROW_W'(row);
      @(negedge clk);
    end
    sweep_active <= 1'b0;
    @(negedge clk);

    // every slot starts with an atom
    foreach (slots[i]) begin
      write_t write;
      write = random_write(slots[i]);
      queue.push_back(write);
      drive();
      @(posedge clk);
      @(negedge clk);
      while (queue.size() > 0) begin
        drive();
        @(negedge clk);
      end
    end

    traffic = 1'b1;
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      drive();
      @(posedge clk);
      #0.1;
      push_write();
      retire_failed_terms();
      watch_refills();
      @(negedge clk);
    end

    // drain
    traffic = 1'b0;
    hold = 1'b0;
    for (int cycle = 0; cycle < DRAIN_CYCLES && (terms.size() > 0 || queue.size() > 0); cycle++) begin
      drive();
      @(posedge clk);
      #0.1;
      retire_failed_terms();
      watch_refills();
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (terms.size() > 0)
      fail($sformatf("%0d terms still open %0d cycles after the traffic stopped", terms.size(), DRAIN_CYCLES));
    if (id_fail_pulses != failed_terms)
      fail($sformatf("count_id_fail pulsed %0d times for %0d terms that fail an ID check", id_fail_pulses, failed_terms));
    if (filtered != 0)
      fail($sformatf("%0d terms filtered with a box of whole axes", filtered));
    if (forwards < MIN_FORWARDS)
      fail($sformatf("only %0d gathers granted over a queued write, against %0d", forwards, MIN_FORWARDS));
    if (forward_fails < MIN_FORWARD_FAILS)
      fail($sformatf("only %0d forwarded words failed the ID check, against %0d", forward_fails, MIN_FORWARD_FAILS));
    if (newest_of_several < MIN_NEWEST)
      fail($sformatf("only %0d forwards chose among several writes, against %0d", newest_of_several, MIN_NEWEST));
    if (refilled < MIN_REFILLED)
      fail($sformatf("only %0d forwarded entries changed before the select, against %0d", refilled, MIN_REFILLED));

    $display("NOTE %0d grants, %0d over a queued write (%0d failing the ID check, %0d the newest of several)",
             grants, forwards, forward_fails, newest_of_several);
    $display("NOTE %0d forwarded entries changed before the select, %0d tuples, %0d terms failed",
             refilled, tuples, failed_terms);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
