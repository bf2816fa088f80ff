`timescale 1ns/1ps

// Self-checking top-level testbench of home_buffer with its reference model
module home_buffer_tb;

  import hb_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_LIMIT = 12;
  localparam int IMPORT_CREDITS = 8;
  localparam int NET_RELEASE_EDGES = 8;
  localparam int MAX_MESSAGES = 20;
  localparam real NET_PERIOD = 0.8;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real WORKLOAD_FLOOR = 0.75;

  localparam logic [7:0] TYPE_BOND = 8'd1;
  localparam logic [7:0] TYPE_ANGLE = 8'd2;
  localparam logic [7:0] TYPE_DIHEDRAL = 8'd3;
  localparam logic [7:0] TYPE_IMPROPER = 8'd4;

  // export opcode of the end-of-exports packet
  localparam logic [3:0] OPCODE_DONE = 4'h8;

  // clocks, resets and ports
  real core_period = 0.9375;
  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_net_n = 1'b0;

  logic         term_valid = 1'b0;
  logic         term_ready;
  logic [127:0] term_data = '0;
  logic         tuple_valid;
  logic         tuple_ready = 1'b0;
  logic [455:0] tuple_data;
  logic         intg_out_valid;
  logic         intg_out_ready = 1'b0;
  logic [191:0] intg_out_data;
  logic         intg_wb_valid = 1'b0;
  logic         intg_wb_ready;
  logic [191:0] intg_wb_data = '0;
  logic         imp_valid = 1'b0;
  logic [127:0] imp_data = '0;
  logic         imp_credit;
  logic         exp_valid;
  logic [127:0] exp_data;
  logic         exp_credit = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_out;

  home_buffer dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_net(clk_net),
    .rst_net_n(rst_net_n),
    .term_valid(term_valid),
    .term_ready(term_ready),
    .term_data(term_data),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .intg_out_valid(intg_out_valid),
    .intg_out_ready(intg_out_ready),
    .intg_out_data(intg_out_data),
    .intg_wb_valid(intg_wb_valid),
    .intg_wb_ready(intg_wb_ready),
    .intg_wb_data(intg_wb_data),
    .imp_valid(imp_valid),
    .imp_data(imp_data),
    .imp_credit(imp_credit),
    .exp_valid(exp_valid),
    .exp_data(exp_data),
    .exp_credit(exp_credit),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The network clock starts off the core edges so that the two never line up by accident.
  initial begin
    #0.137;
    forever #(NET_PERIOD / 2.0) clk_net = ~clk_net;
  end

  // ------------------------------------------------------------------
  // reporting and random numbers
  // ------------------------------------------------------------------

  int errors = 0;
  int messages = 0;
  string test_name = "workload";
  string part_name = "";

  function automatic string run_label();
    if (part_name == "")
      return test_name;
    return $sformatf("%s, part %s", test_name, part_name);
  endfunction

  function automatic void fail(string message);
    errors++;
    messages++;
    if (messages <= MAX_MESSAGES)
      $display("CHECK FAILED at %0.3f ns (%s): %s", $realtime, run_label(), message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random_velocity();
    bit [31:0] high = random32();
    bit [31:0] low = random32();
    return {1'b0, high[30:0], low};
  endfunction

  function automatic bit [31:0] random_signed(int unsigned range);
    return random_below(2 * range + 1) - range;
  endfunction

  // ------------------------------------------------------------------
  // packet and record formats
  // ------------------------------------------------------------------

  function automatic bit [127:0] atom_flit0(bit [21:0] id, bit [7:0] atom_type, bit [63:0] velocity);
    return {OP_ATOM, atom_type, id, 30'b0, velocity};
  endfunction

  function automatic bit [127:0] cfg_flit(bit [3:0] opcode, bit [7:0] address, bit [31:0] data);
    return {opcode, 84'b0, address, data};
  endfunction

  function automatic bit [127:0] term_word(bit [3:0][21:0] ids, int atoms, bit [29:0] term_id, bit [7:0] term_type);
    bit [1:0] count = 2'(atoms - 1);
    return {count, term_type, term_id, ids[3], ids[2], ids[1], ids[0]};
  endfunction

  // A count of 0 ends a term list. Its other fields are ignored, so we fill them with noise.
  function automatic bit [127:0] marker_word();
    bit [127:0] word = {random32(), random32(), random32(), random32()};
    word[TERM_COUNT_LSB +: 2] = 2'b00;
    return word;
  endfunction

  function automatic bit [191:0] record_word(bit [95:0] position, bit [63:0] velocity, bit [21:0] id,
                                             bit [7:0] atom_type);
    return {2'b00, atom_type, id, velocity, position};
  endfunction

  function automatic string position_text(bit [95:0] position);
    return $sformatf("(%08h %08h %08h)", position[31:0], position[63:32], position[95:64]);
  endfunction

  // ------------------------------------------------------------------
  // reference model: home box and midpoint rule
  // ------------------------------------------------------------------

  typedef struct {
    bit [2:0][31:0] lo;
    bit [2:0][31:0] size_m1;
    int epoch;
    bit in_step;
    realtime sent;
    longint seq;
  } box_t;

  function automatic bit in_box(bit [95:0] position, box_t box);
    for (int axis = 0; axis < 3; axis++) begin
      bit [31:0] offset = position[32 * axis +: 32] - box.lo[axis];
      if (offset > box.size_m1[axis])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit [95:0] midpoint(bit [3:0][95:0] positions, int atoms);
    bit [95:0] centre;
    for (int axis = 0; axis < 3; axis++) begin
      bit [31:0] origin = positions[0][32 * axis +: 32];
      longint low = 0;
      longint high = 0;
      longint half;
      for (int k = 1; k < atoms; k++) begin
        bit [31:0] difference = positions[k][32 * axis +: 32] - origin;
        longint signed_difference = longint'($signed(difference));
        if (signed_difference < low)
          low = signed_difference;
        if (signed_difference > high)
          high = signed_difference;
      end
      half = (low + high) >>> 1;
      centre[32 * axis +: 32] = origin + half[31:0];
    end
    return centre;
  endfunction

  // worked example across the wrap, and a negative half rounded down
  function automatic void check_reference_model();
    bit [3:0][95:0] positions = '0;
    box_t box;
    bit [95:0] centre;
    positions[0] = {32'h0, 32'h0, 32'hFFFF_FFF0};
    positions[1] = {32'h0, 32'h0, 32'h0000_0010};
    centre = midpoint(positions, 2);
    box.lo = '0;
    box.size_m1 = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF};
    if (centre[31:0] != 32'h0 || !in_box(centre, box))
      fail("reference model: the worked example of the midpoint rule does not keep the term");
    box.lo[0] = 32'h100;
    if (in_box(centre, box))
      fail("reference model: the worked example keeps the term with box_lo = 0x100");
    positions[0] = {32'h0, 32'h0, 32'h0000_1002};
    positions[1] = {32'h0, 32'h0, 32'h0000_0FFF};
    centre = midpoint(positions, 2);
    if (centre[31:0] != 32'h0000_1000)
      fail($sformatf("reference model: centre of 0x1002 and 0x0fff is %h, expected 0x1000", centre[31:0]));
  endfunction

  // ------------------------------------------------------------------
  // reference model: atoms
  // ------------------------------------------------------------------

  // Every update of an atom is kept as a version. A term may see any version from the newest one that
  // was certainly applied when it was accepted up to the newest one sent before its tuple left.
  typedef struct {
    bit present;
    bit maybe;
    bit [95:0] position;
    bit [63:0] velocity;
    bit [7:0] atom_type;
    int epoch;
    bit in_step;
    realtime sent;
    longint seq;
  } version_t;

  version_t history [int][$];
  box_t boxes [$];
  longint import_seq = 0;
  longint settled_seq = 0;
  int resident_count = 0;
  int maybe_count = 0;

  // counters and status as the block should hold them
  longint m_terms_accepted = 0;
  longint m_tuples_sent = 0;
  longint m_arrivals_dropped = 0;
  longint m_atoms_exported = 0;
  longint m_steps = 0;
  bit m_status_dropped = 1'b0;

  // step state
  int steps_sent = 0;
  int list_epoch = 0;
  bit marker_waiting = 1'b0;
  int marker_step = 0;
  int marked_step = 0;
  int dones_owed = 0;
  int dones_maybe = 0;
  int dones_received = 0;
  bit step_imports_open = 1'b0;
  bit step_running = 1'b0;
  bit step_held = 1'b0;
  bit stream_expected [int];
  int stream_total = 0;
  int stream_seen = 0;
  int stream_order [$];
  int writebacks_owed = 0;

  function automatic void ensure_atom(int id);
    version_t none;
    if (history.exists(id))
      return;
    none = '{default: '0};
    none.epoch = -1;
    none.seq = -1;
    history[id].push_back(none);
  endfunction

  function automatic version_t newest(int id);
    ensure_atom(id);
    return history[id][$];
  endfunction

  function automatic bit resident(int id);
    version_t last = newest(id);
    return last.present;
  endfunction

  function automatic bit version_settled(version_t v, int epoch);
    if (v.epoch > epoch)
      return 1'b0;
    if (v.epoch < epoch || v.in_step)
      return 1'b1;
    return v.seq < settled_seq;
  endfunction

  function automatic int lower_index(int id, int epoch);
    ensure_atom(id);
    for (int i = history[id].size() - 1; i > 0; i--)
      if (version_settled(history[id][i], epoch))
        return i;
    return 0;
  endfunction

  function automatic int upper_index(int id, int epoch, realtime limit);
    ensure_atom(id);
    for (int i = history[id].size() - 1; i > 0; i--)
      if (history[id][i].epoch <= epoch && history[id][i].sent < limit)
        return i;
    return 0;
  endfunction

  function automatic box_t current_box();
    return boxes[$];
  endfunction

  function automatic int box_lower_index(int epoch);
    for (int i = boxes.size() - 1; i > 0; i--) begin
      box_t b = boxes[i];
      if (b.epoch < epoch || b.in_step || (b.epoch == epoch && b.seq < settled_seq))
        return i;
    end
    return 0;
  endfunction

  function automatic int box_upper_index(int epoch, realtime limit);
    for (int i = boxes.size() - 1; i > 0; i--)
      if (boxes[i].epoch <= epoch && boxes[i].sent < limit)
        return i;
    return 0;
  endfunction

  function automatic void reset_model();
    box_t box;
    history.delete();
    boxes.delete();
    box.lo = '0;
    box.size_m1 = '1;
    box.epoch = -1;
    box.in_step = 1'b0;
    box.sent = 0;
    box.seq = -1;
    boxes.push_back(box);
    resident_count = 0;
    maybe_count = 0;
    m_terms_accepted = 0;
    m_tuples_sent = 0;
    m_arrivals_dropped = 0;
    m_atoms_exported = 0;
    m_steps = 0;
    m_status_dropped = 1'b0;
    step_imports_open = 1'b0;
    step_running = 1'b0;
    step_held = 1'b0;
    stream_expected.delete();
    stream_total = 0;
    stream_seen = 0;
    writebacks_owed = 0;
    list_epoch = steps_sent;
    marker_waiting = 1'b0;
    // a DONE already in the export FIFO may still leave after a core reset
    dones_maybe += dones_owed;
    dones_owed = 0;
  endfunction

  function automatic void push_version(int id, bit present, bit maybe, bit [95:0] position, bit [63:0] velocity,
                                       bit [7:0] atom_type, longint seq);
    version_t v;
    v.present = present;
    v.maybe = maybe;
    v.position = position;
    v.velocity = velocity;
    v.atom_type = atom_type;
    v.epoch = steps_sent;
    v.in_step = step_imports_open || seq < 0;
    v.sent = $realtime;
    v.seq = seq;
    ensure_atom(id);
    history[id].push_back(v);
  endfunction

  // An arrival past the directory rating may be dropped, so it is held as a maybe until a probe settles it.
  function automatic void model_atom(int id, bit [7:0] atom_type, bit [63:0] velocity, bit [95:0] position,
                                     bit maybe, longint seq);
    version_t last = newest(id);
    if (last.present) begin
      push_version(id, 1'b1, last.maybe, position, velocity, atom_type, seq);
      return;
    end
    if (!maybe && resident_count + maybe_count >= SLOTS) begin
      m_arrivals_dropped++;
      m_status_dropped = 1'b1;
      return;
    end
    push_version(id, 1'b1, maybe, position, velocity, atom_type, seq);
    if (maybe)
      maybe_count++;
    else
      resident_count++;
  endfunction

  function automatic void model_delete(int id, longint seq);
    version_t last = newest(id);
    if (!last.present)
      return;
    if (last.maybe)
      fail($sformatf("bench: delete of atom %0d before its arrival was settled", id));
    push_version(id, 1'b0, 1'b0, '0, '0, '0, seq);
    resident_count--;
  endfunction

  // Settle an arrival that was held as a maybe, once a probe has shown whether it was kept
  function automatic void settle_maybe(int id, bit kept);
    int last = history[id].size() - 1;
    if (!history[id][last].maybe)
      return;
    maybe_count--;
    history[id][last].maybe = 1'b0;
    if (kept) begin
      resident_count++;
    end else begin
      history[id][last].present = 1'b0;
      m_arrivals_dropped++;
      m_status_dropped = 1'b1;
    end
  endfunction

  function automatic void model_box_write(bit [7:0] address, bit [31:0] data, longint seq);
    box_t box = boxes[$];
    if (address < 8'h03)
      box.lo[address] = data;
    else
      box.size_m1[address - 8'h03] = data;
    box.epoch = steps_sent;
    box.in_step = step_imports_open;
    box.sent = $realtime;
    box.seq = seq;
    boxes.push_back(box);
  endfunction

  // Home atoms of the step, taken when the STEP packet is sent
  function automatic void model_step_start();
    box_t box = current_box();
    steps_sent++;
    m_steps++;
    step_imports_open = 1'b1;
    step_running = 1'b1;
    stream_expected.delete();
    foreach (history[id]) begin
      version_t last = history[id][history[id].size() - 1];
      if (last.present && !last.maybe && in_box(last.position, box))
        stream_expected[id] = 1'b1;
    end
    stream_total = stream_expected.size();
    stream_seen = 0;
    stream_order.delete();
    writebacks_owed = 0;
    dones_owed++;
  endfunction

  // ------------------------------------------------------------------
  // terms in flight
  // ------------------------------------------------------------------

  typedef struct {
    bit [127:0] word;
    int atoms;
    bit [3:0][21:0] ids;
    bit [3:0][15:0] lo;
    int box_lo;
    int epoch;
    realtime accepted;
    longint accept_edge;
    longint seen_edge;
    realtime quiet;
    bit probe;
    bit done;
  } term_t;

  term_t terms [int];
  bit probe_terms [int];
  longint four_atom_edges [$];
  realtime four_atom_times [$];
  int latency_max = 0;
  int probe_latency_max = 0;
  int probe_count = 0;
  int term_kept_count [int];
  bit [455:0] tuple_words [int];

  // ------------------------------------------------------------------
  // core-side drivers and monitors
  // ------------------------------------------------------------------

  longint core_edge = 0;
  longint core_release_edge = 0;
  int core_generation = 0;
  bit core_in_reset = 1'b1;
  bit powered = 1'b0;

  bit [127:0] term_queue [$];
  bit term_driving = 1'b0;
  int term_valid_percent = 100;

  int tuple_ready_percent = 100;
  int tuple_stall_percent = 0;
  int tuple_stall_length = 0;
  int tuple_stall_left = 0;

  int out_ready_percent = 100;
  int out_stall_percent = 0;
  int out_stall_length = 0;
  int out_stall_left = 0;

  typedef struct {
    bit [191:0] word;
    longint due;
  } writeback_t;

  writeback_t wb_queue [$];
  bit wb_driving = 1'b0;
  bit wb_hold = 1'b0;
  int wb_valid_percent = 100;
  int wb_delay_max = 8;
  int export_percent = 5;
  int move_range = 32'h0010_0000;

  typedef struct {
    bit [95:0] position;
    bit [63:0] velocity;
    bit [7:0] atom_type;
  } export_t;

  export_t expected_exports [int];
  int exports_received = 0;
  bit [95:0] planned_move [int];

  bit last_tuple_stalled = 1'b0;
  bit [455:0] last_tuple_data;
  bit last_out_stalled = 1'b0;
  bit [191:0] last_out_data;
  realtime writeback_time = 0;
  int reset_edges = 0;

  // The block samples rst_core_n at the first edge at which it is low, and its registers act on it at the
  // next, the void edge. In test mode the pin reaches the registers directly, so they act at the first.
  // A release reaches them as many edges late, so the sweep window starts that much later too.
  function automatic int void_edge();
    return test_mode ? 1 : 2;
  endfunction

  // ordinary transfers at the first edge after rst_core_n falls, by port
  int first_edge_terms = 0;
  int first_edge_tuples = 0;
  int first_edge_records = 0;
  int first_edge_writebacks = 0;
  int first_edge_transfers = 0;

  // transfers at the void edge, by port, and what they carried
  int void_terms = 0;
  int void_tuples = 0;
  int void_records = 0;
  int void_writebacks = 0;
  int void_transfers = 0;
  bit void_term_ids [int];

  // The handshake outputs are registers, so they keep their values up to the void edge and are low after it.
  function automatic void core_output_checks();
    longint since_release = core_edge - core_release_edge;
    reset_edges = rst_core_n ? 0 : reset_edges + 1;
    if (!powered)
      return;
    if ($isunknown({term_ready, tuple_valid, intg_out_valid, intg_wb_ready}))
      fail($sformatf("control output unknown: term_ready %b tuple_valid %b intg_out_valid %b intg_wb_ready %b",
                     term_ready, tuple_valid, intg_out_valid, intg_wb_ready));
    if (reset_edges > void_edge()) begin
      if (term_ready || intg_wb_ready)
        fail($sformatf("term_ready %b intg_wb_ready %b while rst_core_n is low", term_ready, intg_wb_ready));
      if (tuple_valid || intg_out_valid)
        fail($sformatf("tuple_valid %b intg_out_valid %b while rst_core_n is low", tuple_valid, intg_out_valid));
    end else if (since_release >= 0 && since_release < SWEEP_CYCLES) begin
      if (term_ready || intg_wb_ready)
        fail($sformatf("term_ready %b intg_wb_ready %b %0d cycles after core reset, inside the sweep",
                       term_ready, intg_wb_ready, since_release));
    end
    if (reset_edges < void_edge()) begin
      if (last_tuple_stalled && (!tuple_valid || tuple_data != last_tuple_data))
        fail("tuple_valid fell or tuple_data changed before the transfer");
      if (last_out_stalled && (!intg_out_valid || intg_out_data != last_out_data))
        fail("intg_out_valid fell or intg_out_data changed before the transfer");
    end
    last_tuple_stalled = reset_edges < void_edge() && tuple_valid && !tuple_ready;
    last_tuple_data = tuple_data;
    last_out_stalled = reset_edges < void_edge() && intg_out_valid && !intg_out_ready;
    last_out_data = intg_out_data;
  endfunction

  // The marker belongs to the step whose STEP is already in, or else to the next one.
  function automatic void accept_marker();
    if (reset_edges >= void_edge())
      fail("end-of-list marker accepted while the core is in reset");
    if (marker_waiting)
      fail("end-of-list marker accepted before the step of the previous marker ended");
    marker_waiting = 1'b1;
    marker_step = step_running ? steps_sent : steps_sent + 1;
    marked_step = marker_step;
    list_epoch = marker_step;
  endfunction

  function automatic void accept_term(bit [127:0] word);
    term_t t;
    int term_id = int'(word[TERM_TID_LSB +: TERM_ID_W]);
    if (word[TERM_COUNT_LSB +: 2] == 2'b00) begin
      accept_marker();
      return;
    end
    if (reset_edges >= void_edge())
      fail("term accepted while the core is in reset");
    if (terms.exists(term_id)) begin
      fail($sformatf("bench: term ID %0d accepted twice", term_id));
      return;
    end
    if (marker_waiting) begin
      if (steps_sent < marker_step || step_imports_open || stream_seen < stream_total || writebacks_owed > 0)
        fail($sformatf("term %0d accepted after the end-of-list marker, before step %0d ended", term_id,
                       marker_step));
      marker_waiting = 1'b0;
    end
    t.word = word;
    t.atoms = int'(word[TERM_COUNT_LSB +: 2]) + 1;
    t.ids = '0;
    t.lo = '0;
    t.epoch = list_epoch;
    for (int k = 0; k < t.atoms; k++) begin
      t.ids[k] = word[22 * k +: 22];
      t.lo[k] = 16'(lower_index(int'(t.ids[k]), t.epoch));
    end
    t.box_lo = box_lower_index(t.epoch);
    t.accepted = $realtime;
    t.accept_edge = core_edge;
    t.seen_edge = 0;
    t.quiet = 1.0e12;
    t.probe = probe_terms.exists(term_id);
    t.done = 1'b0;
    terms[term_id] = t;
    m_terms_accepted++;
    if (t.atoms == 4) begin
      four_atom_edges.push_back(core_edge);
      four_atom_times.push_back($realtime);
    end
  endfunction

  function automatic void note_presented(bit [455:0] word);
    int term_id = int'(word[TUPLE_TID_LSB +: TERM_ID_W]);
    if (terms.exists(term_id) && terms[term_id].seen_edge == 0)
      terms[term_id].seen_edge = core_edge;
  endfunction

  function automatic void check_tuple(bit [455:0] word);
    int term_id = int'(word[TUPLE_TID_LSB +: TERM_ID_W]);
    term_t t;
    bit [3:0][95:0] positions = '0;
    bit [95:0] centre;
    bit kept = 1'b0;
    int latency;
    if (void_term_ids.exists(term_id)) begin
      fail($sformatf("tuple of term %0d, which was taken at the void edge of a core reset", term_id));
      return;
    end
    if (!terms.exists(term_id)) begin
      fail($sformatf("tuple with term_id %0d, which was never accepted", term_id));
      return;
    end
    t = terms[term_id];
    if (t.done) begin
      fail($sformatf("second tuple for term %0d", term_id));
      return;
    end
    terms[term_id].done = 1'b1;
    tuple_words[term_id] = word;
    m_tuples_sent++;
    if (word[TUPLE_TYPE_LSB +: 10] != t.word[TERM_TYPE_LSB +: 10])
      fail($sformatf("tuple %0d: type and count %h, term had %h", term_id, word[TUPLE_TYPE_LSB +: 10],
                     t.word[TERM_TYPE_LSB +: 10]));
    for (int k = 0; k < 4; k++) begin
      bit [103:0] atom = word[ATOM_W * k +: ATOM_W];
      if (k >= t.atoms) begin
        if (atom != '0)
          fail($sformatf("tuple %0d: atom field %0d beyond the count is %h, expected zero", term_id, k, atom));
      end else begin
        int id = int'(t.ids[k]);
        int high = upper_index(id, t.epoch, $realtime);
        bit found = 1'b0;
        for (int i = int'(t.lo[k]); i <= high; i++) begin
          version_t v = history[id][i];
          if (v.present && v.position == atom[95:0] && v.atom_type == atom[103:96])
            found = 1'b1;
        end
        if (!found) begin
          version_t v = history[id][high];
          fail($sformatf("tuple %0d atom %0d (ID %0d): position %s type %0d matches no version from %0d to %0d, newest %s type %0d present %b",
                         term_id, k, id, position_text(atom[95:0]), atom[103:96], t.lo[k], high,
                         position_text(v.position), v.atom_type, v.present));
        end
        positions[k] = atom[95:0];
      end
    end
    centre = midpoint(positions, t.atoms);
    for (int i = t.box_lo; i <= box_upper_index(t.epoch, $realtime); i++)
      if (in_box(centre, boxes[i]))
        kept = 1'b1;
    if (!kept)
      fail($sformatf("tuple %0d kept with its centre %s outside the home box", term_id, position_text(centre)));
    latency = int'(t.seen_edge - 1 - t.accept_edge);
    if (latency > latency_max)
      latency_max = latency;
    if (t.probe) begin
      probe_count++;
      if (latency > probe_latency_max)
        probe_latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("conflict-free term %0d gave its tuple after %0d cycles", term_id, latency));
      else
        note($sformatf("conflict-free term %0d: %0d cycles from acceptance to tuple", term_id, latency));
    end
  endfunction

  // Writeback of a streamed atom: a small move, or now and then a move out of the box, or a move that a test chose
  function automatic void plan_writeback(int id, bit [95:0] position, bit [7:0] atom_type);
    writeback_t wb;
    box_t box = current_box();
    bit [95:0] moved = position;
    bit [63:0] velocity = random_velocity();
    int place;
    if (planned_move.exists(id)) begin
      moved = planned_move[id];
      planned_move.delete(id);
    end else if (chance(export_percent)) begin
      int axis = random_below(3);
      if (chance(50))
        moved[32 * axis +: 32] = box.lo[axis] - 1 - random_below(move_range);
      else
        moved[32 * axis +: 32] = box.lo[axis] + box.size_m1[axis] + 1 + random_below(move_range);
    end else begin
      for (int axis = 0; axis < 3; axis++)
        moved[32 * axis +: 32] = position[32 * axis +: 32] + random_signed(move_range);
    end
    wb.word = record_word(moved, velocity, 22'(id), atom_type);
    wb.due = core_edge + random_below(wb_delay_max + 1);
    place = random_below(wb_queue.size() + 1);
    wb_queue.insert(place, wb);
  endfunction

  function automatic void take_record(bit [191:0] word);
    int id = int'(word[REC_ID_LSB +: ID_W]);
    bit last;
    version_t v;
    if (!step_running || !stream_expected.exists(id)) begin
      fail($sformatf("stream-out record for atom %0d, which is not a home atom still to be streamed", id));
      // written back unchanged all the same, so that the step can end
      if (step_running) begin
        writebacks_owed++;
        planned_move[id] = word[95:0];
        plan_writeback(id, word[95:0], word[REC_TYPE_LSB +: TYPE_W]);
      end
      return;
    end
    if (marked_step != steps_sent)
      fail($sformatf("stream-out record for atom %0d before the end-of-list marker of step %0d", id, steps_sent));
    v = newest(id);
    for (int i = history[id].size() - 1; i >= 0; i--)
      if (history[id][i].epoch < steps_sent) begin
        v = history[id][i];
        break;
      end
    if (word[95:0] != v.position || word[REC_VEL_LSB +: VEL_W] != v.velocity ||
        word[REC_TYPE_LSB +: TYPE_W] != v.atom_type)
      fail($sformatf("stream-out of atom %0d: position %s velocity %h type %0d, expected %s %h %0d", id,
                     position_text(word[95:0]), word[REC_VEL_LSB +: VEL_W], word[REC_TYPE_LSB +: TYPE_W],
                     position_text(v.position), v.velocity, v.atom_type));
    stream_expected.delete(id);
    stream_seen++;
    stream_order.push_back(id);
    last = stream_expected.size() == 0;
    if (word[REC_FLAGS_LSB] != last)
      fail($sformatf("stream-out of atom %0d: last flag %b after %0d of %0d records", id, word[REC_FLAGS_LSB],
                     stream_seen, stream_total));
    writebacks_owed++;
    plan_writeback(id, v.position, v.atom_type);
  endfunction

  function automatic void apply_writeback(bit [191:0] word);
    int id = int'(word[REC_ID_LSB +: ID_W]);
    bit [95:0] position = word[95:0];
    bit [63:0] velocity = word[REC_VEL_LSB +: VEL_W];
    bit [7:0] atom_type = word[REC_TYPE_LSB +: TYPE_W];
    if (writebacks_owed == 0)
      fail("bench: writeback with no streamed atom owed");
    writebacks_owed--;
    if (!resident(id))
      return;
    if (in_box(position, current_box())) begin
      push_version(id, 1'b1, 1'b0, position, velocity, atom_type, -1);
    end else begin
      export_t e;
      push_version(id, 1'b1, 1'b0, position, velocity, atom_type, -1);
      e.position = position;
      e.velocity = velocity;
      e.atom_type = atom_type;
      expected_exports[id] = e;
      m_atoms_exported++;
    end
  endfunction

  function automatic bit ready_pattern(int percent, int stall_percent, int stall_length, ref int stall_left);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_percent > 0 && chance(stall_percent)) begin
      stall_left = 1 + random_below(stall_length);
      return 1'b0;
    end
    return chance(percent);
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    core_output_checks();

    // transfers at this edge
    // Up to the void edge the block works as usual, so a transfer at the first edge after rst_core_n falls
    // is an ordinary one. A transfer at the void edge is void: the block drops what it takes there, and the
    // bench drops what it is given. The bench shares the reset and acts on it at the same edge, so it may
    // still offer a term and a writeback at the void edge, and offers nothing after it until the reset
    // ends. A writeback offered again after the reset would name an atom that the new step never streamed.
    if (reset_edges < void_edge()) begin
      if (reset_edges == 1 && powered) begin
        if (term_valid && term_ready)
          first_edge_terms++;
        if (tuple_valid && tuple_ready)
          first_edge_tuples++;
        if (intg_out_valid && intg_out_ready)
          first_edge_records++;
        if (intg_wb_valid && intg_wb_ready) begin
          first_edge_writebacks++;
`ifdef PORT_RULE_WATCH
          if (dut.core_reset || !dut.u_rehome.job_load)
            fail($sformatf("writeback transferred at the first edge after rst_core_n fell, not taken as a job: core_reset %b job_load %b",
                           dut.core_reset, dut.u_rehome.job_load));
`endif
        end
        if ((term_valid && term_ready) || (tuple_valid && tuple_ready) || (intg_out_valid && intg_out_ready) ||
            (intg_wb_valid && intg_wb_ready))
          first_edge_transfers++;
      end
      if (term_valid && term_ready) begin
        accept_term(term_data);
        term_driving = 1'b0;
      end
      if (tuple_valid)
        note_presented(tuple_data);
      if (tuple_valid && tuple_ready)
        check_tuple(tuple_data);
      if (intg_out_valid && intg_out_ready)
        take_record(intg_out_data);
      if (intg_wb_valid && intg_wb_ready) begin
        apply_writeback(intg_wb_data);
        wb_driving = 1'b0;
        writeback_time = $realtime;
      end
    end else begin
      if (reset_edges == void_edge() && powered) begin
        if (term_valid && term_ready) begin
          void_terms++;
          if (term_data[TERM_COUNT_LSB +: 2] != 2'b00)
            void_term_ids[int'(term_data[TERM_TID_LSB +: TERM_ID_W])] = 1'b1;
        end
        if (tuple_valid && tuple_ready)
          void_tuples++;
        if (intg_out_valid && intg_out_ready)
          void_records++;
        if (intg_wb_valid && intg_wb_ready)
          void_writebacks++;
        if ((term_valid && term_ready) || (tuple_valid && tuple_ready) || (intg_out_valid && intg_out_ready) ||
            (intg_wb_valid && intg_wb_ready))
          void_transfers++;
      end
      if (reset_edges == void_edge())
        core_model_reset();
      term_driving = 1'b0;
      wb_driving = 1'b0;
    end

    // term input
    if (!term_driving) begin
      if (reset_edges < void_edge() && term_queue.size() > 0 && chance(term_valid_percent)) begin
        term_valid <= 1'b1;
        term_data <= term_queue.pop_front();
        term_driving = 1'b1;
      end else begin
        term_valid <= 1'b0;
      end
    end

    // writebacks
    if (!wb_driving) begin
      if (reset_edges < void_edge() && wb_queue.size() > 0 && !wb_hold && wb_queue[0].due <= core_edge &&
          chance(wb_valid_percent)) begin
        writeback_t wb;
        wb = wb_queue.pop_front();
        intg_wb_valid <= 1'b1;
        intg_wb_data <= wb.word;
        wb_driving = 1'b1;
      end else begin
        intg_wb_valid <= 1'b0;
      end
    end

    tuple_ready <= ready_pattern(tuple_ready_percent, tuple_stall_percent, tuple_stall_length, tuple_stall_left);
    intg_out_ready <= ready_pattern(out_ready_percent, out_stall_percent, out_stall_length, out_stall_left);
  end

  // ------------------------------------------------------------------
  // position write queue: occupancy, push spacing and time at the head
  // ------------------------------------------------------------------

  // The specification holds the queue to one entry, pushes at least seven cycles apart and a queued write
  // at the head for at most two cycles. A job that is in its write state and does not push needs a
  // second entry while the queue holds one, so it counts as one. The watch looks inside the rehome unit,
  // which a netlist no longer has, so only tb/run.sh defines WRITE_QUEUE_WATCH and sign-off's builds
  // leave it out.
  localparam int WRITE_QUEUE_BOUND = 1;
  localparam int WRITE_PUSH_GAP_MIN = 7;
  localparam int WRITE_HEAD_CYCLES_MAX = 2;

  int queue_occupancy_max = 0;
  bit queue_over = 1'b0;
  longint queue_cycle = 0;
  longint queue_pushes = 0;
  longint queue_last_push = -1;
  longint queue_gap_min = -1;
  longint queue_gap_max = -1;
  int queue_head_cycles = 0;
  int queue_head_cycles_max = 0;
  longint queue_write_waits = 0;
  int queue_wait_cycles = 0;
  int queue_wait_cycles_max = 0;
  longint queue_stream_pushes = 0;
  longint queue_held_back_pushes = 0;

  // the same figures over one phase of a directed part
  int phase_occupancy_max = 0;
  longint phase_pushes = 0;
  longint phase_gap_min = -1;
  int phase_head_max = 0;
  int phase_head_waits = 0;
  longint phase_held_back_pushes = 0;

`ifdef WRITE_QUEUE_WATCH
  // Values are sampled as they stood before the edge. A reset empties the queue, so spacing starts afresh.
  // A push during stream-out is also counted when the integrator holds back a record in that cycle.
  always @(posedge clk_core) begin
    logic [hb_pkg::WRITE_DEPTH-1:0] valid;
    logic push;
    logic pop;
    logic waiting;
    logic walking;
    logic held_back;
    int occupancy;
    longint gap;
    valid = dut.u_rehome.u_write_queue.wq_valid;
    push = dut.u_rehome.u_write_queue.push;
    pop = dut.u_rehome.u_write_queue.wq_pop;
    waiting = (dut.u_rehome.job_state == dut.u_rehome.JOB_WRITE) && !push;
    walking = dut.u_rehome.step_state == dut.u_rehome.STEP_STREAM;
    held_back = dut.u_rehome.intg_out_valid && !intg_out_ready;
    queue_cycle++;
    if (!powered || dut.core_reset) begin
      queue_last_push = -1;
      queue_head_cycles = 0;
      queue_wait_cycles = 0;
      queue_over = 1'b0;
    end else begin
      if (push && valid[hb_pkg::WRITE_DEPTH-1])
        fail($sformatf("push into a full write queue (wq_valid %b, pop %b)", valid, pop));

      occupancy = $countones(valid) + int'(waiting);
      if (waiting) begin
        queue_write_waits++;
        queue_wait_cycles++;
        if (queue_wait_cycles > queue_wait_cycles_max)
          queue_wait_cycles_max = queue_wait_cycles;
      end else begin
        queue_wait_cycles = 0;
      end
      if (occupancy > queue_occupancy_max)
        queue_occupancy_max = occupancy;
      if (occupancy > phase_occupancy_max)
        phase_occupancy_max = occupancy;
      if (occupancy > WRITE_QUEUE_BOUND && !queue_over)
        fail($sformatf("write queue needs %0d entries (wq_valid %b, job waiting in its write state %b), over its bound of %0d",
                       occupancy, valid, waiting, WRITE_QUEUE_BOUND));
      queue_over = occupancy > WRITE_QUEUE_BOUND;

      if (push) begin
        if (queue_last_push >= 0) begin
          gap = queue_cycle - queue_last_push;
          if (gap < WRITE_PUSH_GAP_MIN)
            fail($sformatf("write queue pushes %0d cycles apart, below the minimum of %0d", gap,
                           WRITE_PUSH_GAP_MIN));
          if (queue_gap_min < 0 || gap < queue_gap_min)
            queue_gap_min = gap;
          if (gap > queue_gap_max)
            queue_gap_max = gap;
          if (phase_pushes > 0 && (phase_gap_min < 0 || gap < phase_gap_min))
            phase_gap_min = gap;
        end
        queue_last_push = queue_cycle;
        queue_pushes++;
        phase_pushes++;
        if (walking)
          queue_stream_pushes++;
        if (walking && held_back) begin
          queue_held_back_pushes++;
          phase_held_back_pushes++;
        end
      end

      // cycles that the current head has been valid, counting the cycle of its pop
      if (valid[0])
        queue_head_cycles++;
      if (queue_head_cycles == WRITE_HEAD_CYCLES_MAX + 1)
        fail($sformatf("queued write to slot %0d still at the head after %0d cycles", dut.u_rehome.wq_slot[0],
                       WRITE_HEAD_CYCLES_MAX));
      if (queue_head_cycles > queue_head_cycles_max)
        queue_head_cycles_max = queue_head_cycles;
      if (queue_head_cycles > phase_head_max)
        phase_head_max = queue_head_cycles;
      if (pop && queue_head_cycles > 1)
        phase_head_waits++;
      if (pop || !valid[0])
        queue_head_cycles = 0;
    end
  end
`endif

  function automatic void queue_phase_start();
    phase_occupancy_max = 0;
    phase_pushes = 0;
    phase_gap_min = -1;
    phase_head_max = 0;
    phase_head_waits = 0;
    phase_held_back_pushes = 0;
  endfunction

  function automatic void queue_phase_report(string phase);
`ifdef WRITE_QUEUE_WATCH
    note($sformatf("write queue, %s: %0d pushes, shortest gap %0d, longest head %0d, %0d heads waited, occupancy %0d, %0d pushes while stream-out was held back",
                   phase, phase_pushes, phase_gap_min, phase_head_max, phase_head_waits, phase_occupancy_max,
                   phase_held_back_pushes));
`endif
  endfunction

  // One line for scripts. A run that never pushed has measured nothing and fails.
  function automatic void write_queue_report();
`ifdef WRITE_QUEUE_WATCH
    $display("WRITE_QUEUE occupancy_max %0d bound %0d pushes %0d push_gap_min %0d push_gap_max %0d head_cycles_max %0d write_state_waits %0d longest_wait %0d stream_pushes %0d held_back_pushes %0d",
             queue_occupancy_max, WRITE_QUEUE_BOUND, queue_pushes, queue_gap_min, queue_gap_max,
             queue_head_cycles_max, queue_write_waits, queue_wait_cycles_max, queue_stream_pushes,
             queue_held_back_pushes);
    if (queue_pushes == 0)
      fail("write queue watch saw no push");
`else
    $display("WRITE_QUEUE not watched");
`endif
  endfunction

  // ------------------------------------------------------------------
  // port registers against the rules that they replaced
  // ------------------------------------------------------------------

  // Each handshake output is loaded from its unit's next state, so outside a core reset it must equal the
  // old rule on the present state, and each head register must equal the entry that it copies. The rules
  // of intg_wb_ready and the job selection are one-sided: the register may stay low where the rule allows a
  // writeback, but never the other way round, so that a writeback and an import never load together.
  // While the sweep runs the rehome unit starts no job, which also shows that a writeback taken at the
  // void edge of a core reset writes nothing. Like the write queue watch this looks inside the block, so
  // only tb/run.sh defines PORT_RULE_WATCH.
  localparam logic [2:0] JOB_IDLE = 3'd0;

  longint port_rule_cycles = 0;
  longint wb_ready_held_low = 0;
  longint stream_keeps = 0;
  bit keep_after_walk = 1'b0;

`ifdef PORT_RULE_WATCH
  always @(posedge clk_core) begin
    logic wb_rule;
    logic out_rule;
    logic tuple_rule;
    logic [455:0] head_tuple;
    logic [2:0] out_count;
    logic [1:0] out_pointer;
    if (powered && !dut.core_reset) begin
      port_rule_cycles++;

      // intg_wb_ready and the job selection
      wb_rule = dut.u_rehome.job_state == JOB_IDLE && !dut.u_rehome.sweeping && !dut.u_rehome.done_due
                && !(dut.u_rehome.import_open && dut.u_rehome.imp_pkt_valid && dut.u_rehome.import_turn);
      if (intg_wb_ready && !wb_rule)
        fail($sformatf("intg_wb_ready high against its rule: job_state %0d sweeping %b done_due %b import_open %b imp_pkt_valid %b import_turn %b",
                       dut.u_rehome.job_state, dut.u_rehome.sweeping, dut.u_rehome.done_due,
                       dut.u_rehome.import_open, dut.u_rehome.imp_pkt_valid, dut.u_rehome.import_turn));
      if (wb_rule && !intg_wb_ready)
        wb_ready_held_low++;
      if (dut.u_rehome.take_writeback && dut.u_rehome.take_import)
        fail("a writeback and an import packet taken as jobs in one cycle");

      // stream-out: valid, last flag and head register
      out_count = dut.u_rehome.u_stream_out.count;
      out_pointer = dut.u_rehome.u_stream_out.read_pointer;
      out_rule = out_count > 3'd1 || (out_count == 3'd1 && dut.u_rehome.u_stream_out.done);
      if (intg_out_valid != out_rule)
        fail($sformatf("intg_out_valid %b against its rule %b: count %0d done %b", intg_out_valid, out_rule,
                       out_count, dut.u_rehome.u_stream_out.done));
      if (intg_out_valid && dut.u_rehome.u_stream_out.head != dut.u_rehome.u_stream_out.entry[out_pointer])
        fail($sformatf("stream-out head register differs from entry %0d: %h against %h", out_pointer,
                       dut.u_rehome.u_stream_out.head, dut.u_rehome.u_stream_out.entry[out_pointer]));
      if (intg_out_valid && dut.u_rehome.u_stream_out.last != (out_count == 3'd1))
        fail($sformatf("stream-out last flag %b with %0d records held", dut.u_rehome.u_stream_out.last, out_count));

      // tuple output: valid and head register
      tuple_rule = dut.u_gather.u_tuple_out.head_done && dut.u_gather.u_tuple_out.head_kept;
      head_tuple = '0;
      for (int i = 0; i < 3; i++)
        if (dut.u_gather.u_tuple_out.head[i])
          head_tuple |= dut.u_gather.u_tuple_out.entry_data[i];
      if (tuple_valid != tuple_rule)
        fail($sformatf("tuple_valid %b against its rule %b: head %b occupied %b resolved %b kept %b", tuple_valid,
                       tuple_rule, dut.u_gather.u_tuple_out.head, dut.u_gather.u_tuple_out.occupied,
                       dut.u_gather.u_tuple_out.resolved, dut.u_gather.u_tuple_out.kept));
      if (tuple_valid && tuple_data != head_tuple)
        fail($sformatf("tuple_data differs from the head entry (head %b)", dut.u_gather.u_tuple_out.head));
    end

    // whether the newest record kept by stream-out came from the walk's last word
    if (powered && !dut.core_reset && dut.u_rehome.u_stream_out.stage_keep) begin
      stream_keeps++;
      keep_after_walk = dut.u_rehome.u_stream_out.return_count[SLOT_W] && !dut.u_rehome.u_stream_out.word_valid;
    end

    // no job during the sweep
    if (powered && dut.u_rehome.sweeping &&
        (dut.u_rehome.job_state != JOB_IDLE || dut.u_rehome.job_load || dut.u_rehome.wq_valid != '0))
      fail($sformatf("rehome job during the reset sweep: job_state %0d job_load %b wq_valid %b",
                     dut.u_rehome.job_state, dut.u_rehome.job_load, dut.u_rehome.wq_valid));
  end
`endif

  // One line for scripts. A run that checked no cycle has checked nothing and fails.
  function automatic void port_rule_report();
`ifdef PORT_RULE_WATCH
    $display("PORT_RULES cycles %0d wb_ready_held_low %0d", port_rule_cycles, wb_ready_held_low);
    if (port_rule_cycles == 0)
      fail("port rule watch checked no cycle");
`else
    $display("PORT_RULES not watched");
`endif
  endfunction

  // ------------------------------------------------------------------
  // link side: import driver, export monitor, credits
  // ------------------------------------------------------------------

  typedef struct {
    bit [127:0] flit0;
    bit [127:0] flit1;
    bit two;
    bit maybe;
    bit ghost;
    int tag;
    int check;
    bit [31:0] value;
  } packet_t;

  typedef struct {
    bit [7:0] address;
    int tag;
    bit lossy;
    longint seq;
    int check;
    bit [31:0] value;
    longint low;
  } read_t;

  packet_t import_queue [$];
  packet_t import_current;
  bit import_busy = 1'b0;
  int import_flit = 0;
  int import_start_generation = 0;
  bit import_start_in_reset = 1'b0;
  bit import_hold_second = 1'b0;
  bit import_first_pending = 1'b0;
  bit import_apply_pending = 1'b0;
  packet_t import_taken;
  int import_gap_percent = 0;
  int import_packets_sent = 0;
  int imp_credits = 0;
  bit link_up = 1'b0;

  read_t reads [$];
  bit [31:0] read_values [int];
  int next_tag = 1;

  longint net_edge = 0;
  int net_reset_edges = 0;
  int block_credits = 0;
  bit export_second = 1'b0;
  bit [127:0] export_first;
  longint credit_due [$];
  bit credit_hold = 1'b0;
  int credit_delay_max = 4;
  int export_flits = 0;
  int link_import_flits = 0;
  int link_export_packets = 0;

  function automatic longint register_value(bit [7:0] address);
    case (address)
      REG_TERMS_ACCEPTED: return m_terms_accepted;
      REG_TUPLES_SENT: return m_tuples_sent;
      REG_ATOMS_EXPORTED: return m_atoms_exported;
      REG_STEPS: return m_steps;
      default: return 0;
    endcase
  endfunction

  bit trace_link = 1'b0;

  // Packets sent behind a STEP that waits for the next step
  packet_t held_imports [$];

  function automatic void apply_import(packet_t packet);
    bit [3:0] opcode = packet.flit0[OP_LSB +: 4];
    longint seq;
    if (step_held) begin
      held_imports.push_back(packet);
      return;
    end
    seq = import_seq++;
    if (trace_link)
      $display("TRACE %0.3f import %0d opcode %0d flit0 %h", $realtime, seq, opcode, packet.flit0);
    case (opcode)
      OP_STEP: begin
        if (!step_imports_open && !step_running) begin
          model_step_start();
        end else if (!step_imports_open) begin
          step_held = 1'b1;
          held_imports.delete();
        end
      end
      OP_END: begin
        if (step_imports_open)
          step_imports_open = 1'b0;
      end
      OP_ATOM: model_atom(int'(packet.flit0[FLIT_ID_LSB +: ID_W]), packet.flit0[FLIT_TYPE_LSB +: TYPE_W],
                          packet.flit0[63:0], packet.flit1[95:0], packet.maybe, seq);
      OP_DELETE: model_delete(int'(packet.flit0[ID_W-1:0]), seq);
      OP_CFG_WRITE: begin
        bit [7:0] address = packet.flit0[FLIT_ADDR_LSB +: 8];
        if (address <= REG_BOX_SIZE_M1_Z)
          model_box_write(address, packet.flit0[31:0], seq);
        else if (address == REG_STATUS && packet.flit0[0])
          m_status_dropped = 1'b0;
      end
      OP_CFG_READ: begin
        read_t r;
        r.address = packet.flit0[FLIT_ADDR_LSB +: 8];
        r.tag = packet.tag;
        r.lossy = 1'b0;
        r.seq = seq;
        r.check = packet.check;
        r.value = packet.value;
        r.low = register_value(r.address);
        reads.push_back(r);
      end
      default: ;
    endcase
  endfunction

  // A STEP that came after END starts the next step once this one has ended, and the packets behind it
  // then take effect in that step's import phase.
  function automatic void model_step_end();
    packet_t held [$] = held_imports;
    step_running = 1'b0;
    marker_waiting = 1'b0;
    if (!step_held)
      return;
    step_held = 1'b0;
    held_imports.delete();
    model_step_start();
    foreach (held[i])
      apply_import(held[i]);
  endfunction

  function automatic void take_cfg_data(bit [127:0] flit);
    bit [7:0] address = flit[FLIT_ADDR_LSB +: 8];
    bit [31:0] data = flit[31:0];
    read_t r;
    if (flit[123:40] != '0)
      fail($sformatf("CFG_DATA with unused bits set: %h", flit));
    while (reads.size() > 0 && reads[0].lossy && reads[0].address != address)
      void'(reads.pop_front());
    if (reads.size() == 0) begin
      fail($sformatf("CFG_DATA for address %h with no CFG_READ outstanding", address));
      return;
    end
    if (reads[0].address != address) begin
      int later = -1;
      for (int i = 1; i < reads.size() && later < 0; i++)
        if (reads[i].address == address)
          later = i;
      if (later < 0) begin
        fail($sformatf("CFG_DATA for address %h, which no outstanding CFG_READ names", address));
        return;
      end
      for (int i = 0; i < later; i++)
        if (!reads[i].lossy)
          fail($sformatf("CFG_READ of %h got no answer, and a later read of %h did", reads[i].address, address));
      for (int i = 0; i < later; i++)
        void'(reads.pop_front());
    end
    r = reads.pop_front();
    if (r.seq + 1 > settled_seq)
      settled_seq = r.seq + 1;
    if (r.check == 1 && data != r.value)
      fail($sformatf("CFG_READ of %h gave %h, expected %h", address, data, r.value));
    if (r.check == 2) begin
      longint high = register_value(address);
      if (longint'(data) < r.low || longint'(data) > high)
        fail($sformatf("CFG_READ of counter %h during traffic gave %0d, outside %0d to %0d", address, data,
                       r.low, high));
    end
    read_values[r.tag] = data;
  endfunction

  function automatic void take_export_atom(bit [127:0] flit0, bit [127:0] flit1);
    int id = int'(flit0[FLIT_ID_LSB +: ID_W]);
    export_t e;
    exports_received++;
    if (flit0[93:64] != '0 || flit1[127:96] != '0)
      fail($sformatf("exported ATOM of atom %0d with unused bits set", id));
    if (!expected_exports.exists(id)) begin
      fail($sformatf("ATOM export of atom %0d, which no writeback moved out of the box", id));
      return;
    end
    e = expected_exports[id];
    expected_exports.delete(id);
    if (flit1[95:0] != e.position || flit0[63:0] != e.velocity || flit0[FLIT_TYPE_LSB +: TYPE_W] != e.atom_type)
      fail($sformatf("ATOM export of atom %0d: position %s velocity %h type %0d, expected %s %h %0d", id,
                     position_text(flit1[95:0]), flit0[63:0], flit0[FLIT_TYPE_LSB +: TYPE_W],
                     position_text(e.position), e.velocity, e.atom_type));
  endfunction

  // DONE follows the last record, the last writeback and the last ATOM export of its step
  function automatic void take_done(bit [127:0] flit);
    dones_received++;
    if (trace_link)
      $display("TRACE %0.3f DONE, %0d owed", $realtime, dones_owed);
    if (flit[123:0] != '0)
      fail($sformatf("DONE with unused bits set: %h", flit));
    if (dones_owed == 0) begin
      if (dones_maybe > 0) begin
        dones_maybe--;
        return;
      end
      fail($sformatf("DONE that no step owes, after step %0d: a second DONE or one outside a step", steps_sent));
      return;
    end
    if (marked_step != steps_sent)
      fail($sformatf("DONE of step %0d before its end-of-list marker was accepted", steps_sent));
    if (stream_seen < stream_total || writebacks_owed > 0 || expected_exports.size() > 0)
      fail($sformatf("DONE of step %0d early: %0d of %0d records streamed, %0d writebacks owed, %0d ATOM exports due",
                     steps_sent, stream_seen, stream_total, writebacks_owed, expected_exports.size()));
    dones_owed--;
  endfunction

  function automatic void take_export_flit(bit [127:0] flit);
    export_flits++;
    if (!export_second)
      link_export_packets++;
    if (trace_link)
      $display("TRACE %0.3f export flit %h, %0d credits, %0d reads outstanding", $realtime, flit, block_credits,
               reads.size());
    if (block_credits <= 0)
      fail("exp_valid with no export credit left");
    block_credits--;
    credit_due.push_back(net_edge + random_below(credit_delay_max + 1));
    if (export_second) begin
      export_second = 1'b0;
      take_export_atom(export_first, flit);
      return;
    end
    case (flit[OP_LSB +: 4])
      OP_ATOM: begin
        export_first = flit;
        export_second = 1'b1;
      end
      OP_CFG_DATA: take_cfg_data(flit);
      OPCODE_DONE: take_done(flit);
      default: fail($sformatf("export flit with opcode %0d", flit[OP_LSB +: 4]));
    endcase
  endfunction

  always @(posedge clk_net) begin
    net_edge++;
    net_reset_edges = rst_net_n ? 0 : net_reset_edges + 1;

    // The block samples rst_net_n at the first edge at which it is low, and its registers act on it at the
    // next, so both outputs are low from the third.
    if (powered && $isunknown({exp_valid, imp_credit}))
      fail($sformatf("control output unknown: exp_valid %b imp_credit %b", exp_valid, imp_credit));
    if (powered && net_reset_edges > 2 && (exp_valid || imp_credit))
      fail($sformatf("exp_valid %b imp_credit %b while rst_net_n is low, at clk_net edge %0d after it fell, past the void edge",
                     exp_valid, imp_credit, net_reset_edges));

    // link traffic at this edge
    if (link_up) begin
      if (exp_valid)
        take_export_flit(exp_data);
      if (exp_credit)
        block_credits++;
      if (imp_credit) begin
        if (trace_link)
          $display("TRACE %0.3f imp_credit", $realtime);
        imp_credits++;
        if (imp_credits > IMPORT_CREDITS)
          fail($sformatf("imp_credit returned more than %0d credits", IMPORT_CREDITS));
      end
    end

    // The block samples a flit one edge after we drive it, so its reset state is judged here.
    if (import_first_pending) begin
      import_first_pending = 1'b0;
      import_start_generation = core_generation;
      import_start_in_reset = core_in_reset;
    end
    if (import_apply_pending) begin
      import_apply_pending = 1'b0;
      // the core discards any packet that it did not see whole outside reset
      if (!import_start_in_reset && !core_in_reset && import_start_generation == core_generation &&
          !import_taken.ghost)
        apply_import(import_taken);
    end

    // import flits
    if (link_up && !import_busy && import_queue.size() > 0) begin
      import_current = import_queue.pop_front();
      import_busy = 1'b1;
      import_flit = 0;
    end
    if (link_up && import_busy && imp_credits > 0 && !chance(import_gap_percent) &&
        !(import_flit == 1 && import_hold_second)) begin
      imp_valid <= 1'b1;
      imp_data <= import_flit == 0 ? import_current.flit0 : import_current.flit1;
      imp_credits--;
      link_import_flits++;
      if (import_flit == 0)
        import_first_pending = 1'b1;
      if (import_flit == 1 || !import_current.two) begin
        import_busy = 1'b0;
        import_packets_sent++;
        import_apply_pending = 1'b1;
        import_taken = import_current;
      end else begin
        import_flit = 1;
      end
    end else begin
      imp_valid <= 1'b0;
    end

    // export credits
    if (link_up && !credit_hold && credit_due.size() > 0 && credit_due[0] <= net_edge) begin
      void'(credit_due.pop_front());
      exp_credit <= 1'b1;
    end else begin
      exp_credit <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // bench actions
  // ------------------------------------------------------------------

  function automatic void send_packet(bit [127:0] flit0, bit [127:0] flit1, bit two);
    packet_t p;
    p.flit0 = flit0;
    p.flit1 = flit1;
    p.two = two;
    p.maybe = 1'b0;
    p.ghost = 1'b0;
    p.tag = 0;
    p.check = 0;
    p.value = '0;
    import_queue.push_back(p);
  endfunction

  function automatic void send_atom(int id, bit [7:0] atom_type, bit [63:0] velocity, bit [95:0] position,
                                    bit maybe = 1'b0);
    packet_t p;
    p.flit0 = atom_flit0(22'(id), atom_type, velocity);
    p.flit1 = {32'b0, position};
    p.two = 1'b1;
    p.maybe = maybe;
    p.ghost = 1'b0;
    p.tag = 0;
    p.check = 0;
    p.value = '0;
    import_queue.push_back(p);
  endfunction

  function automatic void send_delete(int id);
    send_packet({OP_DELETE, 102'b0, 22'(id)}, '0, 1'b0);
  endfunction

  function automatic void send_step();
    send_packet({OP_STEP, 124'b0}, '0, 1'b0);
  endfunction

  function automatic void send_end();
    send_packet({OP_END, 124'b0}, '0, 1'b0);
  endfunction

  function automatic void write_reg(bit [7:0] address, bit [31:0] data);
    send_packet(cfg_flit(OP_CFG_WRITE, address, data), '0, 1'b0);
  endfunction

  function automatic int issue_read(bit [7:0] address, int check = 0, bit [31:0] value = '0);
    packet_t p;
    p.flit0 = cfg_flit(OP_CFG_READ, address, '0);
    p.flit1 = '0;
    p.two = 1'b0;
    p.maybe = 1'b0;
    p.ghost = 1'b0;
    p.tag = next_tag++;
    p.check = check;
    p.value = value;
    import_queue.push_back(p);
    return p.tag;
  endfunction

  // A wait that never ends is caught by the watchdog, which names what we were waiting for.
  string waiting_for = "nothing";

  task automatic wait_read(int tag, output bit [31:0] value);
    waiting_for = "a CFG_DATA answer";
    while (!read_values.exists(tag))
      @(posedge clk_core);
    value = read_values[tag];
    read_values.delete(tag);
    waiting_for = "nothing";
  endtask

  task automatic read_reg(bit [7:0] address, output bit [31:0] value);
    int tag = issue_read(address);
    wait_read(tag, value);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_reg(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // A CFG_READ answered means every import packet sent before it has been processed.
  task automatic barrier();
    bit [31:0] value;
    read_reg(REG_STEPS, value);
  endtask

  function automatic int new_term_id();
    static int counter = 0;
    counter++;
    return (counter * 7919 + 12345) & 32'h3FFF_FFFF;
  endfunction

  int last_term_id = 0;

  function automatic void send_term(bit [3:0][21:0] ids, int atoms, bit [7:0] term_type, bit probe = 1'b0);
    int term_id = new_term_id();
    bit [3:0][21:0] used = '0;
    last_term_id = term_id;
    if (atoms < 2 || atoms > 4)
      fail($sformatf("bench: term of %0d atoms", atoms));
    for (int k = 0; k < atoms; k++)
      used[k] = ids[k];
    // IDs beyond the count are ignored, so we fill them with noise.
    for (int k = atoms; k < 4; k++)
      used[k] = 22'(random32());
    if (probe)
      probe_terms[term_id] = 1'b1;
    term_queue.push_back(term_word(used, atoms, 30'(term_id), term_type));
  endfunction

  // all export credits back at the block before a test holds them
  task automatic wait_export_credits();
    waiting_for = "export credits to come back";
    while (block_credits != EXPORT_CREDITS || credit_due.size() > 0 || credit_hold)
      @(posedge clk_net);
    waiting_for = "nothing";
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_imports_sent();
    waiting_for = "import packets to be sent";
    while (import_queue.size() > 0 || import_busy || import_apply_pending)
      @(posedge clk_core);
    waiting_for = "nothing";
  endtask

  task automatic wait_terms_taken();
    waiting_for = "term_ready for the queued terms";
    while (term_queue.size() > 0 || term_driving)
      @(posedge clk_core);
    waiting_for = "nothing";
  endtask

  // A front end that stops taking terms for good ends the run here rather than at the watchdog.
  task automatic wait_terms_within(int cycles, string what);
    waiting_for = "term_ready for the queued terms";
    for (int cycle = 0; cycle < cycles && (term_queue.size() > 0 || term_driving); cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    if (term_queue.size() > 0 || term_driving) begin
      fail($sformatf("%s: %0d terms still waiting for term_ready after %0d cycles", what,
                     term_queue.size() + int'(term_driving), cycles));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Tuples that have not arrived this long after the last acceptance are taken as dropped.
  task automatic drain_tuples();
    int saved = tuple_ready_percent;
    int saved_stall = tuple_stall_percent;
    int quiet = 0;
    wait_terms_taken();
    tuple_ready_percent = 100;
    tuple_stall_percent = 0;
    while (quiet < 200) begin
      @(posedge clk_core);
      quiet = tuple_valid ? 0 : quiet + 1;
    end
    // Later box writes and atom updates can no longer reach the terms that are still without a tuple.
    foreach (terms[term_id])
      if (!terms[term_id].done && terms[term_id].quiet > $realtime)
        terms[term_id].quiet = $realtime;
    tuple_ready_percent = saved;
    tuple_stall_percent = saved_stall;
  endtask

  task automatic start_run();
    reset_model();
    rst_core_n = 1'b0;
    rst_net_n = 1'b0;
    wait_core(6);
    powered = 1'b1;
    @(negedge clk_net);
    rst_net_n = 1'b1;
    link_restart();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = core_edge + void_edge();
    wait_core(SWEEP_CYCLES + 16);
  endtask

  function automatic void link_restart();
    link_up = 1'b1;
    imp_credits = IMPORT_CREDITS;
    block_credits = EXPORT_CREDITS;
    export_second = 1'b0;
    credit_due.delete();
    link_import_flits = 0;
    link_export_packets = 0;
  endfunction

  // Only an ATOM export that the link has started when rst_core_n falls is still sent.
  function automatic void drop_unsent_exports();
    foreach (expected_exports[id])
      if (!(export_second && export_first[FLIT_ID_LSB +: ID_W] == 22'(id)))
        expected_exports.delete(id);
  endfunction

  // The link side judges its packets against the pin, so the core counts as in reset from the moment that
  // rst_core_n falls. The model of the core's state follows at the void edge.
  task automatic assert_core_reset(bit at_once = 1'b0);
    if (!at_once)
      @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_generation++;
    foreach (reads[i])
      reads[i].lossy = 1'b1;
    drop_unsent_exports();
  endtask

  // At the void edge, after its transfers. The exports of writebacks taken at the first edge go as well.
  function automatic void core_model_reset();
    reset_model();
    terms.delete();
    wb_queue.delete();
    drop_unsent_exports();
  endfunction

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = core_edge + void_edge();
  endtask

  // With at_once the pin falls now, and the link drivers keep the values that they drove at the last edge until
  // the next, as the registers of a network interface that shares the reset would.
  task automatic assert_net_reset(bit at_once = 1'b0);
    if (!at_once)
      @(negedge clk_net);
    if (trace_link)
      $display("TRACE %0.3f rst_net_n falls", $realtime);
    rst_net_n = 1'b0;
    link_up = 1'b0;
    import_busy = 1'b0;
    import_first_pending = 1'b0;
    import_apply_pending = 1'b0;
    export_second = 1'b0;
    credit_due.delete();
    if (!at_once) begin
      exp_credit = 1'b0;
      imp_valid = 1'b0;
    end
    foreach (reads[i])
      reads[i].lossy = 1'b1;
  endtask

  task automatic release_net_reset();
    @(negedge clk_net);
    if (trace_link)
      $display("TRACE %0.3f rst_net_n rises", $realtime);
    rst_net_n = 1'b1;
    // The network interface may send from the eighth clk_net edge after the release.
    repeat (NET_RELEASE_EDGES - 1)
      @(negedge clk_net);
    link_restart();
  endtask

  // ------------------------------------------------------------------
  // steps
  // ------------------------------------------------------------------

  function automatic bit [95:0] random_position(box_t box, int inside_percent);
    bit [95:0] position;
    for (int axis = 0; axis < 3; axis++) begin
      bit [31:0] span = box.size_m1[axis] == 32'hFFFF_FFFF ? 32'hFFFF_FFFF : box.size_m1[axis];
      position[32 * axis +: 32] = box.lo[axis] + random32() % (span == 32'hFFFF_FFFF ? 32'hFFFF_FFFF : span + 1);
    end
    if (!chance(inside_percent) && box.size_m1[0] != 32'hFFFF_FFFF) begin
      int axis = random_below(3);
      bit [31:0] margin = (box.size_m1[axis] >> 3) + 1;
      if (chance(50))
        position[32 * axis +: 32] = box.lo[axis] - 1 - random32() % margin;
      else
        position[32 * axis +: 32] = box.lo[axis] + box.size_m1[axis] + 1 + random32() % margin;
    end
    return position;
  endfunction


  // Atoms that the integrator will not touch in this step, for imports between STEP and END
  function automatic void halo_atoms(ref int list [$]);
    box_t box = current_box();
    list.delete();
    foreach (history[id]) begin
      version_t last = history[id][history[id].size() - 1];
      if (last.present && !last.maybe && !in_box(last.position, box) && !stream_expected.exists(id))
        list.push_back(id);
    end
  endfunction

  int fresh_id_next = 22'h20_0000;

  function automatic int fresh_id();
    do
      fresh_id_next += 1 + random_below(5);
    while (history.exists(fresh_id_next));
    return fresh_id_next;
  endfunction

  bit step_request = 1'b0;
  int step_halo_updates;
  int step_arrivals;
  int step_deletes;
  bit step_extra;

  task automatic run_step(int halo_updates, int arrivals, int deletes, bit extra_step);
    step_halo_updates = halo_updates;
    step_arrivals = arrivals;
    step_deletes = deletes;
    step_extra = extra_step;
    step_request = 1'b1;
    waiting_for = "the end of a step";
    while (step_request)
      @(posedge clk_core);
    waiting_for = "nothing";
  endtask

  // Every step of every run goes through this one process.
  initial forever begin
    while (!step_request)
      @(posedge clk_core);
    step_sequence(step_halo_updates, step_arrivals, step_deletes, step_extra);
    step_request = 1'b0;
  end

  // Packets that a directed run wants right behind STEP
  packet_t after_step [$];

  // STEP and the end-of-list marker may reach the block in either order.
  task automatic start_step();
    int steps_before = steps_sent;
    if (chance(50)) begin
      term_queue.push_back(marker_word());
      send_step();
      foreach (after_step[i])
        import_queue.push_back(after_step[i]);
    end else begin
      send_step();
      foreach (after_step[i])
        import_queue.push_back(after_step[i]);
      for (int cycle = 0; cycle < 100000 && steps_sent == steps_before; cycle++)
        @(posedge clk_core);
      wait_core(random_below(40));
      term_queue.push_back(marker_word());
    end
    after_step.delete();
    waiting_for = "the STEP packet to be sent";
    for (int cycle = 0; cycle < 100000 && steps_sent == steps_before; cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    if (steps_sent == steps_before)
      fail("STEP packet never sent");
  endtask

  // The network interface sends END only once the block's own DONE is in.
  task automatic finish_step();
    bit [31:0] value;
    waiting_for = "stream-out and writebacks";
    for (int cycle = 0; cycle < 200000 && (stream_seen != stream_total || writebacks_owed != 0); cycle++)
      @(posedge clk_core);
    if (stream_seen != stream_total)
      fail($sformatf("stream-out gave %0d of %0d home atoms", stream_seen, stream_total));
    if (writebacks_owed != 0)
      fail($sformatf("%0d writebacks never taken", writebacks_owed));
    waiting_for = "DONE";
    for (int cycle = 0; cycle < 20000 && dones_owed > 0; cycle++) begin
      if (cycle >= 3000 && expected_exports.size() == 0)
        break;
      @(posedge clk_core);
    end
    waiting_for = "nothing";
    if (dones_owed > 0) begin
      fail($sformatf("no DONE for step %0d after its last writeback and ATOM export", steps_sent));
      dones_maybe += dones_owed;
      dones_owed = 0;
    end
    send_end();

    // end of step
    for (int poll = 0; poll < 200; poll++) begin
      read_reg(REG_STATUS, value);
      if (value[1] == 1'b0)
        break;
      wait_core(20);
    end
    if (value[1] != 1'b0)
      fail("status still shows a step long after END and the last writeback");
    model_step_end();
  endtask

  task automatic step_sequence(int halo_updates, int arrivals, int deletes, bit extra_step);
    int halo [$];
    bit [31:0] value;
    int tag;
    box_t box = current_box();
    wait_imports_sent();
    start_step();

    // imports between STEP and END
    halo_atoms(halo);
    tag = issue_read(REG_STATUS);
    for (int i = 0; i < halo_updates && halo.size() > 0; i++) begin
      int id = halo[random_below(halo.size())];
      version_t last = newest(id);
      send_atom(id, last.atom_type, random_velocity(), random_position(box, 30));
    end
    if (extra_step)
      send_step();
    for (int i = 0; i < deletes && halo.size() > 0; i++) begin
      int pick = random_below(halo.size());
      send_delete(halo[pick]);
      halo.delete(pick);
    end
    for (int i = 0; i < arrivals; i++)
      send_atom(fresh_id(), 8'(1 + random_below(20)), random_velocity(), random_position(box, 50));
    wait_read(tag, value);
    if (value[1] != 1'b1)
      fail($sformatf("status %h read between STEP and END, expected bit 1 set", value));
    finish_step();
  endtask

  // ------------------------------------------------------------------
  // end of run
  // ------------------------------------------------------------------

  // Terms without a tuple were filtered or failed. Where the bench cannot tell which, both counts get a range.
  task automatic judge_missing(output longint failed_low, output longint failed_high,
                               output longint filtered_low, output longint filtered_high);
    failed_low = 0;
    failed_high = 0;
    filtered_low = 0;
    filtered_high = 0;
    foreach (terms[term_id]) begin
      term_t t = terms[term_id];
      bit can_fail = 1'b0;
      bit can_filter = 1'b0;
      bit [95:0] choices [4][$];
      int combinations = 1;
      if (t.done)
        continue;
      for (int k = 0; k < t.atoms; k++) begin
        int id = int'(t.ids[k]);
        int high = upper_index(id, t.epoch, t.quiet);
        choices[k].delete();
        for (int i = int'(t.lo[k]); i <= high; i++) begin
          version_t v = history[id][i];
          if (!v.present || v.maybe)
            can_fail = 1'b1;
          if (v.present)
            choices[k].push_back(v.position);
        end
        combinations *= choices[k].size();
      end
      if (combinations > 0 && combinations <= 4096) begin
        for (int n = 0; n < combinations; n++) begin
          bit [3:0][95:0] positions = '0;
          bit [95:0] centre;
          int rest = n;
          for (int k = 0; k < t.atoms; k++) begin
            positions[k] = choices[k][rest % choices[k].size()];
            rest = rest / choices[k].size();
          end
          centre = midpoint(positions, t.atoms);
          for (int i = t.box_lo; i <= box_upper_index(t.epoch, t.quiet); i++)
            if (!in_box(centre, boxes[i]))
              can_filter = 1'b1;
        end
      end else if (combinations > 4096) begin
        can_filter = 1'b1;
      end
      if (!can_fail && !can_filter)
        fail($sformatf("term %0d (IDs %0d %0d %0d %0d, %0d atoms) gave no tuple, but every version keeps it",
                       term_id, t.ids[0], t.ids[1], t.ids[2], t.ids[3], t.atoms));
      if (can_fail && !can_filter)
        failed_low++;
      if (can_filter && !can_fail)
        filtered_low++;
      if (can_fail)
        failed_high++;
      if (can_filter)
        filtered_high++;
    end
  endtask

  task automatic check_registers();
    longint failed_low;
    longint failed_high;
    longint filtered_low;
    longint filtered_high;
    box_t box = current_box();
    bit [7:0] address [17];
    string name [17];
    longint low [17];
    longint high [17];
    bit [31:0] value [17];
    judge_missing(failed_low, failed_high, filtered_low, filtered_high);
    address = '{REG_BOX_LO_X, REG_BOX_LO_Y, REG_BOX_LO_Z, REG_BOX_SIZE_M1_X, REG_BOX_SIZE_M1_Y, REG_BOX_SIZE_M1_Z,
                REG_STATUS, REG_TERMS_ACCEPTED, REG_TUPLES_SENT, REG_TERMS_FILTERED, REG_TERMS_FAILED,
                REG_ARRIVALS_DROPPED, REG_ATOMS_EXPORTED, REG_ATOMS_RESIDENT, REG_STEPS, 8'h06, 8'h1F};
    name = '{"box_lo_x", "box_lo_y", "box_lo_z", "box_size_m1_x", "box_size_m1_y", "box_size_m1_z", "status",
             "terms_accepted", "tuples_sent", "terms_filtered", "terms_failed", "arrivals_dropped",
             "atoms_exported", "atoms_resident", "steps", "unlisted 0x06", "unlisted 0x1f"};
    for (int axis = 0; axis < 3; axis++) begin
      low[axis] = box.lo[axis];
      low[3 + axis] = box.size_m1[axis];
    end
    low[6] = {30'b0, 1'b0, m_status_dropped};
    low[7] = m_terms_accepted;
    low[8] = m_tuples_sent;
    low[9] = filtered_low;
    low[10] = failed_low;
    low[11] = m_arrivals_dropped;
    low[12] = m_atoms_exported;
    low[13] = resident_count;
    low[14] = m_steps;
    low[15] = 0;
    low[16] = 0;
    high = low;
    high[9] = filtered_high;
    high[10] = failed_high;
    high[13] = resident_count + maybe_count;
    for (int i = 0; i < 17; i++)
      read_reg(address[i], value[i]);
    for (int i = 0; i < 17; i++) begin
      if (longint'(value[i]) < low[i] || longint'(value[i]) > high[i]) begin
        if (low[i] == high[i])
          fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name[i], value[i], value[i], low[i], low[i]));
        else
          fail($sformatf("%s reads %0d, expected %0d to %0d", name[i], value[i], low[i], high[i]));
      end
      if (i >= 7 && i <= 14)
        $display("COUNTER %-16s %0d", name[i], value[i]);
    end
    if (longint'(value[9]) + longint'(value[10]) + m_tuples_sent != m_terms_accepted)
      fail($sformatf("terms_filtered %0d + terms_failed %0d + tuples_sent %0d differ from terms_accepted %0d",
                     value[9], value[10], m_tuples_sent, m_terms_accepted));
  endtask

  task automatic check_run_end();
    drain_tuples();
    wait_imports_sent();
    for (int cycle = 0; cycle < 20000 && (wb_queue.size() > 0 || writebacks_owed > 0); cycle++)
      @(posedge clk_core);
    out_ready_percent = 100;
    out_stall_percent = 0;
    credit_hold = 1'b0;
    wait_core(200);
    check_registers();
    for (int cycle = 0; cycle < 20000 && expected_exports.size() > 0; cycle++)
      @(posedge clk_core);
    foreach (expected_exports[id])
      fail($sformatf("atom %0d moved out of the box but was never exported", id));
    for (int cycle = 0; cycle < 2000 && imp_credits != IMPORT_CREDITS; cycle++)
      @(posedge clk_core);
    if (imp_credits != IMPORT_CREDITS)
      fail($sformatf("only %0d of %0d import credits came back", imp_credits, IMPORT_CREDITS));
    if (reads.size() > 0 && !reads[0].lossy)
      fail($sformatf("%0d CFG_READs never answered", reads.size()));
    $display("NOTE longest term-to-tuple latency %0d cycles, %0d tuples, %0d exports, %0d export flits, %0d DONE",
             latency_max, m_tuples_sent, exports_received, export_flits, dones_received);
  endtask

  // The review run has already checked the end of each of its parts.
  task automatic finish_run();
    if (test_name != "review")
      check_run_end();
    write_queue_report();
    port_rule_report();
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // atom pools and term mixes
  // ------------------------------------------------------------------

  int pool [$];

  function automatic void load_atoms(int count, int first_id, int id_stride, box_t box, int inside_percent);
    for (int i = 0; i < count; i++) begin
      int id = first_id + i * id_stride;
      send_atom(id, 8'(1 + random_below(30)), random_velocity(), random_position(box, inside_percent));
      pool.push_back(id);
    end
  endfunction

  function automatic void refresh_pool();
    pool.delete();
    foreach (history[id]) begin
      version_t last = history[id][history[id].size() - 1];
      if (last.present && !last.maybe)
        pool.push_back(id);
    end
  endfunction

  // Terms along the pool order, like a chain, with a share of random partners
  function automatic void pool_terms(int count, int min_atoms, int max_atoms, int random_percent);
    for (int n = 0; n < count; n++) begin
      bit [3:0][21:0] ids = '0;
      int atoms = min_atoms + random_below(max_atoms - min_atoms + 1);
      int start = random_below(pool.size());
      for (int k = 0; k < atoms; k++) begin
        int pick = chance(random_percent) ? random_below(pool.size()) : (start + k) % pool.size();
        ids[k] = 22'(pool[pick]);
        for (int j = 0; j < k; j++)
          if (ids[j] == ids[k])
            ids[k] = 22'(pool[(start + k) % pool.size()]);
      end
      send_term(ids, atoms, 8'(atoms), 1'b0);
    end
  endfunction

  function automatic box_t make_box(bit [31:0] lo_x, bit [31:0] lo_y, bit [31:0] lo_z, bit [31:0] size_m1);
    box_t box;
    box.lo = {lo_z, lo_y, lo_x};
    box.size_m1 = {size_m1, size_m1, size_m1};
    box.epoch = 0;
    box.in_step = 1'b0;
    box.sent = 0;
    box.seq = 0;
    return box;
  endfunction

  task automatic set_box(box_t box);
    for (int axis = 0; axis < 3; axis++)
      write_reg(8'(REG_BOX_LO_X + axis), box.lo[axis]);
    for (int axis = 0; axis < 3; axis++)
      write_reg(8'(REG_BOX_SIZE_M1_X + axis), box.size_m1[axis]);
    barrier();
  endtask

  bit background_terms = 1'b0;

  // Keeps the term input busy from the pool until stopped
  task automatic term_traffic(int min_atoms, int max_atoms, int random_percent);
    background_terms = 1'b1;
    fork
      begin
        while (background_terms) begin
          if (term_queue.size() < 6 && pool.size() >= 4)
            pool_terms(1, min_atoms, max_atoms, random_percent);
          @(posedge clk_core);
        end
      end
    join_none
  endtask

  task automatic stop_term_traffic();
    background_terms = 1'b0;
    @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // workload: a protein-like topology, then its sorted term list
  // ------------------------------------------------------------------

  int topo_count = 0;
  bit [95:0] topo_position [int];
  bit [7:0] topo_type [int];
  int topo_neighbours [int][$];
  bit topo_carbonyl [int];
  int topo_improper [int][$];

  function automatic int topo_add(int parent, bit [7:0] atom_type, bit [95:0] start);
    int index = topo_count++;
    bit [95:0] position = start;
    if (parent >= 0) begin
      position = topo_position[parent];
      for (int axis = 0; axis < 3; axis++)
        position[32 * axis +: 32] = position[32 * axis +: 32] + random_signed(32'h0060_0000);
      topo_neighbours[parent].push_back(index);
      topo_neighbours[index].push_back(parent);
    end else begin
      topo_neighbours[index] = {};
    end
    topo_position[index] = position;
    topo_type[index] = atom_type;
    return index;
  endfunction

  // Residues in PDB order: N CA C O, side chain, then hydrogens. Side chains branch at CG now and then.
  function automatic void build_protein(int chains, int residues, box_t box);
    for (int chain = 0; chain < chains; chain++) begin
      int previous_c = -1;
      bit [95:0] start;
      for (int axis = 0; axis < 3; axis++)
        start[32 * axis +: 32] = box.lo[axis] + (box.size_m1[axis] >> 1) + random_signed(box.size_m1[axis] >> 1)
                                 + random_signed(box.size_m1[axis] >> 3);
      for (int residue = 0; residue < residues; residue++) begin
        int n = topo_add(previous_c, 8'd7, start);
        int ca = topo_add(n, 8'd6, start);
        int c = topo_add(ca, 8'd6, start);
        int o = topo_add(c, 8'd8, start);
        int side = random_below(5);
        int tip = ca;
        int cb = o + 1;
        for (int s = 0; s < side; s++) begin
          tip = topo_add(tip, s == 3 && chance(30) ? 8'd16 : 8'd6, start);
          if (s == 1 && chance(35)) begin
            void'(topo_add(tip, 8'd6, start));
            tip = topo_add(tip, 8'd6, start);
            break;
          end
        end
        if (residue > 0)
          void'(topo_add(n, 8'd1, start));
        void'(topo_add(ca, 8'd1, start));
        if (side > 0 && chance(50))
          void'(topo_add(cb, 8'd1, start));
        topo_carbonyl[c] = 1'b1;
        topo_improper[c] = {ca, o};
        if (previous_c >= 0)
          topo_improper[previous_c].push_back(n);
        previous_c = c;
      end
    end
  endfunction

  int id_of_index [int];

  function automatic bit [3:0][21:0] topo_ids(int a, int b, int c, int d);
    bit [3:0][21:0] ids = '0;
    ids[0] = 22'(id_of_index[a]);
    ids[1] = 22'(id_of_index[b]);
    if (c >= 0)
      ids[2] = 22'(id_of_index[c]);
    if (d >= 0)
      ids[3] = 22'(id_of_index[d]);
    return ids;
  endfunction

  // The list is sorted by term type, and within a type by its central atom or bond.
  function automatic void queue_term_list(ref int bonds, ref int angles, ref int dihedrals);
    bonds = 0;
    angles = 0;
    dihedrals = 0;
    for (int a = 0; a < topo_count; a++)
      for (int i = 0; i < topo_neighbours[a].size(); i++)
        if (topo_neighbours[a][i] > a) begin
          send_term(topo_ids(a, topo_neighbours[a][i], -1, -1), 2, TYPE_BOND);
          bonds++;
        end
    for (int b = 0; b < topo_count; b++)
      for (int i = 0; i < topo_neighbours[b].size(); i++)
        for (int j = i + 1; j < topo_neighbours[b].size(); j++) begin
          send_term(topo_ids(topo_neighbours[b][i], b, topo_neighbours[b][j], -1), 3, TYPE_ANGLE);
          angles++;
        end
    for (int b = 0; b < topo_count; b++) begin
      for (int i = 0; i < topo_neighbours[b].size(); i++) begin
        int c = topo_neighbours[b][i];
        if (c < b)
          continue;
        for (int j = 0; j < topo_neighbours[b].size(); j++) begin
          int a = topo_neighbours[b][j];
          if (a == c)
            continue;
          for (int l = 0; l < topo_neighbours[c].size(); l++) begin
            int d = topo_neighbours[c][l];
            if (d == b || d == a)
              continue;
            send_term(topo_ids(a, b, c, d), 4, TYPE_DIHEDRAL);
            dihedrals++;
          end
        end
      end
      if (topo_carbonyl.exists(b) && topo_improper[b].size() == 3) begin
        send_term(topo_ids(b, topo_improper[b][0], topo_improper[b][2], topo_improper[b][1]), 4, TYPE_IMPROPER);
        dihedrals++;
      end
    end
  endfunction

  task automatic test_workload();
    box_t box = make_box(32'h3000_0000, 32'hA000_0000, 32'hF800_0000, 32'h0FFF_FFFF);
    int bonds;
    int angles;
    int dihedrals;
    int late;
    int first_index;
    int last_index;
    real rate;
    int margin;
    start_run();
    set_box(box);

    build_protein(4, 30, box);
    late = topo_count / 8;
    for (int i = 0; i < topo_count; i++) begin
      id_of_index[i] = 32'h0001_2000 + i;
      send_atom(id_of_index[i], topo_type[i], random_velocity(), topo_position[i]);
    end
    barrier();
    queue_term_list(bonds, angles, dihedrals);
    note($sformatf("workload: %0d atoms, %0d bonds, %0d angles, %0d four-atom terms, %0d late arrivals",
                   topo_count, bonds, angles, dihedrals, late));

    // Water and ions from the neighbours arrive while the list runs. No term of this list names them.
    term_valid_percent = 100;
    tuple_ready_percent = 100;
    import_gap_percent = 85;
    for (int i = 0; i < late; i++)
      send_atom(32'h0003_0000 + 3 * i, i % 3 == 0 ? 8'd8 : 8'd1, random_velocity(), random_position(box, 70));
    void'(issue_read(REG_TUPLES_SENT, 2));
    void'(issue_read(REG_TERMS_ACCEPTED, 2));

    wait_terms_taken();
    import_gap_percent = 0;
    margin = 64;
    if (four_atom_edges.size() < 4 * margin) begin
      fail("workload: too few four-atom terms for a window");
    end else begin
      first_index = margin;
      last_index = four_atom_edges.size() - 1 - margin;
      rate = real'(last_index - first_index) / real'(four_atom_edges[last_index] - four_atom_edges[first_index]);
      $display("FIGURE window_start_ns %0.3f", four_atom_times[first_index]);
      $display("FIGURE window_end_ns %0.3f", four_atom_times[last_index]);
      $display("FIGURE terms_per_cycle %0.3f", rate);
      if (rate < WORKLOAD_FLOOR)
        fail($sformatf("workload: %0.3f four-atom terms a cycle, below %0.2f", rate, WORKLOAD_FLOOR));
    end
    drain_tuples();
    barrier();

    // one step for the rehome activity
    export_percent = 3;
    wb_delay_max = 4;
    run_step(8, 4, 2, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // fence: terms around STEP, writebacks and halo updates that change their atoms
  // ------------------------------------------------------------------

  task automatic test_fence();
    box_t box = make_box(32'h1000_0000, 32'h2000_0000, 32'h3000_0000, 32'h00FF_FFFF);
    int halo [$];
    start_run();
    set_box(box);
    load_atoms(96, 1000, 1, box, 85);
    barrier();
    term_valid_percent = 80;
    tuple_ready_percent = 70;
    out_ready_percent = 70;
    wb_valid_percent = 70;
    wb_delay_max = 12;
    export_percent = 8;
    move_range = 32'h0010_0000;
    for (int step = 0; step < 4; step++) begin
      term_traffic(2, 4, 15);
      wait_core(150 + random_below(100));
      // STEP lands while terms are in flight. Every writeback of the step moves its atom.
      run_step(6, 2, 1, step == 1);
      refresh_pool();
      wait_core(100);
      // between steps, halo updates, arrivals and deletes race the gathers
      halo_atoms(halo);
      for (int i = 0; i < 6 && halo.size() > 0; i++) begin
        int id = halo[random_below(halo.size())];
        version_t last = newest(id);
        send_atom(id, last.atom_type, random_velocity(), random_position(box, 40));
      end
      for (int i = 0; i < 3; i++) begin
        int id = fresh_id();
        send_atom(id, 8'd5, random_velocity(), random_position(box, 80));
        pool.push_back(id);
      end
      if (step == 2)
        send_end();
      barrier();
      wait_core(100);
      stop_term_traffic();
      drain_tuples();
    end
`ifdef WRITE_QUEUE_WATCH
    if (queue_held_back_pushes == 0)
      fail("fence: no position write was pushed during stream-out while the integrator held back a record");
`endif
  endtask

  // ------------------------------------------------------------------
  // forward: queued writes against gathers of one bank
  // ------------------------------------------------------------------

  // We count on arrivals going round-robin over the banks, each to its bank's lowest free row. Atoms loaded in
  // ID order into an empty table then sit in bank i mod 8, and an arrival right after a delete in the next
  // bank refills the deleted slot. With another allocation the checks still hold, the refill is just rarer.
  task automatic test_forward();
    box_t box = make_box(32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    int base = 5000;
    int group [$];
    int dropped = 0;
    int returned = 0;
    int next_bank;
    start_run();
    load_atoms(64, base, 1, box, 100);
    barrier();
    tuple_ready_percent = 90;
    term_valid_percent = 100;

    // back-to-back halo updates to one bank under gathers of that bank
    for (int round = 0; round < 6; round++) begin
      int bank = round % 8;
      group.delete();
      for (int row = 0; row < 8; row++)
        group.push_back(base + bank + 8 * row);
      for (int n = 0; n < 40; n++) begin
        bit [3:0][21:0] ids = '0;
        int first = random_below(8);
        for (int k = 0; k < 4; k++)
          ids[k] = 22'(group[(first + k) % 8]);
        send_term(ids, 4, TYPE_DIHEDRAL);
      end
      wait_core(10 + 3 * round);
      import_gap_percent = 0;
      for (int n = 0; n < 12; n++) begin
        int id = group[random_below(8)];
        version_t last = newest(id);
        send_atom(id, last.atom_type, random_velocity(), random_position(box, 100));
      end
      wait_terms_taken();
      drain_tuples();
      barrier();
      // after the barrier every term must see the last write
      for (int n = 0; n < 8; n++) begin
        bit [3:0][21:0] ids = '0;
        for (int k = 0; k < 4; k++)
          ids[k] = 22'(group[(n + k) % 8]);
        send_term(ids, 4, TYPE_DIHEDRAL);
      end
      drain_tuples();
    end

    // A deleted atom's slot is refilled by an arrival while gathers of the old atom wait at the bank.
    next_bank = 64 % 8;
    for (int round = 0; round < 16; round++) begin
      int bank = (next_bank + round) % 8;
      int victim = base + bank + 8 * (1 + round / 8);
      int newcomer = 9000 + round;
      int before_failed;
      group.delete();
      for (int row = 0; row < 8; row++)
        if (base + bank + 8 * row != victim && resident(base + bank + 8 * row))
          group.push_back(base + bank + 8 * row);
      tuple_ready_percent = 0;
      for (int n = 0; n < 10; n++) begin
        bit [3:0][21:0] ids = '0;
        ids[0] = 22'(group[n % group.size()]);
        ids[1] = 22'(group[(n + 1) % group.size()]);
        ids[2] = 22'(group[(n + 2) % group.size()]);
        ids[3] = 22'(victim);
        send_term(ids, 4, TYPE_DIHEDRAL);
      end
      wait_core(2 + 2 * round);
      send_delete(victim);
      send_atom(newcomer, 8'd99, random_velocity(), random_position(box, 100));
      wait_core(30);
      tuple_ready_percent = 100;
      wait_terms_taken();
      drain_tuples();
      barrier();
      foreach (terms[term_id])
        if (terms[term_id].ids[3] == 22'(victim) && terms[term_id].atoms == 4) begin
          if (terms[term_id].done)
            returned++;
          else
            dropped++;
        end
      // the newcomer and the deleted atom after the barrier
      begin
        bit [3:0][21:0] ids = '0;
        ids[0] = 22'(newcomer);
        ids[1] = 22'(group[1]);
        send_term(ids, 2, 8'd9);
        ids[0] = 22'(victim);
        send_term(ids, 2, 8'd9);
        ids[0] = 22'(group[0]);
        ids[1] = 22'(newcomer);
        send_term(ids, 2, 8'd9);
      end
      drain_tuples();
    end
    note($sformatf("forward: terms naming a deleted atom: %0d returned its last position, %0d dropped",
                   returned, dropped));
  endtask

  // ------------------------------------------------------------------
  // directory: fill to the rating under lookups, then past it
  // ------------------------------------------------------------------

  // An ID whose two buckets are index0 and index0 xor {offset, 2'b10}, by the directory hash of the specification.
  // Its bank pair is index0[0].
  function automatic int bucket_mate(bit [9:0] index0, bit [7:0] offset, bit [3:0] k);
    bit [11:0] tag;
    bit [9:0] fold;
    tag[3:0] = k;
    tag[11:4] = offset ^ {k, k};
    fold = tag[9:0] ^ {tag[11:10], 8'b0};
    return int'({tag, index0 ^ fold});
  endfunction

  task automatic test_directory();
    box_t box = make_box(32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    int ids [$];
    int extra [$];
    bit [31:0] value;
    bit [31:0] dropped;
    bit [31:0] resident_now;
    int kept = 0;
    bit probe_done [int];
    int mates [2][$];
    start_run();
    term_valid_percent = 100;
    tuple_ready_percent = 85;

    // six IDs on one pair of buckets in each bank pair: the fifth and sixth go to the stash
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 6; k++) begin
        int id = bucket_mate(p == 0 ? 10'h2A4 : 10'h135, p == 0 ? 8'h5B : 8'hC6, 4'(3 + k));
        mates[p].push_back(id);
        send_atom(id, 8'(60 + k), random_velocity(), random_position(box, 100));
      end
    barrier();
    // lookups from both pairs while the stash holds entries, then halo updates of every one
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < 2; p++) begin
          bit [3:0][21:0] probe = '0;
          probe[0] = 22'(mates[p][k]);
          probe[1] = 22'(mates[p][(k + 1) % 6]);
          send_term(probe, 2, 8'd51);
        end
        begin
          bit [3:0][21:0] pair_term = '0;
          pair_term[0] = 22'(mates[0][k]);
          pair_term[1] = 22'(mates[1][5 - k]);
          send_term(pair_term, 2, 8'd52);
        end
      end
      drain_tuples();
      for (int p = 0; p < 2; p++)
        foreach (mates[p][k]) begin
          version_t last = newest(mates[p][k]);
          send_atom(mates[p][k], last.atom_type, random_velocity(), random_position(box, 100));
        end
      barrier();
    end
    foreach (terms[term_id]) begin
      term_t t = terms[term_id];
      bit [7:0] term_type = t.word[TERM_TYPE_LSB +: 8];
      if ((term_type == 8'd51 || term_type == 8'd52) && !t.done)
        fail($sformatf("term %0d (IDs %0d %0d, %0d atoms) on resident atoms, four of them in the stash, gave no tuple",
                       term_id, t.ids[0], t.ids[1], t.atoms));
    end
    expect_reg(REG_ATOMS_RESIDENT, 12, "atoms_resident with four IDs in the stash");
    // deletes from both pairs, the stashed IDs first, then lookups that must all fail
    for (int k = 5; k >= 0; k--)
      for (int p = 0; p < 2; p++)
        send_delete(mates[p][k]);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 0, "atoms_resident after deleting the IDs in the stash");
    for (int k = 0; k < 6; k++)
      for (int p = 0; p < 2; p++) begin
        bit [3:0][21:0] probe = '0;
        probe[0] = 22'(mates[p][k]);
        probe[1] = 22'(mates[1 - p][k]);
        send_term(probe, 2, 8'd53);
      end
    drain_tuples();

    // 1,536 random IDs, with terms on the atoms already settled
    for (int i = 0; i < 1536 + 576; i++) begin
      int id;
      do
        id = int'(random32() & 32'h3F_FFFF);
      while (history.exists(id) || id == 0);
      ensure_atom(id);
      ids.push_back(id);
    end
    for (int chunk = 0; chunk < 12; chunk++) begin
      for (int i = 128 * chunk; i < 128 * (chunk + 1); i++)
        send_atom(ids[i], 8'(1 + i % 50), random_velocity(), random_position(box, 100));
      if (pool.size() >= 4)
        pool_terms(96, 4, 4, 50);
      barrier();
      for (int i = 128 * chunk; i < 128 * (chunk + 1); i++)
        pool.push_back(ids[i]);
    end
    drain_tuples();
    expect_reg(REG_ARRIVALS_DROPPED, 0, "arrivals_dropped at the rating");
    expect_reg(REG_ATOMS_RESIDENT, 1536, "atoms_resident at the rating");
    expect_reg(REG_STATUS, 0, "status at the rating");
    pool_terms(400, 4, 4, 100);
    drain_tuples();

    // past the rating: 576 more, of which at least 64 find no slot
    for (int i = 1536; i < 1536 + 576; i++) begin
      send_atom(ids[i], 8'(1 + i % 50), random_velocity(), random_position(box, 100), 1'b1);
      extra.push_back(ids[i]);
      if (i % 64 == 0)
        pool_terms(32, 4, 4, 100);
    end
    barrier();
    drain_tuples();
    read_reg(REG_ARRIVALS_DROPPED, dropped);
    read_reg(REG_ATOMS_RESIDENT, resident_now);
    expect_reg(REG_STATUS, {31'b0, dropped != 0}, "status after the fill");
    if (dropped < 64)
      fail($sformatf("arrivals_dropped %0d after 2,112 arrivals into 2,048 slots", dropped));
    if (resident_now + dropped != 1536 + 576)
      fail($sformatf("atoms_resident %0d + arrivals_dropped %0d differ from 2,112 arrivals", resident_now, dropped));
    note($sformatf("directory: %0d of 576 arrivals past the rating dropped", dropped));

    // probes with a partner that is surely resident tell which arrivals were kept
    foreach (extra[i]) begin
      bit [3:0][21:0] probe = '0;
      probe[0] = 22'(extra[i]);
      probe[1] = 22'(ids[i % 1536]);
      send_term(probe, 2, 8'd7);
    end
    drain_tuples();
    foreach (terms[term_id])
      if (terms[term_id].word[TERM_TYPE_LSB +: 8] == 8'd7 && terms[term_id].done)
        probe_done[int'(terms[term_id].ids[0])] = 1'b1;
    foreach (extra[i]) begin
      bit done = probe_done.exists(extra[i]);
      settle_maybe(extra[i], done);
      kept += done;
    end
    if (576 - kept != int'(dropped))
      fail($sformatf("%0d probes of the late arrivals failed, arrivals_dropped is %0d", 576 - kept, dropped));

    // the first 1,536 are all still found
    pool_terms(400, 4, 4, 100);
    drain_tuples();

    // status is sticky until written with 1, and the link still takes deletes
    write_reg(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h1, "status after writing bit 1");
    write_reg(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h0, "status after writing 1 to bit 0");
    // every late arrival goes, kept or not, and 600 of the first ones
    for (int i = 0; i < 600; i++)
      send_delete(ids[i]);
    foreach (extra[i])
      send_delete(extra[i]);
    barrier();
    pool.delete();
    for (int i = 0; i < 1536; i++)
      if (resident(ids[i]))
        pool.push_back(ids[i]);
    foreach (extra[i])
      if (resident(extra[i]))
        pool.push_back(extra[i]);
    expect_reg(REG_ATOMS_RESIDENT, resident_count, "atoms_resident after the deletes");
    for (int i = 0; i < 64; i++) begin
      int id = fresh_id();
      send_atom(id, 8'd3, random_velocity(), random_position(box, 100));
      pool.push_back(id);
    end
    barrier();
    pool_terms(300, 2, 4, 100);
  endtask

  // ------------------------------------------------------------------
  // directory fill to the rating
  // ------------------------------------------------------------------

  // The fill draws its IDs and term picks from a generator of its own, so that they are fixed by this
  // source and by +fill_seed alone. The built-in seed gives a hard ID set, on which an engine with one walk
  // per insert runs the stash out and drops arrivals.
  localparam int FILL_SEED = 899;
  localparam int FILL_ATOMS = 1536;
  localparam int FILL_TERMS_FROM = 65;
  localparam int FILL_QUIET_CYCLES = 400;
  localparam int FILL_QUIET_LIMIT = 20000;
  localparam real FILL_WATCHDOG_NS = 40000.0;

  longint unsigned fill_state;

  function automatic longint unsigned fill_random();
    fill_state = fill_state ^ (fill_state << 13);
    fill_state = fill_state ^ (fill_state >> 7);
    fill_state = fill_state ^ (fill_state << 17);
    return fill_state;
  endfunction

  function automatic int fill_below(int limit);
    return int'(fill_random() % longint'(limit));
  endfunction

  int stash_peak = 0;
  bit fill_running = 1'b0;

`ifdef DIRECTORY_WATCH
  // Like the write queue watch this looks inside the block, so only tb/run.sh defines DIRECTORY_WATCH.
  always @(posedge clk_core)
    if (powered && !dut.core_reset && $countones(dut.u_directory.u_engine.stash_valid) > stash_peak)
      stash_peak = $countones(dut.u_directory.u_engine.stash_valid);
`endif

  // The directory sees IDs only, so every arrival is placed at the origin.
  task automatic test_directory_fill();
    box_t box = make_box(32'h0, 32'h0, 32'h0, 32'h0);
    longint first_edge = core_edge;
    int seed = FILL_SEED;
    int ids [$];
    bit drawn [int];
    int base;
    int quiet = 0;
    int import_flits;
    int exported_flits;
    bit [31:0] dropped;
    bit [31:0] resident_now;
    bit [31:0] status;
    void'($value$plusargs("fill_seed=%d", seed));
    fill_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (fill_state == 0)
      fill_state = 64'h9E37_79B9_7F4A_7C15;

    // run limit, until restart_bench
    fill_running = 1'b1;
    fork
      begin
        #(FILL_WATCHDOG_NS);
        if (fill_running)
          stop_run($sformatf("directory_fill: still going after %0.0f ns, waiting for %s", FILL_WATCHDOG_NS,
                             waiting_for));
      end
    join_none

    start_run();
    stash_peak = 0;
    term_valid_percent = 100;
    tuple_ready_percent = 90;

    // distinct IDs over the whole 22-bit range
    while (ids.size() < FILL_ATOMS) begin
      int id = int'(fill_random() % (64'd1 << ID_W));
      if (!drawn.exists(id)) begin
        drawn[id] = 1'b1;
        ids.push_back(id);
      end
    end

    // every ATOM queued at once, so the link sends them as the credits come back
    base = import_packets_sent;
    foreach (ids[i])
      send_atom(ids[i], 8'(1 + i % 50), random_velocity(), random_position(box, 100));

    // a term on earlier IDs behind every second packet from the 65th on
    waiting_for = "the fill's ATOM packets to be sent";
    for (int sent = FILL_TERMS_FROM + 1; sent <= FILL_ATOMS; sent += 2) begin
      bit [3:0][21:0] term_ids = '0;
      int atoms = 2 + fill_below(3);
      while (import_packets_sent - base < sent)
        @(posedge clk_core);
      for (int k = 0; k < atoms; k++) begin
        bit repeated;
        do begin
          term_ids[k] = 22'(ids[fill_below(sent)]);
          repeated = 1'b0;
          for (int j = 0; j < k; j++)
            if (term_ids[j] == term_ids[k])
              repeated = 1'b1;
        end while (repeated);
      end
      send_term(term_ids, atoms, 8'(atoms));
    end

    // wait for a quiet block
    wait_imports_sent();
    waiting_for = "a quiet block after the fill";
    import_flits = link_import_flits;
    exported_flits = export_flits;
    for (int cycle = 0; cycle < FILL_QUIET_LIMIT && quiet < FILL_QUIET_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (imp_credits == IMPORT_CREDITS && term_queue.size() == 0 && !term_driving &&
          link_import_flits == import_flits && export_flits == exported_flits &&
          !(term_valid || tuple_valid || intg_out_valid || intg_wb_valid))
        quiet++;
      else
        quiet = 0;
      import_flits = link_import_flits;
      exported_flits = export_flits;
    end
    waiting_for = "nothing";
    if (quiet < FILL_QUIET_CYCLES)
      stop_run($sformatf("directory_fill: no %0d quiet cycles within %0d after the last packet, %0d of %0d import credits back",
                         FILL_QUIET_CYCLES, FILL_QUIET_LIMIT, imp_credits, IMPORT_CREDITS));

    read_reg(REG_ARRIVALS_DROPPED, dropped);
    read_reg(REG_ATOMS_RESIDENT, resident_now);
    read_reg(REG_STATUS, status);
    if (dropped != 0)
      fail($sformatf("directory_fill: arrivals_dropped reads %0d, expected 0 with %0d distinct arrivals", dropped,
                     FILL_ATOMS));
    if (resident_now != FILL_ATOMS)
      fail($sformatf("directory_fill: atoms_resident reads %0d, expected %0d", resident_now, FILL_ATOMS));
    if (status[0])
      fail($sformatf("directory_fill: status reads %h, bit 0 shows a dropped arrival", status));
`ifdef DIRECTORY_WATCH
    $display("DIRECTORY_FILL ids %0d dropped %0d resident %0d status %0h seed %0d stash_max %0d cycles %0d", FILL_ATOMS,
             dropped, resident_now, status, seed, stash_peak, core_edge - first_edge);
`else
    $display("DIRECTORY_FILL ids %0d dropped %0d resident %0d status %0h seed %0d cycles %0d", FILL_ATOMS, dropped,
             resident_now, status, seed, core_edge - first_edge);
`endif
  endtask

  // ------------------------------------------------------------------
  // core reset alone
  // ------------------------------------------------------------------

  // Bits 127:96 of an ATOM's second flit are ignored. We fill them so that a link that lost its framing
  // would read the flit as a CFG_WRITE of box_lo_x.
  function automatic bit [95:0] trap_position(bit [95:0] position);
    position[39:32] = REG_BOX_LO_X;
    return position;
  endfunction

  function automatic void send_trap_atom(int id, bit [95:0] position);
    packet_t p;
    p.flit0 = atom_flit0(22'(id), 8'd4, random_velocity());
    p.flit1 = {OP_CFG_WRITE, 28'b0, trap_position(position)};
    p.two = 1'b1;
    p.maybe = 1'b0;
    p.ghost = 1'b0;
    p.tag = 0;
    p.check = 0;
    p.value = '0;
    import_queue.push_back(p);
  endfunction

  task automatic wait_term_ready_after_sweep();
    longint start = core_edge;
    for (int cycle = 0; cycle < SWEEP_CYCLES + 200 && !term_ready; cycle++)
      @(posedge clk_core);
    if (!term_ready)
      fail("term_ready did not rise after the reset sweep");
    else
      note($sformatf("term_ready rose %0d cycles after the core reset ended", core_edge - core_release_edge + 1));
  endtask

  task automatic test_core_reset();
    box_t box = make_box(32'h4000_0000, 32'h4000_0000, 32'h4000_0000, 32'h0FFF_FFFF);
    bit [3:0][21:0] ids = '0;
    bit [31:0] value;
    bit half_sent = 1'b0;
    int first_arrival = 777;
    start_run();
    set_box(box);
    load_atoms(64, 100, 3, box, 90);
    barrier();

    // reset in the middle of terms and a half-received ATOM
    term_valid_percent = 90;
    tuple_ready_percent = 60;
    term_traffic(2, 4, 20);
    wait_core(120);
    import_hold_second = 1'b1;
    send_trap_atom(50000, box.lo);
    for (int cycle = 0; cycle < 2000 && !(import_busy && import_flit == 1); cycle++)
      @(posedge clk_core);
    wait_core(4);
    // The reset falls before an edge that transfers a term and a tuple, which are ordinary transfers. A
    // stall of tuple_ready first fills the assembly buffer with finished tuples, which then leave one an
    // edge, so with the next term queued the void edge that follows transfers a term and a tuple again.
    // The two outputs must drop at that edge.
    tuple_ready_percent = 0;
    wait_core(40);
    term_valid_percent = 100;
    tuple_ready_percent = 100;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk_core);
      if (term_valid && term_ready && tuple_valid && tuple_ready && term_queue.size() > 0)
        break;
    end
    if (!(term_valid && term_ready && tuple_valid && tuple_ready))
      fail("core_reset: no edge that transfers a term and a tuple before the first reset");
    assert_core_reset(1'b1);
    wait_core(2);
    stop_term_traffic();
    term_queue.delete();
    wait_core(4);
    if (first_edge_terms == 0 || first_edge_tuples == 0)
      fail($sformatf("core_reset: %0d terms and %0d tuples transferred at the first edge after rst_core_n fell, expected one each",
                     first_edge_terms, first_edge_tuples));
    if (void_terms == 0 || void_tuples == 0)
      fail($sformatf("core_reset: %0d terms and %0d tuples transferred at the void edge of the reset, expected one each",
                     void_terms, void_tuples));
    import_hold_second = 1'b0;
    // flits keep coming in reset, are discarded whole, and their credits return
    for (int i = 0; i < 12; i++)
      send_trap_atom(51000 + i, box.lo);
    write_reg(REG_BOX_LO_Y, 32'h1234_5678);
    wait_imports_sent();
    for (int cycle = 0; cycle < 400 && imp_credits != IMPORT_CREDITS; cycle++)
      @(posedge clk_core);
    if (imp_credits != IMPORT_CREDITS)
      fail($sformatf("%0d of %0d import credits back while the core is in reset", imp_credits, IMPORT_CREDITS));

    // the first cycle after the reset: a term and an arrival
    ids[0] = 22'(424242);
    ids[1] = 22'(424243);
    send_term(ids, 2, 8'd1);
    term_valid_percent = 100;
    release_core_reset();
    // The block's own reset synchronizer may still discard a packet that starts this early, so the first
    // arrival is held as a maybe and probed. The one sent eight cycles later must be kept.
    send_atom(first_arrival, 8'd6, random_velocity(), random_position(boxes[0], 100), 1'b1);
    wait_core(8);
    send_atom(first_arrival + 1, 8'd6, random_velocity(), random_position(boxes[0], 100));
    wait_term_ready_after_sweep();
    drain_tuples();
    barrier();
    // The void term leaves no trace: every count belongs to the term accepted after the reset.
    begin
      bit [31:0] accepted;
      bit [31:0] sent;
      bit [31:0] filtered;
      bit [31:0] failed;
      read_reg(REG_TERMS_ACCEPTED, accepted);
      read_reg(REG_TUPLES_SENT, sent);
      read_reg(REG_TERMS_FILTERED, filtered);
      read_reg(REG_TERMS_FAILED, failed);
      if (accepted != 32'(m_terms_accepted) || sent != 32'(m_tuples_sent) || sent + filtered + failed != accepted)
        fail($sformatf("core_reset: after a void term, terms_accepted %0d, tuples_sent %0d, terms_filtered %0d and terms_failed %0d, with %0d terms accepted since the reset",
                       accepted, sent, filtered, failed, m_terms_accepted));
    end
    ids[0] = 22'(first_arrival);
    ids[1] = 22'(first_arrival + 1);
    send_term(ids, 2, 8'd1);
    ids[0] = 22'(101);
    send_term(ids, 2, 8'd1);
    drain_tuples();
    begin
      bit kept = 1'b0;
      foreach (terms[term_id])
        if (terms[term_id].ids[0] == 22'(first_arrival) && terms[term_id].done)
          kept = 1'b1;
      settle_maybe(first_arrival, kept);
      note($sformatf("core_reset: the ATOM packet sent in the first cycle after the release was %s", kept ?
                     "processed" : "discarded"));
    end
    expect_reg(REG_BOX_LO_X, 0, "box_lo_x after a core reset with a half-received packet");
    expect_reg(REG_BOX_LO_Y, 0, "box_lo_y after a CFG_WRITE sent during the core reset");

    // reset while an ATOM export is half sent: the export side finishes it and then stays quiet
    set_box(box);
    load_atoms(16, 200, 1, box, 100);
    barrier();
    wait_export_credits();
    credit_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(issue_read(REG_STEPS, 1, 0));
    for (int cycle = 0; cycle < 4000 && reads.size() > 0; cycle++)
      @(posedge clk_core);
    wb_hold = 1'b1;
    export_percent = 100;
    term_queue.push_back(marker_word());
    send_step();
    for (int cycle = 0; cycle < 4000 && !(stream_total > 0 && stream_seen == stream_total); cycle++)
      @(posedge clk_core);
    // one writeback only, which leaves the box, so its ATOM export has one credit for two flits
    begin
      writeback_t only = wb_queue[0];
      wb_queue.delete();
      wb_queue.push_back(only);
      wb_hold = 1'b0;
    end
    for (int cycle = 0; cycle < 2000 && !export_second; cycle++)
      @(posedge clk_core);
    if (export_second) begin
      half_sent = 1'b1;
      wait_core(10);
      assert_core_reset();
      wb_hold = 1'b1;
      wait_core(20);
      credit_hold = 1'b0;
      for (int cycle = 0; cycle < 400 && export_second; cycle++)
        @(posedge clk_core);
      if (export_second)
        fail("the ATOM export started before the core reset was not finished");
    end else begin
      // The block may wait for two credits before it starts an ATOM. Then nothing is half sent.
      note("core_reset: the ATOM export did not start on one credit, so the reset meets no half-sent packet");
      credit_hold = 1'b0;
      for (int cycle = 0; cycle < 2000 && expected_exports.size() > 0; cycle++)
        @(posedge clk_core);
      assert_core_reset();
      wb_hold = 1'b1;
    end
    begin
      int flits = export_flits;
      wait_core(300);
      if (export_flits != flits)
        fail("export flits sent while the core is in reset");
    end
    wb_hold = 1'b0;
    export_percent = 5;
    release_core_reset();
    wait_term_ready_after_sweep();
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 0, "atoms_resident after the second core reset");
    expect_reg(REG_STEPS, 0, "steps after the second core reset");

    // normal work again
    pool.delete();
    set_box(box);
    load_atoms(32, 300, 1, box, 90);
    barrier();
    pool_terms(200, 2, 4, 20);
    drain_tuples();
    run_step(2, 1, 1, 1'b0);

    // Reset in the middle of stream-out, before an edge that transfers a record while intg_wb_ready is high
    // and no writeback is offered. The record is an ordinary transfer, and its writeback is offered at once,
    // so the void edge transfers it together with the next record.
    out_ready_percent = 100;
    wb_valid_percent = 100;
    wb_delay_max = 0;
    export_percent = 0;
    term_queue.push_back(marker_word());
    send_step();
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk_core);
      if (intg_out_valid && intg_out_ready && intg_wb_ready && !intg_wb_valid)
        break;
    end
    if (!(intg_out_valid && intg_out_ready && intg_wb_ready && !intg_wb_valid))
      fail("core_reset: no edge that transfers a record with intg_wb_ready high and no writeback during stream-out");
    assert_core_reset(1'b1);
    wait_core(6);
    if (first_edge_records == 0)
      fail("core_reset: no record transferred at the first edge after rst_core_n fell");
    if (void_records == 0 || void_writebacks == 0)
      fail($sformatf("core_reset: %0d records and %0d writebacks transferred at the void edge of the reset, expected one each",
                     void_records, void_writebacks));
    wait_core(20);
    release_core_reset();
    wait_term_ready_after_sweep();
    barrier();
    // the bench must not offer the void writeback again
    if (intg_wb_valid || wb_queue.size() > 0)
      fail("core_reset: the integrator offers a writeback after a reset in stream-out");
    expect_reg(REG_ATOMS_RESIDENT, 0, "atoms_resident after a reset in stream-out");
    expect_reg(REG_STEPS, 0, "steps after a reset in stream-out");
    wb_delay_max = 8;
    export_percent = 5;
    pool.delete();
    set_box(box);
    load_atoms(32, 350, 1, box, 90);
    barrier();
    pool_terms(50, 2, 4, 20);
    drain_tuples();
    run_step(2, 1, 1, 1'b0);

    // Reset in stream-out before an edge that transfers a writeback while the integrator holds back a record.
    // The writeback is an ordinary transfer, and the record must still be offered at the void edge.
    begin
      int writebacks = first_edge_writebacks;
      bit [191:0] record;
      bit found = 1'b0;
      out_ready_percent = 100;
      wb_valid_percent = 100;
      wb_delay_max = 0;
      export_percent = 0;
      term_queue.push_back(marker_word());
      send_step();
      for (int cycle = 0; cycle < 4000 && !found; cycle++) begin
        @(negedge clk_core);
        found = intg_wb_valid && intg_wb_ready && intg_out_valid;
      end
      if (!found)
        fail("core_reset: no edge that transfers a writeback while a record is offered during stream-out");
      record = intg_out_data;
      // Stream-out keeps a writeback waiting while it holds back a record, so the record is held back only
      // from the edge of the reset on.
      out_ready_percent = 0;
      intg_out_ready = 1'b0;
      assert_core_reset(1'b1);
      @(negedge clk_core);
      if (!intg_out_valid || intg_out_data != record)
        fail($sformatf("core_reset: after a writeback at the first edge, intg_out_valid %b at the void edge, expected the record held back since before the reset (atom %0d)",
                       intg_out_valid, record[REC_ID_LSB +: ID_W]));
      wait_core(6);
      if (first_edge_writebacks == writebacks)
        fail("core_reset: no writeback transferred at the first edge after rst_core_n fell");
      out_ready_percent = 100;
      wait_core(20);
      release_core_reset();
      wait_term_ready_after_sweep();
      barrier();
      if (intg_wb_valid || wb_queue.size() > 0)
        fail("core_reset: the integrator offers a writeback after a reset that took one at its first edge");
      expect_reg(REG_ATOMS_RESIDENT, 0, "atoms_resident after a reset that took a writeback at its first edge");
      expect_reg(REG_ATOMS_EXPORTED, 0, "atoms_exported after a reset that took a writeback at its first edge");
      expect_reg(REG_STEPS, 0, "steps after a reset that took a writeback at its first edge");
    end
    wb_delay_max = 8;
    export_percent = 5;
    pool.delete();
    set_box(box);
    load_atoms(32, 450, 1, box, 90);
    barrier();
    pool_terms(50, 2, 4, 20);
    drain_tuples();
    run_step(2, 1, 1, 1'b0);

    // a core reset in test mode, where the pins drive the resets without the synchronizers,
    // with terms in flight and answers waiting in the export FIFO for credits
    refresh_pool();
    wait_export_credits();
    credit_hold = 1'b1;
    for (int i = 0; i < 10; i++)
      void'(issue_read(REG_BOX_LO_Z, 1, box.lo[2]));
    term_valid_percent = 90;
    tuple_ready_percent = 60;
    term_traffic(2, 4, 20);
    wait_core(300);
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_core(4);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk_core);
      if (term_ready && tuple_valid)
        break;
    end
    if (!(term_ready && tuple_valid))
      note("core_reset: no cycle with term_ready and tuple_valid both high before the test-mode reset");
    assert_core_reset(1'b1);
    stop_term_traffic();
    term_queue.delete();
    wait_core(20);
    credit_hold = 1'b0;
    begin
      int flits = export_flits;
      wait_core(300);
      if (export_flits != flits)
        fail("export flits sent while the core is in reset in test mode");
    end
    release_core_reset();
    wait_core(8);
    @(negedge clk_core);
    test_mode = 1'b0;
    wait_term_ready_after_sweep();
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 0, "atoms_resident after a core reset in test mode");
    expect_reg(REG_STEPS, 0, "steps after a core reset in test mode");
    expect_reg(REG_BOX_LO_X, 0, "box_lo_x after a core reset in test mode");

    // normal work after it
    pool.delete();
    set_box(box);
    load_atoms(32, 400, 1, box, 90);
    barrier();
    pool_terms(100, 2, 4, 20);
    note($sformatf("core_reset: first-edge transfers of %0d terms, %0d tuples, %0d records and %0d writebacks at %0d reset edges",
                   first_edge_terms, first_edge_tuples, first_edge_records, first_edge_writebacks,
                   first_edge_transfers));
    note($sformatf("core_reset: void transfers of %0d terms, %0d tuples, %0d records and %0d writebacks at %0d reset edges",
                   void_terms, void_tuples, void_records, void_writebacks, void_transfers));
  endtask

  // ------------------------------------------------------------------
  // network reset alone
  // ------------------------------------------------------------------

  task automatic test_net_reset();
    box_t box = make_box(32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h0FFF_FFFF);
    int flits;
    bit [31:0] value;
    start_run();
    set_box(box);
    load_atoms(64, 300, 1, box, 90);
    barrier();

    // link traffic that may be lost: reads of a fixed register and halo updates that change nothing
    term_valid_percent = 90;
    tuple_ready_percent = 80;
    credit_delay_max = 10;
    term_traffic(2, 4, 20);
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) begin
        void'(issue_read(REG_BOX_LO_X, 1, box.lo[0]));
      end else begin
        int id = pool[random_below(pool.size())];
        version_t last = newest(id);
        send_atom(id, last.atom_type, last.velocity, last.position);
      end
    end
    wait_core(40);
    assert_net_reset();
    wait_core(30);
    release_net_reset();

    // first cycle after release: eight flits on the eight credits, while we hold the export credits
    credit_hold = 1'b1;
    flits = export_flits;
    import_queue.delete();
    // These read another register than the reads that the reset may have lost, so answers pair up.
    void'(issue_read(REG_ATOMS_RESIDENT, 1, 64));
    for (int i = 1; i < 8; i++)
      void'(issue_read(REG_BOX_LO_Y, 1, box.lo[1]));
    wait_core(400);
    if (export_flits - flits != EXPORT_CREDITS)
      fail($sformatf("%0d export flits on %0d credits after the network reset", export_flits - flits,
                     EXPORT_CREDITS));
    credit_hold = 1'b0;
    wait_core(200);
    foreach (reads[i])
      if (!reads[i].lossy)
        fail($sformatf("CFG_READ of %h sent after the network reset was not answered", reads[i].address));
    if (imp_credits != IMPORT_CREDITS)
      fail($sformatf("%0d of %0d import credits back after the burst that followed the network reset",
                     imp_credits, IMPORT_CREDITS));
    reads.delete();

    // exports made while the link is in reset wait in the core
    stop_term_traffic();
    drain_tuples();
    export_percent = 40;
    wb_hold = 1'b1;
    term_queue.push_back(marker_word());
    send_step();
    begin
      int tag = issue_read(REG_STATUS);
      wait_read(tag, value);
    end
    for (int cycle = 0; cycle < 4000 && stream_seen != stream_total; cycle++)
      @(posedge clk_core);
    assert_net_reset();
    wb_hold = 1'b0;
    for (int cycle = 0; cycle < 4000 && (wb_queue.size() > 0 || writebacks_owed > 0); cycle++)
      @(posedge clk_core);
    wait_core(100);
    if (expected_exports.size() == 0)
      fail("bench: no atom left the box during the network reset");
    release_net_reset();
    finish_step();

    // Reset in a burst of CFG_DATA answers. The answers fill the export FIFO while the bench holds the export
    // credits, and the reset falls just after the first flit on the returned credits. A credit returned in that
    // cycle still counts, so the block holds a credit and a packet at every edge up to the void edge, sends at
    // the first edge after rst_net_n falls, and must stop at the void edge.
    wait_export_credits();
    credit_hold = 1'b1;
    credit_delay_max = 0;
    flits = export_flits;
    for (int i = 0; i < 12; i++)
      void'(issue_read(REG_BOX_LO_X, 1, box.lo[0]));
    wait_imports_sent();
    for (int cycle = 0; cycle < 400 && export_flits - flits < EXPORT_CREDITS; cycle++)
      @(posedge clk_core);
    wait_core(100);
    if (export_flits - flits != EXPORT_CREDITS)
      fail($sformatf("net_reset: %0d export flits on %0d credits before the burst", export_flits - flits,
                     EXPORT_CREDITS));
    credit_hold = 1'b0;
    for (int cycle = 0; cycle < 100 && !exp_valid; cycle++)
      @(negedge clk_net);
    assert_net_reset(1'b1);
    @(negedge clk_net);
    if (!exp_valid)
      fail("net_reset: no export flit at the first clk_net edge after rst_net_n fell, so the reset met no burst");
    wait_core(30);
    release_net_reset();
    credit_delay_max = 10;
    wait_core(400);
    reads.delete();
    refresh_pool();
    pool_terms(200, 2, 4, 20);
  endtask

  // ------------------------------------------------------------------
  // deletes of atoms named by terms in flight
  // ------------------------------------------------------------------

  task automatic test_inflight_delete();
    box_t box = make_box(32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    int victims [$];
    start_run();
    load_atoms(128, 700, 1, box, 100);
    barrier();
    term_valid_percent = 95;
    tuple_ready_percent = 75;
    for (int round = 0; round < 10; round++) begin
      pool_terms(120, 2, 4, 30);
      wait_core(20 + 5 * round);
      victims.delete();
      // delete atoms named by the queued terms
      for (int i = 0; i < 8 && i < term_queue.size(); i++) begin
        int id = int'(term_queue[i + 2 < term_queue.size() ? i + 2 : i][21:0]);
        if (resident(id)) begin
          send_delete(id);
          victims.push_back(id);
        end
      end
      // a fresh atom takes a freed slot, and half the victims come back with new positions
      for (int i = 0; i < 4; i++) begin
        int id = fresh_id();
        send_atom(id, 8'd77, random_velocity(), random_position(box, 100));
        pool.push_back(id);
      end
      foreach (victims[i])
        if (i % 2 == 0)
          send_atom(victims[i], 8'd55, random_velocity(), random_position(box, 100));
      wait_terms_taken();
      drain_tuples();
      barrier();
      // after the barrier the window must not hand out an old slot
      foreach (victims[i]) begin
        bit [3:0][21:0] ids = '0;
        ids[0] = 22'(victims[i]);
        ids[1] = 22'(pool[random_below(pool.size())]);
        if (ids[1] == ids[0])
          ids[1] = 22'(pool[0] == victims[i] ? pool[1] : pool[0]);
        send_term(ids, 2, 8'd8);
      end
      drain_tuples();
    end

    // Directory writes cancel window entries whose IDs share their low ten bits, also in the cycle in which
    // a lookup returns. Lookups of pair 0 stream through column 0 of the window while arrivals and deletes
    // of pair 1 write IDs with the same low bits.
    begin
      int streamed [$];
      int visitor = 0;
      for (int k = 0; k < 8; k++) begin
        streamed.push_back((32'h40 + k) << 11 | 32'h400 | 32'h2B5);
        send_atom(streamed[k], 8'd66, random_velocity(), random_position(box, 100));
      end
      barrier();
      term_valid_percent = 100;
      tuple_ready_percent = 100;
      for (int round = 0; round < 8; round++) begin
        for (int n = 0; n < 48; n++) begin
          bit [3:0][21:0] ids = '0;
          ids[0] = 22'(streamed[n % 8]);
          ids[1] = 22'(streamed[(n + 1) % 8]);
          send_term(ids, 2, 8'd67);
        end
        wait_core(4 + round);
        for (int m = 0; m < 6; m++) begin
          int id = (32'h80 + visitor) << 11 | 32'h2B5;
          visitor++;
          send_atom(id, 8'd68, random_velocity(), random_position(box, 100));
          send_delete(id);
        end
        wait_terms_within(2000, "window cancels");
        drain_tuples();
      end
    end

    // The same with every window entry and both lanes: four-atom terms of 32 IDs that share their low ten
    // bits, with ID bit 10 picking the lane, keep both lanes busy in all four columns, and each directory
    // write of a visitor with those low bits cancels every entry. Visitors alternate bit 10 as well: the
    // engine's read and write hold one bank pair, so only a write to the other pair can meet a result.
    begin
      int shared [$];
      int visitor = 0;
      for (int k = 0; k < 32; k++) begin
        shared.push_back((32'hC0 + k) << 10 | 32'h1A7);
        send_atom(shared[k], 8'd69, random_velocity(), random_position(box, 100));
      end
      barrier();
      term_valid_percent = 100;
      tuple_ready_percent = 100;
      for (int round = 0; round < 24; round++) begin
        for (int n = 0; n < 64; n++) begin
          bit [3:0][21:0] ids = '0;
          int pick [$];
          while (pick.size() < 4) begin
            int id = shared[random_below(32)];
            if (!(id inside {pick}))
              pick.push_back(id);
          end
          foreach (pick[k])
            ids[k] = 22'(pick[k]);
          send_term(ids, 4, 8'd70);
        end
        wait_core(3 + round % 8);
        for (int m = 0; m < 8; m++) begin
          int id = (32'h140 + visitor) << 10 | 32'h1A7;
          visitor++;
          send_atom(id, 8'd71, random_velocity(), random_position(box, 100));
          send_delete(id);
        end
        wait_terms_within(2000, "window cancels on both lanes");
        drain_tuples();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // latency of conflict-free terms, whole-axis box, box edges and wrap
  // ------------------------------------------------------------------

  function automatic bit [95:0] edge_point(box_t box, bit [31:0] x);
    return {box.lo[2] + (box.size_m1[2] >> 1), box.lo[1] + (box.size_m1[1] >> 1), x};
  endfunction

  task automatic edge_pair(int id_a, int id_b, bit [95:0] a, bit [95:0] b);
    bit [3:0][21:0] ids = '0;
    send_atom(id_a, 8'd11, random_velocity(), a);
    send_atom(id_b, 8'd12, random_velocity(), b);
    barrier();
    ids[0] = 22'(id_a);
    ids[1] = 22'(id_b);
    send_term(ids, 2, 8'd20);
    // the same centre with the reference atom swapped
    ids[0] = 22'(id_b);
    ids[1] = 22'(id_a);
    send_term(ids, 2, 8'd21);
    drain_tuples();
  endtask

  task automatic test_latency_box();
    box_t full = make_box(32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    box_t box;
    bit [31:0] lo;
    bit [31:0] size_m1;
    int id = 3000;
    start_run();
    // the reset box spans every axis
    load_atoms(64, 2000, 1, full, 100);
    barrier();
    tuple_ready_percent = 100;
    term_valid_percent = 100;
    pool_terms(300, 2, 4, 60);
    drain_tuples();

    // conflict-free terms: four consecutive IDs in four banks, all resolved in the reuse window
    for (int group = 0; group < 8; group++) begin
      bit [3:0][21:0] ids = '0;
      for (int k = 0; k < 4; k++)
        ids[k] = 22'(2000 + 8 * group + k);
      send_term(ids, 4, TYPE_DIHEDRAL);
      drain_tuples();
      wait_core(40);
      send_term(ids, 4, TYPE_DIHEDRAL, 1'b1);
      drain_tuples();
      wait_core(40);
    end
    if (probe_count != 8)
      fail($sformatf("%0d of 8 conflict-free terms gave a tuple", probe_count));
    $display("FIGURE latency_cycles %0d", probe_latency_max);

    // a small box, then back to whole axes with another lower bound
    box = make_box(32'h1000_0000, 32'h2000_0000, 32'h3000_0000, 32'h0000_FFFF);
    set_box(box);
    pool_terms(100, 2, 4, 60);
    drain_tuples();
    box = make_box(32'h8765_4321, 32'h1111_1111, 32'hFEDC_BA98, 32'hFFFF_FFFF);
    set_box(box);
    pool_terms(200, 2, 4, 60);
    drain_tuples();

    // box edges: lower bound inclusive, upper bound exclusive, centres rounded down
    lo = 32'h4000_0000;
    size_m1 = 32'h00FF_FFFF;
    box = make_box(lo, 32'h4000_0000, 32'h4000_0000, size_m1);
    set_box(box);
    edge_pair(id, id + 1, edge_point(box, lo - 2), edge_point(box, lo + 2));
    edge_pair(id + 2, id + 3, edge_point(box, lo - 1), edge_point(box, lo + 2));
    edge_pair(id + 4, id + 5, edge_point(box, lo + 2), edge_point(box, lo - 1));
    edge_pair(id + 6, id + 7, edge_point(box, lo + 1), edge_point(box, lo - 2));
    edge_pair(id + 8, id + 9, edge_point(box, lo + size_m1 - 1), edge_point(box, lo + size_m1 + 1));
    edge_pair(id + 10, id + 11, edge_point(box, lo + size_m1), edge_point(box, lo + size_m1 + 2));
    edge_pair(id + 12, id + 13, edge_point(box, lo + size_m1 + 1), edge_point(box, lo + size_m1 - 1));
    // the same edges on y and z
    for (int axis = 1; axis < 3; axis++) begin
      bit [95:0] a = edge_point(box, lo + 5);
      bit [95:0] b = a;
      a[32 * axis +: 32] = box.lo[axis] + box.size_m1[axis];
      b[32 * axis +: 32] = box.lo[axis] + box.size_m1[axis] + 2;
      edge_pair(id + 20 + 2 * axis, id + 21 + 2 * axis, a, b);
      a[32 * axis +: 32] = box.lo[axis] - 1;
      b[32 * axis +: 32] = box.lo[axis];
      edge_pair(id + 30 + 2 * axis, id + 31 + 2 * axis, a, b);
    end

    // the worked example across the periodic wrap
    box = make_box(32'h0, 32'h4000_0000, 32'h4000_0000, 32'h0000_00FF);
    box.size_m1[1] = 32'h00FF_FFFF;
    box.size_m1[2] = 32'h00FF_FFFF;
    set_box(box);
    edge_pair(id + 40, id + 41, edge_point(box, 32'hFFFF_FFF0), edge_point(box, 32'h0000_0010));
    box.lo[0] = 32'h100;
    set_box(box);
    edge_pair(id + 42, id + 43, edge_point(box, 32'hFFFF_FFF0), edge_point(box, 32'h0000_0010));
    // a box that wraps around zero
    box.lo[0] = 32'hFFFF_FF00;
    box.size_m1[0] = 32'h0000_01FF;
    set_box(box);
    edge_pair(id + 44, id + 45, edge_point(box, 32'hFFFF_FF00), edge_point(box, 32'h0000_00FF));
    edge_pair(id + 46, id + 47, edge_point(box, 32'h0000_00F0), edge_point(box, 32'h0000_0110));
    edge_pair(id + 48, id + 49, edge_point(box, 32'hFFFF_FEF0), edge_point(box, 32'hFFFF_FF0E));

    // unknown IDs and every atom count
    for (int n = 0; n < 20; n++) begin
      bit [3:0][21:0] ids = '0;
      int atoms = 2 + n % 3;
      for (int k = 0; k < atoms; k++)
        ids[k] = 22'(pool[random_below(pool.size())]);
      ids[random_below(atoms)] = 22'(600000 + n);
      send_term(ids, atoms, 8'd30);
    end
    drain_tuples();

    // box edges in stream-out and writeback, with bounds whose lower halves carry into the upper ones
    box = make_box(32'h7FFF_C000, 32'hFFFE_F000, 32'h1234_8000, 32'h0);
    box.size_m1[0] = 32'h0001_4000;
    box.size_m1[1] = 32'h0000_1000;
    box.size_m1[2] = 32'h0000_8000;
    set_box(box);
    for (int axis = 0; axis < 3; axis++) begin
      bit [95:0] centre;
      bit [95:0] point;
      bit [31:0] high = box.lo[axis] + box.size_m1[axis];
      int first = id + 60 + 4 * axis;
      for (int a = 0; a < 3; a++)
        centre[32 * a +: 32] = box.lo[a] + (box.size_m1[a] >> 1);
      // the last point inside goes out by one in its writeback, the first point inside moves to the last
      point = centre;
      point[32 * axis +: 32] = high;
      send_atom(first, 8'd13, random_velocity(), point);
      point[32 * axis +: 32] = high + 1;
      planned_move[first] = point;
      send_atom(first + 1, 8'd14, random_velocity(), point);
      point[32 * axis +: 32] = box.lo[axis];
      send_atom(first + 2, 8'd15, random_velocity(), point);
      point[32 * axis +: 32] = high;
      planned_move[first + 2] = point;
      point[32 * axis +: 32] = box.lo[axis] - 1;
      send_atom(first + 3, 8'd16, random_velocity(), point);
    end
    barrier();
    run_step(0, 0, 0, 1'b0);
    foreach (planned_move[i])
      fail($sformatf("box edges: atom %0d inside the box was not streamed out", i));
    planned_move.delete();
    for (int cycle = 0; cycle < 2000 && expected_exports.size() > 0; cycle++)
      @(posedge clk_core);
    foreach (expected_exports[i])
      fail($sformatf("box edges: atom %0d written back outside the box was not exported", i));

    // whole axes again: every term is kept
    set_box(full);
    pool_terms(200, 2, 4, 80);
  endtask

  // ------------------------------------------------------------------
  // link credits and configuration registers
  // ------------------------------------------------------------------

  task automatic test_link_config();
    box_t box = make_box(32'h1111_0000, 32'h2222_0000, 32'h3333_0000, 32'h0FFF_FFFF);
    bit [31:0] value;
    int flits;
    int tags [$];
    bit [7:0] unlisted [7] = '{8'h06, 8'h07, 8'h09, 8'h0F, 8'h18, 8'h20, 8'hFF};
    start_run();

    // registers: reset values, read back, read-only and unlisted addresses
    expect_reg(REG_BOX_SIZE_M1_X, 32'hFFFF_FFFF, "box_size_m1_x after reset");
    expect_reg(REG_BOX_LO_Z, 32'h0, "box_lo_z after reset");
    for (int n = 0; n < 3; n++) begin
      box_t random_box = make_box(random32(), random32(), random32(), random32());
      random_box.size_m1[1] = random32();
      set_box(random_box);
      for (int axis = 0; axis < 3; axis++) begin
        expect_reg(8'(REG_BOX_LO_X + axis), random_box.lo[axis], "box_lo read back");
        expect_reg(8'(REG_BOX_SIZE_M1_X + axis), random_box.size_m1[axis], "box_size_m1 read back");
      end
    end
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], 32'hDEAD_BEEF);
      expect_reg(unlisted[i], 32'h0, "unlisted address");
    end
    for (int address = REG_TERMS_ACCEPTED; address <= REG_STEPS; address++)
      write_reg(8'(address), 32'h0000_1234);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0, "status after writing ones");
    for (int address = REG_TERMS_ACCEPTED; address <= REG_STEPS; address++)
      expect_reg(8'(address), 32'h0, "read-only counter after a write");

    // packets with unknown opcodes take one flit each, END outside a step does nothing
    send_packet({4'h0, 124'h5}, '0, 1'b0);
    send_packet({4'h8, 124'h3}, '0, 1'b0);
    send_packet({4'hF, 124'h1}, '0, 1'b0);
    send_end();
    expect_reg(REG_STATUS, 32'h0, "status after END outside a step");
    expect_reg(REG_STEPS, 32'h0, "steps after END outside a step");

    set_box(box);
    load_atoms(48, 4000, 1, box, 85);
    barrier();

    // export credits at zero: ten reads with the credits held
    wait_export_credits();
    credit_hold = 1'b1;
    flits = export_flits;
    for (int i = 0; i < 10; i++)
      tags.push_back(issue_read(REG_BOX_LO_Y, 1, box.lo[1]));
    wait_core(600);
    if (export_flits - flits != EXPORT_CREDITS)
      fail($sformatf("%0d CFG_DATA flits on %0d export credits", export_flits - flits, EXPORT_CREDITS));
    credit_hold = 1'b0;
    wait_core(300);
    if (reads.size() != 0)
      fail($sformatf("%0d reads unanswered after the credits came back", reads.size()));
    foreach (tags[i])
      read_values.delete(tags[i]);

    // ATOM exports with the credits held, and intg_out_ready back-pressure
    out_ready_percent = 40;
    out_stall_percent = 5;
    out_stall_length = 60;
    wb_valid_percent = 50;
    export_percent = 40;
    credit_hold = 1'b1;
    fork
      run_step(4, 2, 1, 1'b0);
      begin
        wait_core(1500);
        credit_hold = 1'b0;
      end
    join

    // tuple_ready back-pressure fills the block, and reads during traffic
    refresh_pool();
    tuple_ready_percent = 30;
    tuple_stall_percent = 3;
    tuple_stall_length = 120;
    term_valid_percent = 100;
    credit_delay_max = 30;
    pool_terms(400, 2, 4, 40);
    for (int i = 0; i < 12; i++) begin
      wait_core(60);
      void'(issue_read(i % 2 == 0 ? REG_TERMS_ACCEPTED : REG_TUPLES_SENT, 2));
    end
    drain_tuples();
    out_ready_percent = 100;
    out_stall_percent = 0;
    credit_delay_max = 4;

    // export FIFO full at every read pointer: credits come back one at a time at irregular gaps,
    // and the answers name three registers in turn so that a lost or repeated one shows
    wait_export_credits();
    credit_hold = 1'b1;
    for (int i = 0; i < 48; i++)
      void'(issue_read(8'(REG_BOX_LO_X + i % 3), 1, box.lo[i % 3]));
    wait_core(200);
    for (int i = 0; i < 48; i++) begin
      repeat (random_below(24)) @(negedge clk_net);
      @(negedge clk_net);
      credit_hold = 1'b0;
      @(negedge clk_net);
      credit_hold = 1'b1;
    end
    credit_hold = 1'b0;
    wait_core(300);
    if (reads.size() != 0)
      fail($sformatf("%0d reads unanswered after the credits came back one at a time", reads.size()));
    reads.delete();
  endtask

  // ------------------------------------------------------------------
  // random mix
  // ------------------------------------------------------------------

  task automatic test_random();
    box_t box;
    int halo [$];
    int rounds = 8;
    box = make_box(random32(), random32(), random32(), 32'h00FF_FFFF << random_below(6));
    start_run();
    set_box(box);
    load_atoms(160 + random_below(100), 10000 + random_below(1000), 1 + random_below(3), box, 80);
    barrier();
    for (int round = 0; round < rounds; round++) begin
      int action = random_below(6);
      term_valid_percent = 40 + random_below(61);
      tuple_ready_percent = 30 + random_below(71);
      tuple_stall_percent = random_below(3);
      tuple_stall_length = 40;
      out_ready_percent = 40 + random_below(61);
      wb_valid_percent = 40 + random_below(61);
      wb_delay_max = random_below(20);
      export_percent = random_below(15);
      import_gap_percent = random_below(50);
      credit_delay_max = random_below(20);
      term_traffic(2, 4, random_below(50));
      wait_core(100 + random_below(200));
      case (action)
        0, 1: begin
          run_step(random_below(8), random_below(4), random_below(3), chance(20));
          refresh_pool();
        end
        2: begin
          // halo updates, arrivals and deletes against the gathers
          for (int i = 0; i < 20; i++) begin
            int id = pool[random_below(pool.size())];
            version_t last = newest(id);
            if (!last.present)
              send_atom(id, 8'd9, random_velocity(), random_position(box, 80));
            else if (chance(70))
              send_atom(id, last.atom_type, random_velocity(), random_position(box, 80));
            else
              send_delete(id);
          end
        end
        3: begin
          for (int i = 0; i < 6; i++)
            void'(issue_read(chance(50) ? REG_TERMS_ACCEPTED : REG_TUPLES_SENT, 2));
        end
        4: begin
          // unknown IDs
          for (int n = 0; n < 10; n++) begin
            bit [3:0][21:0] ids = '0;
            int atoms = 2 + random_below(3);
            for (int k = 0; k < atoms; k++)
              ids[k] = 22'(pool[random_below(pool.size())]);
            ids[random_below(atoms)] = 22'(3000000 + random_below(100000));
            send_term(ids, atoms, 8'd40);
          end
        end
        default: begin
          // a new box, written while no step runs
          stop_term_traffic();
          drain_tuples();
          for (int axis = 0; axis < 3; axis++)
            box.lo[axis] = box.lo[axis] + random_signed(box.size_m1[axis] >> 2);
          set_box(box);
        end
      endcase
      wait_core(200 + random_below(300));
      stop_term_traffic();
      if (chance(50))
        drain_tuples();
    end
    run_step(4, 2, 2, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // an atom that leaves the box stays as a halo copy
  // ------------------------------------------------------------------

  function automatic bit [95:0] tuple_atom(int term_id, int k);
    return tuple_words[term_id][ATOM_W * k +: 96];
  endfunction

  // A bond whose centre stays in the box must still find the atom that left it.
  task automatic test_halo_export();
    box_t box = make_box(32'd0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    bit [3:0][21:0] ids = '0;
    int id_a = 60001;
    int id_b = 60002;
    bit [95:0] a_start = {32'h0000_5000, 32'h0000_5000, 32'd99};
    bit [95:0] b_start = {32'h0000_5000, 32'h0000_5000, 32'd95};
    bit [95:0] a_moved = {32'h0000_5000, 32'h0000_5000, 32'd101};
    int forward;
    int backward;
    box.size_m1[0] = 32'd99;
    start_run();
    set_box(box);
    send_atom(id_a, 8'd6, random_velocity(), a_start);
    send_atom(id_b, 8'd7, random_velocity(), b_start);
    barrier();
    ids[0] = 22'(id_a);
    ids[1] = 22'(id_b);
    send_term(ids, 2, TYPE_BOND);
    drain_tuples();

    // A moves from 99 to 101 and is exported, B stays at 95
    export_percent = 0;
    planned_move[id_a] = a_moved;
    planned_move[id_b] = b_start;
    run_step(0, 0, 0, 1'b0);
    barrier();
    expect_reg(REG_ATOMS_EXPORTED, 1, "halo_export: atoms_exported after A left the box");
    expect_reg(REG_ATOMS_RESIDENT, 2, "halo_export: atoms_resident after A left the box");

    // the bond is centred at 98 both ways round, so this node keeps it
    send_term(ids, 2, TYPE_BOND);
    forward = last_term_id;
    ids[0] = 22'(id_b);
    ids[1] = 22'(id_a);
    send_term(ids, 2, TYPE_BOND);
    backward = last_term_id;
    drain_tuples();
    if (!tuple_words.exists(forward) || !tuple_words.exists(backward))
      fail("halo_export: the bond centred at 98 gave no tuple after A was exported");
    else if (tuple_atom(forward, 0) != a_moved || tuple_atom(backward, 1) != a_moved)
      fail($sformatf("halo_export: the bond returned A at %s and %s, expected %s",
                     position_text(tuple_atom(forward, 0)), position_text(tuple_atom(backward, 1)),
                     position_text(a_moved)));

    // next step: the copy of A lies outside the box and is not streamed
    planned_move[id_b] = b_start;
    run_step(0, 0, 0, 1'b0);
    if (stream_total != 1)
      fail($sformatf("halo_export: %0d home atoms in the step after the export, expected 1", stream_total));

    // A widened box takes A back home. Its record carries the writeback's position and velocity.
    box.size_m1[0] = 32'd199;
    set_box(box);
    planned_move[id_a] = a_moved;
    planned_move[id_b] = b_start;
    run_step(0, 0, 0, 1'b0);
    box.size_m1[0] = 32'd99;
    set_box(box);

    // the neighbour's DELETE is what frees the slot
    send_delete(id_a);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 1, "halo_export: atoms_resident after the DELETE of A");
    send_term(ids, 2, TYPE_BOND);
    drain_tuples();
    expect_reg(REG_TERMS_FAILED, 1, "halo_export: terms_failed after a bond named the deleted A");
  endtask

  // ------------------------------------------------------------------
  // an ATOM for an ID that is already resident
  // ------------------------------------------------------------------

  task automatic test_halo_arrival();
    box_t box = make_box(32'h1000_0000, 32'h1000_0000, 32'h1000_0000, 32'h00FF_FFFF);
    bit [3:0][21:0] ids = '0;
    int halo_id = 7100;
    int partner = 7000;
    bit [95:0] halo_spot = {32'h1080_0000, 32'h1080_0000, 32'h1000_0000 - 32'd16};
    bit [95:0] home_spot = {32'h1080_0000, 32'h1080_0000, 32'h1000_0000 + 32'd32};
    bit [95:0] partner_spot = {32'h1080_0000, 32'h1080_0000, 32'h1000_0000 + 32'd64};
    int term_id;
    start_run();
    set_box(box);

    // the halo atom takes slot 40, after 40 home atoms
    send_atom(partner, 8'd3, random_velocity(), partner_spot);
    pool.push_back(partner);
    load_atoms(39, 7001, 1, box, 100);
    send_atom(halo_id, 8'd21, random_velocity(), halo_spot);
    load_atoms(8, 7040, 1, box, 100);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 49, "halo_arrival: atoms_resident after loading");
    ids[0] = 22'(halo_id);
    ids[1] = 22'(partner);
    send_term(ids, 2, TYPE_BOND);
    drain_tuples();

    // the halo atom moves into the box and its owner exports it here
    send_atom(halo_id, 8'd21, random_velocity(), home_spot);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 49, "halo_arrival: atoms_resident after an ATOM of a resident ID");
    send_term(ids, 2, TYPE_BOND);
    term_id = last_term_id;
    drain_tuples();
    if (!tuple_words.exists(term_id))
      fail("halo_arrival: the bond gave no tuple after the halo update");
    else if (tuple_atom(term_id, 0) != home_spot)
      fail($sformatf("halo_arrival: the bond returned the halo atom at %s, expected the update %s",
                     position_text(tuple_atom(term_id, 0)), position_text(home_spot)));

    // now a home atom, streamed exactly once
    planned_move[halo_id] = home_spot;
    run_step(0, 0, 0, 1'b0);
    if (stream_total != 49)
      fail($sformatf("bench: halo_arrival expected 49 home atoms, the model has %0d", stream_total));

    // an update whatever the position, then the DELETE
    send_atom(halo_id, 8'd21, random_velocity(), halo_spot);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 49, "halo_arrival: atoms_resident after a halo update out of the box");
    send_delete(halo_id);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 48, "halo_arrival: atoms_resident after the DELETE");
    send_term(ids, 2, TYPE_BOND);
    drain_tuples();
    expect_reg(REG_TERMS_FAILED, 1, "halo_arrival: terms_failed after a bond named the deleted atom");

    // a second copy left behind would be streamed here
    run_step(0, 0, 0, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // arrivals and halo updates right behind STEP
  // ------------------------------------------------------------------

  task automatic test_step_arrival();
    box_t box = make_box(32'h2000_0000, 32'h2000_0000, 32'h2000_0000, 32'h00FF_FFFF);
    bit [95:0] position;
    bit [31:0] value;
    start_run();
    set_box(box);
    // home atoms in slots 0 to 63, halo atoms in 64 to 79
    load_atoms(64, 8000, 1, box, 100);
    for (int i = 0; i < 16; i++) begin
      position = random_position(box, 100);
      position[31:0] = box.lo[0] - 32'd100 - 32'(i);
      send_atom(8100 + i, 8'd9, random_velocity(), position);
    end
    barrier();

    // A slow integrator keeps the walk in the home slots while these packets reach the block.
    out_ready_percent = 10;
    export_percent = 0;
    move_range = 32'h100;
    after_step.delete();
    begin
      packet_t p;
      p.flit0 = {OP_DELETE, 102'b0, 22'(8100)};
      p.flit1 = '0;
      p.two = 1'b0;
      p.maybe = 1'b0;
      p.ghost = 1'b0;
      p.tag = 0;
      p.check = 0;
      p.value = '0;
      after_step.push_back(p);
      p.two = 1'b1;
      for (int i = 0; i < 6; i++) begin
        p.flit0 = atom_flit0(22'(8200 + i), 8'd10, random_velocity());
        p.flit1 = {32'b0, random_position(box, 100)};
        after_step.push_back(p);
      end
      for (int i = 14; i < 16; i++) begin
        p.flit0 = atom_flit0(22'(8100 + i), 8'd9, random_velocity());
        p.flit1 = {32'b0, random_position(box, 100)};
        after_step.push_back(p);
      end
    end
    run_step(0, 0, 0, 1'b0);
    if (stream_total != 64)
      fail($sformatf("bench: step_arrival expected 64 home atoms, the model has %0d", stream_total));
    expect_reg(REG_ATOMS_RESIDENT, 64 + 16 - 1 + 6, "step_arrival: atoms_resident after the step");

    // the arrivals and the atoms that moved in are home in the next step
    out_ready_percent = 100;
    run_step(0, 0, 0, 1'b0);
    if (stream_total != 64 + 8)
      fail($sformatf("bench: step_arrival expected 72 home atoms in the second step, the model has %0d",
                     stream_total));
    refresh_pool();
    pool_terms(100, 2, 4, 30);
  endtask

  // ------------------------------------------------------------------
  // the end-of-list marker
  // ------------------------------------------------------------------

  task automatic test_term_marker();
    box_t box = make_box(32'h3000_0000, 32'h3000_0000, 32'h3000_0000, 32'h00FF_FFFF);
    bit [31:0] value;
    int list_start;
    int after_step_count;
    int tag;
    int steps_before;
    start_run();
    set_box(box);
    load_atoms(96, 9000, 1, box, 85);
    barrier();
    export_percent = 10;
    move_range = 32'h0040_0000;

    // STEP comes while the list is still being taken, slowly, because the tuples are held back
    tuple_ready_percent = 15;
    tuple_stall_percent = 4;
    tuple_stall_length = 80;
    term_valid_percent = 100;
    list_start = int'(m_terms_accepted);
    pool_terms(300, 2, 4, 20);
    term_queue.push_back(marker_word());
    waiting_for = "the first terms of the list";
    while (m_terms_accepted - list_start < 40)
      @(posedge clk_core);
    waiting_for = "nothing";
    steps_before = steps_sent;
    send_step();
    for (int i = 0; i < 4; i++) begin
      int id = pool[random_below(pool.size())];
      version_t last = newest(id);
      if (!in_box(last.position, box))
        send_atom(id, last.atom_type, random_velocity(), random_position(box, 30));
    end
    tag = issue_read(REG_STATUS);
    waiting_for = "the STEP packet to be sent";
    while (steps_sent == steps_before)
      @(posedge clk_core);
    waiting_for = "nothing";
    after_step_count = int'(m_terms_accepted);
    wait_read(tag, value);
    if (value[1] != 1'b1)
      fail($sformatf("term_marker: status %h read behind STEP, expected bit 1 set", value));
    after_step_count = int'(m_terms_accepted) - after_step_count;
    note($sformatf("term_marker: %0d terms of the list accepted after STEP was sent", after_step_count));
    if (after_step_count < 100)
      fail($sformatf("term_marker: only %0d terms accepted after STEP, with %0d of the list still queued then",
                     after_step_count, 300 - 40));
    tuple_ready_percent = 60;
    tuple_stall_percent = 0;
    finish_step();
    drain_tuples();

    // the marker before STEP: the next list waits for the step
    refresh_pool();
    tuple_ready_percent = 100;
    pool_terms(40, 2, 4, 20);
    term_queue.push_back(marker_word());
    wait_terms_taken();
    if (!marker_waiting)
      fail("bench: term_marker expected the marker to be accepted");
    pool_terms(20, 2, 4, 20);
    list_start = int'(m_terms_accepted);
    wait_core(300);
    if (int'(m_terms_accepted) != list_start)
      fail($sformatf("term_marker: %0d terms accepted after the marker with no STEP",
                     int'(m_terms_accepted) - list_start));
    expect_reg(REG_STATUS, 32'h0, "term_marker: status with the marker in and no STEP");
    expect_reg(REG_STEPS, 1, "term_marker: steps with the marker in and no STEP");
    steps_before = steps_sent;
    send_step();
    tag = issue_read(REG_STATUS);
    while (steps_sent == steps_before)
      @(posedge clk_core);
    wait_read(tag, value);
    if (value[1] != 1'b1)
      fail($sformatf("term_marker: status %h read behind the STEP that followed the marker", value));
    finish_step();
    wait_terms_taken();
    drain_tuples();
    expect_reg(REG_STEPS, 2, "term_marker: steps after two steps");

    // a core reset forgets a marker, so a later STEP waits for a new one
    term_queue.push_back(marker_word());
    wait_terms_taken();
    assert_core_reset();
    wait_core(4);
    release_core_reset();
    wait_term_ready_after_sweep();
    refresh_pool();
    steps_before = steps_sent;
    send_step();
    tag = issue_read(REG_STEPS);
    wait_core(400);
    if (read_values.exists(tag))
      fail("term_marker: a STEP after a core reset started a step with the marker from before the reset");
    term_queue.push_back(marker_word());
    wait_read(tag, value);
    if (value != 1)
      fail($sformatf("term_marker: steps reads %0d behind the first STEP after a core reset, expected 1", value));
    finish_step();
  endtask

  // ------------------------------------------------------------------
  // DONE after the last ATOM export of each step
  // ------------------------------------------------------------------

  task automatic test_export_done();
    box_t box = make_box(32'h5000_0000, 32'h5000_0000, 32'h5000_0000, 32'h00FF_FFFF);
    int steps_done = 0;
    start_run();
    set_box(box);

    // no home atom: one DONE all the same
    run_step(0, 0, 0, 1'b0);
    steps_done++;

    // every writeback leaves the box, and the exports queue behind held credits
    load_atoms(48, 11000, 1, box, 90);
    barrier();
    export_percent = 100;
    wb_delay_max = 20;
    credit_hold = 1'b1;
    fork
      run_step(0, 0, 0, 1'b0);
      begin
        wait_core(800);
        credit_hold = 1'b0;
      end
    join
    steps_done++;
    expect_reg(REG_ATOMS_EXPORTED, stream_total, "export_done: atoms_exported after a step that exports all");

    // DONE on the import link is ignored, between steps and inside one
    send_packet({OPCODE_DONE, 124'b0}, '0, 1'b0);
    load_atoms(32, 11100, 1, box, 100);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 48 + 32, "export_done: atoms_resident after a DONE on the import link");

    // home atoms, no export, and writebacks that trickle in
    export_percent = 0;
    wb_valid_percent = 20;
    wb_delay_max = 60;
    after_step.delete();
    begin
      packet_t p;
      p.flit0 = {OPCODE_DONE, 124'b0};
      p.flit1 = '0;
      p.two = 1'b0;
      p.maybe = 1'b0;
      p.ghost = 1'b0;
      p.tag = 0;
      p.check = 0;
      p.value = '0;
      after_step.push_back(p);
    end
    run_step(2, 2, 1, 1'b0);
    steps_done++;

    // some exports, with credits that come back late
    export_percent = 30;
    wb_valid_percent = 70;
    wb_delay_max = 8;
    credit_delay_max = 40;
    run_step(2, 2, 1, 1'b0);
    steps_done++;
    credit_delay_max = 4;
    wait_core(200);
    if (dones_received != steps_done)
      fail($sformatf("export_done: %0d DONE packets in %0d steps", dones_received, steps_done));
  endtask

  // ------------------------------------------------------------------
  // network reset with both FIFOs' pointers away from zero
  // ------------------------------------------------------------------

  function automatic void send_ghost(bit [127:0] flit0, bit [127:0] flit1, bit two);
    packet_t p;
    p.flit0 = flit0;
    p.flit1 = flit1;
    p.two = two;
    p.maybe = 1'b0;
    p.ghost = 1'b1;
    p.tag = 0;
    p.check = 0;
    p.value = '0;
    import_queue.push_back(p);
  endfunction

  // One network reset with both FIFOs' pointers at 5 and old flits in every entry. A short pulse ends
  // before the core side could drain stale entries while it still sees the reset.
  task automatic pointer_reset_round(box_t box, int round, bit short_pulse);
    bit [3:0][21:0] ids = '0;
    int flits;
    int ghost_id = 12500 + 10 * round;
    int resident_before = resident_count;

    // answers for a register that is never read again, and box writes that the last one undoes
    for (int i = 0; i < 16; i++)
      void'(issue_read(REG_BOX_SIZE_M1_Y, 1, box.size_m1[1]));
    for (int i = 0; i < 8; i++)
      write_reg(REG_BOX_LO_Y, 32'hBAD0_0000 + 32'(i));
    write_reg(REG_BOX_LO_Y, box.lo[1]);
    barrier();
    while (link_export_packets % 16 != 5) begin
      bit [31:0] value;
      read_reg(REG_BOX_SIZE_M1_Y, value);
    end
    while (link_import_flits % 16 != 5) begin
      write_reg(REG_BOX_LO_Y, box.lo[1]);
      wait_imports_sent();
    end
    wait_core(100);
    if (reads.size() != 0)
      fail($sformatf("net_reset_pointers: %0d reads unanswered before the reset", reads.size()));
    note($sformatf("net_reset_pointers: %0d import flits and %0d export packets since the link came up",
                   link_import_flits, link_export_packets));

    // STEP with no marker holds every later import packet in the block's link buffers
    term_valid_percent = 90;
    tuple_ready_percent = 60;
    term_traffic(2, 4, 20);
    send_step();
    wait_imports_sent();
    wait_core(60);
    write_reg(8'h06, 32'h0);
    send_ghost(atom_flit0(22'(ghost_id), 8'd5, random_velocity()), {32'b0, random_position(box, 100)}, 1'b1);
    send_ghost(cfg_flit(OP_CFG_WRITE, REG_BOX_LO_Y, 32'hDEAD_0000), '0, 1'b0);
    send_ghost(cfg_flit(OP_CFG_READ, REG_BOX_SIZE_M1_Y, 32'h0), '0, 1'b0);
    send_ghost(atom_flit0(22'(ghost_id + 1), 8'd5, random_velocity()), {32'b0, random_position(box, 100)}, 1'b1);
    waiting_for = "the ghost packets to be sent";
    while (import_queue.size() > 0 || import_busy)
      @(posedge clk_core);
    import_hold_second = 1'b1;
    send_ghost(atom_flit0(22'(ghost_id + 2), 8'd5, random_velocity()), {32'b0, random_position(box, 100)}, 1'b1);
    waiting_for = "the last ghost packet to be half sent";
    while (!(import_busy && import_flit == 1 && import_queue.size() == 0))
      @(posedge clk_core);
    waiting_for = "nothing";
    wait_core(10);

    // The first flits after the release are eight reads on the eight credits, with the export credits held.
    assert_net_reset();
    import_hold_second = 1'b0;
    import_queue.delete();
    credit_hold = 1'b1;
    flits = export_flits;
    for (int i = 0; i < 4; i++)
      void'(issue_read(REG_ATOMS_RESIDENT, 1, resident_before));
    for (int i = 0; i < 4; i++)
      void'(issue_read(REG_BOX_LO_Y, 1, box.lo[1]));
    if (!short_pulse) begin
      wait_core(10);
      stop_term_traffic();
      term_queue.push_back(marker_word());
      wait_core(30);
    end
    release_net_reset();
    if (short_pulse) begin
      stop_term_traffic();
      term_queue.push_back(marker_word());
    end
    // The answers wait for stream-out to read every slot, so this can take a few thousand cycles.
    waiting_for = "export flits after the reset";
    for (int cycle = 0; cycle < 8000 && export_flits - flits < EXPORT_CREDITS; cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    wait_core(300);
    if (export_flits - flits != EXPORT_CREDITS)
      fail($sformatf("net_reset_pointers: %0d export flits on %0d credits after the reset", export_flits - flits,
                     EXPORT_CREDITS));
    credit_hold = 1'b0;
    finish_step();
    wait_core(100);
    if (reads.size() != 0)
      fail($sformatf("net_reset_pointers: %0d reads sent after the reset unanswered", reads.size()));
    if (imp_credits != IMPORT_CREDITS)
      fail($sformatf("net_reset_pointers: %0d of %0d import credits back after the reset", imp_credits,
                     IMPORT_CREDITS));

    // none of the packets cut off by the reset took effect
    expect_reg(REG_ATOMS_RESIDENT, resident_count, "net_reset_pointers: atoms_resident after the reset");
    expect_reg(REG_BOX_LO_Y, box.lo[1], "net_reset_pointers: box_lo_y after the reset");
    expect_reg(REG_ARRIVALS_DROPPED, 0, "net_reset_pointers: arrivals_dropped after the reset");
    refresh_pool();
    for (int i = 0; i < 3; i++) begin
      ids[0] = 22'(ghost_id + i);
      ids[1] = 22'(pool[i]);
      send_term(ids, 2, 8'd70);
    end
    pool_terms(100, 2, 4, 20);
    drain_tuples();
  endtask

  task automatic test_net_reset_pointers();
    box_t box = make_box(32'h6000_0000, 32'h6000_0000, 32'h6000_0000, 32'h0FFF_FFFF);
    start_run();
    set_box(box);
    load_atoms(32, 12000, 1, box, 90);
    barrier();
    pointer_reset_round(box, 0, 1'b0);
    pointer_reset_round(box, 1, 1'b1);
    run_step(2, 2, 1, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // slot choice after a DELETE, seen in the stream-out order
  // ------------------------------------------------------------------

  // The interface leaves the record order free, but the specification fixes it here: stream-out walks the
  // slots in slot order, and the free-slot search holds its candidate until an arrival takes it and only
  // then reads the row again. Ten atoms fill slots 0 to 9 and leave slot 10 as the candidate. A DELETE then
  // frees slot 8, in the same row, so the next arrival still takes slot 10 and the one after it slot 8.
  // A search that reads on while holding its candidate gives slot 8 to the first arrival instead.
  function automatic int stream_position(int id);
    foreach (stream_order[i])
      if (stream_order[i] == id)
        return i;
    return -1;
  endfunction

  task automatic test_slot_choice();
    box_t box = make_box(32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    int first_arrival = 8100;
    int second_arrival = 8101;
    start_run();
    set_box(box);
    load_atoms(10, 8000, 1, box, 100);
    barrier();
    send_delete(8008);
    barrier();
    // idle banks, in which a search that reads on would see slot 8 free before the first arrival
    wait_core(20);
    send_atom(first_arrival, 8'd9, random_velocity(), random_position(box, 100));
    pool.push_back(first_arrival);
    barrier();
    send_atom(second_arrival, 8'd9, random_velocity(), random_position(box, 100));
    pool.push_back(second_arrival);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 11, "slot_choice: atoms_resident after the arrivals");
    run_step(0, 0, 0, 1'b0);
    if (!(stream_position(second_arrival) >= 0 && stream_position(second_arrival) < stream_position(8009)
          && stream_position(8009) < stream_position(first_arrival)))
      fail($sformatf("slot_choice: stream-out order puts atoms %0d, 8009 and %0d at %0d, %0d and %0d; the first arrival after the DELETE of slot 8 should take the held slot 10 and the second slot 8",
                     first_arrival, second_arrival, stream_position(first_arrival), stream_position(8009),
                     stream_position(second_arrival)));
  endtask

  // ------------------------------------------------------------------
  // position writes at the highest rate of each source
  // ------------------------------------------------------------------

  // Every source of position writes runs back to back: arrivals, halo updates and deletes at the import
  // link's full rate, updates of one bank while terms gather from it, and a step whose writebacks come at
  // full rate during stream-out and meet the imports held behind STEP. The watch fails the part if the
  // write queue ever holds a second entry.
  task automatic test_queue_rate();
    box_t box = make_box(32'h4000_0000, 32'h4000_0000, 32'h4000_0000, 32'h00FF_FFFF);
    bit [3:0][21:0] ids = '0;
    start_run();
    set_box(box);
    import_gap_percent = 0;
    credit_delay_max = 0;

    // slots 0 to 95 in arrival order, then 16 halo atoms
    queue_phase_start();
    load_atoms(96, 9000, 1, box, 100);
    load_atoms(16, 9200, 1, box, 0);
    barrier();
    queue_phase_report("arrivals");

    queue_phase_start();
    for (int i = 0; i < 96; i++)
      send_atom(9000 + i, newest(9000 + i).atom_type, random_velocity(), random_position(box, 100));
    barrier();
    queue_phase_report("halo updates");

    queue_phase_start();
    for (int i = 72; i < 96; i++)
      send_delete(9000 + i);
    barrier();
    queue_phase_report("deletes");
    refresh_pool();

    // bonds within bank 0 while the same atoms are rewritten
    queue_phase_start();
    term_valid_percent = 100;
    tuple_ready_percent = 100;
    for (int n = 0; n < 64; n++) begin
      ids[0] = 22'(9000 + 8 * (n % 8));
      ids[1] = 22'(9000 + 8 * ((n + 1) % 8));
      send_term(ids, 2, TYPE_BOND);
    end
    for (int i = 0; i < 32; i++) begin
      int id = 9000 + 8 * (i % 9);
      send_atom(id, newest(id).atom_type, random_velocity(), random_position(box, 100));
    end
    wait_imports_sent();
    drain_tuples();
    barrier();
    queue_phase_report("updates against gathers on their bank");

    queue_phase_start();
    out_ready_percent = 100;
    wb_valid_percent = 100;
    wb_delay_max = 0;
    export_percent = 10;
    run_step(16, 8, 8, 1'b0);
    queue_phase_report("step");
`ifdef WRITE_QUEUE_WATCH
    if (phase_head_waits == 0)
      fail("queue_rate: no writeback's position write met a stream-out read of its bank");
`endif
  endtask

  // ------------------------------------------------------------------
  // a step whose one home atom sits in the last slot
  // ------------------------------------------------------------------

  // Arrivals take free slots in slot order, and the free-slot search never goes back to a row that it has
  // left, so arrivals with their deletes 64 behind walk the search to the last row with at most 65 atoms
  // resident. Slots 2040 to 2046 then hold halo atoms and slot 2047 the one home atom. Its word is the last
  // of the stream-out walk, so its record is counted in the same edge at which the walk ends and is offered
  // from the head register with the last flag.
  task automatic test_last_slot();
    box_t box = make_box(32'h4000_0000, 32'h4000_0000, 32'h4000_0000, 32'h00FF_FFFF);
    int first = 70000;
    longint keeps_before;
    start_run();
    set_box(box);
    import_gap_percent = 0;
    credit_delay_max = 0;
    for (int i = 0; i < SLOTS; i++) begin
      send_atom(first + i, 8'd5, random_velocity(), random_position(box, i == SLOTS - 1 ? 100 : 0));
      if (i >= 64)
        send_delete(first + i - 64);
    end
    for (int i = SLOTS - 64; i < SLOTS - 8; i++)
      send_delete(first + i);
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 8, "last_slot: atoms_resident with the last row filled");
    expect_reg(REG_ARRIVALS_DROPPED, 0, "last_slot: arrivals_dropped");

    out_ready_percent = 100;
    keeps_before = stream_keeps;
    run_step(0, 0, 0, 1'b0);
    if (stream_total != 1 || stream_seen != 1)
      fail($sformatf("last_slot: %0d of %0d records streamed, expected one", stream_seen, stream_total));
`ifdef PORT_RULE_WATCH
    if (stream_keeps - keeps_before != 1 || !keep_after_walk)
      fail($sformatf("last_slot: %0d records kept, the last %s the walk's last word", stream_keeps - keeps_before,
                     keep_after_walk ? "from" : "not from"));
`endif
  endtask

  // ------------------------------------------------------------------
  // freed slots taken again once 2,048 arrivals have come
  // ------------------------------------------------------------------

  // The count of used slots must fall with every DELETE, or the map reads as full after 2,048 arrivals
  // however many atoms were deleted. Slots 0 to 511 keep their atoms, and arrivals with their deletes 64
  // behind walk the search to the last row as in last_slot. The search then wraps and reads the 64 full rows
  // again, which takes over 128 cycles, while the arrivals right behind reach their allocation in far
  // fewer. They must wait for the search and take slots 512 and on. The last kept atom and the one in slot
  // 2047 are the only home atoms besides the arrivals, so stream-out shows where the arrivals went.
  task automatic test_free_reuse();
    box_t box = make_box(32'h5000_0000, 32'h5000_0000, 32'h5000_0000, 32'h00FF_FFFF);
    int first = 80000;
    int kept = 512;
    int reused = 16;
    int arrival [$];
    int bonds [$];
    bit [3:0][21:0] ids = '0;
    start_run();
    set_box(box);
    import_gap_percent = 0;
    credit_delay_max = 0;

    for (int i = 0; i < SLOTS; i++) begin
      bit home = i == kept - 1 || i == SLOTS - 1;
      send_atom(first + i, 8'd6, random_velocity(), random_position(box, home ? 100 : 0));
      if (i >= kept + 64)
        send_delete(first + i - 64);
    end
    for (int i = 0; i < reused; i++) begin
      arrival.push_back(first + SLOTS + i);
      send_atom(arrival[i], 8'd7, random_velocity(), random_position(box, 100));
    end
    barrier();
    expect_reg(REG_ARRIVALS_DROPPED, 0, "free_reuse: arrivals_dropped after the search wrapped");
    expect_reg(REG_ATOMS_RESIDENT, kept + 64 + reused, "free_reuse: atoms_resident after the search wrapped");

    // every arrival found by lookup
    for (int i = 0; i < reused; i++) begin
      ids[0] = 22'(arrival[i]);
      ids[1] = 22'(arrival[(i + 1) % reused]);
      send_term(ids, 2, TYPE_BOND);
      bonds.push_back(last_term_id);
    end
    drain_tuples();
    foreach (bonds[i])
      if (!tuple_words.exists(bonds[i]))
        fail($sformatf("free_reuse: the bond of arrivals %0d and %0d gave no tuple", arrival[i],
                       arrival[(i + 1) % reused]));

    // slots 511, 512 to 527 and 2047 in stream-out order
    out_ready_percent = 100;
    run_step(0, 0, 0, 1'b0);
    if (stream_total != reused + 2)
      fail($sformatf("free_reuse: %0d home atoms streamed, expected %0d", stream_total, reused + 2));
    if (!(stream_position(first + kept - 1) == 0 && stream_position(first + SLOTS - 1) == reused + 1))
      fail($sformatf("free_reuse: the atoms of slots %0d and %0d are records %0d and %0d of the step", kept - 1,
                     SLOTS - 1, stream_position(first + kept - 1), stream_position(first + SLOTS - 1)));
    foreach (arrival[i])
      if (stream_position(arrival[i]) != i + 1)
        fail($sformatf("free_reuse: arrival %0d is record %0d of the step, expected record %0d (slot %0d)",
                       arrival[i], stream_position(arrival[i]), i + 1, kept + i));
  endtask

  // ------------------------------------------------------------------
  // inserts that move an entry, under lookups of the head bucket
  // ------------------------------------------------------------------

  function automatic bit [9:0] dir_fold(bit [11:0] tag);
    return tag[9:0] ^ {tag[11:10], 8'b0};
  endfunction

  function automatic bit [7:0] dir_offset(bit [11:0] tag);
    return tag[11:4] ^ {tag[3:0], tag[3:0]};
  endfunction

  // The ID of a tag whose first bucket is {row, half, pair}
  function automatic int dir_id(bit [11:0] tag, bit [7:0] row, bit half, bit pair);
    return int'({tag, {row, half, pair} ^ dir_fold(tag)});
  endfunction

  // An arrival whose two buckets are full makes the engine move an entry before it writes the new ID at the
  // head of the path. We fill half 1 of pair 0 with the first-bucket entries of two tags, one of each in every
  // row, and put two blockers in the head (row 0x40 of half 0) with a free way in their second buckets. Every
  // arrival has the head and a full row of half 1, so each insert makes exactly one move, whichever bucket
  // the walk starts from. The two watched IDs have the head as their second bucket, so an entry of half 1
  // copied into the head with its which bit flipped would hit one of them with a wrong slot. Terms on the
  // watched IDs keep lookups of the pair waiting through the moves, and every one must give its tuple. Each
  // round then deletes and sends again the atoms that the move may have touched, so that the next round
  // starts from the same layout.
  task automatic test_move_lookup();
    box_t box = make_box(32'h3000_0000, 32'h3000_0000, 32'h3000_0000, 32'h00FF_FFFF);
    bit [11:0] tags [2] = '{12'h3A5, 12'hC5E};
    bit [7:0] head = 8'h40;
    bit [7:0] spare [2];
    bit [7:0] watched_row [2];
    int watched [2];
    int blockers [2];
    int fillers [$];
    int filler_next = 0;
    int rounds = 0;
    bit [11:0] arrival_tag = 12'h200;
    start_run();
    set_box(box);

    for (int t = 0; t < 2; t++) begin
      watched_row[t] = head ^ dir_offset(tags[t]);
      watched[t] = dir_id(tags[t], watched_row[t], 1'b1, 1'b0);
    end
    // blockers in the head, each with a free way in its second bucket
    spare = '{head ^ 8'h11, head ^ 8'h22};
    for (int b = 0; b < 2; b++) begin
      blockers[b] = bucket_mate({head, 2'b00}, head ^ spare[b], 4'(1 + b));
      if (blockers[b][21:10] == tags[0] || blockers[b][21:10] == tags[1] || spare[b] == watched_row[0] ||
          spare[b] == watched_row[1])
        fail("bench: move_lookup blockers clash with the filled tags");
    end

    // the watched IDs first, in the lowest slots, so that an extra hit always changes the slot
    for (int t = 0; t < 2; t++)
      send_atom(watched[t], 8'd40, random_velocity(), random_position(box, 100));
    for (int b = 0; b < 2; b++)
      send_atom(blockers[b], 8'd41, random_velocity(), random_position(box, 100));
    for (int t = 0; t < 2; t++)
      for (int row = 0; row < 256; row++)
        if (8'(row) != watched_row[t] && !(t == 1 && (8'(row) == spare[0] || 8'(row) == spare[1])))
          send_atom(dir_id(tags[t], 8'(row), 1'b1, 1'b0), 8'(42 + t), random_velocity(), random_position(box, 100));
    // fillers in pair 1, which the moves never hold
    for (int i = 0; i < 40; i++) begin
      fillers.push_back(601 + 2 * i);
      send_atom(601 + 2 * i, 8'd44, random_velocity(), random_position(box, 100));
    end
    barrier();
    expect_reg(REG_ATOMS_RESIDENT, 552, "move_lookup: atoms_resident after the fill");

    while (rounds < 64) begin
      bit [7:0] far;
      int arrival;
      int far_ids [2];
      bit [3:0][21:0] ids = '0;
      arrival_tag += 12'd37;
      far = head ^ dir_offset(arrival_tag);
      if (arrival_tag == tags[0] || arrival_tag == tags[1] || far == spare[0] || far == spare[1] ||
          far == watched_row[0] || far == watched_row[1])
        continue;
      arrival = dir_id(arrival_tag, head, 1'b0, 1'b0);
      for (int t = 0; t < 2; t++)
        far_ids[t] = dir_id(tags[t], far, 1'b1, 1'b0);

      // four or five filler terms after each watched pair push both watched IDs out of the window
      for (int n = 0; n < 8; n++) begin
        ids[0] = 22'(watched[(n + rounds) % 2]);
        ids[1] = 22'(watched[(n + rounds + 1) % 2]);
        send_term(ids, 2, TYPE_BOND);
        for (int k = 0; k < 4 + random_below(2); k++) begin
          ids[0] = 22'(fillers[filler_next % fillers.size()]);
          ids[1] = 22'(fillers[(filler_next + 1) % fillers.size()]);
          filler_next += 2;
          send_term(ids, 2, TYPE_BOND);
        end
      end
      wait_core(random_below(12));
      send_atom(arrival, 8'd45, random_velocity(), random_position(box, 100));
      barrier();

      // back to the starting layout
      send_delete(arrival);
      for (int b = 0; b < 2; b++)
        send_delete(blockers[b]);
      for (int t = 0; t < 2; t++)
        send_delete(far_ids[t]);
      for (int b = 0; b < 2; b++)
        send_atom(blockers[b], 8'd41, random_velocity(), random_position(box, 100));
      for (int t = 0; t < 2; t++)
        send_atom(far_ids[t], 8'(42 + t), random_velocity(), random_position(box, 100));
      barrier();
      wait_terms_taken();
      rounds++;
    end
    drain_tuples();
    expect_reg(REG_ATOMS_RESIDENT, 552, "move_lookup: atoms_resident after the rounds");
    expect_reg(REG_ARRIVALS_DROPPED, 0, "move_lookup: arrivals_dropped");
  endtask

  // ------------------------------------------------------------------
  // the next step's STEP right behind END
  // ------------------------------------------------------------------

  // The network interface sends END while the integrator still holds the step's last writeback, and the next
  // step's STEP 0 to 6 clk_net cycles behind it, in some rounds with import packets behind the STEP. The held
  // writeback is taken before, about when, or well after the STEP reaches the block. That STEP waits until the
  // step ends, and the next step starts when its marker is accepted. The packets behind it wait on until that
  // step's stream-out has read every slot, so an arrival among them is streamed in the step after.
  localparam int STEP_START_CYCLES = 5000;
  localparam int BEHIND_HOME_ATOMS = 60;
  localparam int BEHIND_LONG_HOLD = 4000;
  localparam int BEHIND_FIRST_ARRIVAL = 16000;

  // A step that does not come ends the run here rather than at the watchdog. Verilator stops only at the end of
  // the time step, so the caller is held here until then and checks nothing more.
  task automatic stop_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
    @(posedge clk_core);
  endtask

  bit behind_counting = 1'b0;
  int behind_records = 0;
  int behind_streamed = 0;
  bit behind_watch [int];
  int behind_arrivals [$];
  int behind_pending [$];
  int behind_next_arrival = BEHIND_FIRST_ARRIVAL;
  real behind_earliest = 1.0e9;
  real behind_nearest = 1.0e9;
  real behind_latest = -1.0e9;

  // Terms and the marker of a step that a held STEP has started in the model, then its first record
  task automatic behind_step_start();
    int tag;
    behind_watch.delete();
    foreach (behind_pending[i])
      behind_watch[behind_pending[i]] = 1'b1;
    behind_pending.delete();
    behind_records = 0;
    behind_streamed = 0;
    wb_hold = 1'b1;
    pool_terms(6, 2, 4, 20);
    term_queue.push_back(marker_word());
    wait_terms_within(1000, "step_behind_end: terms after the step");
    waiting_for = "the records of the next step";
    for (int cycle = 0; cycle < STEP_START_CYCLES && behind_records == 0; cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    if (behind_records == 0) begin
      tag = issue_read(REG_STEPS);
      for (int cycle = 0; cycle < 1000 && !read_values.exists(tag); cycle++)
        @(posedge clk_core);
      stop_run($sformatf("step_behind_end: no record of the next step %0d cycles after its marker was accepted, term_ready %b, %0d DONE in all, steps %s",
                         STEP_START_CYCLES, term_ready, dones_received,
                         read_values.exists(tag) ? $sformatf("reads %0d, expected %0d", read_values[tag], m_steps)
                                                 : "not answered"));
    end
  endtask

  // All records of the step, none of them an arrival sent behind its STEP
  task automatic behind_step_records();
    waiting_for = "the records of the step";
    for (int cycle = 0; cycle < STEP_START_CYCLES && stream_seen != stream_total; cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    if (stream_seen != stream_total)
      stop_run($sformatf("step_behind_end: %0d of %0d records of step %0d after %0d cycles", stream_seen,
                         stream_total, steps_sent, STEP_START_CYCLES));
    wait_core(4);
    if (behind_records != stream_total || behind_streamed > 0)
      fail($sformatf("step_behind_end: step %0d streamed %0d records%s, expected its %0d home atoms without the arrivals sent behind its STEP",
                     steps_sent, behind_records, behind_streamed > 0 ? ", arrivals among them" : "", stream_total));
  endtask

  // Packets behind the next STEP: none, one arrival, or an arrival, a halo update and a DELETE of two atoms
  // outside the box and a read of steps, which must see the next step counted. Six flits at most, so that they
  // fit in the import FIFO while the STEP holds them.
  function automatic int send_behind(int kind);
    int outside [$];
    int packets = 2;
    if (kind == 0)
      return 0;
    send_atom(behind_next_arrival, 8'd17, random_velocity(), random_position(current_box(), 100));
    behind_pending.push_back(behind_next_arrival);
    behind_arrivals.push_back(behind_next_arrival);
    behind_next_arrival++;
    if (kind == 1)
      return 1;
    halo_atoms(outside);
    if (outside.size() >= 2) begin
      int pick = random_below(outside.size());
      version_t last = newest(outside[pick]);
      send_atom(outside[pick], last.atom_type, random_velocity(), random_position(current_box(), 0));
      outside.delete(pick);
      send_delete(outside[random_below(outside.size())]);
      packets = 4;
    end
    void'(issue_read(REG_STEPS, 1, 32'(steps_sent + 1)));
    return packets;
  endfunction

  // One round on a step whose records are streaming with their writebacks held: all but the last writeback,
  // END, the next STEP gap idle clk_net cycles later with the packets of the given kind behind it, and the
  // held writeback offered offset core cycles after END is queued, or before it for a negative offset.
  task automatic behind_end_round(int round, int gap, int offset, int kind);
    writeback_t held;
    realtime step_time = 0;
    real distance;
    int behind = 0;
    int settled = behind_arrivals.size();
    int step = steps_sent;
    behind_step_records();

    held = wb_queue.pop_back();
    wb_hold = 1'b0;
    for (int cycle = 0; cycle < 1000 && writebacks_owed > 1; cycle++)
      @(posedge clk_core);
    if (writebacks_owed != 1)
      stop_run($sformatf("step_behind_end: %0d writebacks still owed, expected the held one only", writebacks_owed));
    wait_imports_sent();
    for (int cycle = 0; cycle < 2000 && imp_credits != IMPORT_CREDITS; cycle++)
      @(posedge clk_core);
    if (imp_credits != IMPORT_CREDITS)
      stop_run($sformatf("step_behind_end: %0d of %0d import credits back before END", imp_credits, IMPORT_CREDITS));

    if (offset < 0) begin
      held.due = core_edge;
      wb_queue.push_back(held);
      wait_core(-offset);
    end
    @(negedge clk_net);
    send_end();
    fork
      begin
        if (offset >= 0) begin
          wait_core(offset);
          held.due = core_edge;
          wb_queue.push_back(held);
        end
      end
      begin
        waiting_for = "END and STEP on the import link";
        do
          @(negedge clk_net);
        while (!(imp_valid && imp_data[OP_LSB +: 4] == OP_END));
        repeat (gap)
          @(negedge clk_net);
        send_step();
        behind = send_behind(kind);
        do
          @(negedge clk_net);
        while (!(imp_valid && imp_data[OP_LSB +: 4] == OP_STEP));
        step_time = $realtime + NET_PERIOD / 2.0;
        waiting_for = "nothing";
      end
    join

    // the last writeback, DONE and the end of the step
    wait_imports_sent();
    waiting_for = "the end of the step";
    for (int cycle = 0; cycle < 1000 && (writebacks_owed > 0 || dones_owed > 0 || !term_ready); cycle++)
      @(posedge clk_core);
    waiting_for = "nothing";
    if (writebacks_owed > 0 || dones_owed > 0 || !term_ready)
      stop_run($sformatf("step_behind_end: step %0d did not end after its held writeback: %0d writebacks and %0d DONE owed, term_ready %b",
                         step, writebacks_owed, dones_owed, term_ready));
    distance = (writeback_time - step_time) / core_period;
    if (distance < behind_earliest)
      behind_earliest = distance;
    if (distance > behind_latest)
      behind_latest = distance;
    if (distance * distance < behind_nearest * behind_nearest)
      behind_nearest = distance;
    note($sformatf("step_behind_end round %0d: STEP %0d clk_net cycles behind END with %0d packets behind it, the held writeback taken %0.1f cycles after the STEP reached the block",
                   round, gap, behind, distance));
    model_step_end();
    if (steps_sent != step + 1 || stream_total != BEHIND_HOME_ATOMS + settled)
      stop_run($sformatf("bench: step_behind_end expected the held STEP to start step %0d with %0d home atoms, the model has step %0d with %0d",
                         step + 1, BEHIND_HOME_ATOMS + settled, steps_sent, stream_total));
    behind_step_start();
  endtask

  task automatic test_step_behind_end();
    box_t box = make_box(32'h7000_0000, 32'h7000_0000, 32'h7000_0000, 32'h00FF_FFFF);
    int gaps [4] = '{0, 1, 3, 6};
    int offsets [11] = '{-30, -2, 0, 2, 4, 6, 8, 10, 12, 16, 300};
    int round = 1;
    start_run();
    set_box(box);
    load_atoms(BEHIND_HOME_ATOMS, 15000, 1, box, 100);
    load_atoms(20, 15100, 1, box, 0);
    barrier();
    export_percent = 0;
    move_range = 0;
    wb_delay_max = 0;

    // records at the port, until restart_bench
    behind_counting = 1'b1;
    fork
      while (behind_counting) begin
        @(posedge clk_core);
        if (behind_counting && rst_core_n && intg_out_valid && intg_out_ready) begin
          behind_records++;
          if (behind_watch.exists(int'(intg_out_data[REC_ID_LSB +: ID_W])))
            behind_streamed++;
        end
      end
    join_none

    // first step: STEP, then the marker, with every writeback held until stream-out has ended
    wb_hold = 1'b1;
    send_step();
    wait_imports_sent();
    if (steps_sent != 1 || stream_total != BEHIND_HOME_ATOMS)
      stop_run($sformatf("bench: step_behind_end expected step 1 with %0d home atoms, the model has step %0d with %0d",
                         BEHIND_HOME_ATOMS, steps_sent, stream_total));
    term_queue.push_back(marker_word());

    // STEP in the next clk_net cycle after END, an arrival behind it, and the writeback held long after
    behind_end_round(0, 0, BEHIND_LONG_HOLD, 1);
    foreach (gaps[i])
      foreach (offsets[j]) begin
        behind_end_round(round, gaps[i], offsets[j], round % 3);
        round++;
      end
    if (behind_earliest > -2.0 || behind_nearest * behind_nearest > 1.0 || behind_latest < 100.0)
      fail($sformatf("step_behind_end: held writebacks taken %0.1f to %0.1f cycles after the STEP, nearest %0.1f, which misses before, at or well after it",
                     behind_earliest, behind_latest, behind_nearest));

    // the step of the last held STEP ends as usual
    behind_step_records();
    wb_hold = 1'b0;
    finish_step();

    // every arrival is home in the step after the one it was sent behind
    run_step(0, 0, 0, 1'b0);
    if (stream_total != BEHIND_HOME_ATOMS + behind_arrivals.size())
      fail($sformatf("bench: step_behind_end expected %0d home atoms in the last step, the model has %0d",
                     BEHIND_HOME_ATOMS + behind_arrivals.size(), stream_total));
    foreach (behind_arrivals[i])
      if (stream_position(behind_arrivals[i]) < 0)
        fail($sformatf("step_behind_end: arrival %0d was not streamed in the last step", behind_arrivals[i]));
  endtask

  // ------------------------------------------------------------------
  // review run: the thirteen review cases in one simulation
  // ------------------------------------------------------------------

  string review_parts [13] = '{"halo_export", "halo_arrival", "step_arrival", "term_marker", "export_done",
                               "net_reset_pointers", "slot_choice", "queue_rate", "last_slot", "free_reuse",
                               "move_lookup", "step_behind_end", "directory_fill"};
  int part_due = -1;
  int part_errors = 0;
  longint unsigned random_start;

  // The export link must be empty before the resets fall, so that a late DONE or ATOM export is still
  // judged in the part that caused it.
  task automatic end_part();
    check_run_end();
    wait_export_credits();
    wait_core(50);
    $display("NOTE review part %s: %0d checks failed", part_name, errors - part_errors);
  endtask

  // Both resets go low with the bench's drivers and monitors emptied, as at time zero. The part's own
  // start_run then releases them.
  task automatic restart_bench();
    background_terms = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_net_n = 1'b0;
    core_in_reset = 1'b1;
    core_generation++;
    link_up = 1'b0;

    // link side
    import_queue.delete();
    import_busy = 1'b0;
    import_flit = 0;
    import_hold_second = 1'b0;
    import_first_pending = 1'b0;
    import_apply_pending = 1'b0;
    import_gap_percent = 0;
    imp_valid = 1'b0;
    imp_credits = 0;
    reads.delete();
    read_values.delete();
    export_second = 1'b0;
    credit_due.delete();
    credit_hold = 1'b0;
    credit_delay_max = 4;
    exp_credit = 1'b0;
    block_credits = 0;
    export_flits = 0;
    exports_received = 0;
    dones_received = 0;
    dones_owed = 0;
    dones_maybe = 0;
    after_step.delete();

    // core side
    term_queue.delete();
    term_driving = 1'b0;
    term_valid = 1'b0;
    term_valid_percent = 100;
    tuple_ready_percent = 100;
    tuple_stall_percent = 0;
    tuple_stall_length = 0;
    tuple_stall_left = 0;
    out_ready_percent = 100;
    out_stall_percent = 0;
    out_stall_length = 0;
    out_stall_left = 0;
    wb_queue.delete();
    wb_driving = 1'b0;
    wb_hold = 1'b0;
    intg_wb_valid = 1'b0;
    wb_valid_percent = 100;
    wb_delay_max = 8;
    export_percent = 5;
    move_range = 32'h0010_0000;
    expected_exports.delete();
    planned_move.delete();

    // terms and steps
    terms.delete();
    probe_terms.delete();
    tuple_words.delete();
    four_atom_edges.delete();
    four_atom_times.delete();
    latency_max = 0;
    probe_latency_max = 0;
    probe_count = 0;
    pool.delete();
    fresh_id_next = 22'h20_0000;
    steps_sent = 0;
    marker_step = 0;
    marked_step = 0;

    // step_behind_end and directory_fill
    behind_counting = 1'b0;
    behind_records = 0;
    behind_streamed = 0;
    behind_watch.delete();
    behind_arrivals.delete();
    behind_pending.delete();
    behind_next_arrival = BEHIND_FIRST_ARRIVAL;
    behind_earliest = 1.0e9;
    behind_nearest = 1.0e9;
    behind_latest = -1.0e9;
    fill_running = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // run selection and watchdog
  // ------------------------------------------------------------------

  bit run_started = 1'b0;
  bit run_done = 1'b0;
  realtime watchdog_start = 0;

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_link = $test$plusargs("trace_link");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    random_start = random_state;
    check_reference_model();
    $display("NOTE run %s seed %0d, clk_core %0.4f ns, clk_net %0.4f ns", test_name, seed, core_period, NET_PERIOD);
    if (!(test_name inside {"workload", "fence", "forward", "directory", "directory_fill", "core_reset", "net_reset", "inflight_delete", "latency_box", "link_config", "random",
                          "halo_export", "halo_arrival", "step_arrival", "term_marker", "export_done",
                          "net_reset_pointers", "slot_choice", "queue_rate", "last_slot", "free_reuse", "move_lookup",
                          "step_behind_end", "review"})) begin
      fail($sformatf("no run named %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    run_started = 1'b1;
  end

  // A review case runs alone under its own name, or in turn as a part of the review run.
  task automatic wait_turn(string name, output bit chosen);
    int part = -1;
    foreach (review_parts[i])
      if (review_parts[i] == name)
        part = i;
    chosen = test_name == name || (test_name == "review" && part >= 0);
    if (chosen && test_name == "review")
      wait (part_due == part);
  endtask

  function automatic void end_turn();
    if (test_name == "review")
      part_due = -1;
    else
      run_done = 1'b1;
  endfunction

  // Each part starts from the same random state, so that its stimulus does not depend on the parts before it.
  initial begin
    wait (run_started);
    if (test_name == "review") begin
      foreach (review_parts[i]) begin
        if (i > 0)
          restart_bench();
        part_name = review_parts[i];
        part_errors = errors;
        messages = 0;
        random_state = random_start;
        watchdog_start = $realtime;
        note($sformatf("review part %s starts", part_name));
        part_due = i;
        wait (part_due == -1);
        end_part();
      end
      part_name = "";
      messages = 0;
      run_done = 1'b1;
    end
  end

  // Each run has its own process, which keeps the generated C++ functions small.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fence") begin
      test_fence();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "forward") begin
      test_forward();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "directory") begin
      test_directory();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "net_reset") begin
      test_net_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "inflight_delete") begin
      test_inflight_delete();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency_box") begin
      test_latency_box();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "link_config") begin
      test_link_config();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_done = 1'b1;
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("halo_export", chosen);
    if (chosen) begin
      test_halo_export();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("halo_arrival", chosen);
    if (chosen) begin
      test_halo_arrival();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("step_arrival", chosen);
    if (chosen) begin
      test_step_arrival();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("term_marker", chosen);
    if (chosen) begin
      test_term_marker();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("export_done", chosen);
    if (chosen) begin
      test_export_done();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("net_reset_pointers", chosen);
    if (chosen) begin
      test_net_reset_pointers();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("slot_choice", chosen);
    if (chosen) begin
      test_slot_choice();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("queue_rate", chosen);
    if (chosen) begin
      test_queue_rate();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("last_slot", chosen);
    if (chosen) begin
      test_last_slot();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("free_reuse", chosen);
    if (chosen) begin
      test_free_reuse();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("move_lookup", chosen);
    if (chosen) begin
      test_move_lookup();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("step_behind_end", chosen);
    if (chosen) begin
      test_step_behind_end();
      end_turn();
    end
  end

  initial begin
    bit chosen;
    wait (run_started);
    wait_turn("directory_fill", chosen);
    if (chosen) begin
      test_directory_fill();
      end_turn();
    end
  end

  initial begin
    wait (run_done);
    finish_run();
  end

  // A part of the review run has as long as a run alone, counted from its own start.
  initial begin
    realtime due;
    do begin
      due = watchdog_start + WATCHDOG_NS;
      #(due - $realtime);
    end while (watchdog_start + WATCHDOG_NS != due);
    fail($sformatf("watchdog: run %s still going after %0.0f ns, waiting for %s", run_label(), WATCHDOG_NS,
                   waiting_for));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
